// Scheduler random traffic

`timescale 1ps / 1ps

module random_sched;
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import sched_pkg::*;

  localparam int FRAME_CYCLES = 80;
  localparam int JOBS         = 8;
  localparam int QUEUE        = 128;

  // Clocks as the PLL gives them, clk_ctl rising with every other clk_pool edge
  logic clk_pool = 1'b0;
  logic clk_ctl = 1'b0;

  always #4000 clk_pool = !clk_pool;

  initial begin
    #4000;
    forever begin
      clk_ctl = 1'b1;
      #8000;
      clk_ctl = 1'b0;
      #8000;
    end
  end

  logic rst_pool = 1'b1;
  logic rst_ctl = 1'b1;
  logic ctl_reset_early = 1'b0;
  logic pool_phase_value;

  pool_phase phase_generator (
      .clk_pool(clk_pool),
      .clk_ctl (clk_ctl),
      .phase   (pool_phase_value)
  );

  // Pool side
  logic                  track_job_valid;
  logic                  track_job_ready = 1'b0;
  track_job_t            track_job;
  logic                  track_beat_valid = 1'b0;
  logic                  track_beat_ready;
  track_beat_t           track_beat = '0;
  logic                  acq_command_valid;
  logic                  acq_command_ready = 1'b0;
  acq_command_t          acq_command;
  logic                  acq_result_valid = 1'b0;
  logic                  acq_result_ready;
  acq_result_t           acq_result = '0;
  logic                  pool_idle = 1'b0;
  logic                  pool_job_abort;
  logic [FRAME_BITS-1:0] ring_frame = 42'h000_0010_0000;

  // Loop processor side
  logic                  result_valid;
  logic                  result_ready = 1'b0;
  track_beat_t           result_beat;
  logic                  context_request_valid = 1'b0;
  logic                  context_request_ready;
  logic [5:0]            context_request_track = '0;
  logic                  context_valid;
  loop_context_t         context_data;
  logic                  writeback_valid = 1'b0;
  logic                  writeback_ready;
  loop_writeback_t       writeback = '0;

  // Register side
  logic                  command_valid = 1'b0;
  logic                  command_ready;
  track_command_t        command = '0;
  logic                  command_done_valid;
  logic [7:0]            command_done_tag;
  done_status_e          command_done_status;
  logic                  external_valid = 1'b0;
  logic [15:0]           external_address = '0;
  logic                  external_done;
  logic [31:0]           external_data;
  loop_config_t          loop_config;
  logic [3:0]            acquisition_busy;
  logic [3:0]            generation;
  logic [31:0]           dropped_results;
  logic [31:0]           lost_dwells;
  logic                  protocol_error;
  logic                  queue_overflow;
  logic                  handoff_record_valid;
  logic                  handoff_record_ready = 1'b0;
  handoff_record_t       handoff_record;

  assign loop_config = '{k_phase: 6'd11, k_freq: 6'd10, k_fll: 6'd15, k_code: 6'd0, aid: 32'd1997000,
                         lock_threshold: 32'd751619277, cn0_threshold: 16'd7680, measurement_rate: 15'd1,
                         measurements_enable: 1'b1, telemetry_enable: 1'b1};

  scheduler dut (
      .clk_ctl               (clk_ctl),
      .rst_ctl               (rst_ctl),
      .clk_pool              (clk_pool),
      .rst_pool              (rst_pool),
      .pool_phase            (pool_phase_value),
      .ctl_reset_early       (ctl_reset_early),
      .track_job_valid       (track_job_valid),
      .track_job_ready       (track_job_ready),
      .track_job             (track_job),
      .track_beat_valid      (track_beat_valid),
      .track_beat_ready      (track_beat_ready),
      .track_beat            (track_beat),
      .acq_command_valid     (acq_command_valid),
      .acq_command_ready     (acq_command_ready),
      .acq_command           (acq_command),
      .acq_result_valid      (acq_result_valid),
      .acq_result_ready      (acq_result_ready),
      .acq_result            (acq_result),
      .pool_idle             (pool_idle),
      .pool_job_abort        (pool_job_abort),
      .ring_frame            (ring_frame),
      .result_valid          (result_valid),
      .result_ready          (result_ready),
      .result_beat           (result_beat),
      .context_request_valid (context_request_valid),
      .context_request_ready (context_request_ready),
      .context_request_track (context_request_track),
      .context_valid         (context_valid),
      .context_data          (context_data),
      .writeback_valid       (writeback_valid),
      .writeback_ready       (writeback_ready),
      .writeback             (writeback),
      .command_valid         (command_valid),
      .command_ready         (command_ready),
      .command               (command),
      .command_done_valid    (command_done_valid),
      .command_done_tag      (command_done_tag),
      .command_done_status   (command_done_status),
      .external_valid        (external_valid),
      .external_address      (external_address),
      .external_done         (external_done),
      .external_data         (external_data),
      .detect_threshold      (16'd1787),
      .loop_config           (loop_config),
      .acquisition_busy      (acquisition_busy),
      .handoff_record_valid  (handoff_record_valid),
      .handoff_record_ready  (handoff_record_ready),
      .handoff_record        (handoff_record),
      .generation            (generation),
      .dropped_results       (dropped_results),
      .lost_dwells           (lost_dwells),
      .protocol_error        (protocol_error),
      .queue_overflow        (queue_overflow)
  );

  longint cycle = 0;
  longint cycles = 4_000_000;
  int     seed = 1;
  longint commands = 0;
  longint track_jobs = 0;
  longint acquisitions = 0;
  longint beats = 0;
  longint records = 0;
  longint writebacks = 0;
  longint reads = 0;
  longint pool_resets = 0;
  longint ctl_resets = 0;

  always @(posedge clk_pool)
    cycle <= cycle + 1;

  // Ring head, one frame every 80 pool cycles
  int frame_count = 0;

  always @(posedge clk_pool)
    if (frame_count == FRAME_CYCLES - 1) begin
      frame_count <= 0;
      ring_frame  <= ring_frame + 42'd1;
    end else
      frame_count <= frame_count + 1;

  // ------------------------------------------------------------------
  // Resets, one domain at a time, in the middle of traffic
  // A track takes about 13 code periods (3.25 million pool cycles) from its
  // command to tracking, so resets are a million cycles or more apart.

  longint next_reset;
  int     reset_step = 0;
  int     reset_count = 0;

  // Sequence a ctl reset as clock_reset does
  // The request is seen on a mid-cycle edge, rst_ctl asserts after the next
  // shared edge, ctl_reset_early holds for 17 more pool cycles, and rst_ctl
  // releases on the second shared edge after that.
  always @(posedge clk_pool) begin
    case (reset_step)
      0:
        if (cycle >= next_reset) begin
          if ($urandom_range(0, 1) == 0) begin
            rst_pool    <= 1'b1;
            reset_count <= $urandom_range(1, 40);
            pool_resets <= pool_resets + 1;
            reset_step  <= 1;
          end else
            reset_step <= 2;
        end
      1:
        if (reset_count > 1)
          reset_count <= reset_count - 1;
        else begin
          rst_pool   <= 1'b0;
          next_reset <= cycle + $urandom_range(1_000_000, 5_000_000);
          reset_step <= 0;
        end
      2:
        if (pool_phase_value) begin
          ctl_reset_early <= 1'b1;
          ctl_resets      <= ctl_resets + 1;
          reset_step      <= 3;
        end
      3: begin
        rst_ctl     <= 1'b1;
        reset_count <= 17;
        reset_step  <= 4;
      end
      4:
        if (reset_count > 1)
          reset_count <= reset_count - 1;
        else begin
          ctl_reset_early <= 1'b0;
          reset_count     <= 2;
          reset_step      <= 5;
        end
      default:
        if (reset_count > 1)
          reset_count <= reset_count - 1;
        else if (!pool_phase_value) begin
          rst_ctl    <= 1'b0;
          next_reset <= cycle + $urandom_range(1_000_000, 5_000_000);
          reset_step <= 0;
        end
    endcase
  end

  // ------------------------------------------------------------------
  // Pool model: eight jobs in flight on two tracking engines, each running
  // its dwells in order for one pool cycle per sample

  bit           job_busy [JOBS];
  bit           job_acq [JOBS];
  track_job_t   job_word [JOBS];
  acq_command_t acq_word [JOBS];
  longint       job_done_at [JOBS];
  bit           job_refuse [JOBS];
  bit           beat_active = 1'b0;
  int           beat_job;
  int           beat_index;
  bit           acq_active = 1'b0;
  int           acq_job;
  longint       engine_free_at [2] = '{0, 0};
  int           track_stall = 0;
  int           acq_stall = 0;

  function automatic int free_job();
    for (int k = 0; k < JOBS; k++)
      if (!job_busy[k])
        return k;
    return -1;
  endfunction

  function automatic logic [3:0] lane_of(input track_job_t job, input int index);
    logic [3:0] lanes [5] = '{4'd0, 4'd7, 4'd8, 4'd9, 4'd15};
    return job.all_lanes ? 4'(index) : lanes[index];
  endfunction

  initial
    for (int k = 0; k < JOBS; k++)
      job_busy[k] = 1'b0;

  always @(posedge clk_pool) begin
    int slot;
    int busy;
    int engine;

    // Drop every job on a pool reset or on the scheduler's abort
    if (rst_pool || pool_job_abort) begin
      for (int k = 0; k < JOBS; k++)
        job_busy[k] = 1'b0;
      engine_free_at = '{0, 0};
      beat_active = 1'b0;
      acq_active  = 1'b0;
    end else begin

      // Take new jobs
      if (track_job_valid && track_job_ready) begin
        slot = free_job();
        job_busy[slot]    = 1'b1;
        job_acq[slot]     = 1'b0;
        job_word[slot]    = track_job;
        job_refuse[slot]  = $urandom_range(0, 30) == 0;
        engine = engine_free_at[0] <= engine_free_at[1] ? 0 : 1;
        job_done_at[slot] = (engine_free_at[engine] > cycle ? engine_free_at[engine] : cycle) + 32
                            + longint'(track_job.samples);
        engine_free_at[engine] = job_done_at[slot];
        track_jobs <= track_jobs + 1;
      end
      if (acq_command_valid && acq_command_ready) begin
        slot = free_job();
        job_busy[slot]    = 1'b1;
        job_acq[slot]     = 1'b1;
        acq_word[slot]    = acq_command;
        job_done_at[slot] = cycle + $urandom_range(200, 30_000);
        acquisitions <= acquisitions + 1;
      end

      // Finish the beat or result in flight
      if (track_beat_valid && track_beat_ready) begin
        beats <= beats + 1;
        if (track_beat.last) begin
          job_busy[beat_job] = 1'b0;
          beat_active = 1'b0;
        end else
          beat_index++;
      end
      if (acq_result_valid && acq_result_ready) begin
        job_busy[acq_job] = 1'b0;
        acq_active = 1'b0;
        searching[acq_result.track]    = 1'b1;
        search_until[acq_result.track] = cycle + SEARCH_CYCLES;
      end

      // Start the next finished job
      for (int k = 0; k < JOBS; k++)
        if (!beat_active && job_busy[k] && !job_acq[k] && cycle >= job_done_at[k]) begin
          beat_active = 1'b1;
          beat_job    = k;
          beat_index  = 0;
        end
      for (int k = 0; k < JOBS; k++)
        if (!acq_active && job_busy[k] && job_acq[k] && cycle >= job_done_at[k]) begin
          acq_active = 1'b1;
          acq_job    = k;
        end
    end

    // Present beats with gaps, holding each one until it is taken
    if (!beat_active)
      track_beat_valid <= 1'b0;
    else if (!(track_beat_valid && !track_beat_ready) || (track_beat_valid && track_beat_ready)) begin
      track_job_t job;
      job = job_word[beat_job];
      if ($urandom_range(0, 4) == 0)
        track_beat_valid <= 1'b0;
      else begin
        track_beat_valid <= 1'b1;
        track_beat <= '{track: job.track, generation: job.generation, status: JOB_DONE, ring_status: RING_OK,
                        lane: lane_of(job, beat_index), last: beat_index == (job.all_lanes ? 15 : 4),
                        sum_i: $urandom_range(0, 1) ? $urandom : 32'($urandom_range(0, 4000)),
                        sum_q: $urandom_range(0, 1) ? $urandom : 32'($urandom_range(0, 4000)),
                        samples: job.samples, end_carrier_phase: $urandom,
                        end_carrier_frequency: job.job.carrier_frequency,
                        end_code_phase: job.job.code_phase + 32'($urandom_range(0, 2000)) - 32'd1000};
        if (job_refuse[beat_job]) begin
          track_beat.status      <= JOB_REFUSED;
          track_beat.ring_status <= RING_OVERWRITTEN;
          track_beat.lane        <= 4'd0;
          track_beat.last        <= 1'b1;
        end
      end
    end

    if (!acq_active)
      acq_result_valid <= 1'b0;
    else if (!(acq_result_valid && !acq_result_ready) || (acq_result_valid && acq_result_ready)) begin
      acq_command_t word;
      word = acq_word[acq_job];
      acq_result_valid <= $urandom_range(0, 3) != 0;
      acq_result <= '{track: word.track, generation: word.generation, status: JOB_DONE, ring_status: RING_OK,
                      block_frame: word.block_frame,
                      best_energy: $urandom_range(0, 1) ? 40'd100000 + 40'($urandom_range(0, 100000)) : 40'd100,
                      best_bin: word.bin_first + 8'($urandom_range(0, int'(word.bin_last - word.bin_first))), best_lag: 11'($urandom_range(0, 2045)),
                      energy_sum: 64'(100 * 48 + $urandom_range(0, 2000)), cells: 19'd48};
    end

    // Refuse new jobs now and then, and always while the pool is full
    busy = 0;
    for (int k = 0; k < JOBS; k++)
      busy += int'(job_busy[k]);
    if (track_stall > 0)
      track_stall--;
    else if ($urandom_range(0, 3000) == 0)
      track_stall = $urandom_range(10, 3000);
    if (acq_stall > 0)
      acq_stall--;
    else if ($urandom_range(0, 3000) == 0)
      acq_stall = $urandom_range(10, 3000);
    track_job_ready   <= !rst_pool && busy < JOBS - 1 && track_stall == 0 && $urandom_range(0, 4) != 0;
    acq_command_ready <= !rst_pool && busy < JOBS - 1 && acq_stall == 0 && $urandom_range(0, 4) != 0;
    pool_idle         <= busy == 0 && !rst_pool;
  end

  // ------------------------------------------------------------------
  // Loop processor stand-in: borrows the context of each result and writes it back

  logic [5:0]    pending_track [QUEUE];
  track_beat_t   pending_last [QUEUE];
  int            pending_head = 0;
  int            pending_tail = 0;
  int            loop_step = 0;
  int            loop_wait = 0;
  loop_context_t borrowed;

  always @(posedge clk_ctl) begin
    result_ready <= !rst_ctl && $urandom_range(0, 5) != 0;
    if (rst_ctl) begin
      pending_head = 0;
      pending_tail = 0;
      loop_step    = 0;
      context_request_valid <= 1'b0;
      writeback_valid       <= 1'b0;
    end else begin
      if (result_valid && result_ready && result_beat.last && pending_tail - pending_head < QUEUE) begin
        pending_track[pending_tail % QUEUE] = result_beat.track;
        pending_last[pending_tail % QUEUE]  = result_beat;
        pending_tail++;
      end

      case (loop_step)
        0:
          if (pending_head != pending_tail) begin
            context_request_valid <= 1'b1;
            context_request_track <= pending_track[pending_head % QUEUE];
            loop_step = 1;
          end
        1:
          if (context_request_valid && context_request_ready) begin
            context_request_valid <= 1'b0;
            loop_step = 2;
          end
        2:
          if (context_valid) begin
            borrowed  = context_data;
            loop_wait = $urandom_range(0, 7) == 0 ? $urandom_range(100, 900) : $urandom_range(3, 120);
            loop_step = 3;
          end
        3:
          if (loop_wait > 0)
            loop_wait--;
          else begin
            track_beat_t last;
            bit          updated;
            last = pending_last[pending_head % QUEUE];
            updated = last.status == JOB_DONE && last.ring_status == RING_OK && $urandom_range(0, 15) != 0;
            writeback_valid <= 1'b1;
            writeback <= '{track: last.track, generation: last.generation, updated: updated,
                           state: updated && $urandom_range(0, 9) != 0 ? STATE_TRACKING : STATE_NARROW,
                           dwell: borrowed.dwell + 32'd1, frame: borrowed.frame + 42'(last.samples),
                           carrier_phase: last.end_carrier_phase, carrier_frequency: last.end_carrier_frequency,
                           code_phase: last.end_code_phase,
                           code_rate: borrowed.predict_code_rate + 32'($urandom_range(0, 200)) - 32'd100,
                           carrier_lock: 1'($urandom), code_lock: 1'($urandom), bit_sync: 1'($urandom),
                           cn0: 16'($urandom_range(5000, 14000))};
            loop_step = 4;
          end
        default:
          if (writeback_valid && writeback_ready) begin
            writeback_valid <= 1'b0;
            writebacks <= writebacks + 1;
            pending_head++;
            loop_step = 0;
          end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Host: commands, track register reads and record stalls

  longint next_command = 0;
  int     read_wait = 0;

  // Tracks that may be in a hand-off search, from their acquisition result to their record
  // A command to such a track waits for the search. Commands go only to other
  // tracks unless +commands_in_search is given.
  localparam longint SEARCH_CYCLES = 3_000_000;

  bit     searching [TRACKS];
  longint search_until [TRACKS];
  bit     commands_in_search = 1'b0;
  longint skipped_commands = 0;

  initial
    for (int t = 0; t < TRACKS; t++)
      searching[t] = 1'b0;

  function automatic bit may_command(input logic [5:0] track);
    return commands_in_search || !searching[track] || cycle > search_until[track];
  endfunction

  function automatic track_command_t random_command();
    track_command_t word;
    word = '0;
    word.track        = 6'($urandom);
    word.command      = $urandom_range(0, 5) < 4 ? COMMAND_ACQUIRE : $urandom_range(0, 1) ? COMMAND_CANCEL
                                                                                          : COMMAND_RETASK;
    word.slot         = 6'($urandom);
    word.code         = 6'($urandom);
    word.carrier      = 32'($signed($urandom_range(0, 40_000)) - 20_000) <<< 10;
    word.carrier_rate = 32'($signed($urandom_range(0, 400)) - 200);
    word.block_frame  = (ring_frame & ~42'd1) - 42'($urandom_range(0, 30_000) * 2);
    word.code_rate    = 32'd2812000988 + 32'($urandom_range(0, 2000)) - 32'd1000;
    word.bin_first    = -8'sd2;
    word.bin_last     = 8'sd2;
    word.group_first  = 7'd0;
    word.group_last   = 7'd2;
    if ($urandom_range(0, 3) == 0) begin
      word.bin_first   = -8'($urandom_range(0, 6));
      word.bin_last    = 8'($urandom_range(0, 6));
      word.group_first = 7'($urandom_range(0, 10));
      word.group_last  = word.group_first + 7'($urandom_range(0, 6));
    end
    return word;
  endfunction

  always @(posedge clk_ctl) begin
    handoff_record_ready <= $urandom_range(0, 3) != 0;
    external_valid       <= 1'b0;
    if (rst_ctl) begin
      command_valid <= 1'b0;
      read_wait = 0;
      for (int t = 0; t < TRACKS; t++)
        searching[t] = 1'b0;
    end else begin
      if (command_valid && command_ready) begin
        command_valid <= 1'b0;
        commands <= commands + 1;
      end
      if (!command_valid || command_ready)
        if (cycle >= next_command) begin
          track_command_t word;
          word = random_command();
          if (may_command(word.track)) begin
            command_valid <= 1'b1;
            command       <= word;
          end else
            skipped_commands <= skipped_commands + 1;
          next_command <= cycle + (commands < 40 ? $urandom_range(100, 2000) : $urandom_range(2000, 80_000));
        end
      if (handoff_record_valid && handoff_record_ready) begin
        records <= records + 1;
        searching[handoff_record.track] = 1'b0;
      end

      // One track register read at a time, now and then another address
      if (read_wait > 0)
        read_wait--;
      else if ($urandom_range(0, 200) == 0) begin
        external_valid   <= 1'b1;
        external_address <= $urandom_range(0, 7) == 0 ? 16'($urandom)
                                                       : {6'b000100, 6'($urandom), 3'b100, 1'($urandom)};
        reads <= reads + 1;
        read_wait = 5;
      end
    end
  end

  // ------------------------------------------------------------------
  // Progress: every command must finish, or be discarded by a ctl reset,
  // within one acquisition of this bench and one hand-off search of its offer

  localparam longint COMMAND_WAIT_LIMIT = SEARCH_CYCLES + 30_000;

  bit         command_waiting [256];
  longint     command_since [256];
  logic [5:0] command_track [256];
  logic [7:0] accepted_tag = '0;
  longint     offered_since = 0;
  longint     longest_wait = 0;
  bit         bench_failed = 1'b0;

  initial
    for (int k = 0; k < 256; k++)
      command_waiting[k] = 1'b0;

  always @(posedge clk_ctl) begin
    if (rst_ctl) begin
      for (int k = 0; k < 256; k++)
        command_waiting[k] = 1'b0;
      accepted_tag = '0;
    end else begin
      if (command_done_valid) begin
        if (!command_waiting[command_done_tag]) begin
          $display("random sched: ERROR, done for tag %0d, which no command waits for, at %0d pool cycles",
                   command_done_tag, cycle);
          bench_failed = 1'b1;
        end
        if (cycle - command_since[command_done_tag] > longest_wait)
          longest_wait = cycle - command_since[command_done_tag];
        command_waiting[command_done_tag] = 1'b0;
      end
      if (command_valid && command_ready) begin
        command_waiting[accepted_tag] = 1'b1;
        command_since[accepted_tag]   = offered_since;
        command_track[accepted_tag]   = command.track;
        accepted_tag++;
      end
    end
    if (!command_valid || command_ready)
      offered_since = cycle;
  end

  // Look for a command that has waited too long, now and then
  always @(posedge clk_ctl)
    if (cycle % 4096 == 0) begin
      for (int k = 0; k < 256; k++)
        if (!bench_failed && command_waiting[k] && cycle - command_since[k] > COMMAND_WAIT_LIMIT) begin
          $display("random sched: STALLED, command tag %0d to track %0d has waited %0d pool cycles at %0d", k,
                   command_track[k], cycle - command_since[k], cycle);
          bench_failed = 1'b1;
        end
      if (!bench_failed && command_valid && !command_ready && cycle - offered_since > COMMAND_WAIT_LIMIT) begin
        $display("random sched: STALLED, the command port has refused a command for %0d pool cycles at %0d",
                 cycle - offered_since, cycle);
        bench_failed = 1'b1;
      end

      // End the run at the first failure
      if (bench_failed) begin
        report_counts();
        $finish;
      end
    end

  // ------------------------------------------------------------------
  // Run

  function automatic void report_counts();
    $display("random sched: %0d pool cycles, %0d commands, %0d acquisitions, %0d dwells, %0d beats, %0d write-backs, %0d records, %0d pool and %0d ctl resets, generation %0d, longest command wait %0d",
             cycle, commands, acquisitions, track_jobs, beats, writebacks, records, pool_resets, ctl_resets,
             generation, longest_wait);
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    commands_in_search = $test$plusargs("commands_in_search");
    next_reset = $urandom_range(1_000_000, 5_000_000);
    if (commands_in_search)
      $display("random sched: seed %0d, %0d pool cycles, commands to searching tracks allowed", seed, cycles);
    else
      $display("random sched: seed %0d, %0d pool cycles, commands to searching tracks held back", seed, cycles);
    repeat (8) @(posedge clk_pool);
    @(posedge clk_ctl);
    rst_ctl  <= 1'b0;
    rst_pool <= 1'b0;
    while (cycle < cycles) begin
      repeat (cycles - cycle < 1_000_000 ? int'(cycles - cycle) : 1_000_000) @(posedge clk_pool);
      report_counts();
    end
    $display("random sched: done, seed %0d, %0d pool cycles, %0d commands, %0d acquisitions, %0d dwells, %0d beats, %0d write-backs, %0d records, %0d reads, %0d pool resets, %0d ctl resets, %0d commands held back, longest command wait %0d pool cycles",
             seed, cycle, commands, acquisitions, track_jobs, beats, writebacks, records, reads, pool_resets,
             ctl_resets, skipped_commands, longest_wait);
    $finish;
  end

endmodule
