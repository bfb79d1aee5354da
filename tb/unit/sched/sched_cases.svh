// Directed scheduler cases

  localparam int     CTL_PERIOD   = 2 * POOL_PERIOD;
  localparam int     MAX_STEPS    = 16;
  localparam int     MAX_EXPECTS  = 16;
  localparam longint CASE_WAIT    = 400_000;
  localparam longint START_FRAME  = 42'h000_0010_0000;
  localparam int     FILLER_FIRST = 61;

  string  case_name = "";
  bit     case_mode = 1'b0;
  int     case_tracks;
  int     step_count;
  int     expect_count;
  int     offset_count;
  int     case_offsets [0:15];
  string  step_kind [0:MAX_STEPS-1];
  int     step_arg [0:MAX_STEPS-1][0:5];
  string  expect_kind [0:MAX_EXPECTS-1];
  int     expect_arg [0:MAX_EXPECTS-1][0:3];
  bit     step_done [0:MAX_STEPS-1];

  // ------------------------------------------------------------------
  // Case monitors

  longint release_time;
  longint select_time [0:TRACKS-1];
  longint request_time [0:TRACKS-1];
  longint result_time [0:TRACKS-1];
  int     requests_after_mark [0:TRACKS-1];
  longint last_request_time = -1;
  longint spacing_min = 1000;
  integer requests_seen = 0;
  integer busy_bookings = 0;
  bit     capture_job [0:TRACKS-1];
  bit     captured [0:TRACKS-1];
  track_job_t captured_job [0:TRACKS-1];
  int     captured_mode [0:TRACKS-1];

  bit     pool_reset_mark = 1'b0;
  logic [3:0] old_generation;
  bit     sweep_seen = 1'b0;
  bit     sweep_ended = 1'b0;
  bit     reclaim_expected [0:TRACKS-1];
  int     owner_at_sweep_end [0:TRACKS-1];
  int     mode_at_sweep_end [0:TRACKS-1];
  integer new_generation_early = 0;
  integer old_results = 0;
  logic [3:0] generation_seen;
  integer generation_steps = 0;
  integer generation_jumps = 0;
  bit     flight_watch [0:TRACKS-1];
  integer flight_samples = 0;
  integer flight_errors = 0;
  integer ready_low_cycles = 0;
  integer loop_full_cycles = 0;
  integer handoff_pushes = 0;
  bit     hold_after_update [0:TRACKS-1];
  longint acq_after_reset [0:TRACKS-1];
  bit     acq_after_idle [0:TRACKS-1];
  integer dropped_base = 0;
  longint command_select_time = -1;
  longint sweep_start_time = -1;

  function automatic string verdict(input bit ok);
    if (ok)
      return "ok";
    return "FAILED";
  endfunction

  function automatic string command_name(input int kind);
    if (kind == 0)
      return "PREDICT";
    if (kind == 1)
      return "CANCEL";
    return "RETASK";
  endfunction

  function automatic int owner_of(input int t);
    if (!dut.pipeline.track_active[t])
      return 3;
    return int'(dut.pipeline.track_states[t].owner);
  endfunction

  function automatic int mode_of(input int t);
    return int'(dut.pipeline.track_states[t].mode);
  endfunction

  function automatic int jobs_of(input int t);
    int count;
    count = 0;
    for (int k = 0; k < JOBS; k++)
      if (job_busy[k] && (job_acq[k] ? int'(acq_word[k].track) : int'(job_word[k].track)) == t)
        count++;
    return count;
  endfunction

  task automatic clear_marks();
    command_select_time = -1;
    flight_samples      = 0;
    flight_errors       = 0;
    for (int t = 0; t < TRACKS; t++) begin
      select_time[t]         = -1;
      request_time[t]        = -1;
      result_time[t]         = -1;
      requests_after_mark[t] = 0;
    end
  endtask

  initial begin
    for (int t = 0; t < TRACKS; t++) begin
      capture_job[t]         = 1'b0;
      captured[t]            = 1'b0;
      reclaim_expected[t]    = 1'b0;
      flight_watch[t]        = 1'b0;
      hold_after_update[t]   = 1'b0;
      acq_after_reset[t]     = -1;
      acq_after_idle[t]      = 1'b0;
    end
    clear_marks();
  end

  // Selections, requests and results of the pipeline
  always @(posedge clk_ctl)
    if (case_mode && !rst_ctl) begin
      if (dut.pipeline.selected.valid && dut.pipeline.selected.kind == OP_ISSUE
          && select_time[dut.pipeline.selected.track] < 0)
        select_time[dut.pipeline.selected.track] = $time;

      if (dut.ctl_track_job_valid || dut.ctl_acq_command_valid) begin
        int t;
        t = dut.ctl_track_job_valid ? int'(dut.ctl_track_job.track) : int'(dut.ctl_acq_command.track);
        if (last_request_time >= 0 && ($time - last_request_time) / CTL_PERIOD < spacing_min)
          spacing_min = ($time - last_request_time) / CTL_PERIOD;
        last_request_time = $time;
        requests_seen++;
        if (dut.ctl_track_job_valid ? dut.pipeline.track_slot_busy[dut.pipeline.s3.job_slot]
                                    : dut.pipeline.group_busy[dut.pipeline.s3.job_slot]) begin
          busy_bookings++;
          note_error($sformatf("track %0d booked on job-table entry %0d, which is busy", t,
                               dut.pipeline.s3.job_slot));
        end
        if (request_time[t] < 0)
          request_time[t] = $time;
        requests_after_mark[t]++;
        if (pool_reset_mark && !sweep_ended
            && (dut.ctl_track_job_valid ? dut.ctl_track_job.generation : dut.ctl_acq_command.generation)
               != old_generation) begin
          new_generation_early++;
          note_error($sformatf("track %0d request with generation %0d before the sweep ended", t,
                               dut.ctl_track_job_valid ? dut.ctl_track_job.generation
                                                       : dut.ctl_acq_command.generation));
        end
        if (dut.ctl_track_job_valid && dut.pipeline.s3.kind == OP_ISSUE && capture_job[t] && !captured[t]) begin
          captured[t]      = 1'b1;
          captured_job[t]  = dut.ctl_track_job;
          captured_mode[t] = mode_of(t);
        end
      end

      if (dut.pipeline.result_deliver && result_time[dut.pipeline.s3.track] < 0)
        result_time[dut.pipeline.s3.track] = $time;
      if (dut.pipeline.handoff_push)
        handoff_pushes++;

      // Reclaim sweep after a pool reset
      if (pool_reset_mark && dut.pipeline.sweep_start && !sweep_seen) begin
        sweep_seen = 1'b1;
        sweep_start_time = $time;
        for (int t = 0; t < TRACKS; t++)
          reclaim_expected[t] = owner_of(t) == 1;
      end
      if (sweep_seen && !sweep_ended && !dut.pipeline.sweep_active && !dut.pipeline.sweep_start) begin
        sweep_ended = 1'b1;
        for (int t = 0; t < TRACKS; t++) begin
          owner_at_sweep_end[t] = owner_of(t);
          mode_at_sweep_end[t]  = mode_of(t);
        end
      end

      if (dut.pipeline.selected.valid && dut.pipeline.selected.kind == OP_COMMAND && command_select_time < 0)
        command_select_time = $time;
      if (dut.pipeline.command_retask)
        next_frame_known[dut.pipeline.s3.track] = 1'b0;

      // A retask or cancel replaces the outcome of a hand-off, so its first tracking dwell is not checked
      if (dut.pipeline.command_retask || dut.pipeline.command_cancel) begin
        expect_tracking[dut.pipeline.s3.track] = 1'b0;
        expect_context[dut.pipeline.s3.track]  = 1'b0;
      end

      // Owner while a job of the track is in the pool
      for (int t = 0; t < TRACKS; t++)
        if (flight_watch[t])
          for (int k = 0; k < JOBS; k++)
            if (job_busy[k] && !job_acq[k] && job_word[k].track == 6'(t)) begin
              flight_samples++;
              if (owner_of(t) != 1) begin
                flight_errors++;
                note_error($sformatf("track %0d has its job in the pool but owner %0d", t, owner_of(t)));
              end
            end

      for (int t = 0; t < TRACKS; t++)
        if (hold_after_update[t] && update_count[t] > 0)
          hold_track[t] = 1'b1;

      if (result_valid && !result_ready)
        loop_full_cycles++;
      result_ready <= pending_tail - pending_head < 64;
    end

  // Generation only ever advances by one, in reset too
  always @(posedge clk_ctl)
    if (case_mode && generation != generation_seen) begin
      if (generation == generation_seen + 4'd1)
        generation_steps++;
      else
        generation_jumps++;
      generation_seen = generation;
    end

  // Pool side: results held off, old results, acquisitions after a ctl reset
  // The scheduler takes a beat only on the mid-cycle edge.
  always @(posedge clk_pool)
    if (case_mode) begin
      if (pool_phase_value && track_beat_valid && !track_beat_ready && !rst_pool && !pool_job_abort && !rst_ctl)
        ready_low_cycles++;
      if (pool_reset_mark && track_beat_valid && track_beat_ready && track_beat.last
          && track_beat.generation == old_generation)
        old_results++;
      if (acq_command_valid && acq_command_ready && acq_after_reset[acq_command.track] < 0) begin
        acq_after_reset[acq_command.track] = $time;
        acq_after_idle[acq_command.track]  = !waiting_idle;
      end
    end

  // ------------------------------------------------------------------
  // Acquisitions accepted together, and the tracking load beside them

  localparam longint PERIOD_FRAMES = 3125;

  longint accepted_at [0:TRACKS-1];
  longint record_at [0:TRACKS-1];
  longint placed_frame [0:TRACKS-1];
  bit     watch_armed = 1'b0;
  int     watch_low = 0;
  int     watch_high = -1;
  longint watch_frames = 0;
  longint watch_start;
  longint watch_end = -1;
  longint last_end [0:TRACKS-1];
  bit     overdue [0:TRACKS-1];
  integer watched_updates [0:TRACKS-1];
  longint update_lag_worst = 0;
  integer late_updates = 0;

  function automatic longint frames_of_us(input longint us);
    return (us * 25 + 15) / 16;
  endfunction

  always @(posedge clk_pool)
    if (case_mode && acq_result_valid && acq_result_ready && accepted_at[acq_result.track] < 0)
      accepted_at[acq_result.track] = longint'(ring_frame);

  always @(posedge clk_ctl)
    if (case_mode && !rst_ctl && handoff_record_valid && handoff_record_ready && record_at[handoff_record.track] < 0)
      record_at[handoff_record.track] = longint'(ring_frame);

  // Hand-off write-backs, the first request after them, and every CMD_DONE
  bit     handback_pending [0:TRACKS-1];
  longint handback_time [0:TRACKS-1];
  int     handback_mode [0:TRACKS-1];
  longint request_after_handback [0:TRACKS-1];
  longint record_time [0:TRACKS-1];
  bit     search_given_up [0:TRACKS-1];
  longint done_time [0:255];
  int     done_total [0:255];
  longint sent_time [0:255];
  int     searched_of_tag [0:255];

  task automatic clear_command_marks();
    for (int t = 0; t < TRACKS; t++) begin
      handback_pending[t]       = 1'b0;
      handback_time[t]          = -1;
      handback_mode[t]          = -1;
      request_after_handback[t] = -1;
      record_time[t]            = -1;
      search_given_up[t]        = 1'b0;
    end
    for (int k = 0; k < 256; k++) begin
      done_time[k]       = -1;
      done_total[k]      = 0;
      sent_time[k]       = -1;
      searched_of_tag[k] = -1;
    end
  endtask

  initial
    clear_command_marks();

  always @(posedge clk_ctl)
    if (case_mode && !rst_ctl) begin
      if (dut.pipeline.handoff_writeback_valid && dut.pipeline.handoff_writeback_ready)
        handback_pending[dut.pipeline.handoff_writeback.track] = 1'b1;
      if (dut.pipeline.s3_write && dut.pipeline.s3.kind == OP_WRITEBACK && handback_pending[dut.pipeline.s3.track]) begin
        handback_pending[dut.pipeline.s3.track] = 1'b0;
        handback_time[dut.pipeline.s3.track]    = $time;
        handback_mode[dut.pipeline.s3.track]    = int'(dut.pipeline.state_written.mode);
      end
      if ((dut.ctl_track_job_valid || dut.ctl_acq_command_valid)) begin
        int t;
        t = dut.ctl_track_job_valid ? int'(dut.ctl_track_job.track) : int'(dut.ctl_acq_command.track);
        if (handback_time[t] >= 0 && request_after_handback[t] < 0)
          request_after_handback[t] = $time;
      end
      if (handoff_record_valid && handoff_record_ready && record_time[handoff_record.track] < 0)
        record_time[handoff_record.track] = $time;
      if (command_done_valid) begin
        if (done_time[command_done_tag] < 0)
          done_time[command_done_tag] = $time;
        done_total[command_done_tag]++;
      end
    end

  // Count every watched dwell not written back within watch_frames of its end
  // One code period is the bound, because a later write-back misses the 2 ms
  // loop update of the next dwell. The write-back carries the end frame of
  // its dwell. A dwell still out is counted once, when the ring head passes
  // its end plus the bound, with the dwell taken as one code period long.
  always @(posedge clk_ctl)
    if (case_mode && !rst_ctl && watch_armed) begin
      if (writeback_valid && writeback_ready && int'(writeback.track) >= watch_low
          && int'(writeback.track) <= watch_high) begin
        int     t;
        longint lag;
        t   = int'(writeback.track);
        lag = longint'(ring_frame) - longint'(writeback.frame);
        if (lag > update_lag_worst)
          update_lag_worst = lag;
        if (lag > watch_frames && !overdue[t]) begin
          late_updates++;
          if (late_updates <= 4)
            $display("sched case: track %0d dwell ending at frame %0d written back %0.2f ms after its end", t,
                     writeback.frame, lag / 1562.5);
        end
        overdue[t]         = 1'b0;
        last_end[t]        = longint'(writeback.frame);
        watched_updates[t] = watched_updates[t] + 1;
      end
      for (int t = watch_low; t <= watch_high; t++)
        if (!overdue[t] && longint'(ring_frame) > last_end[t] + PERIOD_FRAMES + watch_frames) begin
          overdue[t] = 1'b1;
          late_updates++;
          if (late_updates <= 4)
            $display("sched case: track %0d dwell ending at frame %0d not written back %0.2f ms after its end", t,
                     last_end[t] + PERIOD_FRAMES, watch_frames / 1562.5);
        end
    end

  task automatic arm_watch();
    watch_armed      = 1'b1;
    watch_start      = longint'(ring_frame);
    update_lag_worst = 0;
    late_updates     = 0;
    for (int t = watch_low; t <= watch_high; t++) begin
      last_end[t]        = next_frame[t];
      overdue[t]         = 1'b0;
      watched_updates[t] = 0;
    end
    $display("sched case: tracks %0d to %0d watched from frame %0d, each dwell written back within %0.2f ms of its end",
             watch_low, watch_high, watch_start, watch_frames / 1562.5);
  endtask

  // ------------------------------------------------------------------
  // Steps

  int      tag_number [0:255];
  integer  updates_at_tag [0:255];
  integer  updates_at_host [0:TRACKS-1];
  longint  handoff_block;
  bit      block_chosen;
  int      watch_first;
  int      watch_second;
  bit      release_armed;
  bit      first_command_armed;
  bit      first_command_ok;
  longint  pool_release_cycle;
  longint  retask_block;
  bit      step_failed;
  string   step_failure;

  localparam logic [31:0] CODE_RATE        = 32'd2812000988;
  localparam logic [31:0] RETASK_CARRIER   = 32'h0abc_1234;
  localparam logic [31:0] RETASK_RATE      = 32'd777;

  function automatic logic [31:0] carrier_of(input int t);
    return 32'h0010_0000 + 32'(t) * 32'h0000_1000;
  endfunction

  task automatic fail_step(input string text);
    if (!step_failed) begin
      step_failed  = 1'b1;
      step_failure = text;
    end
    note_error(text);
  endtask

  // Queue a command, where the tag is the case's own label
  task automatic case_command(input int kind, input int track, input int tag, input longint block,
                              input logic [31:0] carrier, input logic [31:0] carrier_rate);
    track_command_t word;
    word              = '0;
    word.track        = 6'(track);
    word.command      = kind == 0 ? COMMAND_ACQUIRE : kind == 1 ? COMMAND_CANCEL : COMMAND_RETASK;
    word.slot         = 6'(track);
    word.code         = 6'(track);
    word.carrier      = carrier;
    word.carrier_rate = carrier_rate;
    word.block_frame  = 42'(block);
    word.code_rate    = CODE_RATE;
    word.bin_first    = -8'sd2;
    word.bin_last     = 8'sd2;
    word.group_first  = 7'd0;
    word.group_last   = 7'd2;
    if (tag >= 0) begin
      tag_number[tag]     = tags_since_reset;
      updates_at_tag[tag] = update_count[track];
    end
    tag_track[tags_since_reset % 256]  = track;
    done_seen[tags_since_reset % 256]  = 1'b0;
    done_time[tags_since_reset % 256]  = -1;
    done_total[tags_since_reset % 256] = 0;
    sent_time[tags_since_reset % 256]  = $time;
    tags_since_reset = tags_since_reset + 1;
    commands_sent = commands_sent + 1;
    updates_at_host[track] = update_count[track];
    command_queue.push_back(word);
  endtask

  task automatic wait_until_ctl(input longint target);
    if (target > $time)
      #(target - $time);
  endtask

  task automatic wait_owner(input int t, input int owner, output bit ok);
    longint waited;
    waited = 0;
    while (owner_of(t) != owner && waited < CASE_WAIT) begin
      @(posedge clk_ctl);
      #1000;
      waited += 2;
    end
    ok = owner_of(t) == owner;
  endtask

  // Bring tracks to a mode through PREDICT, RETASK and, for TRACK, one narrow dwell
  task automatic handoff_tracks(input int first, input int last, input int mode, input int lead);
    int     tags [0:TRACKS-1];
    integer earlier [0:TRACKS-1];
    longint waited;
    bit     all;
    if (!block_chosen) begin
      handoff_block = longint'(ring_frame) - 6400 + lead;
      block_chosen  = 1'b1;
    end
    for (int t = first; t <= last; t++) begin
      earlier[t] = update_count[t];
      if (owner_of(t) == 3)
        case_command(0, t, -1, 0, carrier_of(t), 32'd0);
      tags[t] = tags_since_reset;
      case_command(2, t, -1, handoff_block, carrier_of(t), 32'd0);
    end
    waited = 0;
    all = 1'b0;
    while (!all && waited < CASE_WAIT) begin
      wait_cycles(100);
      waited += 100;
      all = 1'b1;
      for (int t = first; t <= last; t++) begin
        if (!done_seen[tags[t] % 256])
          all = 1'b0;
        else if (mode == 2 && !(update_count[t] > earlier[t] && owner_of(t) != 3 && mode_of(t) == 2))
          all = 1'b0;
      end
    end
    if (!all)
      fail_step($sformatf("tracks %0d to %0d did not reach mode %0d", first, last, mode));
    clear_marks();
    $display("sched case: tracks %0d to %0d in mode %0d at %0.3f ms, next dwell from frame %0d", first, last, mode,
             pool_cycle() * 8.0e-6, next_frame[first]);
  endtask

  // One job-table entry left free: filler tracks hold the other three
  task automatic hold_entries(input int free_entries);
    int     count;
    longint waited;
    bit     saved;
    count = TRACK_SLOTS - free_entries;
    saved = block_chosen;
    block_chosen = 1'b0;
    for (int t = FILLER_FIRST; t < FILLER_FIRST + count; t++)
      hold_after_update[t] = 1'b1;

    // Give every filler track its own block, so that no two filler issues meet in the pipeline
    for (int t = FILLER_FIRST; t < FILLER_FIRST + count; t++) begin
      block_chosen = 1'b0;
      handoff_tracks(t, t, 1, 150);
    end
    waited = 0;
    while (waited < CASE_WAIT && (jobs_of(FILLER_FIRST) + jobs_of(FILLER_FIRST + 1) + jobs_of(FILLER_FIRST + 2)) < count) begin
      wait_cycles(100);
      waited += 100;
    end
    if (waited >= CASE_WAIT)
      fail_step("filler tracks never held their job-table entries");
    block_chosen = saved;
    $display("sched case: %0d job-table entries held by tracks %0d to %0d", count, FILLER_FIRST,
             FILLER_FIRST + count - 1);
  endtask

  // Finish a job of a group or an engine and hold its result
  task automatic finish_and_hold(input int unit, input int index);
    longint waited;
    late_job = -1;
    waited = 0;
    while (late_job < 0 && waited < CASE_WAIT) begin
      for (int k = 0; k < JOBS; k++)
        if (late_job < 0 && job_busy[k] && job_acq[k] == (unit == 0)
            && (unit == 0 || (job_engine[k] == index && !(beat_active && beat_job == k))))
          late_job = k;
      if (late_job < 0) begin
        wait_cycles(1);
        waited++;
      end
    end
    if (late_job < 0) begin
      fail_step($sformatf("no job on unit %0d index %0d to finish", unit, index));
      return;
    end
    hold_late = 1'b1;
    job_done_at[late_job] = pool_cycle();
    $display("sched case: job of track %0d on unit %0d finished and held",
             job_acq[late_job] ? acq_word[late_job].track : job_word[late_job].track, unit);
  endtask

  task automatic do_pool_reset(input int cycles);
    @(negedge clk_pool);
    old_generation = generation;
    pool_reset_mark = 1'b1;
    sweep_seen  = 1'b0;
    sweep_ended = 1'b0;
    old_results = 0;
    rst_pool = 1'b1;
    wait_cycles(cycles);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    pool_release_cycle = pool_cycle();
    for (int t = 0; t < TRACKS; t++)
      first_after[t] = 0;
    $display("sched case: pool reset for %0d cycles, released at %0.3f ms", cycles, pool_cycle() * 8.0e-6);
  endtask

  // A ctl reset, with the steps that belong to its first cycle after release
  task automatic do_ctl_reset(input int index);
    release_armed = 1'b0;
    for (int j = index + 1; j < step_count; j++)
      if (step_kind[j] == "pool" && step_arg[j][3] == 1) begin
        finish_and_hold(step_arg[j][0], step_arg[j][1]);
        step_done[j] = 1'b1;
        release_armed = 1'b1;
      end
    @(negedge clk_ctl);
    rst_ctl = 1'b1;
    repeat (step_arg[index][0]) @(posedge clk_ctl);
    first_command_armed = 1'b0;
    for (int j = index + 1; j < step_count; j++) begin
      if (step_kind[j] == "release" && !step_done[j]) begin
        release_armed = 1'b1;
        step_done[j]  = 1'b1;
      end
      if (step_kind[j] == "host" && step_arg[j][3] == 1 && !step_done[j]) begin
        case_command(step_arg[j][0], step_arg[j][1], step_arg[j][2], longint'(ring_frame) - 16384 - 200,
                     carrier_of(step_arg[j][1]), 32'd0);
        first_command_armed = 1'b1;
        step_done[j] = 1'b1;
      end
    end
    @(negedge clk_ctl);
    rst_ctl = 1'b0;
    dropped_base = 0;
    for (int t = 0; t < TRACKS; t++)
      acq_after_reset[t] = -1;
    if (release_armed)
      hold_late = 1'b0;
    #1000;
    first_command_ok = !first_command_armed || (command_valid && command_ready);
    if (!first_command_ok)
      fail_step("command not taken in the first cycle after the ctl reset");
    $display("sched case: ctl reset for %0d cycles, released at %0.3f ms, held result released %b, command in the first cycle %b",
             step_arg[index][0], pool_cycle() * 8.0e-6, release_armed, first_command_armed);
  endtask

  // Acquisitions whose results are accepted together
  // Each block is placed so that the search's hand-off frame falls lead
  // frames ahead of an epoch of the aligned tracks. The first dwells of the
  // four searches then hold every job-table entry when the tracking dwells
  // of that epoch become ready, which is the worst case for hand-off issues.
  task automatic acquire_together(input int first, input int last, input int lead);
    longint epoch;
    longint release_frame;
    longint previous;
    longint earliest;
    longint block;
    longint waited;
    int     n;
    bit     all;
    for (int t = first; t <= last; t++)
      if (!vector_loaded[t] || vector_kind[t] != KIND_BULK || vector_slot[t] != t || vector_code[t] != t) begin
        fail_step($sformatf("track %0d has no bulk hand-off vector", t));
        return;
      end
    if (!watch_armed) begin
      fail_step("acquire step without tracks to watch");
      return;
    end

    // Pick the first tracking epoch that leaves time for the acquisitions
    epoch = next_frame[watch_low];
    while (epoch - lead - 300 < longint'(ring_frame) + 1000)
      epoch += PERIOD_FRAMES;

    // Place each block, the youngest that is already in the ring
    previous = 0;
    earliest = NEVER;
    for (int t = first; t <= last; t++) begin
      n = 1;
      block = 0;
      while (n < EPOCHS - 4) begin
        block = (epoch - lead - epoch_start[t][n]) & ~64'd1;
        if (block + 16384 + 200 <= longint'(ring_frame))
          break;
        n++;
      end
      if (n >= EPOCHS - 4) begin
        fail_step($sformatf("no block for track %0d", t));
        return;
      end
      placed_frame[t] = block + epoch_start[t][n];
      if (block + epoch_start[t][n - 1] > previous)
        previous = block + epoch_start[t][n - 1];
      if (placed_frame[t] < earliest)
        earliest = placed_frame[t];
      record_seen[t]   = 1'b0;
      accepted_at[t]   = -1;
      record_at[t]     = -1;
      case_command(0, t, -1, block, 32'(vector_carrier[t]), 32'(vector_rate[t]));
    end
    hold_acquisitions = 1'b1;
    release_frame = earliest - 300;
    if (release_frame <= previous + 100) begin
      fail_step("no ring frame between the epochs before and at the hand-off frames");
      return;
    end
    $display("sched case: PREDICT for tracks %0d to %0d, hand-off frames %0d frames ahead of the tracking epoch %0d",
             first, last, lead, epoch);

    // Release the results together 300 frames ahead of the hand-off frames
    wait_until_ctl($time + (release_frame - longint'(ring_frame)) * FRAME_CYCLES * POOL_PERIOD);
    while (longint'(ring_frame) < release_frame)
      wait_cycles(1);
    for (int t = first; t <= last; t++) begin
      all = 1'b0;
      for (int k = 0; k < JOBS; k++)
        if (job_busy[k] && job_acq[k] && int'(acq_word[k].track) == t && pool_cycle() >= job_done_at[k])
          all = 1'b1;
      if (!all) begin
        fail_step($sformatf("acquisition of track %0d not finished at frame %0d", t, release_frame));
        return;
      end
    end
    hold_acquisitions = 1'b0;
    waited = 0;
    all = 1'b0;
    while (!all && waited < 4000) begin
      wait_cycles(10);
      waited += 10;
      all = 1'b1;
      for (int t = first; t <= last; t++)
        if (accepted_at[t] < 0)
          all = 1'b0;
    end
    if (!all) begin
      fail_step("acquisition results not accepted together");
      return;
    end
    $display("sched case: results of tracks %0d to %0d accepted within %0d pool cycles from frame %0d", first, last,
             waited, release_frame);
  endtask

  // Acquire a track with its bulk vector and wait until its hand-off search has issued a dwell
  // The block is already in the ring, so the acquisition is issued at once.
  // The first dwell can wait for the next engine epoch and for its period
  // to be written, up to two code periods after the result.
  task automatic search_track(input int t);
    longint block;
    longint waited;
    if (!vector_loaded[t] || vector_kind[t] != KIND_BULK || vector_slot[t] != t || vector_code[t] != t) begin
      fail_step($sformatf("track %0d has no bulk hand-off vector", t));
      return;
    end
    if (watch_high >= watch_low && !watch_armed)
      arm_watch();
    block = (longint'(ring_frame) - 16384 - 200) & ~64'd1;
    record_seen[t] = 1'b0;
    accepted_at[t] = -1;
    record_at[t]   = -1;
    case_command(0, t, -1, block, 32'(vector_carrier[t]), 32'(vector_rate[t]));
    $display("sched case: PREDICT for track %0d with block %0d at %0.3f ms", t, block, pool_cycle() * 8.0e-6);

    waited = 0;
    while (accepted_at[t] < 0 && waited < CASE_WAIT) begin
      wait_cycles(100);
      waited += 100;
    end
    if (accepted_at[t] < 0) begin
      fail_step($sformatf("acquisition result of track %0d never accepted", t));
      return;
    end
    waited = 0;
    while (!(search_open[t] && search_dwells[t] > 0) && waited < 3 * PERIOD_CYCLES) begin
      wait_cycles(10);
      waited += 10;
    end
    if (!(search_open[t] && search_dwells[t] > 0)) begin
      fail_step($sformatf("hand-off search of track %0d issued no dwell within 6 ms of its result", t));
      return;
    end
    $display("sched case: track %0d in its hand-off search at %0.3f ms, result accepted at frame %0d, hand-off frame %0d, %0d of %0d dwells issued",
             t, pool_cycle() * 8.0e-6, accepted_at[t], search_frame[t], search_dwells[t], 4 * (2 * search_half[t] + 1));
  endtask

  // Check that a search is still under way, with the track held by it
  function automatic bit searching(input int t);
    return search_open[t] && !search_cut[t] && !record_seen[t] && search_dwells[t] > 0
           && search_dwells[t] <= 4 * (2 * search_half[t] + 1) && owner_of(t) == 2;
  endfunction

  // Run the steps once, for the reference run (offset index -1) or one offset
  task automatic run_steps(input int offset_index, inout longint select_offset);
    int     t;
    bit     ok;
    longint target;
    for (int i = 0; i < step_count; i++)
      step_done[i] = 1'b0;
    for (int i = 0; i < step_count && !step_failed; i++) begin
      if (step_done[i])
        continue;
      case (step_kind[i])
        "host": begin
          t = step_arg[i][1];
          case (step_arg[i][3])
            2: begin
              wait_owner(t, 1, ok);
              if (!ok)
                fail_step($sformatf("track %0d never owned by a job", t));
            end
            3: begin
              wait_owner(t, 2, ok);
              if (!ok)
                fail_step($sformatf("track %0d never owned by the loop processor", t));
            end
            6:
              if (!searching(step_arg[i][4]))
                fail_step($sformatf("track %0d is not in its hand-off search when the command is queued",
                                    step_arg[i][4]));
            4: begin
              if (offset_index < 0) begin
                wait_for_select(watch_first, select_offset);
                return;
              end
              // Queue the command so that S0 can first take it at the offset
              target = release_time + select_offset + longint'(case_offsets[offset_index] - 4) * CTL_PERIOD + 1000;
              if (target < $time)
                fail_step("offset lies before the step");
              wait_until_ctl(target);
            end
            default: ;
          endcase
          if (step_arg[i][0] == 2) begin
            retask_block = longint'(ring_frame) - 3200 - 100;
            capture_job[t] = 1'b1;
            captured[t]    = 1'b0;
            case_command(2, t, step_arg[i][2], retask_block, RETASK_CARRIER, RETASK_RATE);
          end else begin
            longint block;
            block = step_arg[i][0] == 0 ? longint'(ring_frame) - 16384 - 200 : 0;
            for (int j = i + 1; j < step_count; j++)
              if (step_kind[j] == "handoff" && step_arg[j][0] <= t && t <= step_arg[j][1])
                block = 0;
            // a track acquired during a search gets its bulk vector, so that its own search matches the model
            if (step_arg[i][3] == 6 && step_arg[i][0] == 0 && vector_loaded[t])
              case_command(0, t, step_arg[i][2], block, 32'(vector_carrier[t]), 32'(vector_rate[t]));
            else
              case_command(step_arg[i][0], t, step_arg[i][2], block, carrier_of(t), 32'd0);
          end
          $display("sched case: %s for track %0d, tag %0d, at %0.3f ms", command_name(step_arg[i][0]), t,
                   step_arg[i][2], pool_cycle() * 8.0e-6);

          // The scheduler must take the command while the search still holds its track
          if (step_arg[i][3] == 6) begin
            int     searched;
            longint waited;
            searched = step_arg[i][4];
            searched_of_tag[step_arg[i][2]] = searched;
            waited = 0;
            while (command_queue.size() != 0 && waited < 1000) begin
              @(posedge clk_ctl);
              #1000;
              waited++;
            end
            if (command_queue.size() != 0 || !searching(searched))
              fail_step($sformatf("command for track %0d not taken during the hand-off search of track %0d", t,
                                  searched));
            else
              $display("sched case: taken by the scheduler after %0d ctl cycles, search of track %0d at dwell %0d of %0d, owner LOOP",
                       waited, searched, search_dwells[searched], 4 * (2 * search_half[searched] + 1));
          end
        end

        "handoff":
          handoff_tracks(step_arg[i][0], step_arg[i][1], step_arg[i][2],
                         step_arg[i][1] - step_arg[i][0] >= 8 ? 1900 : 400);

        "search":
          search_track(step_arg[i][0]);

        "ready": begin
          watch_first  = step_arg[i][0];
          watch_second = step_arg[i][1];
          clear_marks();
          if (step_arg[i][2] == 1 && next_frame[watch_first] != next_frame[watch_second])
            fail_step($sformatf("tracks %0d and %0d do not share their next dwell", watch_first, watch_second));
        end

        "pool":
          finish_and_hold(step_arg[i][0], step_arg[i][1]);

        "release":
          hold_late = 1'b0;

        "pool_reset":
          case (step_arg[i][1])
            4: begin
              if (offset_index < 0) begin
                wait_for_select(watch_first, select_offset);
                return;
              end
              target = release_time + select_offset + longint'(case_offsets[offset_index] - 1) * CTL_PERIOD + 1000;
              if (target < $time)
                fail_step("offset lies before the step");
              wait_until_ctl(target);
              do_pool_reset(step_arg[i][0]);
            end
            5: begin
              longint waited;
              bit     all;
              waited = 0;
              all = 1'b0;
              while (!all && waited < CASE_WAIT) begin
                @(posedge clk_ctl);
                #1000;
                waited += 2;
                all = 1'b1;
                for (int k = 0; k < case_tracks; k++)
                  if (requests_after_mark[k] == 0 && owner_of(k) != 3)
                    all = 1'b0;
              end
              if (!all)
                fail_step("the burst never issued every track");
              do_pool_reset(step_arg[i][0]);
            end
            default:
              do_pool_reset(step_arg[i][0]);
          endcase

        "ctl_reset":
          do_ctl_reset(i);

        "loop_hold": begin
          loop_hold       = 1'b1;
          loop_hold_track = step_arg[i][0];
        end

        "periods": begin
          loop_latency = 960;
          order_errors = 0;
          queue_peak = 0;
          update_longest = 0;
          for (int k = 0; k < TRACKS; k++)
            updates_before[k] = update_count[k];
          wait_cycles(step_arg[i][0] * PERIOD_CYCLES);
        end

        "engine_timing":
          bank_timing = 1'b1;

        "acquire": begin
          if (watch_high >= watch_low)
            arm_watch();
          acquire_together(step_arg[i][0], step_arg[i][1], step_arg[i][2]);
        end

        "hold_drop", "entries_free": ;

        default:
          fail_step({"unknown step ", step_kind[i]});
      endcase
      step_done[i] = 1'b1;
    end

    // A loop hold ends once the commands behind it had time to wait
    if (loop_hold) begin
      wait_cycles(4000);
      loop_hold = 1'b0;
    end
  endtask

  task automatic wait_for_select(input int t, output longint offset);
    longint waited;
    waited = 0;
    while (select_time[t] < 0 && waited < CASE_WAIT) begin
      wait_cycles(10);
      waited += 10;
    end
    offset = select_time[t] - release_time;
    if (select_time[t] < 0)
      fail_step($sformatf("reference run: track %0d never selected", t));
    else
      $display("sched case: reference run selects the issue of track %0d %0d ctl cycles after release", t,
               offset / CTL_PERIOD);
  endtask

  // ------------------------------------------------------------------
  // Expectations

  int case_passed = 0;
  int case_failed = 0;

  task automatic check_expect(input int e, output bit ok, output string detail);
    int     a;
    int     b;
    int     c;
    int     d;
    int     number;
    longint waited;
    a = expect_arg[e][0];
    b = expect_arg[e][1];
    c = expect_arg[e][2];
    d = expect_arg[e][3];
    ok = 1'b0;
    detail = "";
    case (expect_kind[e])
      "cmd_done": begin
        number = tag_number[a] % 256;
        waited = 0;
        while (!done_seen[number] && waited < CASE_WAIT) begin
          wait_cycles(100);
          waited += 100;
        end
        ok = done_seen[number] && int'(done_status[number]) == b;
        if (c == 1)
          ok = ok && done_updates[number] == updates_at_tag[a] + 1;
        detail = $sformatf("(tag %0d: done %b, status %0d, %0d updates of its track before the done)", a,
                           done_seen[number], done_status[number], done_updates[number] - updates_at_tag[a]);
      end

      // A command that waited for a hand-off search
      // It must be applied once, after the search's write-back and before any
      // other job of its track, and within d us of the command. The wait ends
      // early once the search has missed its own bounds, because the command
      // cannot be applied before the search's write-back.
      "cmd_done_after_handoff": begin
        int     t;
        longint limit;
        longint after_handback;
        longint before_next;
        number = tag_number[a] % 256;
        t      = tag_track[number];
        limit  = sent_time[number] + longint'(d) * 1_000_000;
        while (done_time[number] < 0 && $time < limit && !search_given_up[t])
          wait_cycles(100);
        wait_cycles(100);
        after_handback = done_time[number] >= 0 && handback_time[t] >= 0 ? (done_time[number] - handback_time[t]) / CTL_PERIOD : -1;
        before_next    = request_after_handback[t] < 0 || done_time[number] < 0 ? -1
                         : (request_after_handback[t] - done_time[number]) / CTL_PERIOD;
        ok = done_time[number] >= 0 && done_total[number] == 1 && int'(done_status[number]) == b
             && handback_time[t] >= 0 && done_time[number] > handback_time[t]
             && (request_after_handback[t] < 0 || request_after_handback[t] > done_time[number])
             && done_time[number] <= limit;
        if (done_time[number] < 0)
          detail = $sformatf("(tag %0d: no CMD_DONE %0.3f ms after the command, hand-off write-back %s)", a,
                             ($time - sent_time[number]) / 1.0e9, handback_time[t] >= 0 ? "seen" : "not seen");
        else
          detail = $sformatf("(tag %0d: %0d CMD_DONE, status %0d, %0.3f ms after the command, %0d ctl cycles after the hand-off write-back, next job of track %0d %0d ctl cycles after the done)",
                             a, done_total[number], done_status[number], (done_time[number] - sent_time[number]) / 1.0e9,
                             after_handback, t, before_next);
      end

      // A command to another track, applied while a search still runs
      "cmd_done_before_record": begin
        number = tag_number[a] % 256;
        waited = 0;
        while (done_time[number] < 0 && record_time[c] < 0 && waited < 8 * PERIOD_CYCLES) begin
          wait_cycles(100);
          waited += 100;
        end
        ok = done_time[number] >= 0 && done_total[number] == 1 && int'(done_status[number]) == b
             && (record_time[c] < 0 || done_time[number] < record_time[c]) && searched_of_tag[a] == c;
        detail = $sformatf("(tag %0d: %0d CMD_DONE, status %0d, %0d ctl cycles after the command, record of track %0d %s)",
                           a, done_total[number], done_status[number],
                           done_time[number] < 0 ? -1 : (done_time[number] - sent_time[number]) / CTL_PERIOD, c,
                           record_time[c] < 0 ? "not yet sent" : done_time[number] >= 0 && done_time[number] < record_time[c]
                                                                 ? "sent after the done" : "sent before the done");
      end

      // The track that a command did not change goes on from its hand-off
      "tracking_after_handoff": begin
        waited = 0;
        while (!(tracking_seen[a] && update_count[a] > updates_at_host[a]) && waited < 3 * PERIOD_CYCLES) begin
          wait_cycles(100);
          waited += 100;
        end
        ok = handback_mode[a] == 2 && tracking_seen[a] && update_count[a] > updates_at_host[a] && mode_of(a) == 2
             && tracking_errors == 0 && context_errors == 0;
        detail = $sformatf("(written back in mode %0d, first tracking dwell checked %b, %0d updates, mode now %0d, %0d dwell and %0d context errors)",
                           handback_mode[a], tracking_seen[a], update_count[a] - updates_at_host[a], mode_of(a),
                           tracking_errors, context_errors);
      end

      "no_request_idle_low": begin
        waited = 0;
        while (waiting_idle && waited < CASE_WAIT) begin
          wait_cycles(10);
          waited += 10;
        end
        wait_cycles(400);
        ok = early_issues == 0 && !waiting_idle;
        detail = $sformatf("(%0d requests taken while POOL_IDLE was low)", early_issues);
      end

      "acq_start_after_idle": begin
        waited = 0;
        while (acq_after_reset[a] < 0 && waited < CASE_WAIT) begin
          wait_cycles(100);
          waited += 100;
        end
        wait_cycles(2000);
        ok = acq_after_reset[a] >= 0 && acq_after_idle[a];
        detail = $sformatf("(ACQ_START sent %b, POOL_IDLE seen high first %b)", acq_after_reset[a] >= 0,
                           acq_after_idle[a]);
      end

      "owner": begin
        case (c)
          1: begin
            waited = 0;
            while (!sweep_ended && waited < CASE_WAIT) begin
              wait_cycles(10);
              waited += 10;
            end
            ok = sweep_ended && owner_at_sweep_end[a] == b;
            detail = $sformatf("(sweep ended %b, owner %0d)", sweep_ended, owner_at_sweep_end[a]);
          end
          2: begin
            waited = 0;
            while ((flight_samples == 0 || jobs_of(a) != 0) && waited < CASE_WAIT) begin
              wait_cycles(10);
              waited += 10;
            end
            wait_cycles(400);
            ok = flight_samples > 0 && flight_errors == 0 && jobs_of(a) == 0;
            detail = $sformatf("(%0d cycles with the job in the pool, %0d with another owner, %0d jobs left)",
                               flight_samples, flight_errors, jobs_of(a));
          end
          default: begin
            ok = owner_of(a) == b && (d < 0 || jobs_of(a) == d);
            detail = $sformatf("(owner %0d, %0d jobs in the pool)", owner_of(a), jobs_of(a));
          end
        endcase
      end

      "mode": begin
        int want;
        bit issued;
        issued = request_time[a] >= 0 && request_time[a] < sweep_start_time;
        want = c == 1 && !issued ? 2 : b;
        ok = sweep_ended && mode_at_sweep_end[a] == want;
        detail = $sformatf("(sweep starts %0d cycles after the select, issue left S3 before it %b, mode %0d, expected %0d)",
                           (sweep_start_time - select_time[a]) / CTL_PERIOD, issued, mode_at_sweep_end[a], want);
      end

      "request_generation": begin
        ok = sweep_ended && new_generation_early == 0;
        detail = $sformatf("(%0d requests with the new generation before the sweep ended)", new_generation_early);
      end

      "dropped_results": begin
        if (a < 0) begin
          waited = 0;
          while (waited < CASE_WAIT && !(sweep_ended && jobs_with_generation(old_generation) == 0 && !beat_active)) begin
            wait_cycles(100);
            waited += 100;
          end
          wait_cycles(400);
          ok = int'(dropped_results) - dropped_base == old_results && stale_to_loop == 0;
          detail = $sformatf("(%0d old results, %0d dropped, %0d reached the loop processor)", old_results,
                             int'(dropped_results) - dropped_base, stale_to_loop);
        end else begin
          wait_cycles(4000);
          ok = int'(dropped_results) - dropped_base == a && stale_to_loop == 0;
          detail = $sformatf("(%0d dropped, %0d reached the loop processor)", int'(dropped_results) - dropped_base,
                             stale_to_loop);
        end
      end

      "no_protocol_error": begin
        ok = protocol_errors == 0;
        detail = $sformatf("(%0d cycles)", protocol_errors);
      end

      "result_queue_entries": begin
        ok = pending_tail - pending_head == a && int'(dut.pipeline.order_count) == a && handoff_pushes == 0;
        detail = $sformatf("(loop processor %0d, lent order %0d, hand-off searches opened %0d)",
                           pending_tail - pending_head, dut.pipeline.order_count, handoff_pushes);
      end

      "generation": begin
        ok = generation_steps == a && generation_jumps == 0;
        detail = $sformatf("(advanced %0d times, %0d other changes, now %0d)", generation_steps, generation_jumps,
                           generation);
      end

      "measurement_records": begin
        ok = update_count[a] - updates_at_host[a] == b;
        detail = $sformatf("(%0d updates of track %0d after the command)", update_count[a] - updates_at_host[a], a);
      end

      "issue_spacing": begin
        ok = requests_seen >= 2 && spacing_min >= a;
        detail = $sformatf("(%0d requests, closest %0d ctl cycles apart)", requests_seen, spacing_min);
      end

      "busy_entry": begin
        ok = busy_bookings == a;
        detail = $sformatf("(%0d)", busy_bookings);
      end

      "fetch_after_result": begin
        waited = 0;
        while (request_time[a] < 0 && waited < CASE_WAIT) begin
          wait_cycles(100);
          waited += 100;
        end
        ok = request_time[a] >= 0 && result_time[b] >= 0 && request_time[a] > result_time[b];
        detail = $sformatf("(track %0d request at %0d ns, track %0d result at %0d ns)", a, request_time[a] / 1000, b,
                           result_time[b] / 1000);
      end

      "context_retask", "ctx_load_retask": begin
        waited = 0;
        while (!captured[a] && waited < CASE_WAIT) begin
          wait_cycles(100);
          waited += 100;
        end
        if (expect_kind[e] == "context_retask") begin
          ok = captured[a] && captured_mode[a] == b && int'(captured_job[a].all_lanes) == (b == 1 ? 1 : 0)
               && mode_of(a) != 0;
          detail = $sformatf("(mode %0d when the job left, lanes %b)", captured_mode[a], captured_job[a].all_lanes);
        end else begin
          ok = captured[a] && longint'(captured_job[a].frame) == retask_block
               && captured_job[a].job.carrier_frequency == {RETASK_CARRIER, 16'd0}
               && captured_job[a].job.carrier_rate == RETASK_RATE && captured_job[a].job.code_rate == CODE_RATE
               && captured_job[a].job.code_phase == 0;
          detail = $sformatf("(frame %0d for %0d, carrier %h, carrier rate %0d)", captured_job[a].frame, retask_block,
                             captured_job[a].job.carrier_frequency, captured_job[a].job.carrier_rate);
        end
      end

      "result_port_ready_low": begin
        ok = ready_low_cycles == a && loop_full_cycles == 0;
        detail = $sformatf("(%0d pool cycles held off, %0d cycles toward the loop processor)", ready_low_cycles,
                           loop_full_cycles);
      end

      "result_queue_peak": begin
        ok = queue_peak <= a && overflows == 0;
        detail = $sformatf("(peak %0d, %0d overflow cycles)", queue_peak, overflows);
      end

      "loop_cycles": begin
        ok = update_longest > 0 && update_longest <= a;
        detail = $sformatf("(longest update %0d ctl cycles)", update_longest);
      end

      "dwell_order": begin
        int fewest;
        fewest = 1000;
        for (int k = 0; k < case_tracks; k++)
          if (update_count[k] - updates_before[k] < fewest)
            fewest = update_count[k] - updates_before[k];
        ok = order_errors == 0 && fewest >= 3;
        detail = $sformatf("(%0d out of order, fewest updates of a track %0d)", order_errors, fewest);
      end

      "updated_within": begin
        longint worst_update;
        int     missing;
        wait_until_ctl(longint'(pool_release_cycle + longint'(a) * 125_000 + 1000) * POOL_PERIOD);
        worst_update = 0;
        missing = 0;
        for (int k = 0; k < case_tracks; k++)
          if (owner_of(k) != 3) begin
            if (first_after[k] == 0)
              missing++;
            else if (first_after[k] - pool_release_cycle > worst_update)
              worst_update = first_after[k] - pool_release_cycle;
          end
        ok = missing == 0 && worst_update <= longint'(a) * 125_000;
        detail = $sformatf("(%0d tracks missing, slowest %0.2f ms)", missing, worst_update * 8.0e-6);
      end

      "mode_after_reclaim": begin
        int reclaimed;
        int wrong;
        waited = 0;
        while (!sweep_ended && waited < CASE_WAIT) begin
          wait_cycles(10);
          waited += 10;
        end
        reclaimed = 0;
        wrong = 0;
        for (int k = 0; k < case_tracks; k++)
          if (reclaim_expected[k]) begin
            reclaimed++;
            if (mode_at_sweep_end[k] != a)
              wrong++;
          end
        ok = sweep_ended && reclaimed > 0 && wrong == 0;
        detail = $sformatf("(%0d tracks reclaimed, %0d in another mode)", reclaimed, wrong);
      end

      // Hand-off searches
      // The last dwell must end by H + 10 ms for one search and H + 11 ms for
      // four at once (scheduler specification, Hand-off timing). The record
      // must leave within 15.36 ms of the accepted result, which is the
      // hand-off share of the 1 s acquisition budget (pool specification,
      // Hand-off): 2 ms to the next engine epoch, 8 ms until the four periods
      // are written and 5.36 ms of hand-off dwells. Both figures are for nine
      // to eleven bins, and these young blocks give three. The write-back is
      // the one that the monitor saw pass S3, because a command can change
      // the track straight after it.
      "handoff_searches": begin
        longint dwell_frames;
        longint record_frames;
        longint latest;
        longint last_record;
        bit     all;
        bit     late;
        string  part;
        string  outcome;
        dwell_frames  = frames_of_us(c);
        record_frames = frames_of_us(d);
        latest = -1;
        for (int t = a; t <= b; t++)
          if (accepted_at[t] < 0)
            latest = NEVER;
          else if (accepted_at[t] > latest && latest != NEVER)
            latest = accepted_at[t];

        // Wait for every record, or until a search has missed its last-dwell bound
        all = 1'b0;
        late = 1'b0;
        while (latest != NEVER && !all && !late && longint'(ring_frame) <= latest + record_frames) begin
          all = 1'b1;
          for (int t = a; t <= b; t++) begin
            if (!record_seen[t])
              all = 1'b0;
            if (!record_seen[t] && search_dwells[t] > 0 && search_dwells[t] < 4 * (2 * search_half[t] + 1)
                && longint'(ring_frame) > search_frame[t] + dwell_frames)
              late = 1'b1;
          end
          if (!all && !late)
            wait_cycles(1000);
        end

        // Then for the write-back that hands each confirmed track to tracking
        last_record = -1;
        for (int t = a; t <= b; t++)
          if (record_seen[t] && record_at[t] > last_record)
            last_record = record_at[t];
        all = 1'b0;
        while (last_record >= 0 && !all && longint'(ring_frame) <= last_record + 100) begin
          all = 1'b1;
          for (int t = a; t <= b; t++)
            if (record_seen[t] && record_confirmed[t] && handback_mode[t] != 2)
              all = 1'b0;
          if (!all)
            wait_cycles(10);
        end

        ok = latest != NEVER && handoff_dwell_errors == 0 && handoff_ring_errors == 0 && tracking_errors == 0
             && context_errors == 0;
        detail = latest == NEVER ? "(results not accepted" : "(";
        for (int t = a; t <= b && latest != NEVER; t++) begin
          int want;
          want = 4 * (2 * search_half[t] + 1);
          if (search_dwells[t] == 0)
            part = $sformatf("track %0d: no dwell issued", t);
          else
            part = $sformatf("track %0d: H at %0d%s, %0d of %0d dwells, last ends H + %0.2f ms", t,
                             search_frame[t], placed_frame[t] < 0 ? "" : $sformatf(" for %0d", placed_frame[t]),
                             search_dwells[t], want, (search_last_head[t] - search_frame[t]) / 1562.5);
          if (!record_seen[t])
            outcome = ", no record";
          else if (!record_confirmed[t])
            outcome = ", not confirmed";
          else if (handback_mode[t] != 2)
            outcome = ", confirmed, not written back in mode TRACK";
          else
            outcome = ", confirmed and written back in mode TRACK";
          if (record_seen[t])
            part = {part, $sformatf(", record %0.2f ms after its result", (record_at[t] - accepted_at[t]) / 1562.5)};
          detail = {detail, t == a ? "" : "; ", part, outcome};
          ok = ok && search_dwells[t] == want && search_last_head[t] - search_frame[t] <= dwell_frames
               && record_seen[t] && record_confirmed[t] && record_errors_of[t] == 0
               && record_at[t] - accepted_at[t] <= record_frames && handback_mode[t] == 2;
        end
        detail = {detail, ")"};

        // Commands that wait for these searches need not wait past a search that missed its bounds
        for (int t = a; t <= b; t++)
          search_given_up[t] = !record_seen[t] || (record_confirmed[t] && handback_mode[t] != 2);
      end

      "tracking_updates": begin
        int fewest;
        fewest = 1000;
        for (int t = watch_low; t <= watch_high && watch_armed; t++)
          if (watched_updates[t] < fewest)
            fewest = watched_updates[t];
        if (watch_end < 0)
          watch_end = longint'(ring_frame);
        ok = watch_armed && late_updates == 0 && fewest > 0;
        detail = $sformatf("(tracks %0d to %0d over %0.1f ms, latest write-back %0.2f ms after its dwell, %0d late, fewest updates %0d)",
                           watch_low, watch_high, (watch_end - watch_start) / 1562.5, update_lag_worst / 1562.5,
                           late_updates, fewest);
      end

      default:
        detail = {"unknown expectation ", expect_kind[e]};
    endcase
  endtask

  function automatic int jobs_with_generation(input logic [3:0] value);
    int count;
    count = 0;
    for (int k = 0; k < JOBS; k++)
      if (job_busy[k] && !job_acq[k] && job_word[k].generation == value)
        count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Case file and run

  task automatic load_case(input string path, output bit found);
    integer fd;
    string  word;
    string  name;
    int     tracks;
    int     steps;
    int     expects;
    int     offsets;
    int     scanned;
    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return;
    while (!found && $fscanf(fd, "%s", word) == 1) begin
      if (word == "end")
        break;
      if (word != "case")
        continue;
      scanned = $fscanf(fd, "%s %d %d %d %d", name, tracks, steps, expects, offsets);
      if (scanned != 5 || steps > MAX_STEPS || expects > MAX_EXPECTS || offsets > 16)
        break;
      if (name != case_name)
        continue;
      case_tracks  = tracks;
      step_count   = steps;
      expect_count = expects;
      offset_count = offsets;
      scanned = 0;
      for (int k = 0; k < offsets; k++)
        scanned += $fscanf(fd, "%d", case_offsets[k]);
      for (int k = 0; k < steps; k++) begin
        scanned += $fscanf(fd, "%s", step_kind[k]);
        for (int f = 0; f < 6; f++)
          scanned += $fscanf(fd, "%d", step_arg[k][f]);
      end
      for (int k = 0; k < expects; k++) begin
        scanned += $fscanf(fd, "%s", expect_kind[k]);
        for (int f = 0; f < 4; f++)
          scanned += $fscanf(fd, "%d", expect_arg[k][f]);
      end
      found = scanned == offsets + 7 * steps + 5 * expects;
    end
    $fclose(fd);
  endtask

  // Start from both resets, with the ring head back at its first frame
  task automatic restart();
    @(negedge clk_ctl);
    rst_ctl  = 1'b1;
    rst_pool = 1'b1;
    hold_late = 1'b0;
    late_job  = -1;
    loop_hold = 1'b0;
    loop_latency = 200;
    command_queue.delete();
    for (int t = 0; t < TRACKS; t++) begin
      hold_track[t] = 1'b0;
      hold_after_update[t] = 1'b0;
      update_count[t] = 0;
      next_frame_known[t] = 1'b0;
      capture_job[t] = 1'b0;
      captured[t] = 1'b0;
    end
    for (int k = 0; k < 256; k++)
      tag_number[k] = 0;
    ring_frame  <= START_FRAME;
    frame_count = 0;
    block_chosen = 1'b0;
    pool_reset_mark = 1'b0;
    wait_cycles(8);
    @(negedge clk_ctl);
    rst_ctl  = 1'b0;
    rst_pool = 1'b0;
    release_time = $time;
    drop_pending = 1'b0;
    step_failed = 1'b0;
    step_failure = "";
    wait_cycles(200);
    clear_marks();
    last_request_time = -1;
    spacing_min = 1000;
    requests_seen = 0;
    busy_bookings = 0;
    generation_steps = 0;
    generation_jumps = 0;
    protocol_errors = 0;
    early_issues = 0;
    stale_to_loop = 0;
    ready_low_cycles = 0;
    loop_full_cycles = 0;
    handoff_pushes = 0;
    flight_samples = 0;
    flight_errors = 0;
    new_generation_early = 0;
    dropped_base = int'(dropped_results);
    bank_timing = 1'b0;
    hold_acquisitions = 1'b0;
    watch_armed = 1'b0;
    watch_end = -1;
    for (int t = 0; t < TRACKS; t++) begin
      accepted_at[t]  = -1;
      record_at[t]    = -1;
      placed_frame[t] = -1;
    end
    clear_command_marks();
  endtask

  // Steps and expectations of one run, with its verdict
  task automatic run_once(input int offset_index, inout longint select_offset, output bit passed_run);
    bit    ok;
    string detail;
    int    errors_before;
    string label;
    label = offset_index < 0 ? "" : $sformatf(" offset %0d", case_offsets[offset_index]);
    restart();
    errors_before = errors;
    for (int s = 0; s < step_count; s++)
      if (step_kind[s] == "hold_drop")
        drop_hold = step_arg[s][0];
    for (int s = 0; s < expect_count; s++)
      if (expect_kind[s] == "tracking_updates") begin
        watch_low    = expect_arg[s][0];
        watch_high   = expect_arg[s][1];
        watch_frames = frames_of_us(expect_arg[s][2]);
      end
    for (int s = 0; s < expect_count; s++)
      if (expect_kind[s] == "owner" && expect_arg[s][2] == 2)
        flight_watch[expect_arg[s][0]] = 1'b1;
    for (int s = 0; s < step_count; s++)
      if (step_kind[s] == "entries_free")
        hold_entries(step_arg[s][0]);
    run_steps(offset_index, select_offset);
    if (offset_index < 0 && offset_count > 0) begin
      passed_run = !step_failed;
      return;
    end
    passed_run = !step_failed;
    if (step_failed)
      $display("sched case: %s%s step failed: %s", case_name, label, step_failure);
    // Let every expectation reach its point first, then judge them all
    for (int e = 0; e < expect_count; e++)
      check_expect(e, ok, detail);
    for (int e = 0; e < expect_count; e++) begin
      check_expect(e, ok, detail);
      $display("sched case: %s%s expect %0d %s %s %s", case_name, label, e, expect_kind[e], verdict(ok), detail);
      passed_run = passed_run && ok;
    end

    if (errors != errors_before) begin
      $display("sched case: %s%s %0d testbench errors", case_name, label, errors - errors_before);
      passed_run = 1'b0;
    end
    if (offset_index >= 0 && command_select_time >= 0)
      $display("sched case: %s%s command selected %0d ctl cycles after the issue", case_name, label,
               (command_select_time - select_time[watch_first]) / CTL_PERIOD);

    // Every case fails on a protocol error
    if (protocol_errors != 0) begin
      $display("sched case: %s%s protocol error in %0d cycles", case_name, label, protocol_errors);
      passed_run = 1'b0;
    end
    if (offset_index >= 0 && case_offsets[offset_index] >= 0 && select_time[watch_first] >= 0
        && select_time[watch_first] - release_time != select_offset) begin
      $display("sched case: %s%s issue selected %0d ctl cycles from the reference run", case_name, label,
               (select_time[watch_first] - release_time - select_offset) / CTL_PERIOD);
      passed_run = 1'b0;
    end
    drop_hold = 0;
    for (int t = 0; t < TRACKS; t++)
      flight_watch[t] = 1'b0;
  endtask

  initial begin : directed_case
    string  path;
    bit     found;
    bit     passed_run;
    bit     passed_all;
    longint select_offset;
    if (!$value$plusargs("case=%s", case_name))
      disable directed_case;
    case_mode = 1'b1;
    if (!$value$plusargs("steps=%s", path))
      path = "cases.txt";
    load_case(path, found);
    if (!found) begin
      $display("sched case: FAIL %s (not found in %s or short)", case_name, path);
      $display("0 passed, 1 failed");
      $finish;
      disable directed_case;
    end
    $display("sched case: %s, %0d tracks, %0d steps, %0d expectations", case_name, case_tracks, step_count,
             expect_count);
    select_offset = 0;
    passed_all = 1'b1;
    if (offset_count > 0) begin
      run_once(-1, select_offset, passed_run);
      passed_all = passed_run;
      for (int k = 0; k < offset_count && !step_failed; k++) begin
        run_once(k, select_offset, passed_run);
        passed_all = passed_all && passed_run;
      end
    end else begin
      run_once(-1, select_offset, passed_run);
      passed_all = passed_run;
    end
    if (passed_all)
      $display("sched case: PASS %s", case_name);
    else
      $display("sched case: FAIL %s", case_name);
    $display("%0d passed, %0d failed", passed_all ? 1 : 0, passed_all ? 0 : 1);
    $finish;
  end
