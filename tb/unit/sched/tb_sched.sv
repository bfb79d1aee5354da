// Scheduler unit testbench

`timescale 1ps / 1ps

module tb_sched;
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import sched_pkg::*;

  localparam integer POOL_PERIOD   = 8000;
  localparam integer FRAME_CYCLES  = 80;
  localparam integer PERIOD_CYCLES = 250_000;

  // Clocks: clk_ctl is clk_pool divided by two with aligned rising edges
  logic clk_pool = 1'b0;
  logic clk_ctl = 1'b0;

  always #4000 clk_pool = !clk_pool;
  always #8000 clk_ctl = !clk_ctl;

  logic rst_pool = 1'b1;
  logic rst_ctl = 1'b1;
  logic ctl_reset_early = 1'b0;
  logic pool_phase_value;

  pool_phase phase_generator (
      .clk_pool (clk_pool),
      .clk_ctl  (clk_ctl),
      .phase    (pool_phase_value)
  );

  // Pool side
  logic                  track_job_valid;
  logic                  track_job_ready;
  track_job_t            track_job;
  logic                  track_beat_valid = 1'b0;
  logic                  track_beat_ready;
  track_beat_t           track_beat;
  logic                  acq_command_valid;
  logic                  acq_command_ready;
  acq_command_t          acq_command;
  logic                  acq_result_valid = 1'b0;
  logic                  acq_result_ready;
  acq_result_t           acq_result;
  logic                  pool_idle;
  logic                  pool_job_abort;
  logic [FRAME_BITS-1:0] ring_frame = 42'h000_0010_0000;

  // Loop processor side
  logic                  result_valid;
  logic                  result_ready = 1'b1;
  track_beat_t           result_beat;
  logic                  context_request_valid = 1'b0;
  logic                  context_request_ready;
  logic [5:0]            context_request_track = '0;
  logic                  context_valid;
  loop_context_t         context_data;
  logic                  writeback_valid = 1'b0;
  logic                  writeback_ready;
  loop_writeback_t       writeback;

  // Register side
  logic                  command_valid = 1'b0;
  logic                  command_ready;
  track_command_t        command;
  logic                  command_done_valid;
  logic [7:0]            command_done_tag;
  done_status_e          command_done_status;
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
  logic                  handoff_record_ready = 1'b1;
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
      .external_valid        (1'b0),
      .external_address      (16'd0),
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

  // ------------------------------------------------------------------
  // Results

  integer passed = 0;
  integer failed = 0;
  integer errors = 0;

  task automatic note_error(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("sched tb: ERROR at %0t ps: %s", $time, text);
  endtask

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed = passed + 1;
      $display("sched tb: PASS %s %s", name, detail);
    end else begin
      failed = failed + 1;
      $display("sched tb: FAIL %s %s", name, detail);
    end
  endtask

  function automatic longint pool_cycle();
    return $time / POOL_PERIOD;
  endfunction

  longint ctl_cycles = 0;

  always @(posedge clk_ctl)
    ctl_cycles <= ctl_cycles + 1;

  // ------------------------------------------------------------------
  // Hand-off vectors from the model (make_handoff.py)

  localparam int EPOCHS = 80;
  localparam int H_MAX  = 3;
  localparam int ROWS   = 2 * H_MAX + 1;
  localparam int BOUNDS = 9;

  localparam int KIND_BULK    = 0;
  localparam int KIND_SIGNAL  = 1;
  localparam int KIND_NOISE   = 2;
  localparam int KIND_REFUSED = 3;
  localparam int KIND_ZERO    = 4;

  // Tracks whose search meets no energy: a fine grid of zeros from the
  // vectors, and an acquisition result of zeros from the pool model
  localparam int ZERO_GRID_TRACK        = 63;
  localparam int ZERO_ACQUISITION_TRACK = 59;

  // Every search may end its last dwell 11 ms after its hand-off frame, the
  // bound for four searches at once
  localparam longint HANDOFF_END_FRAMES = 17188;

  bit     vector_loaded [0:TRACKS-1];
  longint vector_kind [0:TRACKS-1];
  longint vector_slot [0:TRACKS-1];
  longint vector_code [0:TRACKS-1];
  longint vector_carrier [0:TRACKS-1];
  longint vector_rate [0:TRACKS-1];
  longint vector_bin [0:TRACKS-1];
  longint vector_lag [0:TRACKS-1];
  longint vector_present [0:TRACKS-1];
  longint vector_refuse [0:TRACKS-1];
  longint vector_code_rate [0:TRACKS-1];
  longint epoch_start [0:TRACKS-1][0:EPOCHS-1];
  longint epoch_length [0:TRACKS-1][0:EPOCHS-1];
  longint epoch_phase [0:TRACKS-1][0:EPOCHS-1];
  longint age_bound [0:BOUNDS-1];
  longint fine_word [0:TRACKS-1][0:ROWS-1];
  longint grid [0:TRACKS-1][0:3][0:ROWS-1][0:15][0:1];
  bit     outcome_valid [0:TRACKS-1][1:H_MAX];
  longint outcome [0:TRACKS-1][1:H_MAX][0:9];
  longint new_start [0:TRACKS-1][1:H_MAX][0:EPOCHS-1];
  longint new_length [0:TRACKS-1][1:H_MAX][0:EPOCHS-1];
  longint new_phase [0:TRACKS-1][1:H_MAX][0:EPOCHS-1];

  // outcome fields
  localparam int O_CONFIRMED = 0, O_BIN = 1, O_LANE = 2, O_BEST = 3, O_SUM = 4, O_CELLS = 5, O_THRESHOLD = 6,
                 O_LAG = 7, O_RATE = 8, O_WORD = 9;

  initial begin : load_vectors
    string  path;
    integer fd;
    longint value;
    longint count;
    longint track;
    int     scanned;
    for (int t = 0; t < TRACKS; t++)
      vector_loaded[t] = 1'b0;
    if (!$value$plusargs("vectors=%s", path))
      path = "handoff.txt";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("sched tb: FAIL cannot open hand-off vectors %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    scanned = $fscanf(fd, "%d %d %d", count, value, value);
    for (int v = 0; v < int'(count); v++) begin
      scanned += $fscanf(fd, "%d", track);
      vector_loaded[track] = 1'b1;
      scanned += $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", vector_kind[track], vector_slot[track],
                         vector_code[track], vector_carrier[track], vector_rate[track], vector_bin[track],
                         vector_lag[track], vector_present[track], vector_refuse[track], vector_code_rate[track]);
      for (int n = 0; n < EPOCHS; n++)
        scanned += $fscanf(fd, "%d %d %d", epoch_start[track][n], epoch_length[track][n], epoch_phase[track][n]);
      for (int k = 0; k < BOUNDS; k++)
        scanned += $fscanf(fd, "%d", age_bound[k]);
      for (int k = 0; k < ROWS; k++)
        scanned += $fscanf(fd, "%d", fine_word[track][k]);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < ROWS; k++)
          for (int l = 0; l < 16; l++)
            scanned += $fscanf(fd, "%d %d", grid[track][p][k][l][0], grid[track][p][k][l][1]);
      for (int h = 1; h <= H_MAX; h++) begin
        scanned += $fscanf(fd, "%d", value);
        outcome_valid[track][h] = value != 0;
        for (int f = 0; f < 10; f++)
          scanned += $fscanf(fd, "%d", outcome[track][h][f]);
        for (int n = 0; n < EPOCHS; n++)
          scanned += $fscanf(fd, "%d %d %d", new_start[track][h][n], new_length[track][h][n],
                             new_phase[track][h][n]);
      end
    end
    $fclose(fd);
    if (scanned != 3 + int'(count) * (11 + 3 * EPOCHS + BOUNDS + ROWS + 4 * ROWS * 32 + H_MAX * (11 + 3 * EPOCHS))) begin
      $display("sched tb: FAIL hand-off vectors %s are short (%0d numbers)", path, scanned);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("sched tb: %0d tracks of hand-off vectors", count);
  end

  // Fine bins of a block age in frames, from the model's plan
  function automatic int fine_half(input longint age);
    int h;
    h = 1;
    for (int k = 0; k < BOUNDS; k++)
      if (age >= age_bound[k])
        h = k + 2;
    return h;
  endfunction

  // First epoch at or after a frame, from a track's epoch list
  function automatic int first_epoch_at(input int track, input int h, input longint block, input longint frame);
    for (int n = 0; n < EPOCHS; n++)
      if (block + (h == 0 ? epoch_start[track][n] : new_start[track][h][n]) >= frame)
        return n;
    return EPOCHS;
  endfunction

  // ------------------------------------------------------------------
  // Hand-off search monitor

  bit     search_open [0:TRACKS-1];
  bit     search_cut [0:TRACKS-1];
  bit     search_held_once [0:TRACKS-1];
  longint search_block [0:TRACKS-1];
  longint search_head_taken [0:TRACKS-1];
  longint search_frame [0:TRACKS-1];
  int     search_epoch [0:TRACKS-1];
  int     search_half [0:TRACKS-1];
  int     search_dwells [0:TRACKS-1];
  longint search_last_head [0:TRACKS-1];
  bit     expect_tracking [0:TRACKS-1];
  bit     expect_context [0:TRACKS-1];
  longint tracking_frame [0:TRACKS-1];
  int     tracking_epoch [0:TRACKS-1];
  bit     expect_block [0:TRACKS-1];
  longint record_head [0:TRACKS-1];
  bit     record_seen [0:TRACKS-1];
  bit     record_confirmed [0:TRACKS-1];
  bit     record_result [0:TRACKS-1];
  int     record_errors_of [0:TRACKS-1];
  bit     block_seen [0:TRACKS-1];
  bit     tracking_seen [0:TRACKS-1];

  integer handoff_dwells_checked = 0;
  integer handoff_dwell_errors = 0;
  integer handoff_ring_errors = 0;
  integer handoff_time_errors = 0;
  longint handoff_slowest = 0;
  integer records_checked = 0;
  integer record_errors = 0;
  integer tracking_checked = 0;
  integer tracking_errors = 0;
  integer context_checked = 0;
  integer context_errors = 0;
  integer blocks_checked = 0;
  integer block_errors = 0;
  integer beats_to_loop = 0;

  initial
    for (int t = 0; t < TRACKS; t++) begin
      search_open[t]      = 1'b0;
      search_cut[t]       = 1'b0;
      search_held_once[t] = 1'b0;
      expect_tracking[t]  = 1'b0;
      expect_context[t]   = 1'b0;
      expect_block[t]     = 1'b0;
      record_seen[t]      = 1'b0;
      record_errors_of[t] = 0;
      block_seen[t]       = 1'b0;
      tracking_seen[t]    = 1'b0;
    end

  task automatic mismatch(input string what, input int track, input longint got, input longint want,
                          inout integer count);
    if (got != want) begin
      count = count + 1;
      note_error($sformatf("track %0d %s %0d, model %0d", track, what, got, want));
    end
  endtask

  // Check a hand-off dwell against the model's dwells and return its period and row
  task automatic handoff_dwell(input track_job_t job, output int period, output int row);
    int     t;
    int     index;
    int     h;
    int     n;
    int     low;
    int     high;
    integer errors_before;
    t = int'(job.track);
    index = search_dwells[t];
    errors_before = handoff_dwell_errors;
    period = 0;
    row = H_MAX;
    if (search_cut[t]) begin
      handoff_dwell_errors++;
      note_error($sformatf("track %0d hand-off dwell after its search was cut short", t));
    end

    // choose the hand-off frame on the first dwell
    if (index == 0) begin
      search_frame[t] = longint'(job.frame);
      search_epoch[t] = first_epoch_at(t, 0, search_block[t], search_frame[t]);
      if (search_epoch[t] >= EPOCHS || search_block[t] + epoch_start[t][search_epoch[t]] != search_frame[t]) begin
        handoff_dwell_errors++;
        note_error($sformatf("track %0d hand-off frame %0d is no epoch of the model's code", t, job.frame));
        search_epoch[t] = 0;
      end
      low  = first_epoch_at(t, 0, search_block[t], search_head_taken[t] - 2);
      high = first_epoch_at(t, 0, search_block[t], longint'(ring_frame) + 2);
      if (vector_kind[t] != KIND_BULK && !search_held_once[t])
        low = first_epoch_at(t, 0, 0, vector_present[t]);
      if (vector_kind[t] != KIND_BULK && !search_held_once[t])
        high = low;
      if (search_epoch[t] < low || search_epoch[t] > high) begin
        handoff_dwell_errors++;
        note_error($sformatf("track %0d hand-off at epoch %0d, the first at or after the ring head is epoch %0d to %0d",
                             t, search_epoch[t], low, high));
      end
      search_half[t] = fine_half(search_frame[t] - search_block[t]);
      if (search_half[t] > H_MAX || !outcome_valid[t][search_half[t]]) begin
        handoff_dwell_errors++;
        note_error($sformatf("track %0d block age %0d frames is outside the vectors", t,
                             search_frame[t] - search_block[t]));
        search_half[t] = 1;
      end
    end

    // period by period, bin by bin within a period
    h = search_half[t];
    period = index / (2 * h + 1);
    row = index % (2 * h + 1) - h + H_MAX;
    if (period > 3) begin
      handoff_dwell_errors++;
      note_error($sformatf("track %0d hand-off dwell %0d beyond the %0d of its search", t, index, 4 * (2 * h + 1)));
      period = 3;
    end
    n = search_epoch[t] + period;
    mismatch("hand-off frame", t, longint'(job.frame), search_block[t] + epoch_start[t][n], handoff_dwell_errors);
    mismatch("hand-off samples", t, longint'(job.samples), epoch_length[t][n], handoff_dwell_errors);
    mismatch("hand-off half-chip", t, longint'(job.job.half_chip), 0, handoff_dwell_errors);
    mismatch("hand-off code phase", t, longint'(job.job.code_phase), epoch_phase[t][n], handoff_dwell_errors);
    mismatch("hand-off code rate", t, longint'(job.job.code_rate), vector_code_rate[t], handoff_dwell_errors);
    mismatch("hand-off carrier word", t, longint'(signed'(job.job.carrier_frequency)), fine_word[t][row],
             handoff_dwell_errors);
    mismatch("hand-off carrier phase", t, longint'(job.job.carrier_phase), 0, handoff_dwell_errors);
    mismatch("hand-off carrier rate", t, longint'(job.job.carrier_rate), 0, handoff_dwell_errors);
    mismatch("hand-off dumps", t, longint'(job.job.dumps), 1, handoff_dwell_errors);
    mismatch("hand-off lanes", t, longint'(job.all_lanes), 1, handoff_dwell_errors);
    mismatch("hand-off mode", t, longint'({job.job.acquisition, job.job.wait_epoch}), 0, handoff_dwell_errors);
    mismatch("hand-off code", t, longint'(job.job.code), vector_code[t], handoff_dwell_errors);
    mismatch("hand-off slot", t, longint'(job.slot), vector_slot[t], handoff_dwell_errors);
    if (longint'(job.frame) + longint'(job.samples) > longint'(ring_frame)) begin
      handoff_ring_errors++;
      note_error($sformatf("track %0d hand-off dwell at %0d issued before its period is in the ring (head %0d)",
                           t, job.frame, ring_frame));
    end
    if (handoff_dwell_errors == errors_before)
      handoff_dwells_checked++;
    search_dwells[t] = index + 1;
  endtask

  // Check the record of a hand-off against the model's search
  task automatic check_record(input handoff_record_t record);
    int     t;
    int     h;
    int     n;
    int     low;
    int     high;
    integer errors_before;
    longint start;
    t = int'(record.track);
    errors_before = record_errors;
    if (!search_open[t]) begin
      record_errors++;
      note_error($sformatf("hand-off record for track %0d, which has no search", t));
    end
    h = search_half[t];
    mismatch("record slot", t, longint'(record.slot), vector_slot[t], record_errors);
    mismatch("record code", t, longint'(record.code), vector_code[t], record_errors);
    if (search_cut[t]) begin

      // a search cut short keeps only the frame index
      mismatch("record result", t, longint'(record.confirmed), 0, record_errors);
      mismatch("record frame", t, longint'(record.frame), search_dwells[t] > 0 ? search_frame[t] : 0, record_errors);
      mismatch("record fields after the frame", t,
               longint'(|{record.best_energy, record.fine_bin, record.lag, record.energy_sum, record.cells,
                          record.frames, record.threshold}), 0, record_errors);
      record_confirmed[t] = 1'b0;
    end else begin
      mismatch("record dwells", t, search_dwells[t], 4 * (2 * h + 1), record_errors);
      mismatch("record result", t, longint'(record.confirmed), outcome[t][h][O_CONFIRMED], record_errors);
      mismatch("record frame", t, longint'(record.frame), search_frame[t], record_errors);
      mismatch("record best energy", t, longint'(record.best_energy), outcome[t][h][O_BEST], record_errors);
      mismatch("record fine bin", t, longint'(record.fine_bin), outcome[t][h][O_BIN], record_errors);
      mismatch("record lag", t, longint'(record.lag), outcome[t][h][O_LAG], record_errors);
      mismatch("record energy sum", t, longint'(record.energy_sum), outcome[t][h][O_SUM], record_errors);
      mismatch("record cells", t, longint'(record.cells), outcome[t][h][O_CELLS], record_errors);
      mismatch("record threshold", t, longint'(record.threshold), outcome[t][h][O_THRESHOLD], record_errors);
      record_confirmed[t] = outcome[t][h][O_CONFIRMED] != 0;
      if (outcome[t][h][O_CONFIRMED] != 0) begin

        // first tracking frame: an epoch of the new code, the first at or after the ring head
        start = search_frame[t] + longint'(record.frames);
        n = first_epoch_at(t, h, search_block[t], start);
        low  = first_epoch_at(t, h, search_block[t], search_last_head[t] - 2);
        high = first_epoch_at(t, h, search_block[t], longint'(ring_frame) + 2);
        if (n >= EPOCHS || search_block[t] + new_start[t][h][n] != start || n < low || n > high) begin
          record_errors++;
          note_error($sformatf("track %0d first tracking frame %0d is not the model's epoch %0d to %0d", t, start,
                               low, high));
        end
        expect_tracking[t] = 1'b1;
        expect_context[t]  = 1'b1;
        tracking_frame[t]  = start;
        tracking_epoch[t]  = n < EPOCHS ? n : 0;
      end else
        mismatch("record frames to tracking", t, longint'(record.frames), 0, record_errors);
    end
    if (!record_confirmed[t]) begin
      expect_block[t] = 1'b1;
      record_head[t]  = longint'(ring_frame);
    end
    record_errors_of[t] = record_errors - errors_before;
    record_result[t] = record.confirmed;
    record_seen[t]  = 1'b1;
    search_open[t]  = 1'b0;
    records_checked = records_checked + 1;
  endtask

  // Check the first tracking dwell after a confirmed hand-off
  task automatic check_first_tracking(input track_job_t job);
    int t;
    int h;
    int n;
    t = int'(job.track);
    h = search_half[t];
    n = tracking_epoch[t];
    mismatch("first tracking frame", t, longint'(job.frame), tracking_frame[t], tracking_errors);
    mismatch("first tracking samples", t, longint'(job.samples), new_length[t][h][n], tracking_errors);
    mismatch("first tracking half-chip", t, longint'(job.job.half_chip), 0, tracking_errors);
    mismatch("first tracking code phase", t, longint'(job.job.code_phase), new_phase[t][h][n], tracking_errors);
    mismatch("first tracking code rate", t, longint'(job.job.code_rate), outcome[t][h][O_RATE], tracking_errors);
    mismatch("first tracking carrier word", t, longint'(signed'(job.job.carrier_frequency)), outcome[t][h][O_WORD],
             tracking_errors);
    mismatch("first tracking carrier phase", t, longint'(job.job.carrier_phase), 0, tracking_errors);
    mismatch("first tracking carrier rate", t, longint'(job.job.carrier_rate), vector_rate[t], tracking_errors);
    mismatch("first tracking lanes", t, longint'(job.all_lanes), 0, tracking_errors);
    tracking_checked++;
    tracking_seen[t]   = 1'b1;
    expect_tracking[t] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Ring head: one frame every 80 pool cycles

  integer frame_count = 0;

  always @(posedge clk_pool) begin
    frame_count = frame_count + 1;
    if (frame_count == FRAME_CYCLES) begin
      frame_count = 0;
      ring_frame <= ring_frame + 42'd1;
    end
  end

  // ------------------------------------------------------------------
  // Pool model: two tracking engines and four acquisition groups. A job
  // runs once its dwell is in the ring, for one pool cycle per sample.

  localparam int JOBS = 8;

  bit          job_busy    [0:JOBS-1];
  track_job_t  job_word    [0:JOBS-1];
  longint      job_done_at [0:JOBS-1];
  bit          job_acq     [0:JOBS-1];
  bit          job_handoff [0:JOBS-1];
  bit          job_refuse  [0:JOBS-1];
  bit          job_zero    [0:JOBS-1];
  int          job_period  [0:JOBS-1];

  // Tracking dwells refused on purpose, and the check of the dwell after each
  bit          refuse_next  [0:TRACKS-1];
  bit          refused_open [0:TRACKS-1];
  track_job_t  refused_job  [0:TRACKS-1];
  int          lost_checked = 0;
  int          lost_errors = 0;

  // Check the dwell after a refused one against the write-back of a lost dwell
  task automatic check_after_lost(input track_job_t lost, input track_job_t next);
    longint     distance;
    logic [47:0] frequency;
    logic [31:0] phase_after;
    distance    = (longint'(2046) << 32) - longint'(lost.job.code_phase);
    phase_after = 32'(longint'(lost.samples) * longint'(lost.job.code_rate) - distance);
    frequency   = lost.job.carrier_frequency + 48'(lost.samples) * 48'(signed'(lost.job.carrier_rate));
    lost_checked++;
    if (next.frame != lost.frame + 42'(lost.samples) || next.job.code_phase != phase_after
        || next.job.code_rate != lost.job.code_rate || next.job.carrier_phase != lost.job.carrier_phase
        || next.job.carrier_frequency != frequency || next.job.half_chip != 11'd0) begin
      lost_errors++;
      note_error($sformatf("track %0d after a lost dwell: frame %0h code phase %0h rate %0h carrier phase %0h frequency %0h, expected %0h %0h %0h %0h %0h",
                           next.track, next.frame, next.job.code_phase, next.job.code_rate, next.job.carrier_phase,
                           next.job.carrier_frequency, lost.frame + 42'(lost.samples), phase_after,
                           lost.job.code_rate, lost.job.carrier_phase, frequency));
    end
  endtask

  initial
    for (int t = 0; t < TRACKS; t++) begin
      refuse_next[t]  = 1'b0;
      refused_open[t] = 1'b0;
    end
  int          job_row     [0:JOBS-1];
  acq_command_t acq_word   [0:JOBS-1];
  integer      engine_free_at [0:1];
  integer      acq_cycles = 20000;
  integer      hold_results = 0;
  integer      late_job = -1;
  bit          hold_late = 1'b0;
  integer      jobs_taken = 0;
  integer      acq_taken = 0;
  int          job_engine [0:JOBS-1];
  bit          hold_track [0:TRACKS-1];
  integer      drop_hold = 0;
  integer      drop_timer = 0;
  bit          drop_pending = 1'b0;
  bit          drop_now;
  bit          hold_acquisitions = 1'b0;
  integer      zero_acquisition_track = -1;
  integer      zero_acquisition_results = 0;
  integer      zero_search_dwells = 0;
  integer      zero_acquisition_records = 0;

  // Engine banks, where a case asks for them
  // A dwell is fetched into a bank and streams once its engine's other bank
  // has finished. Every fetch shares one ring bus at 0.711 words a cycle,
  // the worst case of the pool specification, so a fetch takes 2,200 cycles
  // alone and 4,399 beside another.
  localparam longint NEVER      = 64'h7fff_ffff_ffff_ffff;
  localparam longint WORD_UNITS = 2000;
  localparam longint BUS_UNITS  = 1422;

  bit          bank_timing = 1'b0;
  int          bank_job [0:1][0:1];
  int          bank_count [0:1] = '{0, 0};
  longint      fetch_left [0:JOBS-1];
  bit          fetch_done [0:JOBS-1];
  bit          stream_on  [0:JOBS-1];

  // Move the fetches and streams on by one pool cycle
  task automatic bank_step(input longint now);
    int fetching;
    int k;
    fetching = 0;
    for (int e = 0; e < 2; e++)
      for (int b = 0; b < bank_count[e]; b++)
        if (!fetch_done[bank_job[e][b]])
          fetching++;
    for (int e = 0; e < 2; e++)
      for (int b = 0; b < bank_count[e]; b++) begin
        k = bank_job[e][b];
        if (!fetch_done[k]) begin
          fetch_left[k] -= BUS_UNITS / fetching;
          fetch_done[k] = fetch_left[k] <= 0;
        end
      end
    for (int e = 0; e < 2; e++) begin
      if (bank_count[e] > 0 && stream_on[bank_job[e][0]] && now >= job_done_at[bank_job[e][0]]) begin
        stream_on[bank_job[e][0]] = 1'b0;
        bank_job[e][0] = bank_job[e][1];
        bank_count[e]--;
      end
      if (bank_count[e] > 0 && fetch_done[bank_job[e][0]] && !stream_on[bank_job[e][0]]
          && job_done_at[bank_job[e][0]] == NEVER) begin
        k = bank_job[e][0];
        stream_on[k]   = 1'b1;
        job_done_at[k] = now + 32 + longint'(job_word[k].samples);
      end
    end
  endtask

  // Put a new dwell in a bank, on the engine with fewer dwells and engine 12 on a tie
  task automatic bank_take(input int slot);
    int  engine;
    engine = bank_count[1] < bank_count[0] ? 1 : 0;
    bank_job[engine][bank_count[engine]] = slot;
    bank_count[engine]++;
    job_engine[slot]  = engine;
    fetch_left[slot]  = WORD_UNITS * ((longint'(job_word[slot].frame[0]) + longint'(job_word[slot].samples) + 1) / 2);
    fetch_done[slot]  = 1'b0;
    stream_on[slot]   = 1'b0;
    job_done_at[slot] = NEVER;
  endtask

  // one result in flight on each port, beats of a track result in order
  bit          beat_active = 1'b0;
  integer      beat_job;
  integer      beat_index;
  bit          acq_active = 1'b0;
  integer      acq_job;

  initial begin
    for (int k = 0; k < JOBS; k++)
      job_busy[k] = 1'b0;
    for (int t = 0; t < TRACKS; t++)
      hold_track[t] = 1'b0;
  end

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

  // Hold a directed track's first result until the ring head passes the epoch that the vectors name
  function automatic bit held_for_present(input int k);
    acq_command_t word;
    word = acq_word[k];
    return vector_kind[word.track] != KIND_BULK && !search_held_once[word.track]
           && longint'(ring_frame) < longint'(word.block_frame) + vector_present[word.track];
  endfunction

  assign track_job_ready   = !rst_pool && free_job() >= 0 && (!bank_timing || bank_count[0] < 2 || bank_count[1] < 2);
  assign acq_command_ready = !rst_pool && free_job() >= 0;

  integer busy_jobs;

  always @(posedge clk_pool) begin
    longint now;
    int     slot;
    now = pool_cycle();

    // Delay the drop after a ctl reset where a case asks for it
    drop_now = 1'b0;
    if (drop_hold > 0 && pool_job_abort) begin
      drop_pending = 1'b1;
      drop_timer   = drop_hold;
    end else if (drop_pending) begin
      drop_timer = drop_timer - 1;
      if (drop_timer == 0) begin
        drop_pending = 1'b0;
        drop_now     = 1'b1;
      end
    end

    // Drop every job on a pool reset or on the scheduler's abort, except a
    // result that a case has launched just errors_before the abort
    if (rst_pool || (pool_job_abort && drop_hold == 0) || drop_now) begin
      for (int k = 0; k < JOBS; k++)
        if (k != late_job)
          job_busy[k] = 1'b0;
      beat_active = 1'b0;
      acq_active  = 1'b0;
      engine_free_at[0] = 0;
      engine_free_at[1] = 0;
      bank_count[0] = 0;
      bank_count[1] = 0;
    end else begin
      if (bank_timing)
        bank_step(now);

      // Take new jobs
      if (track_job_valid && track_job_ready) begin
        int engine;
        longint start;
        slot = free_job();
        engine = engine_free_at[0] <= engine_free_at[1] ? 0 : 1;
        start  = now;
        if (engine_free_at[engine] > start)
          start = engine_free_at[engine];
        job_busy[slot]    = 1'b1;
        job_acq[slot]     = 1'b0;
        job_engine[slot]  = engine;
        job_word[slot]    = track_job;
        job_handoff[slot] = 1'b0;
        job_refuse[slot]  = 1'b0;
        job_zero[slot]    = 1'b0;

        // a search dwell gets its lane sums from the model's grid
        if (search_open[track_job.track] && track_job.all_lanes) begin
          int period;
          int row;
          job_refuse[slot] = search_dwells[track_job.track] == vector_refuse[track_job.track];
          handoff_dwell(track_job, period, row);
          job_handoff[slot] = 1'b1;
          job_period[slot]  = period;
          job_row[slot]     = row;
        end else if (int'(track_job.track) == zero_acquisition_track && track_job.all_lanes) begin
          // a hand-off dwell after an acquisition of zero energy, served with zero lane sums
          zero_search_dwells++;
          job_zero[slot] = 1'b1;
        end else if (expect_tracking[track_job.track])
          check_first_tracking(track_job);

        // refuse a tracking dwell on request, and check the one after it
        if (refused_open[track_job.track]) begin
          check_after_lost(refused_job[track_job.track], track_job);
          refused_open[track_job.track] = 1'b0;
        end
        if (refuse_next[track_job.track] && !track_job.all_lanes) begin
          job_refuse[slot]                = 1'b1;
          refuse_next[track_job.track]    = 1'b0;
          refused_open[track_job.track]   = 1'b1;
          refused_job[track_job.track]    = track_job;
        end
        job_done_at[slot] = start + 32 + track_job.samples;
        engine_free_at[engine] = int'(job_done_at[slot]);
        if (bank_timing)
          bank_take(slot);
        jobs_taken = jobs_taken + 1;
        job_issued(track_job.track, track_job.generation, 1'b0);
        last_all_lanes[track_job.track] = track_job.all_lanes;
        if (next_frame_known[track_job.track] && track_job.frame != next_frame[track_job.track]) begin
          order_errors = order_errors + 1;
          note_error($sformatf("track %0d dwell starts at frame %0h, its last write-back ended at %0h",
                               track_job.track, track_job.frame, next_frame[track_job.track]));
        end
        next_frame_known[track_job.track] = 1'b0;
      end
      if (acq_command_valid && acq_command_ready) begin
        slot = free_job();
        job_busy[slot]    = 1'b1;
        job_acq[slot]     = 1'b1;
        acq_word[slot]    = acq_command;

        // after a search that was not confirmed, a new block at the first even frame after the ring head
        if (expect_block[acq_command.track]) begin
          blocks_checked++;
          if (acq_command.block_frame[0] || longint'(acq_command.block_frame) < record_head[acq_command.track]
              || longint'(acq_command.block_frame) > record_head[acq_command.track] + 3125) begin
            block_errors++;
            note_error($sformatf("track %0d new block at %0d, the record was sent at ring head %0d",
                                 acq_command.track, acq_command.block_frame, record_head[acq_command.track]));
          end
          expect_block[acq_command.track] = 1'b0;
          block_seen[acq_command.track]   = 1'b1;
        end
        job_done_at[slot] = now + acq_cycles;
        acq_taken = acq_taken + 1;
        job_issued(acq_command.track, acq_command.generation, 1'b1);
      end

      // Finish the beats or result in flight
      if (track_beat_valid && track_beat_ready) begin
        if (track_beat.last && job_handoff[beat_job]) begin
          search_last_head[track_beat.track] = longint'(ring_frame);
          if (job_refuse[beat_job])
            search_cut[track_beat.track] = 1'b1;
          if (longint'(ring_frame) - search_frame[track_beat.track] > handoff_slowest)
            handoff_slowest = longint'(ring_frame) - search_frame[track_beat.track];
          if (longint'(ring_frame) > search_frame[track_beat.track] + HANDOFF_END_FRAMES) begin
            handoff_time_errors++;
            note_error($sformatf("track %0d hand-off dwell ends %0d frames after its hand-off frame",
                                 track_beat.track, longint'(ring_frame) - search_frame[track_beat.track]));
          end
        end
        if (track_beat.last) begin
          job_busy[beat_job] = 1'b0;
          beat_active = 1'b0;
          if (beat_job == late_job)
            late_job = -1;
        end else
          beat_index = beat_index + 1;
      end
      if (acq_result_valid && acq_result_ready) begin
        job_busy[acq_job] = 1'b0;
        acq_active = 1'b0;
        if (acq_job == late_job)
          late_job = -1;

        // an acquisition of zero energy is not detected, so its track searches a new block
        if (int'(acq_result.track) == zero_acquisition_track) begin
          zero_acquisition_results++;
          expect_block[acq_result.track] = 1'b1;
          record_head[acq_result.track]  = longint'(ring_frame);
        end

        // a detected vehicle opens its hand-off search
        if (acq_result.best_energy > 40'd1000) begin
          search_open[acq_result.track]       = 1'b1;
          search_cut[acq_result.track]        = 1'b0;
          search_dwells[acq_result.track]     = 0;
          search_block[acq_result.track]      = longint'(acq_result.block_frame);
          search_head_taken[acq_result.track] = longint'(ring_frame);
        end
      end

      // Start the next finished job
      if (!beat_active && hold_results == 0)
        for (int k = 0; k < JOBS; k++)
          if (!beat_active && job_busy[k] && !job_acq[k] && now >= job_done_at[k] && !(hold_late && k == late_job)
              && !hold_track[job_word[k].track]) begin
            beat_active = 1'b1;
            beat_job    = k;
            beat_index  = 0;
          end
      if (!acq_active && hold_results == 0)
        for (int k = 0; k < JOBS; k++)
          if (!acq_active && job_busy[k] && job_acq[k] && now >= job_done_at[k] && !held_for_present(k)
              && !(hold_late && k == late_job) && !hold_acquisitions) begin
            acq_active = 1'b1;
            acq_job    = k;
          end
    end

    busy_jobs = 0;
    for (int k = 0; k < JOBS; k++)
      if (job_busy[k])
        busy_jobs++;

    // Present them
    track_beat_valid <= beat_active;
    if (beat_active) begin
      track_job_t job;
      int         last_index;
      job = job_word[beat_job];
      last_index = job.all_lanes ? 15 : 4;
      track_beat <= '{track: job.track, generation: job.generation, status: JOB_DONE, ring_status: RING_OK,
                      lane: lane_of(job, beat_index), last: beat_index == last_index,
                      sum_i: 32'(1000 + beat_index), sum_q: 32'(beat_index), samples: job.samples,
                      end_carrier_phase: job.job.carrier_phase, end_carrier_frequency: job.job.carrier_frequency,
                      end_code_phase: job.job.code_phase};
      if (job_handoff[beat_job]) begin
        track_beat.sum_i <= 32'(grid[job.track][job_period[beat_job]][job_row[beat_job]][beat_index][0]);
        track_beat.sum_q <= 32'(grid[job.track][job_period[beat_job]][job_row[beat_job]][beat_index][1]);
      end
      if (job_zero[beat_job]) begin
        track_beat.sum_i <= '0;
        track_beat.sum_q <= '0;
      end
      if (job_refuse[beat_job]) begin
        track_beat.status      <= JOB_REFUSED;
        track_beat.ring_status <= RING_OVERWRITTEN;
        track_beat.lane        <= 4'd0;
        track_beat.last        <= 1'b1;
      end
    end
    acq_result_valid <= acq_active;
    if (acq_active) begin
      acq_command_t word;
      word = acq_word[acq_job];
      acq_result <= '{track: word.track, generation: word.generation, status: JOB_DONE, ring_status: RING_OK,
                      block_frame: word.block_frame, best_energy: 40'd100000, best_bin: 8'(vector_bin[word.track]),
                      best_lag: 11'(vector_lag[word.track]), energy_sum: 64'(100 * 48), cells: 19'd48};

      // a directed track is detected once, and not again after its hand-off
      if (vector_kind[word.track] != KIND_BULK && search_held_once[word.track])
        acq_result.best_energy <= 40'd100;

      // every cell of one bin and group at zero energy
      if (int'(word.track) == zero_acquisition_track) begin
        acq_result.best_energy <= '0;
        acq_result.energy_sum  <= '0;
        acq_result.cells       <= 19'd16;
      end
    end
  end

  assign pool_idle = busy_jobs == 0 && !rst_pool && !drop_pending;

  // Where the next dwell of each track must start, from its last write-back
  logic [FRAME_BITS-1:0] next_frame [0:TRACKS-1];
  bit                    next_frame_known [0:TRACKS-1];
  bit                    last_all_lanes [0:TRACKS-1];
  integer                order_errors = 0;

  initial
    for (int t = 0; t < TRACKS; t++)
      next_frame_known[t] = 1'b0;

  // ------------------------------------------------------------------
  // Ownership monitor: one job per track in the pool at a time

  bit     in_pool    [0:TRACKS-1];
  logic [3:0] issued_generation [0:TRACKS-1];
  integer double_issues = 0;

  initial
    for (int t = 0; t < TRACKS; t++)
      in_pool[t] = 1'b0;

  task automatic job_issued(input logic [5:0] track, input logic [3:0] job_generation, input bit acquisition);
    if (in_pool[track] && issued_generation[track] == job_generation) begin
      double_issues = double_issues + 1;
      note_error($sformatf("track %0d issued a second job while one is in the pool", track));
    end
    in_pool[track]           = 1'b1;
    issued_generation[track] = job_generation;
  endtask

  always @(posedge clk_pool)
    if (rst_pool || pool_job_abort) begin
      for (int t = 0; t < TRACKS; t++)
        in_pool[t] = 1'b0;
    end else begin
      if (track_beat_valid && track_beat_ready && track_beat.last
          && track_beat.generation == issued_generation[track_beat.track])
        in_pool[track_beat.track] = 1'b0;
      if (acq_result_valid && acq_result_ready)
        in_pool[acq_result.track] = 1'b0;
    end

  // Searches open at a pool reset are cut short, and a ctl reset ends them
  always @(posedge clk_pool)
    if (rst_pool)
      for (int t = 0; t < TRACKS; t++)
        if (search_open[t])
          search_cut[t] = 1'b1;

  always @(posedge clk_ctl)
    if (rst_ctl)
      for (int t = 0; t < TRACKS; t++) begin
        search_open[t]     = 1'b0;
        expect_tracking[t] = 1'b0;
        expect_context[t]  = 1'b0;
        expect_block[t]    = 1'b0;
      end
    else if (handoff_record_valid && handoff_record_ready) begin
      if (int'(handoff_record.track) == zero_acquisition_track)
        zero_acquisition_records++;
      else begin
        check_record(handoff_record);
        search_held_once[handoff_record.track] = 1'b1;
      end
    end

  // ------------------------------------------------------------------
  // Loop processor stand-in: takes each result, borrows the context and
  // writes it back as tracking, within a few hundred ctl cycles

  localparam int QUEUE = 128;

  logic [5:0]  pending_track      [0:QUEUE-1];
  logic [3:0]  pending_generation [0:QUEUE-1];
  logic [12:0] pending_samples    [0:QUEUE-1];
  track_beat_t pending_last       [0:QUEUE-1];
  integer      pending_head = 0;
  integer      pending_tail = 0;
  integer      loop_step = 0;
  integer      loop_wait = 0;
  loop_context_t borrowed;
  integer      results_taken = 0;
  integer      updates = 0;
  longint      last_update [0:TRACKS-1];
  longint      first_after [0:TRACKS-1];
  integer      update_count [0:TRACKS-1];
  integer      stale_to_loop = 0;
  integer      loop_latency = 200;
  integer      queue_peak = 0;
  bit          loop_hold = 1'b0;
  integer      loop_hold_track = 0;
  longint      update_started;
  longint      update_longest = 0;

  initial
    for (int t = 0; t < TRACKS; t++) begin
      last_update[t]  = 0;
      first_after[t]  = 0;
      update_count[t] = 0;
    end

  always @(posedge clk_ctl) begin
    if (rst_ctl) begin
      pending_head = 0;
      pending_tail = 0;
      loop_step    = 0;
      for (int t = 0; t < TRACKS; t++)
        next_frame_known[t] = 1'b0;
      context_request_valid <= 1'b0;
      writeback_valid       <= 1'b0;
    end else begin
      if (result_valid && result_ready) begin
        if (result_beat.generation != generation)
          stale_to_loop = stale_to_loop + 1;
        if (search_open[result_beat.track])
          beats_to_loop = beats_to_loop + 1;
        if (result_beat.last) begin
          pending_track[pending_tail % QUEUE]      = result_beat.track;
          pending_generation[pending_tail % QUEUE] = result_beat.generation;
          pending_samples[pending_tail % QUEUE]    = result_beat.samples;
          pending_last[pending_tail % QUEUE]       = result_beat;
          pending_tail  = pending_tail + 1;
          results_taken = results_taken + 1;
          if (pending_tail - pending_head > queue_peak)
            queue_peak = pending_tail - pending_head;
        end
      end

      case (loop_step)
        0:
          if (pending_head != pending_tail) begin
            update_started = ctl_cycles;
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

            // the first update after a hand-off starts from the search's write-back
            if (expect_context[pending_track[pending_head % QUEUE]]) begin
              int t;
              int h;
              t = int'(pending_track[pending_head % QUEUE]);
              h = search_half[t];
              mismatch("first context start flag", t, longint'(context_data.start), 1, context_errors);
              mismatch("first context dwell", t, longint'(context_data.dwell), 0, context_errors);
              mismatch("first context frame", t, longint'(context_data.frame), tracking_frame[t], context_errors);
              mismatch("first context predict carrier", t, longint'(signed'(context_data.predict_frequency)),
                       outcome[t][h][O_WORD] >>> 16, context_errors);
              mismatch("first context predict code rate", t, longint'(context_data.predict_code_rate),
                       outcome[t][h][O_RATE], context_errors);
              mismatch("first context carrier rate", t, longint'(context_data.carrier_rate), vector_rate[t],
                       context_errors);
              mismatch("first context slot", t, longint'(context_data.slot), vector_slot[t], context_errors);
              mismatch("first context code", t, longint'(context_data.code), vector_code[t], context_errors);
              context_checked++;
              expect_context[t] = 1'b0;
            end
            loop_wait = loop_latency;
            loop_step = 3;
          end
        3:
          if (loop_wait > 0)
            loop_wait = loop_wait - 1;
          else if (!(loop_hold && pending_track[pending_head % QUEUE] == 6'(loop_hold_track))) begin
            track_beat_t last;
            last = pending_last[pending_head % QUEUE];
            writeback_valid <= 1'b1;
            writeback <= '{track: last.track, generation: last.generation, updated: last.status == JOB_DONE,
                           state: STATE_TRACKING, dwell: borrowed.dwell + 32'd1,
                           frame: borrowed.frame + 42'(last.samples), carrier_phase: last.end_carrier_phase,
                           carrier_frequency: last.end_carrier_frequency, code_phase: last.end_code_phase,
                           code_rate: borrowed.predict_code_rate, carrier_lock: 1'b1, code_lock: 1'b1,
                           bit_sync: 1'b0, cn0: 16'd11520};
            loop_step = 4;
          end
        default:
          if (writeback_valid && writeback_ready) begin
            writeback_valid <= 1'b0;
            if (ctl_cycles - update_started > update_longest)
              update_longest = ctl_cycles - update_started;
            last_update[pending_track[pending_head % QUEUE]]  = pool_cycle();
            if (first_after[pending_track[pending_head % QUEUE]] == 0)
              first_after[pending_track[pending_head % QUEUE]] = pool_cycle();
            if (writeback.updated) begin
              next_frame[writeback.track]       = writeback.frame;
              next_frame_known[writeback.track] = 1'b1;
            end
            update_count[pending_track[pending_head % QUEUE]] = update_count[pending_track[pending_head % QUEUE]] + 1;
            updates      = updates + 1;
            pending_head = pending_head + 1;
            loop_step    = 0;
          end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Host commands

  track_command_t command_queue[$];
  integer         commands_sent = 0;
  integer         done_count = 0;
  done_status_e   done_status [0:255];
  bit             done_seen [0:255];
  logic [7:0]     accepted_tag = '0;
  integer         done_updates [0:255];
  integer         tag_track [0:255];
  integer         tags_since_reset = 0;
  longint         command_block = 0;

  initial
    for (int k = 0; k < 256; k++)
      done_seen[k] = 1'b0;

  // Queue a command and return its tag, which the scheduler counts from 0
  // after each ctl reset
  task automatic host(input track_command_e kind, input int track, input int slot, output int number);
    track_command_t word;
    word = '0;
    word.track     = 6'(track);
    word.command   = kind;
    word.slot      = 6'(vector_slot[track]);
    word.code      = 6'(vector_code[track]);
    word.carrier   = 32'(vector_carrier[track]);
    word.carrier_rate = 32'(vector_rate[track]);
    word.block_frame  = 42'(command_block);
    word.code_rate = 32'd2812000988;
    word.bin_first = -8'sd2;
    word.bin_last  = 8'sd2;
    word.group_first = 7'd0;
    word.group_last  = 7'd2;
    number = tags_since_reset;
    tag_track[tags_since_reset % 256] = track;
    tags_since_reset = tags_since_reset + 1;
    commands_sent = commands_sent + 1;
    command_queue.push_back(word);
  endtask

  always @(posedge clk_ctl) begin
    if (rst_ctl) begin
      command_valid <= command_queue.size() != 0;
      if (command_queue.size() != 0)
        command <= command_queue[0];
      accepted_tag = '0;
      tags_since_reset = command_queue.size();
      for (int k = 0; k < 256; k++)
        done_seen[k] = 1'b0;
    end else begin
      if (command_valid && command_ready) begin
        void'(command_queue.pop_front());
        accepted_tag = accepted_tag + 8'd1;
      end
      command_valid <= command_queue.size() != 0;
      if (command_queue.size() != 0)
        command <= command_queue[0];
      if (command_done_valid) begin
        done_updates[command_done_tag] = update_count[tag_track[command_done_tag]];
        done_seen[command_done_tag]   = 1'b1;
        done_status[command_done_tag] = command_done_status;
        done_count = done_count + 1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Protocol monitors

  integer protocol_errors = 0;
  integer overflows = 0;

  // No job may reach the pool after a ctl reset until the pool was idle
  bit     waiting_idle = 1'b0;
  integer early_issues = 0;

  always @(posedge clk_pool) begin
    if (rst_ctl)
      waiting_idle = 1'b1;
    else if (pool_idle)
      waiting_idle = 1'b0;
    else if (waiting_idle && ((track_job_valid && track_job_ready) || (acq_command_valid && acq_command_ready)))
      early_issues = early_issues + 1;
  end

  // Issues leave S3 at most one in four ctl cycles
  integer since_issue = 100;
  integer close_issues = 0;

  always @(posedge clk_ctl) begin
    if (!rst_ctl && (dut.ctl_track_job_valid || dut.ctl_acq_command_valid)) begin
      if (since_issue < 3)
        close_issues = close_issues + 1;
      since_issue = 0;
    end else if (since_issue < 100)
      since_issue = since_issue + 1;
  end

  // Ports refuse transfers while the logic behind them is in reset
  integer reset_readies = 0;

  always @(negedge clk_pool) begin
    #1000;
    if ((rst_ctl && (command_ready || context_request_ready || writeback_ready))
        || (rst_pool && (track_beat_ready || acq_result_ready))) begin
      reset_readies = reset_readies + 1;
      if (reset_readies < 4)
        note_error("a port is ready in reset");
    end
  end

  // Count results taken on a pool edge while the ctl domain is in reset
  integer ctl_reset_takes = 0;
  integer reset_offers = 0;
  integer reset_updates = 0;
  bit     offer_found = 1'b0;

  always @(posedge clk_pool)
    if (rst_ctl && ((track_beat_valid && track_beat_ready) || (acq_result_valid && acq_result_ready)))
      ctl_reset_takes = ctl_reset_takes + 1;

  always @(posedge clk_ctl) begin
    if (!rst_ctl && protocol_error === 1'b1)
      protocol_errors = protocol_errors + 1;
    if (!rst_ctl && queue_overflow === 1'b1)
      overflows = overflows + 1;
  end

  // ------------------------------------------------------------------
  // Cases

  int     number;
  int     cancel_tag;
  longint release_cycle;
  longint worst;
  bit     ok;
  int     tracked;
  logic [3:0] generation_before;
  int     lost_before;
  int     updates_before [0:TRACKS-1];
  int     cancel_updates;
  int     cancel_track;
  int     late_track;
  int     retask_track;
  int     retask_tag;
  int     predict_tag;
  int     retask_updates;
  bit     held_done;
  bit     first_command_taken;
  int     dropped_before;
  int     directed_tag [0:8];
  string  model_outcome;
  int     waited;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_pool);
  endtask

  task automatic wait_tracked(input int count, input int limit, output bit all);
    int waited;
    waited = 0;
    all = 1'b0;
    while (waited < limit && !all) begin
      wait_cycles(1000);
      waited += 1000;
      all = 1'b1;
      for (int t = 0; t < count; t++)
        if (update_count[t] < 2)
          all = 1'b0;
    end
  endtask

  initial begin : cases
    if ($test$plusargs("case="))
      wait (1'b0);
    $display("sched tb: start");
    wait_cycles(8);
    @(negedge clk_ctl);
    rst_ctl = 1'b0;
    rst_pool = 1'b0;
    wait_cycles(200);

    // Bring 48 tracks from their predicts through acquisition and hand-off to tracking
    $display("sched tb: 48 predicts");
    for (int t = 0; t < 48; t++)
      host(COMMAND_ACQUIRE, t, t, number);
    // Allow twelve rounds of four searches, each one period to its hand-off
    // frame and 11 ms to its last dwell, then one period to the first tracking
    // epoch, two dwells and their updates (scheduler specification, Hand-off timing)
    wait_tracked(48, (12 * 13 + 7) * PERIOD_CYCLES / 2, ok);
    tracked = 0;
    for (int t = 0; t < 48; t++)
      if (update_count[t] >= 2)
        tracked++;
    result("48 tracks reach the loop processor", ok,
           $sformatf("(%0d tracks updated twice by %0.1f ms, %0d acquisitions, %0d dwells, %0d commands done)",
                     tracked, pool_cycle() * 8.0e-6, acq_taken, jobs_taken, done_count));
    for (int k = 0; k < 48; k++)
      if (!done_seen[k] || done_status[k] != DONE_APPLIED)
        ok = 1'b0;
    result("every predict applied", ok, "");

    // Directed hand-offs beside 48 tracks: the model's signal, noise alone, a refused dwell and no energy
    $display("sched tb: directed hand-offs");
    for (int t = 60; t < 64; t++) begin
      command_block = (longint'(ring_frame) + 200) & ~64'd1;
      host(COMMAND_ACQUIRE, t, t, directed_tag[t - 60]);
    end
    command_block = 0;

    // Allow the block, the held result, one period to the hand-off frame and 11 ms
    waited = 0;
    while (waited < (16384 + 200 + 30000 + 3125 + HANDOFF_END_FRAMES) * FRAME_CYCLES
           && !(record_seen[60] && record_seen[61] && record_seen[62] && record_seen[ZERO_GRID_TRACK])) begin
      wait_cycles(1000);
      waited += 1000;
    end

    // Then one period to the first tracking dwell and its update, and a new block for the others
    waited = 0;
    while (waited < (3125 + 16384 + 3125) * FRAME_CYCLES
           && !(update_count[60] > 0 && block_seen[61] && block_seen[62]
                && (block_seen[ZERO_GRID_TRACK] || tracking_seen[ZERO_GRID_TRACK]))) begin
      wait_cycles(1000);
      waited += 1000;
    end
    result("hand-off on the model's signal confirmed and tracked",
           record_seen[60] && record_confirmed[60] && record_errors_of[60] == 0 && tracking_seen[60]
           && update_count[60] > 0,
           $sformatf("(record %b, confirmed %b, %0d field errors, %0d updates)", record_seen[60], record_confirmed[60],
                     record_errors_of[60], update_count[60]));
    result("hand-off on noise not confirmed, then a new block",
           record_seen[61] && !record_confirmed[61] && record_errors_of[61] == 0 && block_seen[61],
           $sformatf("(record %b, confirmed %b, %0d field errors, new block %b)", record_seen[61],
                     record_confirmed[61], record_errors_of[61], block_seen[61]));
    result("refused hand-off dwell cuts the search short, then a new block",
           record_seen[62] && !record_confirmed[62] && record_errors_of[62] == 0 && block_seen[62]
           && search_dwells[62] == vector_refuse[62] + 1,
           $sformatf("(record %b, %0d dwells, %0d field errors, new block %b)", record_seen[62], search_dwells[62],
                     record_errors_of[62], block_seen[62]));

    // Fine grids against the rule itself: no energy is no confirmation
    model_outcome = "not confirmed";
    if (outcome[ZERO_GRID_TRACK][search_half[ZERO_GRID_TRACK]][O_CONFIRMED] != 0)
      model_outcome = "confirmed";
    result("hand-off of a fine grid with no energy not confirmed, then a new block",
           record_seen[ZERO_GRID_TRACK] && !record_result[ZERO_GRID_TRACK] && block_seen[ZERO_GRID_TRACK],
           $sformatf("(record %b, confirmed %b, new block %b, model %s)", record_seen[ZERO_GRID_TRACK],
                     record_result[ZERO_GRID_TRACK], block_seen[ZERO_GRID_TRACK], model_outcome));
    result("hand-off of a fine grid with energy confirmed", record_seen[60] && record_result[60],
           $sformatf("(record %b, confirmed %b)", record_seen[60], record_result[60]));

    // Acquisition of zero energy in every cell: not detected, so no hand-off search
    $display("sched tb: acquisition with no energy");
    zero_acquisition_track = ZERO_ACQUISITION_TRACK;
    host(COMMAND_ACQUIRE, ZERO_ACQUISITION_TRACK, ZERO_ACQUISITION_TRACK, directed_tag[4]);

    // Wait for a free group and the result, then for a new block or the end of a search
    waited = 0;
    while (waited < 8 * PERIOD_CYCLES && zero_acquisition_results == 0) begin
      wait_cycles(1000);
      waited += 1000;
    end
    waited = 0;
    while (waited < (3125 + HANDOFF_END_FRAMES + 3125) * FRAME_CYCLES && !block_seen[ZERO_ACQUISITION_TRACK]
           && zero_acquisition_records == 0) begin
      wait_cycles(1000);
      waited += 1000;
    end
    result("acquisition with no energy not detected: no hand-off search, then a new block",
           zero_acquisition_results > 0 && zero_search_dwells == 0 && zero_acquisition_records == 0
           && block_seen[ZERO_ACQUISITION_TRACK],
           $sformatf("(%0d results of zero energy, %0d hand-off dwells, %0d hand-off records, new block %b)",
                     zero_acquisition_results, zero_search_dwells, zero_acquisition_records,
                     block_seen[ZERO_ACQUISITION_TRACK]));
    result("acquisition with energy detected: hand-off search runs", search_dwells[60] > 0 && record_seen[60],
           $sformatf("(%0d hand-off dwells)", search_dwells[60]));

    host(COMMAND_CANCEL, 61, 61, directed_tag[5]);
    host(COMMAND_CANCEL, 62, 62, directed_tag[6]);
    host(COMMAND_CANCEL, ZERO_GRID_TRACK, ZERO_GRID_TRACK, directed_tag[7]);
    host(COMMAND_CANCEL, ZERO_ACQUISITION_TRACK, ZERO_ACQUISITION_TRACK, directed_tag[8]);
    wait_cycles(PERIOD_CYCLES);
    ok = 1'b1;
    for (int k = 5; k < 9; k++)
      if (!done_seen[directed_tag[k]] || done_status[directed_tag[k]] != DONE_APPLIED)
        ok = 1'b0;
    result("searching tracks cancelled", ok, "");

    // Refused tracking dwells on tracks with rising and falling carrier rates
    $display("sched tb: refused tracking dwells");
    number = 0;
    for (int t = 0; t < 48; t++)
      if (number < 4 && vector_rate[t] != 0 && (number < 2) == (int'(32'(vector_rate[t])) > 0)) begin
        refuse_next[t] = 1'b1;
        number++;
      end
    for (int t = 0; t < 48; t++)
      if (number < 4 && vector_rate[t] != 0 && !refuse_next[t]) begin
        refuse_next[t] = 1'b1;
        number++;
      end
    wait_cycles(4 * PERIOD_CYCLES);
    ok = number == 4 && lost_checked == 4 && lost_errors == 0;
    for (int t = 0; t < 48; t++)
      if (refuse_next[t] || refused_open[t])
        ok = 1'b0;
    result("lost dwell carries the code and moves the carrier frequency by the rate", ok,
           $sformatf("(%0d tracks with a rate, %0d dwells after a lost one checked, %0d wrong)", number,
                     lost_checked, lost_errors));

    // Pool reset alone with tracks in flight and a cancel queued
    $display("sched tb: pool reset with tracks in flight and a cancel queued");
    wait (busy_jobs >= 2);
    cancel_track = -1;
    for (int t = 0; t < 48; t++)
      if (in_pool[t] && cancel_track < 0)
        cancel_track = t;
    host(COMMAND_CANCEL, cancel_track, cancel_track, cancel_tag);
    for (int t = 0; t < TRACKS; t++) begin
      updates_before[t] = update_count[t];
      first_after[t]    = 0;
    end
    generation_before = generation;
    lost_before = lost_dwells;
    wait_cycles(40);
    @(negedge clk_pool);
    rst_pool = 1'b1;
    wait_cycles(16);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    release_cycle = pool_cycle();
    for (int t = 0; t < TRACKS; t++)
      first_after[t] = 0;
    wait_cycles(3 * PERIOD_CYCLES + PERIOD_CYCLES / 2);
    worst = 0;
    ok = 1'b1;
    for (int t = 0; t < 48; t++)
      if (t != cancel_track) begin
        if (first_after[t] == 0) begin
          ok = 1'b0;
          note_error($sformatf("track %0d not updated after the pool reset", t));
        end else if (first_after[t] - release_cycle > worst)
          worst = first_after[t] - release_cycle;
      end
    result("every track updates within 6 ms of a pool reset", ok && worst <= 750000,
           $sformatf("(slowest %0.2f ms)", worst * 8.0e-6));
    result("queued cancel completes", done_seen[cancel_tag] && done_status[cancel_tag] == DONE_APPLIED,
           $sformatf("(track %0d, tag %0d, done %b)", cancel_track, cancel_tag, done_seen[cancel_tag]));
    cancel_updates = update_count[cancel_track] - updates_before[cancel_track];
    result("cancelled track stops", cancel_updates <= 1 && !in_pool[cancel_track],
           $sformatf("(%0d updates after the cancel)", cancel_updates));
    result("pool reset advances the generation", generation == generation_before + 4'd1,
           $sformatf("(%0d to %0d)", generation_before, generation));
    result("jobs in flight counted as lost", lost_dwells > lost_before,
           $sformatf("(%0d lost)", lost_dwells - lost_before));

    // A result of the old generation that arrives after the sweep, when its
    // track has a new job in the pool
    $display("sched tb: stale result after a pool reset");
    late_job = -1;
    while (late_job < 0) begin
      for (int k = 0; k < JOBS; k++)
        if (late_job < 0 && job_busy[k] && !job_acq[k] && (k != beat_job || !beat_active))
          late_job = k;
      wait_cycles(1);
    end
    hold_late = 1'b1;
    late_track = job_word[late_job].track;
    dropped_before = dropped_results;
    stale_to_loop = 0;
    @(negedge clk_pool);
    rst_pool = 1'b1;
    wait_cycles(16);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    wait (in_pool[late_track]);
    hold_late = 1'b0;
    for (int t = 0; t < TRACKS; t++)
      first_after[t] = 0;
    wait_cycles(PERIOD_CYCLES);
    result("stale result after a pool reset dropped", stale_to_loop == 0 && dropped_results == dropped_before + 1
           && late_job < 0, $sformatf("(track %0d, %0d reached the loop processor, %0d dropped)", late_track,
                                      stale_to_loop, dropped_results - dropped_before));
    result("its track goes on", first_after[late_track] != 0, "");

    // Commands that meet a track in flight wait for its owner to be the store
    $display("sched tb: commands to a track in flight");
    retask_track = -1;
    while (retask_track < 0) begin
      for (int t = 1; t < 48; t++)
        if (retask_track < 0 && t != late_track && in_pool[t])
          retask_track = t;
      wait_cycles(1);
    end
    retask_updates = update_count[retask_track];
    host(COMMAND_RETASK, retask_track, retask_track, retask_tag);
    wait (done_seen[retask_tag]);

    // A retask replaces the predict, so its next dwell starts afresh
    next_frame_known[retask_track] = 1'b0;
    result("retask of a track in flight applied after its write-back",
           done_status[retask_tag] == DONE_APPLIED && done_updates[retask_tag] == retask_updates + 1,
           $sformatf("(%0d updates before the done)", done_updates[retask_tag] - retask_updates));
    wait (in_pool[retask_track]);
    result("dwell after a retask is a narrow search", last_all_lanes[retask_track] == 1'b1, "");
    loop_latency = 20000;
    wait (loop_step == 3 && pending_track[pending_head % QUEUE] == retask_track);
    retask_updates = update_count[retask_track];
    host(COMMAND_ACQUIRE, retask_track, retask_track, predict_tag);
    wait_cycles(4000);
    held_done = done_seen[predict_tag];
    loop_latency = 200;
    wait (done_seen[predict_tag]);
    result("predict to a track held by the loop processor waits, then is busy",
           !held_done && done_status[predict_tag] == DONE_BUSY && done_updates[predict_tag] == retask_updates + 1,
           $sformatf("(done while held %b, status %0d)", held_done, done_status[predict_tag]));
    wait_cycles(PERIOD_CYCLES);

    // ctl reset alone with a result launched just errors_before it, presented in
    // the first cycle after release, and a command in that same cycle
    $display("sched tb: ctl reset with a result pending");
    hold_results = 1;
    wait_cycles(2000);
    late_job = -1;
    while (late_job < 0) begin
      for (int k = 0; k < JOBS; k++)
        if (late_job < 0 && job_busy[k] && !job_acq[k] && pool_cycle() >= job_done_at[k])
          late_job = k;
      wait_cycles(1);
    end
    generation_before = generation;
    @(negedge clk_ctl);
    rst_ctl = 1'b1;
    repeat (4) @(posedge clk_ctl);
    stale_to_loop = 0;
    host(COMMAND_ACQUIRE, 50, 50, number);
    @(negedge clk_ctl);
    rst_ctl = 1'b0;
    hold_results = 0;
    #1000;
    first_command_taken = command_valid && command_ready;
    for (int k = 0; k < 16 && update_count[50] == 0; k++)
      wait_cycles(PERIOD_CYCLES);
    result("ctl reset advances the generation", generation == generation_before + 4'd1,
           $sformatf("(%0d to %0d)", generation_before, generation));
    result("stale result dropped after a ctl reset", stale_to_loop == 0 && dropped_results >= 1,
           $sformatf("(%0d reached the loop processor, %0d dropped)", stale_to_loop, dropped_results));
    result("command in the first cycle after a ctl reset", first_command_taken && done_seen[number]
           && done_status[number] == DONE_APPLIED, $sformatf("(taken %b, tag %0d done %b)", first_command_taken,
                                                             number, done_seen[number]));
    result("track acquired again after a ctl reset", update_count[50] > 0, $sformatf("(%0d updates)", update_count[50]));
    result("no job issued before POOL_IDLE after a ctl reset", early_issues == 0, $sformatf("(%0d)", early_issues));
    result("no port ready in reset", reset_readies == 0, $sformatf("(%0d cycles)", reset_readies));

    // A cancel that meets a dwell in flight waits for its update
    $display("sched tb: cancel of a track in flight");
    cancel_track = 50;
    wait (in_pool[cancel_track]);
    cancel_updates = update_count[cancel_track];
    host(COMMAND_CANCEL, cancel_track, cancel_track, cancel_tag);
    wait_cycles(PERIOD_CYCLES);
    result("cancel in flight waits for the dwell's update",
           done_seen[cancel_tag] && done_status[cancel_tag] == DONE_APPLIED
           && update_count[cancel_track] == cancel_updates + 1 && !in_pool[cancel_track],
           $sformatf("(track %0d, done %b, %0d updates after the cancel)", cancel_track, done_seen[cancel_tag],
                     update_count[cancel_track] - cancel_updates));

    result("hand-off dwells match the model", handoff_dwell_errors == 0 && handoff_dwells_checked >= 48 * 12,
           $sformatf("(%0d dwells, %0d errors)", handoff_dwells_checked, handoff_dwell_errors));
    result("hand-off dwells wait for their period in the ring", handoff_ring_errors == 0,
           $sformatf("(%0d)", handoff_ring_errors));
    result("hand-off dwells end within 11 ms of the hand-off frame", handoff_time_errors == 0,
           $sformatf("(slowest %0.2f ms)", handoff_slowest / 1562.5));
    result("hand-off records match the model", record_errors == 0 && records_checked >= 52,
           $sformatf("(%0d records, %0d errors)", records_checked, record_errors));
    result("first tracking dwell after a hand-off matches the model",
           tracking_errors == 0 && context_errors == 0 && tracking_checked >= 49 && context_checked >= 49,
           $sformatf("(%0d dwells, %0d contexts, %0d errors)", tracking_checked, context_checked,
                     tracking_errors + context_errors));
    result("new block after a search that was not confirmed", block_errors == 0 && blocks_checked >= 2,
           $sformatf("(%0d blocks, %0d errors)", blocks_checked, block_errors));
    result("hand-off beats never reach the loop processor", beats_to_loop == 0, $sformatf("(%0d)", beats_to_loop));
    result("one job per track in the pool", double_issues == 0, $sformatf("(%0d)", double_issues));
    result("every dwell starts where the last write-back ended", order_errors == 0, $sformatf("(%0d)", order_errors));
    result("issues at least four ctl cycles apart", close_issues == 0, $sformatf("(%0d)", close_issues));
    result("result queue within 64 entries", queue_peak <= 64, $sformatf("(peak %0d)", queue_peak));
    result("no protocol error", protocol_errors == 0, $sformatf("(%0d cycles)", protocol_errors));
    result("no queue overflow", overflows == 0, $sformatf("(%0d cycles)", overflows));
    result("no other testbench error", errors == 0, $sformatf("(%0d)", errors));

    // Request a ctl reset on a mid-cycle edge under a beat that the next
    // shared edge would make ready. This follows clock_reset: the pool's copy
    // of the request is loaded on the mid-cycle edge, rst_ctl asserts just
    // after the shared edge, the copy is held for 17 more pool cycles, and
    // rst_ctl releases on the second ctl edge after that.
    $display("sched tb: ctl reset starting on the edge that would raise a beat ready");
    next_frame_known[50] = 1'b0;
    host(COMMAND_ACQUIRE, 50, 50, number);
    reset_updates = update_count[50];
    for (int k = 0; k < 16 && update_count[50] == reset_updates; k++)
      wait_cycles(PERIOD_CYCLES);
    ctl_reset_takes = 0;
    reset_offers = 0;
    do begin
      @(posedge clk_pool);
      #100;
      reset_offers = reset_offers + 1;
    end while (!(!pool_phase_value && track_beat_valid && !track_beat_ready && dut.room_at_pool[1]
                 && !dut.ctl_reset_at_pool) && reset_offers < 400_000);
    $display("sched tb: beat offer found after %0d pool cycles", reset_offers);
    ctl_reset_early = 1'b1;
    @(posedge clk_pool);
    #100;
    offer_found = track_beat_valid && pool_phase_value && reset_offers < 400_000;
    rst_ctl = 1'b1;
    repeat (17) @(posedge clk_pool);
    #100;
    ctl_reset_early = 1'b0;
    repeat (2) @(posedge clk_ctl);
    #100;
    rst_ctl = 1'b0;
    wait_cycles(100);
    result("no result taken while the ctl domain is in reset", offer_found && ctl_reset_takes == 0,
           $sformatf("(offer found %b, %0d taken)", offer_found, ctl_reset_takes));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  `include "sched_cases.svh"

  initial begin
    #(64'd40_000_000 * POOL_PERIOD);
    $display("sched tb: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  always begin
    #(64'd250_000 * POOL_PERIOD);
    $display("sched tb: %0.1f ms, generation %0d, %0d acquisitions, %0d dwells, %0d updates, %0d dropped, %0d lost",
             pool_cycle() * 8.0e-6, generation, acq_taken, jobs_taken, updates, dropped_results, lost_dwells);
  end

endmodule
