// Pool control testbench

`timescale 1ns / 1ps

module tb_pool;
  import corridor_pkg::*;

  localparam int SOURCES      = ACQ_GROUPS + 1;
  localparam int DESTINATIONS = ACQ_GROUPS + 2 * TRACK_ENGINES;
  localparam int ACQ_ENGINES  = ACQ_GROUPS * ENGINES_PER_GROUP;
  localparam int DWELLS       = 12;

  // Half-chips per sample at the nominal code rate, as a 32-bit fraction
  localparam logic [31:0] CODE_RATE = 32'd2812000000;

  logic clk_pool = 1'b0;
  logic rst_pool = 1'b1;

  always #4 clk_pool = !clk_pool;

  logic                                    acq_command_valid;
  logic                                    acq_command_ready;
  acq_command_t                            acq_command;
  logic                                    acq_result_valid;
  logic                                    acq_result_ready;
  acq_result_t                             acq_result;
  logic                                    track_job_valid;
  logic                                    track_job_ready;
  track_job_t                              track_job;
  logic                                    track_beat_valid;
  logic                                    track_beat_ready;
  track_beat_t                             track_beat;
  logic          [SOURCES-1:0]             ring_valid;
  logic          [SOURCES-1:0]             ring_ready;
  ring_request_t [SOURCES-1:0]             ring_request;
  logic          [DESTINATIONS-1:0]        ring_done_valid;
  ring_done_t    [DESTINATIONS-1:0]        ring_done;
  logic          [ACQ_GROUPS-1:0][13:0]    acq_address;
  logic          [ACQ_GROUPS-1:0][15:0]    acq_sample;
  logic          [TRACK_ENGINES-1:0]       track_bank;
  logic          [TRACK_ENGINES-1:0][11:0] track_address;
  logic          [TRACK_ENGINES-1:0][15:0] track_sample;
  logic          [ENGINES-1:0]             engine_overrun;
  logic                                    beat_overflow;
  logic                                    stage_valid;
  stage_write_t                            stage;
  logic                                    stage_b_valid;
  stage_write_t                            stage_b;
  logic                                    write_collision;

  staging buffers (
      .clk_pool       (clk_pool),
      .rst_pool       (rst_pool),
      .stage_a_valid  (stage_valid),
      .stage_a        (stage),
      .stage_b_valid  (stage_b_valid),
      .stage_b        (stage_b),
      .write_collision(write_collision),
      .acq_address    (acq_address),
      .acq_sample     (acq_sample),
      .track_bank     (track_bank),
      .track_address  (track_address),
      .track_sample   (track_sample)
  );

  correlator_pool #(
      .G1_FILE      ("rtl/pool/gold_g1.hex"),
      .G2_FILE      ("rtl/pool/gold_g2.hex"),
      .CARRIER_FILE ("rtl/pool/carrier.hex")
  ) dut (
      .clk_pool         (clk_pool),
      .rst_pool         (rst_pool),
      .acq_command_valid(acq_command_valid),
      .acq_command_ready(acq_command_ready),
      .acq_command      (acq_command),
      .acq_result_valid (acq_result_valid),
      .acq_result_ready (acq_result_ready),
      .acq_result       (acq_result),
      .track_job_valid  (track_job_valid),
      .track_job_ready  (track_job_ready),
      .track_job        (track_job),
      .track_beat_valid (track_beat_valid),
      .track_beat_ready (track_beat_ready),
      .track_beat       (track_beat),
      .ring_valid       (ring_valid),
      .ring_ready       (ring_ready),
      .ring_request     (ring_request),
      .ring_done_valid  (ring_done_valid),
      .ring_done        (ring_done),
      .acq_address      (acq_address),
      .acq_sample       (acq_sample),
      .track_bank       (track_bank),
      .track_address    (track_address),
      .track_sample     (track_sample),
      .engine_overrun   (engine_overrun),
      .beat_overflow    (beat_overflow)
  );

  // ---------------------------------------------------------------------------
  // Checks

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("pool tb: PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("pool tb: FAIL %s %s", name, detail);
    end
  endtask

  function automatic logic [15:0] sample_of(input logic [5:0] slot, input logic [FRAME_BITS-1:0] frame);
    logic [31:0] mixed;
    mixed = {frame[25:0], slot} * 32'h9e3779b1;
    return {mixed[31:28] ^ mixed[11:8], mixed[27:24], mixed[23:20] ^ mixed[3:0], mixed[19:16]};
  endfunction

  // ---------------------------------------------------------------------------
  // Ring: two buses, each serving one request at a time with one staging word
  // per cycle. Slot 63 is refused as overwritten.

  task automatic serve(input bit bus);
    forever begin
      int            source;
      ring_request_t request;
      @(posedge clk_pool);
      #(bus ? 2 : 1);
      source = -1;
      for (int s = 0; s < SOURCES; s++)
        if (ring_valid[s] && !ring_ready[s] && source < 0)
          source = s;
      if (source < 0)
        continue;
      request            = ring_request[source];
      ring_ready[source] = 1'b1;
      @(posedge clk_pool);
      #(bus ? 2 : 1);
      ring_ready[source] = 1'b0;
      repeat (4) @(posedge clk_pool);
      if (request.slot != 6'd63) begin
        for (int k = 0; k < int'(request.words); k++) begin
          #1;
          if (bus) begin
            stage_b_valid   = 1'b1;
            stage_b.dest    = request.dest;
            stage_b.address = 13'(k);
            stage_b.data    = {sample_of(request.slot, request.frame + 42'(2 * k + 1)),
                               sample_of(request.slot, request.frame + 42'(2 * k))};
          end else begin
            stage_valid   = 1'b1;
            stage.dest    = request.dest;
            stage.address = 13'(k);
            stage.data    = {sample_of(request.slot, request.frame + 42'(2 * k + 1)),
                             sample_of(request.slot, request.frame + 42'(2 * k))};
          end
          @(posedge clk_pool);
        end
        #1;
        if (bus)
          stage_b_valid = 1'b0;
        else
          stage_valid = 1'b0;
      end
      repeat (4) @(posedge clk_pool);
      #1;
      ring_done_valid[request.dest]  = 1'b1;
      ring_done[request.dest].tag    = request.tag;
      ring_done[request.dest].dest   = request.dest;
      ring_done[request.dest].status = request.slot == 6'd63 ? RING_OVERWRITTEN : RING_OK;
      @(posedge clk_pool);
      #1;
      ring_done_valid[request.dest] = 1'b0;
    end
  endtask

  initial begin
    ring_ready      = '0;
    ring_done_valid = '0;
    ring_done       = '0;
    stage_valid     = 1'b0;
    stage           = '0;
    stage_b_valid   = 1'b0;
    stage_b         = '0;
    @(negedge rst_pool);
    fork
      serve(1'b0);
      serve(1'b1);
    join_none
  end

  // ---------------------------------------------------------------------------
  // Engine activity: pass and dwell switching

  longint cycle = 0;

  always @(posedge clk_pool)
    cycle <= cycle + 1;

  // Per engine, the cycle of the last sample entering it and of its last final dump
  longint last_final [ENGINES];
  longint last_sample [ENGINES];
  int     acq_overhead_max = -1;
  int     acq_overhead_min = 1 << 30;
  int     acq_passes = 0;
  int     dwell_gap_max = -1;
  int     dwell_gap_min = 1 << 30;
  int     dwell_starts = 0;
  longint group_final;

  initial
    for (int e = 0; e < ENGINES; e++) begin
      last_final[e]  = -1;
      last_sample[e] = -1;
    end

  // The pass overhead counts the cycles from the sample of the group's last
  // final dump, two cycles before job_final, to the next pass's first sample
  for (genvar e = 0; e < ENGINES; e++) begin : g_watch
    always @(posedge clk_pool)
      if (!rst_pool) begin
        if (dut.g_engine[e].unit.job_final)
          last_final[e] = cycle;
        if (dut.g_engine[e].unit.sample_valid && dut.g_engine[e].unit.sample_start
            && dut.g_engine[e].unit.job_armed) begin
          if (e == 0 && last_final[0] >= 0) begin
            int overhead;
            group_final = last_final[0];
            if (last_final[1] > group_final) group_final = last_final[1];
            if (last_final[2] > group_final) group_final = last_final[2];
            overhead = int'(cycle - (group_final - 2) - 1);
            acq_passes++;
            if (overhead > acq_overhead_max) acq_overhead_max = overhead;
            if (overhead < acq_overhead_min) acq_overhead_min = overhead;
          end
          if (e >= ACQ_ENGINES && last_sample[e] >= 0 && cycle - last_sample[e] < 64) begin
            dwell_starts++;
            if (int'(cycle - last_sample[e] - 1) > dwell_gap_max) dwell_gap_max = int'(cycle - last_sample[e] - 1);
            if (int'(cycle - last_sample[e] - 1) < dwell_gap_min) dwell_gap_min = int'(cycle - last_sample[e] - 1);
          end
        end
        if (dut.g_engine[e].unit.sample_valid)
          last_sample[e] = cycle;
      end
  end

  // ---------------------------------------------------------------------------
  // Stimulus

  typedef struct {
    int          samples;
    bit          all_lanes;
    logic [5:0]  slot;
    job_status_e status;
    ring_status_e ring_status;
  } dwell_t;

  dwell_t dwells [DWELLS];
  int     epoch_of [DWELLS];
  int     beats_of [DWELLS];
  int     lanes_bad [DWELLS];
  int     outcome_bad [DWELLS];
  bit     ended [DWELLS];
  int     acq_results = 0;
  bit     acq_ok = 1'b0;

  // Sample of the first epoch of a dwell, counted from 1, as the engine's code
  // NCO steps: a carry out of the phase moves the half-chip, and a carry on
  // half-chip 2,045 is the epoch
  function automatic int first_epoch(input int d);
    longint phase;
    int     half_chip;
    phase     = 64'h1000_0000;
    half_chip = 100 + 7 * d;
    for (int n = 1; n < 8192; n++) begin
      phase = phase + longint'(CODE_RATE);
      if (phase >= 64'h1_0000_0000) begin
        phase = phase - 64'h1_0000_0000;
        if (half_chip == HALF_CHIPS - 1)
          return n;
        half_chip++;
      end
    end
    return -1;
  endfunction

  // Dwells end on their epoch or a few samples after it, as the scheduler
  // sizes them, so the final dump lands on or near the last address
  initial begin
    for (int d = 0; d < DWELLS; d++) begin
      epoch_of[d]           = first_epoch(d);
      dwells[d].samples     = epoch_of[d] + (d % 2 == 0 ? 0 : 3);
      dwells[d].all_lanes   = d % 3 == 1;
      dwells[d].slot        = 6'(d + 1);
      dwells[d].status      = JOB_DONE;
      dwells[d].ring_status = RING_OK;
      beats_of[d]    = 0;
      lanes_bad[d]   = 0;
      outcome_bad[d] = 0;
      ended[d]       = 1'b0;
    end
    // oversized, fetch refused by the ring, and too short to reach an epoch
    dwells[4].samples     = 5000;
    dwells[4].status      = JOB_REFUSED;
    dwells[4].ring_status = RING_INVALID;
    dwells[7].slot        = 6'd63;
    dwells[7].status      = JOB_REFUSED;
    dwells[7].ring_status = RING_OVERWRITTEN;
    dwells[9].samples     = epoch_of[9] - 1;
    dwells[9].status      = JOB_LOST;
  end

  function automatic track_job_t dwell_job(input int d);
    track_job_t job;
    job                       = '0;
    job.track                 = 6'(d);
    job.generation            = 4'(d + 3);
    job.slot                  = dwells[d].slot;
    job.frame                 = 42'(1000 + 3200 * d + (d % 2));
    job.samples               = 13'(dwells[d].samples);
    job.all_lanes             = dwells[d].all_lanes;
    job.job.code              = 6'(d);
    job.job.half_chip         = 11'(100 + 7 * d);
    job.job.code_phase        = 32'h1000_0000;
    job.job.code_rate         = CODE_RATE;
    job.job.carrier_frequency = 48'h0123_4567_89ab;
    job.job.dumps             = 3'd1;
    return job;
  endfunction

  initial begin
    acq_command_valid = 1'b0;
    acq_command       = '0;
    track_job_valid   = 1'b0;
    track_job         = '0;
    acq_result_ready  = 1'b1;
    repeat (10) @(posedge clk_pool);
    #1;
    rst_pool = 1'b0;
    repeat (5) @(posedge clk_pool);

    // one search of one bin over six lag groups, two passes
    #1;
    acq_command_valid        = 1'b1;
    acq_command.track        = 6'd40;
    acq_command.generation   = 4'd2;
    acq_command.slot         = 6'd9;
    acq_command.code         = 6'd5;
    acq_command.block_frame  = 42'd4096;
    acq_command.code_rate    = CODE_RATE;
    acq_command.carrier_offset = 48'h0000_1000_0000;
    acq_command.bin_first    = 8'sd0;
    acq_command.bin_last     = 8'sd0;
    acq_command.group_first  = 7'd0;
    acq_command.group_last   = 7'd5;
    do @(posedge clk_pool); while (!acq_command_ready);
    #1;
    acq_command_valid = 1'b0;
    repeat (8400) @(posedge clk_pool);

    // tracking dwells, each offered as soon as the last was taken
    for (int d = 0; d < DWELLS; d++) begin
      #1;
      track_job_valid = 1'b1;
      track_job       = dwell_job(d);
      do @(posedge clk_pool); while (!track_job_ready);
      #1;
      track_job_valid = 1'b0;
      if (d % 4 == 3)
        repeat (2000) @(posedge clk_pool);
    end
  end

  // Beats, with a stall now and then
  initial track_beat_ready = 1'b0;

  always @(posedge clk_pool) begin
    track_beat_ready <= ($urandom % 8) != 0;
    if (!rst_pool && track_beat_valid && track_beat_ready) begin
      int d;
      d = int'(track_beat.track);
      if (d >= DWELLS || ended[d] || track_beat.generation != 4'(d + 3)) begin
        $display("pool tb: unexpected beat for track %0d generation %0d", d, track_beat.generation);
        failed++;
      end else begin
        if (track_beat.status != dwells[d].status || track_beat.ring_status != dwells[d].ring_status)
          outcome_bad[d]++;
        if (dwells[d].status == JOB_DONE) begin
          int expect_lane;
          if (dwells[d].all_lanes)
            expect_lane = beats_of[d];
          else
            case (beats_of[d])
              0: expect_lane = 0;
              1: expect_lane = 7;
              2: expect_lane = 8;
              3: expect_lane = 9;
              default: expect_lane = 15;
            endcase
          if (int'(track_beat.lane) != expect_lane || track_beat.last != (expect_lane == 15))
            lanes_bad[d]++;
          if (track_beat.last && int'(track_beat.samples) != epoch_of[d])
            outcome_bad[d]++;
          if (!track_beat.last && track_beat.samples != '0)
            outcome_bad[d]++;
        end else if (!track_beat.last) begin
          outcome_bad[d]++;
        end
        beats_of[d]++;
        if (track_beat.last)
          ended[d] = 1'b1;
      end
    end
    if (!rst_pool && acq_result_valid && acq_result_ready) begin
      acq_results++;
      acq_ok = acq_result.track == 6'd40 && acq_result.generation == 4'd2 && acq_result.status == JOB_DONE
               && acq_result.ring_status == RING_OK && acq_result.block_frame == 42'd4096
               && acq_result.cells == 19'd96;
      $display("pool tb: acquisition result at cycle %0d, status %0d, cells %0d, best bin %0d lag %0d",
               cycle, acq_result.status, acq_result.cells, acq_result.best_bin, acq_result.best_lag);
    end
  end

  // ---------------------------------------------------------------------------
  // End

  initial begin
    int done_count;
    int beats_bad;
    repeat (90000) @(posedge clk_pool);
    $display("pool tb: ended at cycle %0d", cycle);

    done_count = 0;
    beats_bad  = 0;
    for (int d = 0; d < DWELLS; d++) begin
      int expected_beats;
      expected_beats = dwells[d].status != JOB_DONE ? 1 : dwells[d].all_lanes ? 16 : 5;
      if (ended[d] && beats_of[d] == expected_beats && lanes_bad[d] == 0 && outcome_bad[d] == 0)
        done_count++;
      else begin
        beats_bad++;
        $display("pool tb: track %0d: ended %0d, %0d beats of %0d, %0d lane and %0d outcome errors",
                 d, ended[d], beats_of[d], expected_beats, lanes_bad[d], outcome_bad[d]);
      end
    end
    check("dwell outcomes", beats_bad == 0, $sformatf("(%0d of %0d dwells)", done_count, DWELLS));
    check("acquisition result", acq_results == 1 && acq_ok, $sformatf("(%0d results)", acq_results));
    check("pass overhead", acq_passes == 1 && acq_overhead_max <= 32,
          $sformatf("(%0d to %0d cycles over %0d pass changes, budget 32)", acq_overhead_min, acq_overhead_max,
                    acq_passes));
    check("back-to-back dwells", dwell_starts >= 2 && dwell_gap_max == 0,
          $sformatf("(%0d dwells follow another, gap %0d to %0d cycles)", dwell_starts, dwell_gap_min,
                    dwell_gap_max));
    check("no overrun or overflow", engine_overrun == '0 && !beat_overflow && !write_collision, "");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
