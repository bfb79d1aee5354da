// SRAM ring controller

module ring_ctrl
  import corridor_pkg::*;
#(
    // clk_pool edges from a command leaving its pin registers to the DQ
    // input capture (read) and to the DQ output registers (write)
    parameter int READ_LATENCY  = 3,
    parameter int WRITE_LATENCY = 2,
    parameter int GUARD_PAIRS   = 4,
    parameter int WRITE_GROUP   = 4,
    parameter int WRITE_WAIT    = 16,
    parameter int DQ_DELAY      = 39
) (
    input  logic                  clk_pool,
    input  logic                  rst_pool,
    input  logic                  clk_sram,

    // ring writes from ring_pack
    input  logic                  write_valid,
    input  logic [5:0]            write_slot,
    input  logic [FRAME_BITS-2:0] write_pair,
    input  logic [35:0]           write_word,

    // start of valid data after a reset or an ADC clock gap
    input  logic                  invalidate_valid,
    input  logic [FRAME_BITS-1:0] invalidate_frame,

    // read requests, dropped while fetch_abort is high
    input  logic                  fetch_abort,
    input  logic                  request_valid,
    output logic                  request_ready,
    input  ring_request_t         request,
    output logic                  done_valid,
    output ring_done_t            done,

    // staging writes
    output logic                  stage_valid,
    output stage_write_t          stage,

    // trim and health
    input  logic [3:0][6:0]       dq_delay_tap,
    output logic [3:0][6:0]       dq_delay_tap_now,
    output logic                  write_overflow,
    output logic                  clock_feedback_present,
    output logic [1:0]            clock_feedback_sample,

    // SRAM pins
    output wire                   sram_clk,
    input  wire                   sram_clk_fb,
    output wire  [19:0]           sram_addr,
    inout  wire  [35:0]           sram_dq,
    output wire                   sram_adv_ld_n,
    output wire                   sram_we_n,
    output wire                   sram_cen_n,
    output wire                   sram_ce_n,
    output wire                   sram_oe_n,
    output wire  [3:0]            sram_bw_n
);

  localparam int PAIR_BITS    = FRAME_BITS - 1;
  localparam int RING_PAIRS   = 1 << RING_WORD_BITS;
  localparam int BURST_WORDS  = 16;
  localparam int QUEUE_DEPTH  = 4;
  localparam int RETURN_DEPTH = READ_LATENCY + 3;  // two stages to the pins, one after the capture
  localparam int AGE_LIMIT    = RING_PAIRS - 1 - GUARD_PAIRS;
  localparam int FLOOR_AGE    = RING_PAIRS - 1;
  localparam int WRITE_DEPTH  = 16;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_READ,
    BUS_WRITE
  } bus_command_e;

  typedef struct packed {
    logic [5:0]           slot;
    logic [FRAME_BITS-2:0] pair;
    logic [35:0]          word;
  } write_entry_t;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    ISSUE,
    HOLD
  } state_e;

  typedef struct packed {
    logic         read;
    logic         last;
    ring_status_e status;
    logic [2:0]   dest;
    logic [5:0]   tag;
    logic [12:0]  address;
    logic [3:0]   word_tag;
  } return_entry_t;

  // request queue
  ring_request_t        queue [QUEUE_DEPTH];
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic [2:0]           queue_count;
  ring_request_t        head;
  logic                 queue_room;

  // request in service
  state_e               state;
  state_e               state_next;
  logic [5:0]           slot;
  logic [2:0]           dest;
  logic [5:0]           tag;
  logic [PAIR_BITS-1:0] read_pair;
  logic [PAIR_BITS-1:0] last_pair;
  logic [12:0]          words_left;
  logic [12:0]          remaining;
  logic [12:0]          stage_address;
  logic [4:0]           burst_left;
  logic                 stale;
  logic                 dropped;

  logic                 load;
  logic                 issue;
  logic                 burst_go;
  logic                 finish;
  ring_status_e         finish_status;
  logic                 check_go;
  logic                 check_next;
  logic                 check_next_pending;
  logic                 more_than_burst;
  logic                 result_available;
  ring_status_e         result_status;
  logic                 checked;
  ring_status_e         checked_status;

  // window check pipeline
  logic                 check_start;
  logic [PAIR_BITS-1:0] check_pair;
  logic                 c1_valid;
  logic                 c1_known;
  logic                 c1_invalid;
  logic [PAIR_BITS-1:0] c1_pair;
  logic [PAIR_BITS-1:0] c1_written;
  logic                 c2_valid;
  logic                 c2_known;
  logic                 c2_invalid;
  logic [PAIR_BITS-1:0] c2_ahead;
  logic [PAIR_BITS-1:0] c2_age;
  logic                 check_done;
  ring_status_e         check_status;

  // write head and valid-from
  logic                  head_known;
  logic [PAIR_BITS-1:0]  head_pair;
  logic [5:0]            head_slot;
  logic                  valid_from_known;
  logic [FRAME_BITS-1:0] valid_from;
  logic [FRAME_BITS-1:0] floor_frame;
  logic                  first_pending;
  logic [FRAME_BITS-1:0] first_valid;
  logic [FRAME_BITS-1:0] first_lead;
  logic [FRAME_BITS-1:0] floor_lead;
  logic [FRAME_BITS-1:0] invalidate_lead;
  logic [FRAME_BITS-1:0] check_lead;
  logic                  invalidate_pending;
  logic [FRAME_BITS-1:0] invalidate_next;
  logic                  invalidate_ahead;
  logic                  first_compared;
  logic                  first_ahead;
  logic                  floor_ahead;
  logic                  fresh;
  logic                  apply_invalidate;
  logic                  apply_first;
  logic                  move;

  // write queue and bus turnaround
  write_entry_t         write_queue [WRITE_DEPTH];
  logic [3:0]           write_in;
  logic [3:0]           write_out;
  logic [4:0]           write_count;
  logic [4:0]           write_age;
  write_entry_t         write_next;
  logic                 write_mode;
  logic                 want_write;
  logic                 write_pressure;
  logic                 read_wanted;
  bus_command_e         command;
  bus_command_e         last_command;

  // bus commands
  logic [19:0]          command_address;
  logic                 command_we_n;
  logic                 command_ce_n;
  logic                 command_oe_n;
  logic [3:0]           command_bw_n;
  logic [WRITE_LATENCY:0]      write_stage_valid;
  logic [WRITE_LATENCY:0]      write_stage_drive;
  logic [35:0]                 write_stage_word  [WRITE_LATENCY+1];
  logic [5:0]                  write_stage_slot  [WRITE_LATENCY+1];
  logic [PAIR_BITS-1:0]        write_stage_pair  [WRITE_LATENCY+1];
  logic [35:0]          dq_in;
  logic [35:0]          read_word;

  // read return
  localparam int RETURN_FIELDS = $bits(return_entry_t) - 2;

  return_entry_t        entry;
  logic [RETURN_DEPTH-1:0]  return_read;
  logic [RETURN_DEPTH-1:0]  return_last;
  (* ram_style = "distributed", no_rw_check *) logic [RETURN_FIELDS-1:0] return_memory [8];
  logic [2:0]               return_pointer;
  logic [RETURN_FIELDS-1:0] return_fields;
  return_entry_t        arriving;
  logic                 word_tag_ok;
  logic                 tag_error;
  logic                 done_pending;
  ring_done_t           done_next;

  // Queue the requests
  // An abort empties the queue, because its requesters have been reset and
  // their tags restart, and an old done could otherwise match a new request.
  assign request_ready = queue_room && !rst_pool && !fetch_abort;
  assign head          = queue[queue_read];

  always_ff @(posedge clk_pool) begin
    if (request_valid && request_ready) begin
      queue[queue_write] <= request;
      queue_write        <= queue_write + 2'd1;
    end
    if (load)
      queue_read <= queue_read + 2'd1;
    queue_count <= queue_count + 3'(request_valid && request_ready) - 3'(load);
    queue_room  <= queue_count + 3'(request_valid && request_ready) - 3'(load) != 3'(QUEUE_DEPTH);
    if (rst_pool || fetch_abort) begin
      queue_read  <= queue_write;
      queue_count <= '0;
      queue_room  <= 1'b1;
    end
    if (rst_pool)
      queue_write <= '0;
  end

  // Sequence checks and read bursts
  assign result_available = check_done || checked;
  assign result_status    = check_done ? check_status : checked_status;
  assign remaining        = words_left - 13'(issue);

  always_comb begin
    load          = 1'b0;
    issue         = 1'b0;
    burst_go      = 1'b0;
    finish        = 1'b0;
    finish_status = RING_OK;
    check_go      = 1'b0;
    state_next    = state;

    case (state)
      IDLE:
        if (queue_count != '0 && !fetch_abort) begin
          load       = 1'b1;
          check_go   = 1'b1;
          state_next = CHECK;
        end

      // Complete an empty request once its check is out of the way
      CHECK:
        if (check_done) begin
          if (words_left == '0) begin
            finish     = 1'b1;
            state_next = IDLE;
          end else if (check_status == RING_OK) begin
            burst_go   = 1'b1;
            state_next = ISSUE;
          end else begin
            finish        = 1'b1;
            finish_status = check_status;
            state_next    = IDLE;
          end
        end

      ISSUE: begin
        issue = command == BUS_READ;
        if (issue && burst_left == 5'd1) begin
          if (words_left == 13'd1) begin
            finish     = 1'b1;
            state_next = IDLE;
          end else if (!result_available) begin
            state_next = HOLD;
          end else if (result_status == RING_OK) begin
            burst_go = 1'b1;
          end else begin
            finish        = 1'b1;
            finish_status = result_status;
            state_next    = IDLE;
          end
        end
      end

      HOLD:
        if (result_available) begin
          if (result_status == RING_OK) begin
            burst_go   = 1'b1;
            state_next = ISSUE;
          end else begin
            finish        = 1'b1;
            finish_status = result_status;
            state_next    = IDLE;
          end
        end

      default: state_next = IDLE;
    endcase
  end

  // Check the burst after the one that starts now
  // This stays outside the block above, which Verilator would otherwise see
  // as a loop through issue and more_than_burst.
  assign more_than_burst = issue ? words_left > 13'(BURST_WORDS + 1) : words_left > 13'(BURST_WORDS);
  assign check_next      = burst_go && more_than_burst;

  always_ff @(posedge clk_pool) begin
    state              <= state_next;
    check_next_pending <= check_next;

    // Start the next burst's check one cycle late, from the updated pair
    check_start <= check_go || check_next_pending;
    if (check_go)
      check_pair <= head.frame[FRAME_BITS-1:1];
    else if (check_next_pending)
      check_pair <= read_pair + PAIR_BITS'(BURST_WORDS);

    if (load) begin
      slot          <= head.slot;
      dest          <= head.dest;
      tag           <= head.tag;
      read_pair     <= head.frame[FRAME_BITS-1:1];
      last_pair     <= head.frame[FRAME_BITS-1:1] + PAIR_BITS'(head.words) - PAIR_BITS'(1);
      words_left    <= head.words;
      stage_address <= '0;
    end

    if (issue) begin
      read_pair     <= read_pair + PAIR_BITS'(1);
      words_left    <= remaining;
      stage_address <= stage_address + 13'd1;
      burst_left    <= burst_left - 5'd1;
    end

    if (burst_go)
      burst_left <= more_than_burst ? 5'(BURST_WORDS) : 5'(remaining);

    // Finish a request taken before an abort without staging writes or done
    if (fetch_abort)
      stale <= 1'b1;
    else if (load)
      stale <= 1'b0;

    if (burst_go || finish)
      checked <= 1'b0;
    else if (check_done && (state == ISSUE || state == HOLD)) begin
      checked        <= 1'b1;
      checked_status <= check_status;
    end

    if (rst_pool) begin
      slot               <= '0;
      read_pair          <= '0;
      state              <= IDLE;
      check_start        <= 1'b0;
      check_next_pending <= 1'b0;
      checked     <= 1'b0;
      burst_left  <= '0;
      stale       <= 1'b0;
    end
  end

  // Check the validity window in three stages. Differences of pair
  // indices are taken modulo 2^41 and read as signed, so the wrap of the
  // sample index passes unnoticed.
  always_ff @(posedge clk_pool) begin
    c1_valid   <= check_start;
    c1_known   <= head_known;
    c1_pair    <= check_pair;
    c1_written <= head_pair - PAIR_BITS'(slot > head_slot);
    check_lead <= {check_pair, 1'b0} - valid_from;

    c2_valid   <= c1_valid;
    c2_known   <= c1_known;
    c2_invalid <= c1_invalid;
    c2_ahead   <= last_pair - c1_written;
    c2_age     <= c1_written - c1_pair;

    check_done <= c2_valid;
    if (!c2_known || (!c2_ahead[PAIR_BITS-1] && c2_ahead != '0))
      check_status <= RING_NOT_WRITTEN;
    else if (!c2_age[PAIR_BITS-1] && c2_age > PAIR_BITS'(AGE_LIMIT))
      check_status <= RING_OVERWRITTEN;
    else if (c2_invalid)
      check_status <= RING_INVALID;
    else
      check_status <= RING_OK;

    if (rst_pool) begin
      c1_valid   <= 1'b0;
      c2_valid   <= 1'b0;
      check_done <= 1'b0;
    end
  end

  assign c1_invalid = valid_from_known && check_lead[FRAME_BITS-1];

  // Queue the writes so that they can go out in groups
  assign write_next = write_queue[write_out];

  always_ff @(posedge clk_pool) begin
    if (write_valid) begin
      write_queue[write_in] <= '{slot: write_slot, pair: write_pair, word: write_word};
      write_in              <= write_in + 4'd1;
    end
    if (command == BUS_WRITE)
      write_out <= write_out + 4'd1;
    write_count <= write_count + 5'(write_valid) - 5'(command == BUS_WRITE);
    if (write_count == '0 || command == BUS_WRITE)
      write_age <= '0;
    else if (write_age != '1)
      write_age <= write_age + 5'd1;
    if (write_valid && write_count == 5'(WRITE_DEPTH))
      write_overflow <= 1'b1;
    if (rst_pool) begin
      write_in       <= '0;
      write_out      <= '0;
      write_count    <= '0;
      write_age      <= '0;
      write_overflow <= 1'b0;
    end
  end

  // Give the bus to a group of writes once WRITE_GROUP are waiting, the
  // oldest has waited WRITE_WAIT cycles or no read is waiting, and keep it
  // until the queue is empty. Every change between reading and writing
  // costs one deselect cycle, because the SRAM and FPGA drivers would
  // otherwise overlap on DQ.
  assign read_wanted = state == ISSUE;
  assign want_write  = write_count != '0 && (write_mode || write_pressure || !read_wanted);

  always_comb begin
    command = BUS_IDLE;
    if (want_write)
      command = last_command == BUS_READ ? BUS_IDLE : BUS_WRITE;
    else if (read_wanted)
      command = last_command == BUS_WRITE ? BUS_IDLE : BUS_READ;
  end

  always_ff @(posedge clk_pool) begin
    last_command   <= command;
    write_pressure <= write_count >= 5'(WRITE_GROUP) || write_age >= 5'(WRITE_WAIT);
    write_mode   <= want_write && !(command == BUS_WRITE && write_count == 5'd1 && !write_valid);
    if (rst_pool) begin
      last_command   <= BUS_IDLE;
      write_mode     <= 1'b0;
      write_pressure <= 1'b0;
    end
  end

  // Register the bus command
  // The power-up values equal the reset values, so the pins are known from
  // the first clock edge, one cycle before the reset has reached them.
  initial begin
    command_ce_n    = 1'b1;
    command_we_n    = 1'b1;
    command_bw_n    = 4'hF;
    command_oe_n    = 1'b1;
    command_address = '0;
  end

  always_ff @(posedge clk_pool) begin
    command_ce_n    <= command == BUS_IDLE;
    command_we_n    <= command != BUS_WRITE;
    command_bw_n    <= command == BUS_WRITE ? 4'h0 : 4'hF;
    command_oe_n    <= 1'b0;
    command_address <= command == BUS_WRITE ? {write_next.slot[5:1], write_next.pair[RING_WORD_BITS-1:0]}
                                            : {slot[5:1], read_pair[RING_WORD_BITS-1:0]};
    if (rst_pool) begin
      command_ce_n <= 1'b1;
      command_we_n <= 1'b1;
      command_bw_n <= 4'hF;
      command_oe_n <= 1'b1;
    end
  end

  // Delay the write data to its bus cycle. A reset clears only the first
  // drive stage, like the command registers beside it, so that a write
  // already sent to the SRAM still drives its data cycle. Such a write
  // does not move the head, since write_stage_valid is cleared.
  always_ff @(posedge clk_pool) begin
    write_stage_valid[0] <= command == BUS_WRITE;
    write_stage_drive[0] <= command == BUS_WRITE;
    write_stage_word[0]  <= write_next.word;
    write_stage_slot[0]  <= write_next.slot;
    write_stage_pair[0]  <= write_next.pair;
    for (int k = 1; k <= WRITE_LATENCY; k++) begin
      write_stage_valid[k] <= write_stage_valid[k-1];
      write_stage_drive[k] <= write_stage_drive[k-1];
      write_stage_word[k]  <= write_stage_word[k-1];
      write_stage_slot[k]  <= write_stage_slot[k-1];
      write_stage_pair[k]  <= write_stage_pair[k-1];
    end
    if (rst_pool) begin
      write_stage_valid    <= '0;
      write_stage_drive[0] <= 1'b0;
    end
  end

  sram_io #(
      .DQ_DELAY (DQ_DELAY)
  ) pins (
      .clk_pool               (clk_pool),
      .rst_pool               (rst_pool),
      .clk_sram               (clk_sram),
      .address                (command_address),
      .adv_ld_n               (1'b0),
      .we_n                   (command_we_n),
      .cen_n                  (1'b0),
      .ce_n                   (command_ce_n),
      .oe_n                   (command_oe_n),
      .bw_n                   (command_bw_n),
      .dq_out                 (write_stage_word[WRITE_LATENCY]),
      .dq_drive               (write_stage_drive[WRITE_LATENCY]),
      .dq_in                  (dq_in),
      .dq_delay_tap           (dq_delay_tap),
      .dq_delay_tap_now       (dq_delay_tap_now),
      .clock_feedback_present (clock_feedback_present),
      .clock_feedback_sample  (clock_feedback_sample),
      .sram_clk               (sram_clk),
      .sram_clk_fb            (sram_clk_fb),
      .sram_addr              (sram_addr),
      .sram_dq                (sram_dq),
      .sram_adv_ld_n          (sram_adv_ld_n),
      .sram_we_n              (sram_we_n),
      .sram_cen_n             (sram_cen_n),
      .sram_ce_n              (sram_ce_n),
      .sram_oe_n              (sram_oe_n),
      .sram_bw_n              (sram_bw_n)
  );

  // Advance the write head once the data is on the bus, so that a read
  // admitted after it never depends on the SRAM's own write forwarding
  assign floor_lead      = floor_frame - valid_from;
  assign invalidate_lead = invalidate_next - valid_from;
  assign first_lead      = first_valid - valid_from;

  always_ff @(posedge clk_pool) begin
    if (write_stage_valid[WRITE_LATENCY]) begin
      head_known <= 1'b1;
      head_pair  <= write_stage_pair[WRITE_LATENCY];
      head_slot  <= write_stage_slot[WRITE_LATENCY];
    end
    floor_frame <= {head_pair - PAIR_BITS'(FLOOR_AGE), 1'b0};

    // Count data from the pair after the first write, which may lack its
    // lower slots
    if (write_stage_valid[WRITE_LATENCY] && !head_known) begin
      first_pending <= 1'b1;
      first_valid   <= {write_stage_pair[WRITE_LATENCY] + PAIR_BITS'(1), 1'b0};
    end

    // Move valid-from forward only, and keep it within one ring length
    // of the head. Each comparison is registered, so a move waits until
    // the comparison was made against the current valid-from.
    if (invalidate_valid) begin
      invalidate_pending <= 1'b1;
      invalidate_next    <= invalidate_frame;
    end else if (apply_invalidate) begin
      invalidate_pending <= 1'b0;
    end
    if (apply_first)
      first_pending <= 1'b0;
    if (move) begin
      valid_from_known <= 1'b1;
      valid_from       <= apply_invalidate ? invalidate_next
                        : apply_first      ? first_valid
                                           : floor_frame;
    end

    fresh            <= !move && !invalidate_valid;
    first_compared   <= first_pending;
    invalidate_ahead <= !valid_from_known || (!invalidate_lead[FRAME_BITS-1] && invalidate_lead != '0);
    first_ahead      <= !valid_from_known || (!first_lead[FRAME_BITS-1] && first_lead != '0);
    floor_ahead      <= valid_from_known && head_known && !floor_lead[FRAME_BITS-1] && floor_lead != '0;

    if (rst_pool) begin
      head_known         <= 1'b0;
      first_pending      <= 1'b0;
      first_compared     <= 1'b0;
      valid_from_known   <= 1'b0;
      invalidate_pending <= 1'b0;
      fresh              <= 1'b0;
    end
  end

  always_comb begin
    apply_invalidate = invalidate_pending && fresh;
    apply_first      = !apply_invalidate && first_pending && first_compared && fresh;
    move             = (apply_invalidate && invalidate_ahead) || (apply_first && first_ahead)
                    || (!apply_invalidate && !apply_first && floor_ahead && fresh);
  end

  // Follow each read to its data
  assign dropped = stale || fetch_abort;

  always_comb begin
    entry.read     = issue && !dropped;
    entry.last     = finish && !dropped;
    entry.status   = finish_status;
    entry.dest     = dest;
    entry.tag      = tag;
    entry.address  = stage_address;
    entry.word_tag = read_pair[18:15];
  end

  if (RETURN_DEPTH < 2 || RETURN_DEPTH > 8) begin : return_depth_check
    $error("ring_ctrl: the return RAM holds 2 to 8 entries, READ_LATENCY gives %0d", RETURN_DEPTH);
  end

  // Delay the read and last flags in registers, which a reset or abort
  // clears, and the other fields in distributed RAM. The RAM is read
  // RETURN_DEPTH - 1 writes behind into a register, so every field arrives
  // with its flags. The pointer needs no reset, because only the distance
  // between the write and the read matters.
  always_ff @(posedge clk_pool) begin
    return_read <= {return_read[RETURN_DEPTH-2:0], entry.read};
    return_last <= {return_last[RETURN_DEPTH-2:0], entry.last};
    if (rst_pool || fetch_abort) begin
      return_read <= '0;
      return_last <= '0;
    end
  end

  initial return_pointer = '0;

  always_ff @(posedge clk_pool) begin
    return_memory[return_pointer] <= RETURN_FIELDS'(entry);
    return_pointer                <= return_pointer + 3'd1;
    return_fields                 <= return_memory[return_pointer - 3'(RETURN_DEPTH - 1)];
    read_word                     <= dq_in;
  end

  assign arriving = {return_read[RETURN_DEPTH-1], return_last[RETURN_DEPTH-1], return_fields};
  assign word_tag_ok = read_word[35:32] == arriving.word_tag;

  // Strip the tag, drop stale words and report the request one cycle after
  // its last staging write
  always_ff @(posedge clk_pool) begin
    stage_valid   <= arriving.read && word_tag_ok;
    stage.dest    <= arriving.dest;
    stage.address <= arriving.address;
    stage.data    <= read_word[31:0];

    done_pending <= arriving.last;
    if (arriving.last) begin
      done_next.tag  <= arriving.tag;
      done_next.dest <= arriving.dest;
      if (arriving.status != RING_OK)
        done_next.status <= arriving.status;
      else if (tag_error || (arriving.read && !word_tag_ok))
        done_next.status <= RING_OVERWRITTEN;
      else
        done_next.status <= RING_OK;
      tag_error <= 1'b0;
    end else if (arriving.read && !word_tag_ok) begin
      tag_error <= 1'b1;
    end

    done_valid <= done_pending;
    done       <= done_next;

    if (rst_pool || fetch_abort) begin
      stage_valid  <= 1'b0;
      done_pending <= 1'b0;
      done_valid   <= 1'b0;
      tag_error    <= 1'b0;
    end
  end

endmodule
