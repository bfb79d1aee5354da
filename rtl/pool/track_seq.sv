// Tracking sequencer for engines 12 and 13

module track_seq
  import corridor_pkg::*;
#(
    parameter int STAGING_LATENCY = 3,
    parameter int FINAL_LATENCY   = 6,
    parameter int BEAT_DEPTH_LOG2 = 5
) (
    input  logic                                      clk_pool,
    input  logic                                      rst_pool,

    input  logic                                      job_valid,
    output logic                                      job_ready,
    input  track_job_t                                job,

    output logic                                      beat_valid,
    input  logic                                      beat_ready,
    output track_beat_t                               beat,

    output logic                                      ring_valid,
    input  logic                                      ring_ready,
    output ring_request_t                             ring_request,
    input  logic          [2*TRACK_ENGINES-1:0]       ring_done_valid,
    input  ring_done_t    [2*TRACK_ENGINES-1:0]       ring_done,

    output logic          [TRACK_ENGINES-1:0]         buffer_bank,
    output logic          [TRACK_ENGINES-1:0][11:0]   buffer_address,
    output logic          [TRACK_ENGINES-1:0]         stream_valid,
    output logic          [TRACK_ENGINES-1:0]         stream_start,

    output logic          [TRACK_ENGINES-1:0]         engine_job_valid,
    input  logic          [TRACK_ENGINES-1:0]         engine_job_ready,
    output engine_job_t                               engine_job,
    input  logic          [TRACK_ENGINES-1:0]         engine_job_armed,
    input  logic          [TRACK_ENGINES-1:0]         engine_job_final,
    input  logic          [TRACK_ENGINES-1:0]         engine_beat_valid,
    input  engine_beat_t  [TRACK_ENGINES-1:0]         engine_beat,
    input  logic          [TRACK_ENGINES-1:0][12:0]   engine_end_samples,
    input  logic          [TRACK_ENGINES-1:0][31:0]   engine_end_carrier_phase,
    input  logic          [TRACK_ENGINES-1:0][47:0]   engine_end_carrier_frequency,
    input  logic          [TRACK_ENGINES-1:0][31:0]   engine_end_code_phase,

    output logic                                      beat_overflow
);

  // synthesis translate_off
  // Arm the simulation checks at the first reset, because the registers
  // they watch hold no defined state before it
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk_pool)
    if (rst_pool)
      checks_on <= 1'b1;
  // synthesis translate_on

  localparam int BANKS       = 2 * TRACK_ENGINES;
  localparam int BANK_WORDS  = TRACK_BANK_SAMPLES / 2;
  localparam int QUEUE_DEPTH = 4;

  // An engine's job_ready and job_armed reach this unit some cycles after a
  // job or a stream start reaches the engine. Each engine waits this long
  // after either before it is looked at again.
  localparam int HOLD_CYCLES = STAGING_LATENCY + 8;

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_REQUEST,
    BANK_FETCH,
    BANK_READY,
    BANK_LOADED,
    BANK_STREAM,
    BANK_REFUSED
  } bank_state_e;

  typedef struct packed {
    logic [5:0]  track;
    logic [3:0]  generation;
    logic        all_lanes;
    logic        lost;
  } started_t;

  // Bank fields for the stream and the result. The engine job waits in
  // block RAM and the fetch in distributed RAM.
  typedef struct packed {
    logic [5:0]  track;
    logic [3:0]  generation;
    logic        odd;
    logic [12:0] samples;
    logic        all_lanes;
  } bank_info_t;

  typedef struct packed {
    logic [5:0]              slot;
    logic [FRAME_BITS-1:1]   pair;
    logic [12:0]             words;
  } fetch_t;

  typedef struct packed {
    logic [12:0] samples;
    logic [31:0] carrier_phase;
    logic [47:0] carrier_frequency;
    logic [31:0] code_phase;
  } end_state_t;

  // Engine sums are 26-bit values sign-extended to 32 bits, so the queue
  // keeps 26. The sums and the end state are zeroed on the way out when the
  // flags say that the beat does not carry them.
  typedef struct packed {
    logic [5:0]   track;
    logic [3:0]   generation;
    job_status_e  status;
    ring_status_e ring_status;
    logic [3:0]   lane;
    logic         last;
    logic         has_sums;
    logic         has_end;
    logic [25:0]  sum_i;
    logic [25:0]  sum_q;
    end_state_t   end_state;
  } queued_beat_t;

  typedef struct packed {
    logic [3:0]  lane;
    logic        last;
    logic [25:0] sum_i;
    logic [25:0] sum_q;
  } short_beat_t;

  bank_state_e  [BANKS-1:0]         bank_state;
  ring_status_e [BANKS-1:0]         bank_status;
  bank_info_t   [BANKS-1:0]         bank_info;
  logic         [BANKS-1:0][5:0]    bank_tag;
  logic         [TRACK_ENGINES-1:0] older;
  logic [5:0]                       next_tag;

  // ---------------------------------------------------------------------------
  // Engine and ring inputs

  // Register every engine output and ring answer where it arrives, except
  // the end state, which the engine holds in registers from its final dump
  // to the next and which goes straight into the beat queue RAM
  logic         [TRACK_ENGINES-1:0] ready_seen;
  logic         [TRACK_ENGINES-1:0] armed_seen;
  logic         [TRACK_ENGINES-1:0] final_in;
  logic         [TRACK_ENGINES-1:0] beat_in_valid;
  short_beat_t  [TRACK_ENGINES-1:0] beat_in;
  logic         [BANKS-1:0]         done_valid;
  ring_done_t   [BANKS-1:0]         done;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      ready_seen    <= '0;
      armed_seen    <= '0;
      final_in      <= '0;
      beat_in_valid <= '0;
      done_valid    <= '0;
    end else begin
      ready_seen    <= engine_job_ready;
      armed_seen    <= engine_job_armed;
      final_in      <= engine_job_final;
      beat_in_valid <= engine_beat_valid;
      done_valid    <= ring_done_valid;
    end

  always_ff @(posedge clk_pool) begin
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      beat_in[e].lane                <= engine_beat[e].lane;
      beat_in[e].last                <= engine_beat[e].last;
      beat_in[e].sum_i               <= engine_beat[e].sum_i[25:0];
      beat_in[e].sum_q               <= engine_beat[e].sum_q[25:0];
    end
    done <= ring_done;
  end

  // ---------------------------------------------------------------------------
  // Job intake

  // Register the port's valid with the word count and size check, and take
  // the job from the port when it is placed. Ready is a flip-flop that
  // answers the cycle after, so the sender still holds the word while it is
  // decoded and placed. Ready stays low in reset and in the first cycle after it.
  logic                           decoded;
  logic [12:0]                    words_needed;
  logic                           fits;
  logic                           intake_take;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      decoded   <= 1'b0;
      job_ready <= 1'b0;
    end else begin
      decoded   <= job_valid && !job_ready && !intake_take;
      job_ready <= intake_take;
    end

  always_ff @(posedge clk_pool) begin
    words_needed <= 13'((14'(job.frame[0]) + 14'(job.samples) + 14'd1) >> 1);
    fits         <= job.samples != '0 && 14'(job.frame[0]) + 14'(job.samples) <= 14'(2 * BANK_WORDS);
  end

  // synthesis translate_off
  // Check that the sender holds its word until the pool takes it
  logic                           job_waiting;
  track_job_t                     job_offered;

  always @(posedge clk_pool) begin
    job_waiting <= checks_on && !rst_pool && job_valid && !job_ready;
    job_offered <= job;
    if (checks_on && !rst_pool && job_waiting && job_valid && job != job_offered)
      $error("track_seq: job changed while it waited at %0t", $time);
  end
  // synthesis translate_on

  // Refused and lost dwells report through one status register per engine
  logic [TRACK_ENGINES-1:0]       status_pending;
  logic [TRACK_ENGINES-1:0][5:0]  status_track;
  logic [TRACK_ENGINES-1:0][3:0]  status_generation;
  ring_status_e [TRACK_ENGINES-1:0] status_ring;

  logic [TRACK_ENGINES-1:0]       freed;
  logic [TRACK_ENGINES-1:0]       freed_bank;

  // Choose the engine with fewer dwells, engine 12 on a tie, one cycle ahead.
  // The choice is one cycle old when it is used, so intake pauses for a
  // cycle after every job it takes.
  logic [1:0]                     engine_load [TRACK_ENGINES];
  logic                           choice_engine;
  logic                           choice_bank;
  logic                           choice_open;
  logic                           intake_hold;
  logic                           intake;
  logic                           refuse;

  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++)
      engine_load[e] = 2'(bank_state[2*e] != BANK_FREE) + 2'(bank_state[2*e+1] != BANK_FREE);

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      choice_open <= 1'b0;
      intake_hold <= 1'b0;
    end else begin
      choice_open <= engine_load[engine_load[1] < engine_load[0]] != 2'd2
                     && !status_pending[engine_load[1] < engine_load[0]]
                     && !freed[engine_load[1] < engine_load[0]];
      intake_hold <= intake_take;
    end

  always_ff @(posedge clk_pool) begin
    choice_engine <= engine_load[1] < engine_load[0];
    choice_bank   <= bank_state[2 * int'(engine_load[1] < engine_load[0])] != BANK_FREE;
  end

  // A refused job writes the status register, so it waits while a refused
  // fetch of the same engine claims it
  assign intake      = decoded && choice_open && !intake_hold && fits;
  assign refuse      = decoded && choice_open && !intake_hold && !fits && !freed[choice_engine];
  assign intake_take = intake || refuse;

  // ---------------------------------------------------------------------------
  // Engine jobs, one block RAM row per bank

  // A job is written into a free bank and read from a ready one, so a read
  // never meets a write of its row, and synthesis adds no bypass for it
  (* ram_style = "block", no_rw_check *) engine_job_t job_memory [BANKS];
  (* ram_style = "distributed" *) fetch_t fetch_memory [BANKS];

  logic [TRACK_ENGINES-1:0]       load_want;
  logic                           load_choose;
  logic                           load_read;
  logic                           load_engine;
  logic [$clog2(BANKS)-1:0]       load_row;
  logic [1:0]                     load_gap;
  engine_job_t                    job_read;
  logic [TRACK_ENGINES-1:0]       job_read_valid;

  always_ff @(posedge clk_pool)
    if (intake) begin
      job_memory[{choice_engine, choice_bank}]   <= job.job;
      fetch_memory[{choice_engine, choice_bank}] <= {job.slot, job.frame[FRAME_BITS-1:1], words_needed};
    end

  // Register the job behind the RAM before it crosses to the engines. The
  // engines load it straight into their shadow registers on the registered
  // job_valid, so a row must stay on engine_job for two cycles, and reads
  // are kept three cycles apart.
  always_ff @(posedge clk_pool) begin
    if (load_read)
      job_read <= job_memory[load_row];
    engine_job <= job_read;
  end

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      job_read_valid   <= '0;
      engine_job_valid <= '0;
      load_gap         <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++)
        job_read_valid[e] <= load_read && load_engine == e[0];
      engine_job_valid <= job_read_valid;
      load_gap         <= load_choose ? 2'd2 : load_gap - 2'(load_gap != '0);
    end

  // ---------------------------------------------------------------------------
  // Ring fetches

  logic                           request_busy;
  logic [$clog2(BANKS)-1:0]       pick_bank;
  logic                           pick_valid;
  logic [BANKS-1:0]               done_match;
  ring_status_e [BANKS-1:0]       done_status;

  // Find the lowest requesting bank a cycle ahead. The request that took a
  // bank lasts at least one cycle, so its pick has moved on by the next one.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= 1'b0;
      for (int b = BANKS - 1; b >= 0; b--)
        if (bank_state[b] == BANK_REQUEST)
          pick_valid <= 1'b1;
    end

  always_ff @(posedge clk_pool)
    for (int b = BANKS - 1; b >= 0; b--)
      if (bank_state[b] == BANK_REQUEST)
        pick_bank <= $clog2(BANKS)'(b);

  assign ring_valid = request_busy;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      request_busy <= 1'b0;
    else if (!request_busy && pick_valid)
      request_busy <= 1'b1;
    else if (request_busy && ring_ready)
      request_busy <= 1'b0;

  always_ff @(posedge clk_pool)
    if (!request_busy) begin
      ring_request.slot  <= fetch_memory[pick_bank].slot;
      ring_request.frame <= {fetch_memory[pick_bank].pair, 1'b0};
      ring_request.words <= fetch_memory[pick_bank].words;
      ring_request.dest  <= 3'(ACQ_GROUPS) + 3'(pick_bank);
      ring_request.tag   <= bank_tag[pick_bank];
    end

  // Match each answer with its bank's tag a cycle before the bank moves on
  always_ff @(posedge clk_pool)
    if (rst_pool)
      done_match <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        done_match[b] <= done_valid[b] && done[b].tag == bank_tag[b];

  always_ff @(posedge clk_pool)
    for (int b = 0; b < BANKS; b++)
      done_status[b] <= done[b].status;

  // ---------------------------------------------------------------------------
  // Banks

  logic [TRACK_ENGINES-1:0]       head_bank;
  bank_state_e [TRACK_ENGINES-1:0] head_state;
  bank_info_t [TRACK_ENGINES-1:0] head_info;
  logic [TRACK_ENGINES-1:0][3:0]  hold_count;
  logic [TRACK_ENGINES-1:0]       hold_done;
  logic [TRACK_ENGINES-1:0]       stream_go;
  logic [TRACK_ENGINES-1:0]       streaming;
  logic [TRACK_ENGINES-1:0][12:0] stream_left;
  logic [TRACK_ENGINES-1:0]       stream_final;
  logic [TRACK_ENGINES-1:0]       stream_bank;

  // The stream start fans out to about a hundred registers, so each of its
  // terms is a flip-flop of its own
  logic [TRACK_ENGINES-1:0]       head_loaded;
  logic [TRACK_ENGINES-1:0]       stream_open;
  logic [TRACK_ENGINES-1:0]       queue_room;

  // Find the head of each engine a cycle ahead, the older busy bank. The
  // hold after a load or a stream start covers the cycle in which it is old.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      head_state  <= '{default: BANK_FREE};
      head_loaded <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++) begin
        bank_state_e head_next;
        head_next      = bank_state[2*e + int'(older[e])] != BANK_FREE ? bank_state[2*e + int'(older[e])]
                                                                       : bank_state[2*e + int'(!older[e])];
        head_state[e]  <= head_next;
        head_loaded[e] <= head_next == BANK_LOADED;
      end
    end

  always_ff @(posedge clk_pool)
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      logic busy_head;
      busy_head    = bank_state[2*e + int'(older[e])] != BANK_FREE ? older[e] : !older[e];
      head_bank[e] <= busy_head;
      head_info[e] <= bank_info[2*e + int'(busy_head)];
    end

  // Report one refused fetch of an engine at a time
  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      freed[e]      = 1'b0;
      freed_bank[e] = 1'b0;
      for (int k = 1; k >= 0; k--)
        if (bank_state[2*e+k] == BANK_REFUSED && !status_pending[e]) begin
          freed[e]      = 1'b1;
          freed_bank[e] = k[0];
        end
    end

  // Choose one engine job to read, engine 12 first, and read it a cycle later
  always_comb begin
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      load_want[e] = head_state[e] == BANK_READY && ready_seen[e] && hold_done[e];
      stream_go[e] = head_loaded[e] && armed_seen[e] && hold_done[e] && stream_open[e] && queue_room[e];
    end
    load_choose = |load_want && load_gap == '0;
  end

  always_ff @(posedge clk_pool)
    if (rst_pool)
      load_read <= 1'b0;
    else
      load_read <= load_choose;

  always_ff @(posedge clk_pool) begin
    load_engine <= !load_want[0];
    load_row    <= {!load_want[0], head_bank[!load_want[0]]};
  end

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      hold_count <= '0;
      hold_done  <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++)
        if (stream_go[e] || (load_choose && !load_want[0] == e[0])) begin
          hold_count[e] <= 4'(HOLD_CYCLES - 1);
          hold_done[e]  <= 1'b0;
        end else begin
          hold_count[e] <= hold_count[e] - 4'(hold_count[e] != '0);
          hold_done[e]  <= hold_count[e] <= 4'd1;
        end
    end

  always_ff @(posedge clk_pool)
    if (intake) begin
      bank_info[{choice_engine, choice_bank}].track      <= job.track;
      bank_info[{choice_engine, choice_bank}].generation <= job.generation;
      bank_info[{choice_engine, choice_bank}].odd        <= job.frame[0];
      bank_info[{choice_engine, choice_bank}].samples    <= job.samples;
      bank_info[{choice_engine, choice_bank}].all_lanes  <= job.all_lanes;
      bank_tag[{choice_engine, choice_bank}]             <= next_tag;
    end

  always_ff @(posedge clk_pool)
    for (int b = 0; b < BANKS; b++)
      if (bank_state[b] == BANK_FETCH && done_match[b])
        bank_status[b] <= done_status[b];

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      bank_state <= '{default: BANK_FREE};
      older      <= '0;
      next_tag   <= '0;
    end else begin

      // Take a job into the free bank of the chosen engine
      if (intake) begin
        bank_state[{choice_engine, choice_bank}] <= BANK_REQUEST;
        next_tag <= next_tag + 6'd1;
        if (engine_load[choice_engine] == 2'd0)
          older[choice_engine] <= choice_bank;
      end

      if (!request_busy && pick_valid)
        bank_state[pick_bank] <= BANK_FETCH;

      for (int b = 0; b < BANKS; b++)
        if (bank_state[b] == BANK_FETCH && done_match[b])
          bank_state[b] <= done_status[b] == RING_OK ? BANK_READY : BANK_REFUSED;

      if (load_read)
        bank_state[load_row] <= BANK_LOADED;

      for (int e = 0; e < TRACK_ENGINES; e++) begin
        // Free a bank after its last sample has been read
        if (streaming[e] && stream_final[e])
          bank_state[2*e + int'(stream_bank[e])] <= BANK_FREE;
        if (stream_go[e]) begin
          bank_state[2*e + int'(head_bank[e])] <= BANK_STREAM;
          older[e] <= !head_bank[e];
        end
        // Keep a refused bank as the older one while the other streams, so
        // that the next job taken into it is loaded during that stream
        if (freed[e]) begin
          bank_state[2*e + int'(freed_bank[e])] <= BANK_FREE;
          if (freed_bank[e] == older[e] && bank_state[2*e + int'(!freed_bank[e])] != BANK_STREAM)
            older[e] <= !older[e];
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Streams

  logic [TRACK_ENGINES-1:0][11:0]  address;
  logic [TRACK_ENGINES-1:0]        address_valid;
  logic [TRACK_ENGINES-1:0]        address_start;
  logic [TRACK_ENGINES-1:0]        address_last;
  logic [TRACK_ENGINES-1:0][STAGING_LATENCY-2:0] valid_pipe;
  logic [TRACK_ENGINES-1:0][STAGING_LATENCY-2:0] start_pipe;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      streaming     <= '0;
      stream_final  <= '0;
      stream_open   <= '1;
      address_valid <= '0;
      address_start <= '0;
      address_last  <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++) begin
        address_start[e] <= 1'b0;
        address_last[e]  <= 1'b0;
        if (stream_go[e]) begin
          streaming[e]     <= 1'b1;
          stream_final[e]  <= head_info[e].samples == 13'd1;
          stream_open[e]   <= head_info[e].samples == 13'd1;
          address_valid[e] <= 1'b1;
          address_start[e] <= 1'b1;
          address_last[e]  <= head_info[e].samples == 13'd1;
        end else if (streaming[e]) begin
          stream_final[e] <= stream_left[e] == 13'd2;
          stream_open[e]  <= stream_final[e] || stream_left[e] == 13'd2;
          address_last[e] <= stream_left[e] == 13'd2;
          if (stream_final[e]) begin
            streaming[e]     <= 1'b0;
            address_valid[e] <= 1'b0;
          end
        end
      end
    end

  always_ff @(posedge clk_pool)
    for (int e = 0; e < TRACK_ENGINES; e++)
      if (stream_go[e]) begin
        stream_bank[e] <= head_bank[e];
        address[e]     <= 12'(head_info[e].odd);
        stream_left[e] <= head_info[e].samples;
      end else if (streaming[e]) begin
        address[e]     <= address[e] + 12'd1;
        stream_left[e] <= stream_left[e] - 13'd1;
      end

  assign buffer_bank    = stream_bank;
  assign buffer_address = address;

  // Delay the stream flags by one level less than the staging read, because
  // the register beside the engine adds the last
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++) begin
        valid_pipe[e] <= {valid_pipe[e][STAGING_LATENCY-3:0], address_valid[e]};
        start_pipe[e] <= {start_pipe[e][STAGING_LATENCY-3:0], address_start[e]};
      end
    end

  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      stream_valid[e] = valid_pipe[e][STAGING_LATENCY-2];
      stream_start[e] = start_pipe[e][STAGING_LATENCY-2];
    end

  // ---------------------------------------------------------------------------
  // Dwell outcome

  // A dwell whose final dump has not arrived here FINAL_LATENCY cycles after
  // its last address never ends on an epoch and is reported lost.
  logic [TRACK_ENGINES-1:0][FINAL_LATENCY-1:0] last_pipe;
  logic [TRACK_ENGINES-1:0]       final_seen;
  logic [TRACK_ENGINES-1:0]       decide;
  logic [TRACK_ENGINES-1:0]       decide_lost;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      last_pipe  <= '0;
      final_seen <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++) begin
        last_pipe[e] <= {last_pipe[e][FINAL_LATENCY-2:0], address_valid[e] && address_last[e]};
        if (decide[e])
          final_seen[e] <= 1'b0;
        else if (final_in[e])
          final_seen[e] <= 1'b1;
      end
    end

  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      decide[e]      = last_pipe[e][FINAL_LATENCY-1];
      decide_lost[e] = decide[e] && !final_seen[e] && !final_in[e];
    end

  // ---------------------------------------------------------------------------
  // Started dwells in order, and beats

  logic [TRACK_ENGINES-1:0][1:0]  queue_head;
  logic [TRACK_ENGINES-1:0][1:0]  queue_tail;
  logic [TRACK_ENGINES-1:0][2:0]  queue_count;
  started_t                       queue [TRACK_ENGINES][QUEUE_DEPTH];
  logic [TRACK_ENGINES-1:0][1:0]  pending_entry;
  logic [TRACK_ENGINES-1:0][FINAL_LATENCY-1:0][1:0] entry_pipe;

  logic [TRACK_ENGINES-1:0]       fifo_write;
  queued_beat_t [TRACK_ENGINES-1:0] fifo_data;
  logic [TRACK_ENGINES-1:0]       fifo_full;
  logic [TRACK_ENGINES-1:0]       head_lost;
  logic [TRACK_ENGINES-1:0]       pop;
  logic [TRACK_ENGINES-1:0]       forward;
  logic [TRACK_ENGINES-1:0]       send_status;
  logic [TRACK_ENGINES-1:0]       send_lost;

  // Take the end state from the engine with the last beat, about 25 cycles
  // after the final dump. The engine holds it until its next final dump.
  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      started_t head;
      logic     tracked_lane;
      head           = queue[e][queue_head[e]];
      tracked_lane   = beat_in[e].lane == 4'd0 || beat_in[e].lane == 4'd7 || beat_in[e].lane == 4'd8
                       || beat_in[e].lane == 4'd9 || beat_in[e].lane == 4'd15;
      head_lost[e]   = queue_count[e] != '0 && head.lost;
      forward[e]     = beat_in_valid[e] && (head.all_lanes || tracked_lane);
      send_status[e] = !beat_in_valid[e] && status_pending[e];
      send_lost[e]   = !beat_in_valid[e] && !status_pending[e] && head_lost[e];
      pop[e]         = (beat_in_valid[e] && beat_in[e].last) || send_lost[e];

      fifo_write[e]                 = forward[e] || send_status[e] || send_lost[e];
      fifo_data[e].track            = send_status[e] ? status_track[e] : head.track;
      fifo_data[e].generation       = send_status[e] ? status_generation[e] : head.generation;
      fifo_data[e].status           = send_status[e] ? JOB_REFUSED : send_lost[e] ? JOB_LOST : JOB_DONE;
      fifo_data[e].ring_status      = send_status[e] ? status_ring[e] : RING_OK;
      fifo_data[e].lane             = beat_in_valid[e] ? beat_in[e].lane : 4'd0;
      fifo_data[e].last             = !beat_in_valid[e] || beat_in[e].last;
      fifo_data[e].has_sums         = beat_in_valid[e];
      fifo_data[e].has_end          = beat_in_valid[e] && beat_in[e].last;
      fifo_data[e].sum_i            = beat_in[e].sum_i;
      fifo_data[e].sum_q            = beat_in[e].sum_q;
      fifo_data[e].end_state        = '0;
    end

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      queue_head     <= '0;
      queue_tail     <= '0;
      queue_count    <= '0;
      queue_room     <= '1;
      status_pending <= '0;
    end else begin
      for (int e = 0; e < TRACK_ENGINES; e++) begin
        if (stream_go[e])
          queue_tail[e] <= queue_tail[e] + 2'd1;
        if (pop[e])
          queue_head[e] <= queue_head[e] + 2'd1;
        queue_count[e] <= queue_count[e] + 3'(stream_go[e]) - 3'(pop[e]);
        queue_room[e]  <= queue_count[e] + 3'(stream_go[e]) - 3'(pop[e]) != 3'(QUEUE_DEPTH);

        // Report a refused fetch or an oversized dwell
        if (send_status[e])
          status_pending[e] <= 1'b0;
        if (freed[e] || (refuse && choice_engine == e[0]))
          status_pending[e] <= 1'b1;
      end
    end

  always_ff @(posedge clk_pool)
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      entry_pipe[e] <= {entry_pipe[e][FINAL_LATENCY-2:0], pending_entry[e]};

      if (stream_go[e]) begin
        queue[e][queue_tail[e]].track      <= head_info[e].track;
        queue[e][queue_tail[e]].generation <= head_info[e].generation;
        queue[e][queue_tail[e]].all_lanes  <= head_info[e].all_lanes;
        queue[e][queue_tail[e]].lost       <= 1'b0;
        pending_entry[e]                   <= queue_tail[e];
      end
      if (decide_lost[e])
        queue[e][entry_pipe[e][FINAL_LATENCY-1]].lost <= 1'b1;

      if (freed[e]) begin
        status_track[e]      <= bank_info[2*e + int'(freed_bank[e])].track;
        status_generation[e] <= bank_info[2*e + int'(freed_bank[e])].generation;
        status_ring[e]       <= bank_status[2*e + int'(freed_bank[e])];
      end else if (refuse && choice_engine == e[0]) begin
        status_track[e]      <= job.track;
        status_generation[e] <= job.generation;
        status_ring[e]       <= RING_INVALID;
      end
    end

  // ---------------------------------------------------------------------------
  // Beat queues in block RAM, one per engine, merged onto the output

  logic [TRACK_ENGINES-1:0]       head_valid;
  logic [TRACK_ENGINES-1:0]       head_take;
  logic [TRACK_ENGINES-1:0]       queue_write;
  queued_beat_t [TRACK_ENGINES-1:0] queue_data;
  queued_beat_t [TRACK_ENGINES-1:0] write_data;

  // Register each queue write once before the RAM. The end state is taken
  // from the engine's outputs a cycle later, which is safe because the
  // engine holds it until its next final dump.
  always_ff @(posedge clk_pool)
    if (rst_pool)
      queue_write <= '0;
    else
      queue_write <= fifo_write;

  always_ff @(posedge clk_pool)
    queue_data <= fifo_data;

  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++) begin
      write_data[e]           = queue_data[e];
      write_data[e].end_state = {engine_end_samples[e], engine_end_carrier_phase[e],
                                 engine_end_carrier_frequency[e], engine_end_code_phase[e]};
    end
  queued_beat_t [TRACK_ENGINES-1:0] head_beat;
  logic                           turn;

  for (genvar e = 0; e < TRACK_ENGINES; e++) begin : g_beat_fifo
    // A read needs a stored entry and a write a free one, so they never meet
    // on one row, and synthesis adds no bypass for it
    (* ram_style = "block", no_rw_check *) queued_beat_t memory [2**BEAT_DEPTH_LOG2];
    logic [BEAT_DEPTH_LOG2:0]     write_pointer;
    logic [BEAT_DEPTH_LOG2:0]     read_pointer;
    logic                         full;
    logic                         empty;
    logic                         one_left;
    logic                         one_room;
    logic                         store;
    logic                         fill;
    logic                         advance;
    logic                         ram_valid;
    queued_beat_t                 ram_out;
    logic                         out_valid;
    queued_beat_t                 out_beat;

    assign head_valid[e] = out_valid;
    assign head_beat[e]  = out_beat;

    // Read ahead into the RAM register, and from there into a fabric
    // register, whenever the stage ahead is empty or leaving
    assign fifo_full[e] = full;
    assign store        = queue_write[e] && !full;
    assign advance      = ram_valid && (!out_valid || head_take[e]);
    assign fill         = !empty && (!ram_valid || advance);
    assign one_left     = write_pointer == read_pointer + 1'b1;
    assign one_room     = write_pointer + 1'b1 == {!read_pointer[BEAT_DEPTH_LOG2], read_pointer[BEAT_DEPTH_LOG2-1:0]};

    // Keep full and empty in flip-flops, so that the write enable, which
    // reaches every RAM of the queue, starts at one. The pointer compares
    // come from registers alone, and the late read step only picks one.
    always_ff @(posedge clk_pool)
      if (rst_pool) begin
        full  <= 1'b0;
        empty <= 1'b1;
      end else if (store != fill) begin
        full  <= store && one_room;
        empty <= fill && one_left;
      end

    always_ff @(posedge clk_pool)
      if (store)
        memory[write_pointer[BEAT_DEPTH_LOG2-1:0]] <= write_data[e];

    // synthesis translate_off
    always @(posedge clk_pool)
      if (checks_on && !rst_pool && store && fill
          && write_pointer[BEAT_DEPTH_LOG2-1:0] == read_pointer[BEAT_DEPTH_LOG2-1:0])
        $error("track_seq: beat queue %0d read and write one row at %0t", e, $time);

    always @(posedge clk_pool)
      if (checks_on && !rst_pool && (full != (write_pointer == {!read_pointer[BEAT_DEPTH_LOG2], read_pointer[BEAT_DEPTH_LOG2-1:0]})
                        || empty != (write_pointer == read_pointer)))
        $error("track_seq: beat queue %0d flags disagree with its pointers at %0t", e, $time);
    // synthesis translate_on

    always_ff @(posedge clk_pool) begin
      if (fill)
        ram_out <= memory[read_pointer[BEAT_DEPTH_LOG2-1:0]];
      if (advance)
        out_beat <= ram_out;
    end

    always_ff @(posedge clk_pool)
      if (rst_pool) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        ram_valid     <= 1'b0;
        out_valid     <= 1'b0;
      end else begin
        if (store)
          write_pointer <= write_pointer + 1'b1;
        if (fill)
          read_pointer <= read_pointer + 1'b1;
        if (fill)
          ram_valid <= 1'b1;
        else if (advance)
          ram_valid <= 1'b0;
        if (advance)
          out_valid <= 1'b1;
        else if (head_take[e])
          out_valid <= 1'b0;
      end
  end

  // Show one queue head on the port, alternating between the engines when
  // both have beats. The scheduler registers the port where it arrives, so
  // the head register drives it through one LUT. After each beat taken the
  // port is empty for a cycle, which costs nothing because the scheduler's
  // ready is high on every other cycle at most.
  logic                           select;
  logic                           sums_shown;
  logic                           end_shown;
  logic                           choose;

  // The flags of the shown beat are read through sums_shown and end_shown
  /* verilator lint_off UNUSEDSIGNAL */
  queued_beat_t                   shown;
  /* verilator lint_on UNUSEDSIGNAL */

  assign choose = !(head_valid[0] && (!head_valid[1] || !turn));

  always_comb
    for (int e = 0; e < TRACK_ENGINES; e++)
      head_take[e] = beat_valid && beat_ready && select == e[0];

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      beat_valid    <= 1'b0;
      turn          <= 1'b0;
      beat_overflow <= 1'b0;
    end else begin
      if (beat_valid) begin
        if (beat_ready)
          beat_valid <= 1'b0;
      end else if (|head_valid) begin
        beat_valid <= 1'b1;
        turn       <= !choose;
      end
      if (|(queue_write & fifo_full))
        beat_overflow <= 1'b1;
    end

  always_ff @(posedge clk_pool)
    if (!beat_valid) begin
      select     <= choose;
      sums_shown <= head_beat[choose].has_sums;
      end_shown  <= head_beat[choose].has_end;
    end

  // Zero the sums and the end state where the beat does not carry them
  always_comb begin
    shown = head_beat[select];
    if (!sums_shown) begin
      shown.sum_i = '0;
      shown.sum_q = '0;
    end
    if (!end_shown)
      shown.end_state = '0;
  end

  always_comb begin
    beat.track                 = shown.track;
    beat.generation            = shown.generation;
    beat.status                = shown.status;
    beat.ring_status           = shown.ring_status;
    beat.lane                  = shown.lane;
    beat.last                  = shown.last;
    beat.sum_i                 = 32'($signed(shown.sum_i));
    beat.sum_q                 = 32'($signed(shown.sum_q));
    beat.samples               = shown.end_state.samples;
    beat.end_carrier_phase     = shown.end_state.carrier_phase;
    beat.end_carrier_frequency = shown.end_state.carrier_frequency;
    beat.end_code_phase        = shown.end_state.code_phase;
  end

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!rst_pool && |(queue_write & fifo_full))
      $error("track_seq: beat queue overflow at %0t", $time);

  // Check that a job read never meets the write of its row
  always @(posedge clk_pool)
    if (checks_on && !rst_pool && intake && load_read && load_row == {choice_engine, choice_bank})
      $error("track_seq: job read and write of row %0d at %0t", load_row, $time);

  // Check the stream start terms against the state they stand for
  always @(posedge clk_pool)
    for (int e = 0; e < TRACK_ENGINES; e++)
      if (checks_on && !rst_pool && (head_loaded[e] != (head_state[e] == BANK_LOADED)
                        || stream_open[e] != (!streaming[e] || stream_final[e])
                        || queue_room[e] != (queue_count[e] != 3'(QUEUE_DEPTH))))
        $error("track_seq: stream start terms of engine %0d disagree with their state at %0t", e, $time);

  // Check that a beat stays on the port until it is taken
  logic        beat_waiting;
  track_beat_t beat_offered;

  always @(posedge clk_pool) begin
    beat_waiting <= checks_on && !rst_pool && beat_valid && !beat_ready;
    beat_offered <= beat;
    if (checks_on && !rst_pool && beat_waiting && (!beat_valid || beat != beat_offered))
      $error("track_seq: beat changed while it waited at %0t", $time);
  end

  // The end state must still belong to the dwell whose last beat carries it
  for (genvar e = 0; e < TRACK_ENGINES; e++) begin : g_end_check
    logic end_open;

    always @(posedge clk_pool)
      if (rst_pool) begin
        end_open <= 1'b0;
      end else begin
        if (engine_job_final[e] && end_open)
          $error("track_seq: engine %0d ended a dwell before the last beat of the one before at %0t", e, $time);
        if (engine_job_final[e])
          end_open <= 1'b1;
        else if (queue_write[e] && queue_data[e].has_end)
          end_open <= 1'b0;
      end
  end
  // synthesis translate_on

endmodule
