// Capture deskew testbench

`timescale 1ps / 1ps

module tb_capture;

  localparam int    PAIRS = 13;
  localparam int    SKEW_LIMIT_PS = 1400;
  localparam int    JITTER_PS = 20;
  localparam int    TAP_PS = 25;
  localparam int    HALF_EYE = 78;
  localparam int    LAST_TAP = 127;
  localparam real   BIT_PS = 5000.0;

  // Clocks and resets
  logic clk_ctl = 1'b0;
  logic clk_pool = 1'b0;
  logic rst_ctl = 1'b1;
  logic rst_adc = 1'b1;
  logic rst_pool = 1'b1;

  always #8000 clk_ctl = !clk_ctl;
  always #4000 clk_pool = !clk_pool;

  // ADC model
  wire [11:0] adc_d_p;
  wire [11:0] adc_d_n;
  wire        adc_or_p;
  wire        adc_or_n;
  wire        adc_dco_p;
  wire        adc_dco_n;
  wire        adc_sclk;
  wire        adc_csn;
  wire        adc_mosi;

  adc_lvds_model #(
      .NAME     ("adc"),
      .SKEW_PS  (SKEW_LIMIT_PS),
      .JITTER_PS(JITTER_PS)
  ) adc (
      .adc_d_p  (adc_d_p),
      .adc_d_n  (adc_d_n),
      .adc_or_p (adc_or_p),
      .adc_or_n (adc_or_n),
      .adc_dco_p(adc_dco_p),
      .adc_dco_n(adc_dco_n),
      .spi_sclk (adc_sclk),
      .spi_csn  (adc_csn),
      .spi_mosi (adc_mosi)
  );

  // Capture unit, its control and the serial port
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [1:0]  over_range;
  logic [47:0] sample_index;
  logic        capture_running;
  logic        tap_valid;
  logic        tap_ready;
  logic [3:0]  tap_pair;
  logic [6:0]  tap_value;
  logic        deskew_valid;
  logic        deskew_ready;
  logic [1:0]  deskew_command;
  logic        result_valid;
  logic        result_ready;
  logic [3:0]  result_pair;
  logic [6:0]  result_low;
  logic [6:0]  result_high;
  logic [6:0]  result_tap;
  logic        result_found;
  logic        capture_holding;
  logic        index_valid;
  logic        index_ready;
  logic [47:0] index_value;
  logic        anchor_valid;
  logic [47:0] anchor_index;
  logic        anchor_falling;
  logic [3:0]  anchor_samples;
  logic        anchor_overrun;
  logic [6:0]  anchor_tap;
  logic        anchor_tap_steady;
  logic        snap_done_valid;
  logic [47:0] snap_first_index;
  logic [31:0] snap_read_data;
  logic        snap_release_ready;
  logic        arm_ready;

  logic        adc_tap_write = 1'b0;
  logic [3:0]  adc_tap_index = '0;
  logic [6:0]  adc_tap [13];
  logic        deskew_request = 1'b0;
  logic [31:0] deskew_status;
  logic [31:0] deskew_pair [13];
  logic        spi_write;
  logic [23:0] spi_data;
  logic [31:0] spi_status;
  logic        adc_in_reset;
  logic        pps_in = 1'b0;
  logic        pps_tap_write = 1'b0;
  logic [6:0]  pps_tap = '0;

  initial
    for (int pair = 0; pair < PAIRS; pair++)
      adc_tap[pair] = '0;

  adc_capture capture (
      .adc_clk           (adc_dco_p),
      .rst_adc           (rst_adc),
      .adc_d             (adc_d_p),
      .adc_or            (adc_or_p),
      .pps_in            (pps_in),
      .sample_valid      (sample_valid),
      .sample_i          (sample_i),
      .sample_q          (sample_q),
      .over_range        (over_range),
      .sample_index      (sample_index),
      .capture_running   (capture_running),
      .clk_ctl           (clk_ctl),
      .rst_ctl           (rst_ctl),
      .tap_valid         (tap_valid),
      .tap_ready         (tap_ready),
      .tap_pair          (tap_pair),
      .tap_value         (tap_value),
      .deskew_valid      (deskew_valid),
      .deskew_ready      (deskew_ready),
      .deskew_command    (deskew_command),
      .result_valid      (result_valid),
      .result_ready      (result_ready),
      .result_pair       (result_pair),
      .result_low        (result_low),
      .result_high       (result_high),
      .result_tap        (result_tap),
      .result_found      (result_found),
      .holding           (capture_holding),
      .index_valid       (index_valid),
      .index_ready       (index_ready),
      .index_value       (index_value),
      .arm_valid         (1'b0),
      .arm_ready         (arm_ready),
      .arm_on_pps        (1'b0),
      .snap_busy         (),
      .anchor_valid      (anchor_valid),
      .anchor_ready      (1'b1),
      .anchor_index      (anchor_index),
      .anchor_falling    (anchor_falling),
      .anchor_samples    (anchor_samples),
      .anchor_tap        (anchor_tap),
      .anchor_tap_steady (anchor_tap_steady),
      .anchor_overrun    (anchor_overrun),
      .clk_pool          (clk_pool),
      .rst_pool          (rst_pool),
      .snap_done_valid   (snap_done_valid),
      .snap_done_ready   (1'b1),
      .snap_first_index  (snap_first_index),
      .snap_read_enable  (1'b0),
      .snap_read_address ('0),
      .snap_read_data    (snap_read_data),
      .snap_release_valid(1'b0),
      .snap_release_ready(snap_release_ready)
  );

  adc_control control (
      .clk_ctl        (clk_ctl),
      .rst_ctl        (rst_ctl),
      .adc_tap_write  (adc_tap_write),
      .adc_tap_index  (adc_tap_index),
      .adc_tap        (adc_tap),
      .pps_tap_write  (pps_tap_write),
      .pps_tap_value  (pps_tap),
      .tap_valid      (tap_valid),
      .tap_ready      (tap_ready),
      .tap_pair       (tap_pair),
      .tap_value      (tap_value),
      .deskew_request (deskew_request),
      .deskew_status  (deskew_status),
      .deskew_pair    (deskew_pair),
      .deskew_valid   (deskew_valid),
      .deskew_ready   (deskew_ready),
      .deskew_command (deskew_command),
      .result_valid   (result_valid),
      .result_ready   (result_ready),
      .result_pair    (result_pair),
      .result_low     (result_low),
      .result_high    (result_high),
      .result_tap     (result_tap),
      .result_found   (result_found),
      .capture_holding(capture_holding),
      .host_spi_write (1'b0),
      .host_spi_data  (24'd0),
      .spi_write      (spi_write),
      .spi_data       (spi_data),
      .spi_busy       (spi_status[31]),
      .rst_adc        (rst_adc),
      .adc_in_reset   (adc_in_reset),
      .capture_running(capture_running),
      .index_load     (48'd0),
      .index_valid    (index_valid),
      .index_ready    (index_ready),
      .index_value    (index_value)
  );

  adc_spi spi (
      .clk_ctl(clk_ctl),
      .rst_ctl(rst_ctl),
      .write  (spi_write),
      .data   (spi_data),
      .status (spi_status),
      .sclk   (adc_sclk),
      .csn    (adc_csn),
      .mosi   (adc_mosi),
      .miso   (1'b1)
  );

  // Read every delay line's tap
  integer delay_taps [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : tap_probe
    assign delay_taps[pair] = capture.lane[pair].delay.taps;
  end

  // Count the reloads and steps of every data line
  logic [PAIRS-1:0] line_loadn;
  logic [PAIRS-1:0] line_move;
  int               line_reloads [PAIRS];
  int               line_steps [PAIRS];
  int               line_lowest [PAIRS];
  int               line_highest [PAIRS];
  longint           invalid_cycles = 0;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : line_probe
    assign line_loadn[pair] = capture.lane[pair].delay.LOADN;
    assign line_move[pair] = capture.lane[pair].delay.MOVE;

    initial begin
      line_reloads[pair] = 0;
      line_steps[pair] = 0;
    end

    always @(negedge line_loadn[pair])
      line_reloads[pair] = line_reloads[pair] + 1;

    always @(posedge line_move[pair])
      line_steps[pair] = line_steps[pair] + 1;
  end

  // Start the counts and ranges from the present taps
  task automatic mark_lines();
    for (int pair = 0; pair < PAIRS; pair++) begin
      line_reloads[pair] = 0;
      line_steps[pair] = 0;
      line_lowest[pair] = delay_taps[pair];
      line_highest[pair] = delay_taps[pair];
    end
    invalid_cycles = 0;
  endtask

  // List the tap of every line
  function automatic string line_list();
    string text;
    text = "";
    for (int pair = 0; pair < PAIRS; pair++)
      text = {text, $sformatf(" %0d", delay_taps[pair])};
    return text;
  endfunction

  // Note the tap range of every line and the cycles without a valid sample
  task automatic watch_lines();
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (delay_taps[pair] < line_lowest[pair])
        line_lowest[pair] = delay_taps[pair];
      if (delay_taps[pair] > line_highest[pair])
        line_highest[pair] = delay_taps[pair];
    end
    if (!rst_adc && !sample_valid)
      invalid_cycles = invalid_cycles + 1;
  endtask

  // Wait for the first reload or step of a data line
  task automatic wait_line_moving(input string name, input int pair, input real limit_us);
    real started;
    started = $realtime;
    while (line_loadn[pair] && !line_move[pair] && $realtime - started < limit_us * 1.0e6)
      @(posedge adc_dco_p);
    check(!line_loadn[pair] || line_move[pair],
          $sformatf("%s: pair %0d line moved within %0.1f us of %0.3f us", name, pair, limit_us, started / 1.0e6));
  endtask

  // Checks
  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed <= 40)
        $display("capture test: FAIL %s", text);
    end
  endtask

  // Watch the sample stream
  // Outside a hold the count pattern must arrive whole (Q is the complement
  // of I, and I steps by 0x9E5 a sample), no valid sample may carry the
  // test pattern, and every hold must start after a sample index of 127 mod
  // 128 and end before one of 64 mod 128. The over-range flags must be low
  // in every cycle without a valid sample, and on a valid sample follow the
  // model, which sets both where the top three bits of I are set.
  logic        watching = 1'b0;
  logic        have_last = 1'b0;
  logic        was_held = 1'b0;
  logic        last_valid = 1'b0;
  logic [11:0] last_i;
  logic [47:0] last_index;
  integer      sample_errors = 0;
  integer      samples_seen = 0;
  integer      pattern_samples = 0;
  integer      holds_seen = 0;
  integer      alignment_errors = 0;
  integer      over_range_idle = 0;
  integer      over_range_wrong = 0;
  integer      over_range_samples = 0;

  always @(posedge adc_dco_p)
    if (rst_adc) begin
      have_last = 1'b0;
      last_valid = 1'b0;
    end else if (watching) begin
      if (!sample_valid && over_range != 2'b00)
        over_range_idle = over_range_idle + 1;
      if (sample_valid) begin
        if (over_range != {2{sample_i[11:9] == 3'b111}})
          over_range_wrong = over_range_wrong + 1;
        if (over_range != 2'b00)
          over_range_samples = over_range_samples + 1;
        samples_seen = samples_seen + 1;
        if ({over_range[1], sample_i} == 13'h0A5A && {over_range[0], sample_q} == 13'h15A5)
          pattern_samples = pattern_samples + 1;
        if (sample_q != ~sample_i)
          sample_errors = sample_errors + 1;
        if (have_last) begin
          if (sample_i - last_i != 12'((sample_index - last_index) * 48'h9E5))
            sample_errors = sample_errors + 1;
          if (last_valid && sample_index != last_index + 48'd1)
            sample_errors = sample_errors + 1;
        end
        if (was_held) begin
          holds_seen = holds_seen + 1;
          if ((have_last && last_index[6:0] != 7'h7F) || sample_index[6:0] != 7'h40)
            alignment_errors = alignment_errors + 1;
          was_held = 1'b0;
        end
        last_i = sample_i;
        last_index = sample_index;
        have_last = 1'b1;
      end
      last_valid = sample_valid;
      if (capture.hold)
        was_held = 1'b1;
    end

  // Expected eye of one pair
  // A tap d samples the bit at s = 2.5 ns + insertion - skew - d * 25 ps
  // after its edge, and the sample is right for settle <= s < 5 ns.
  function automatic int expected_low(input real insertion, input real skew);
    int tap;
    tap = int'($floor((insertion - skew - BIT_PS / 2.0) / TAP_PS)) + 1;
    return tap < 0 ? 0 : tap;
  endfunction

  function automatic int expected_high(input real insertion, input real skew, input real settle);
    int tap;
    tap = int'($floor((BIT_PS / 2.0 + insertion - skew - settle) / TAP_PS));
    return tap > LAST_TAP ? LAST_TAP : tap;
  endfunction

  function automatic int expected_centre(input int low, input int high);
    if (low == 0 && high != LAST_TAP)
      return high > HALF_EYE ? high - HALF_EYE : 0;
    else if (low != 0 && high == LAST_TAP)
      return low + HALF_EYE > LAST_TAP ? LAST_TAP : low + HALF_EYE;
    else
      return (low + high) / 2;
  endfunction

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  // Wait for the deskew sequence to finish a training
  task automatic wait_training(input int count, input real limit_us);
    real started;
    started = $realtime;
    while (int'(deskew_status[15:8]) < count && $realtime - started < limit_us * 1.0e6)
      @(posedge clk_ctl);
    check(int'(deskew_status[15:8]) >= count, $sformatf("training %0d ended within %0.0f us", count, limit_us));
    // Let the hold end
    repeat (600) @(posedge clk_ctl);
  endtask

  // Compare every pair with the model's eye
  task automatic check_pairs(input string name, input real insertion, input real settle,
                             input logic [PAIRS-1:0] missing, input int restored_tap,
                             input logic [PAIRS-1:0] skip = '0);
    int low;
    int high;
    int centre;
    int got_low;
    int got_high;
    int got_tap;
    real true_centre;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (skip[pair])
        continue;
      low = expected_low(insertion, adc.skew[pair]);
      high = expected_high(insertion, adc.skew[pair], settle);
      centre = expected_centre(low, high);
      true_centre = (insertion - adc.skew[pair] - settle / 2.0) / TAP_PS;
      got_low = int'(deskew_pair[pair][6:0]);
      got_high = int'(deskew_pair[pair][14:8]);
      got_tap = int'(deskew_pair[pair][22:16]);
      if (missing[pair]) begin
        check(deskew_pair[pair][26], $sformatf("%s pair %0d reports no eye", name, pair));
        check(got_tap == restored_tap && delay_taps[pair] == restored_tap,
              $sformatf("%s pair %0d keeps tap %0d (register %0d, delay line %0d)", name, pair, restored_tap,
                        got_tap, delay_taps[pair]));
        $display("capture test: %s pair %0d skew %0.0f ps, no eye, tap kept at %0d", name, pair, adc.skew[pair],
                 got_tap);
      end else begin
        check(!deskew_pair[pair][26], $sformatf("%s pair %0d found its eye", name, pair));
        check(distance(got_low, low) <= 1 && distance(got_high, high) <= 1,
              $sformatf("%s pair %0d run %0d..%0d, model %0d..%0d", name, pair, got_low, got_high, low, high));
        check(distance(got_tap, centre) <= 1,
              $sformatf("%s pair %0d tap %0d, expected %0d", name, pair, got_tap, centre));
        check(delay_taps[pair] == got_tap,
              $sformatf("%s pair %0d delay line at %0d, register %0d", name, pair, delay_taps[pair], got_tap));
        check(deskew_pair[pair][24] == (got_low != 0) && deskew_pair[pair][25] == (got_high != LAST_TAP),
              $sformatf("%s pair %0d edge flags", name, pair));
        $display("capture test: %s pair %0d skew %6.0f ps, run %3d..%3d (model %3d..%3d), tap %3d, expected %3d, eye centre %6.1f",
                 name, pair, adc.skew[pair], got_low, got_high, low, high, got_tap, centre, true_centre);
      end
    end
  endtask

  // Write one tap as the register file does
  task automatic write_tap(input int pair, input int value);
    adc_tap[pair] = 7'(value);
    @(posedge clk_ctl);
    adc_tap_write <= 1'b1;
    adc_tap_index <= 4'(pair);
    @(posedge clk_ctl);
    adc_tap_write <= 1'b0;
  endtask

  // Write two taps on consecutive ctl cycles as the register file does
  task automatic write_tap_pair(input int first_pair, input int first_value, input int second_pair,
                                input int second_value);
    @(posedge clk_ctl);
    adc_tap[first_pair] <= 7'(first_value);
    adc_tap_write <= 1'b1;
    adc_tap_index <= 4'(first_pair);
    @(posedge clk_ctl);
    adc_tap[second_pair] <= 7'(second_value);
    adc_tap_index <= 4'(second_pair);
    @(posedge clk_ctl);
    adc_tap_write <= 1'b0;
  endtask

  // Require both taps of a pair write in the delay lines and in deskew_pair
  task automatic check_tap_pair(input string when, input int first_pair, input int first_value,
                                input int second_pair, input int second_value);
    check(delay_taps[first_pair] == first_value && int'(deskew_pair[first_pair][22:16]) == first_value,
          $sformatf("%s: first pair %0d at tap %0d (delay line %0d, register %0d)", when, first_pair, first_value,
                    delay_taps[first_pair], deskew_pair[first_pair][22:16]));
    check(delay_taps[second_pair] == second_value && int'(deskew_pair[second_pair][22:16]) == second_value,
          $sformatf("%s: second pair %0d at tap %0d (delay line %0d, register %0d)", when, second_pair,
                    second_value, delay_taps[second_pair], deskew_pair[second_pair][22:16]));
    $display("capture test: %s: pair %0d at %0d (wrote %0d), pair %0d at %0d (wrote %0d)", when, first_pair,
             delay_taps[first_pair], first_value, second_pair, delay_taps[second_pair], second_value);
  endtask

  // Watch the deskew registers up to the first pair result
  // Every pair must read bit 26 and nothing else apart from the tap in use.
  integer      early_reads = 0;
  integer      early_wrong = 0;

  task automatic watch_before_training();
    logic [31:0] word;
    while (!(result_valid && result_ready)) begin
      @(posedge clk_ctl);
      for (int pair = 0; pair < PAIRS; pair++) begin
        word = deskew_pair[pair];
        if ((word & ~32'h007F_0000) != 32'h0400_0000) begin
          early_wrong = early_wrong + 1;
          if (early_wrong <= 3)
            $display("capture test: pair %0d reads %08x before the first training (bit 25 %0d, bit 24 %0d)", pair,
                     word, word[25], word[24]);
        end
      end
      early_reads = early_reads + 1;
    end
    $display("capture test: deskew_pair read on %0d ctl cycles before the first pair result, %0d words wrong",
             early_reads, early_wrong);
  endtask

  // Require the empty fields of every pair without an eye
  task automatic check_empty_fields(input string name, input logic [PAIRS-1:0] missing);
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!missing[pair])
        continue;
      check(deskew_pair[pair][6:0] == 7'd0 && deskew_pair[pair][14:8] == 7'd0,
            $sformatf("%s pair %0d without an eye reads run %0d..%0d, expected 0..0", name, pair,
                      deskew_pair[pair][6:0], deskew_pair[pair][14:8]));
      check(deskew_pair[pair][25:24] == 2'b00,
            $sformatf("%s pair %0d without an eye reads edge flags %b (bits 25:24), expected 00", name, pair,
                      deskew_pair[pair][25:24]));
      $display("capture test: %s pair %0d without an eye reads deskew_pair %08x", name, pair, deskew_pair[pair]);
    end
  endtask

  // PPS figures
  // The anchor path from the pin to anchor_valid is 77 to 103 ns plus the
  // delay line, and the 50 ps slack covers the 20 ps jitter of the DCO.
  localparam real PATH_LOW_PS = 77000.0;
  localparam real PATH_HIGH_PS = 103000.0;
  localparam real PATH_SLACK_PS = 50.0;
  localparam int  SETTLE_AFTER_STEP = 7;
  localparam real PPS_SPACING_PS = 150000.0;
  localparam int  PPS_LANE = 13;

  // Number the ADC cycles
  // The judging edge of a word is the edge at which sample_index takes its
  // index, three edges after the word was on the pins.
  longint      adc_cycle = 0;
  real         rise_at [longint];
  real         fall_at [longint];
  longint      judged_at [longint];
  logic [47:0] last_judged_index = '1;

  always @(negedge adc_dco_p)
    fall_at[adc_cycle] = $realtime;

  // Loads of the PPS delay line
  // A load starts when LOADN falls and ends with the last MOVE pulse, or
  // with LOADN rising for tap 0. An adc reset does not cut a load, which
  // runs on to its tap, so a load met by a reset is only marked.
  longint load_start [$];
  longint load_end [$];
  int     load_target [$];
  int     load_steps [$];
  int     load_final_tap [$];
  bit     load_interrupted [$];
  int     port_targets [$];
  logic   last_loadn = 1'b1;
  logic   last_move = 1'b0;
  bit     load_open = 1'b0;
  int     stray_steps = 0;
  int     loads_without_transfer = 0;
  bit     pps_checks = 1'b0;
  bit     aim_edges = 1'b0;

  // Targeted PPS edges
  bit     pps_running = 1'b0;
  real    pps_targets [$];
  real    pps_rises [$];
  real    last_pps_rise = -1.0e12;
  integer pps_draw = 11;
  int     targets_met = 0;
  int     targets_dropped = 0;

  function automatic real pps_uniform(input real low, input real high);
    return low + (high - low) * real'($unsigned($random(pps_draw)) % 1000001) / 1000000.0;
  endfunction

  // Aim an edge at a judging edge, halfway between the falling sample and the
  // rising sample that catches it
  task automatic aim_pps(input longint judge, input int tap);
    real when;
    when = rise_at[adc_cycle] + real'(judge - 4 - adc_cycle) * 10000.0 * (1.0 - adc.offset_ppm * 1.0e-6)
           + 7500.0 - real'(tap * TAP_PS);
    pps_targets.push_back(when);
    pps_targets.sort();
  endtask

  task automatic watch_pps_line();
    logic loadn;
    logic move;
    int   last;
    loadn = capture.lane[PPS_LANE].delay.LOADN;
    move = capture.lane[PPS_LANE].delay.MOVE;

    if (sample_index != last_judged_index) begin
      judged_at[longint'(sample_index)] = adc_cycle;
      last_judged_index = sample_index;
    end

    if (last_loadn && !loadn) begin
      load_start.push_back(adc_cycle);
      load_end.push_back(-1);
      load_steps.push_back(0);
      load_final_tap.push_back(-1);
      load_interrupted.push_back(1'b0);
      if (port_targets.size() > 0) begin
        load_target.push_back(port_targets.pop_front());
      end else begin
        load_target.push_back(-1);
        loads_without_transfer = loads_without_transfer + 1;
      end
      load_open = 1'b1;
      last = load_start.size() - 1;

      // Aim an edge at the end of the unsteady window, 6 to 9 cycles after
      // the predicted last step
      if (aim_edges && load_target[last] >= 0)
        aim_pps(adc_cycle + longint'(load_target[last] == 0 ? 2 : 2 + 2 * load_target[last]) + longint'(6 + last % 4),
                load_target[last]);
    end

    last = load_start.size() - 1;
    if (move && !last_move) begin
      if (load_open)
        load_steps[last] = load_steps[last] + 1;
      else
        stray_steps = stray_steps + 1;
    end
    if (load_open && ((loadn && !last_loadn && load_target[last] == 0)
                      || (!move && last_move && load_steps[last] == load_target[last]))) begin
      load_end[last] = adc_cycle;
      load_final_tap[last] = capture.lane[PPS_LANE].delay.taps;
      load_open = 1'b0;
    end

    // Mark a load that an adc reset meets
    if (rst_adc && load_open)
      load_interrupted[last] = 1'b1;

    last_loadn = loadn;
    last_move = move;
  endtask

  // Compare every valid sample with the model's word
  // The model's word at a DCO rising edge is the one whose I half that edge
  // samples, and it leaves the capture unit three edges later. Words count
  // up from position 0, whose I is 0x9E5.
  longint      position_at [8];
  bit          word_checks = 1'b0;
  real         window_release = 0.0;
  longint      window_valid = 0;
  longint      window_wrong = 0;
  real         window_first_valid = -1.0;
  logic [47:0] window_first_index;
  real         window_first_wrong = -1.0;
  real         window_last_wrong = -1.0;
  longint      pair_wrong [PAIRS];
  real         pair_load_at [PAIRS];
  real         pair_set_at [PAIRS];
  real         pair_first_wrong [PAIRS];
  real         pair_last_wrong [PAIRS];
  logic [PAIRS-1:0] last_data_loadn = '1;
  logic [PAIRS-1:0] last_data_move = '0;

  function automatic logic [12:0] model_rise(input longint position);
    logic [11:0] count;
    count = 12'((position + 1) * 64'h9E5);
    return {count[11:9] == 3'b111, count};
  endfunction

  task automatic open_window(input real release_time);
    window_release = release_time;
    window_valid = 0;
    window_wrong = 0;
    window_first_valid = -1.0;
    window_first_wrong = -1.0;
    window_last_wrong = -1.0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_wrong[pair] = 0;
      pair_load_at[pair] = -1.0;
      pair_set_at[pair] = -1.0;
      pair_first_wrong[pair] = -1.0;
      pair_last_wrong[pair] = -1.0;
    end
  endtask

  task automatic watch_words();
    logic [12:0] expected;
    logic [12:0] wrong;
    if (!word_checks)
      return;

    // Note the reload and the last step of every data line
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (last_data_loadn[pair] && !capture.delay_loadn[pair] && pair_load_at[pair] < 0.0)
        pair_load_at[pair] = $realtime;
      if (last_data_move[pair] && !capture.delay_move[pair])
        pair_set_at[pair] = $realtime;
      if (!last_data_loadn[pair] && capture.delay_loadn[pair] && pair_set_at[pair] < pair_load_at[pair])
        pair_set_at[pair] = $realtime;
    end
    last_data_loadn = capture.delay_loadn[PAIRS-1:0];
    last_data_move = capture.delay_move[PAIRS-1:0];

    // Compare both halves of the sample, over-range bit on top
    if (rst_adc || !sample_valid)
      return;
    expected = model_rise(position_at[(adc_cycle - 3) % 8]);
    wrong = ({over_range[1], sample_i} ^ expected) | ({over_range[0], sample_q} ^ {expected[12], ~expected[11:0]});
    window_valid = window_valid + 1;
    if (window_first_valid < 0.0) begin
      window_first_valid = $realtime;
      window_first_index = sample_index;
    end
    if (wrong != '0) begin
      window_wrong = window_wrong + 1;
      if (window_first_wrong < 0.0)
        window_first_wrong = $realtime;
      window_last_wrong = $realtime;
      for (int pair = 0; pair < PAIRS; pair++)
        if (wrong[pair]) begin
          pair_wrong[pair] = pair_wrong[pair] + 1;
          if (pair_first_wrong[pair] < 0.0)
            pair_first_wrong[pair] = $realtime;
          pair_last_wrong[pair] = $realtime;
        end
    end
  endtask

  // Report a window and require every valid sample in it to be right
  task automatic close_window(input string name, input string what, input real insertion_ps, input real settle_ps);
    string pairs_text;
    real   after;
    pairs_text = "";
    after = window_release;
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair_wrong[pair] > 0)
        pairs_text = {pairs_text, $sformatf(" %0d (%0d)", pair, pair_wrong[pair])};
    if (pairs_text == "")
      pairs_text = " none";
    $display("capture test: %s %s: %0d valid samples from %0.3f us after the start, %0d wrong, from %0.3f to %0.3f us, pairs (wrong samples):%s",
             name, what, window_valid, window_first_valid < 0.0 ? -1.0 : (window_first_valid - after) / 1.0e6,
             window_wrong, window_first_wrong < 0.0 ? -1.0 : (window_first_wrong - after) / 1.0e6,
             window_last_wrong < 0.0 ? -1.0 : (window_last_wrong - after) / 1.0e6, pairs_text);
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair_load_at[pair] >= 0.0 || pair_set_at[pair] >= 0.0 || pair_wrong[pair] > 0)
        $display("capture test: %s %s: pair %2d eye from tap %3d, tap %3d, reloaded %0.3f us and at its tap %0.3f us after the start, %0d wrong samples from %0.3f to %0.3f us",
                 name, what, pair, expected_low(insertion_ps, adc.skew[pair]), int'(deskew_pair[pair][22:16]),
                 pair_load_at[pair] < 0.0 ? -1.0 : (pair_load_at[pair] - after) / 1.0e6,
                 pair_set_at[pair] < 0.0 ? -1.0 : (pair_set_at[pair] - after) / 1.0e6, pair_wrong[pair],
                 pair_first_wrong[pair] < 0.0 ? -1.0 : (pair_first_wrong[pair] - after) / 1.0e6,
                 pair_last_wrong[pair] < 0.0 ? -1.0 : (pair_last_wrong[pair] - after) / 1.0e6);
    check(window_wrong == 0 && window_valid > 0,
          $sformatf("%s %s: %0d of %0d valid samples differ from the model's words, from %0.3f to %0.3f us after the start, pairs (wrong samples):%s",
                    name, what, window_wrong, window_valid,
                    window_first_wrong < 0.0 ? -1.0 : (window_first_wrong - after) / 1.0e6,
                    window_last_wrong < 0.0 ? -1.0 : (window_last_wrong - after) / 1.0e6, pairs_text));
  endtask

  // Require the samples to restart as a reset window demands
  // With a data load left by the reset, no valid sample may come before the
  // last step of the data loads in the window, the first must be the next
  // with an index of 64 mod 128, and the hold from the release must stay
  // within 6.4 us. With none, the first valid sample is the one with the
  // loaded index (0).
  // The next index of 64 mod 128 comes at most 128 samples after the last
  // step, and the stepper's return to idle and the output register add 4
  // cycles.
  localparam real RESUME_HOLD_PS = 6.4e6;
  localparam real RESTART_WAIT_PS = 1.32e6;

  task automatic check_resume(input string name, input string what, input bit held);
    real loads_end;
    real hold_time;
    loads_end = -1.0;
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair_set_at[pair] > loads_end)
        loads_end = pair_set_at[pair];
    hold_time = window_first_valid < 0.0 ? -1.0 : window_first_valid - window_release;
    $display("capture test: %s %s: first valid sample %0.3f us after the release with index %0d (%0d mod 128), %s",
             name, what, hold_time / 1.0e6, window_first_index, window_first_index[6:0],
             loads_end < 0.0 ? "no data step after it"
             : $sformatf("last data step %0.3f us after it", (loads_end - window_release) / 1.0e6));
    if (held) begin
      check(loads_end > window_release && window_first_valid > loads_end,
            $sformatf("%s %s: no valid sample until the data load ends (first valid %0.3f us after the release, %s)",
                      name, what, hold_time / 1.0e6, loads_end < 0.0 ? "no data step after it"
                      : $sformatf("last step %0.3f us after it", (loads_end - window_release) / 1.0e6)));
      check(window_first_valid >= 0.0 && window_first_index[6:0] == 7'd64,
            $sformatf("%s %s: samples restart at index %0d, %0d mod 128, expected 64 mod 128", name, what,
                      window_first_index, window_first_index[6:0]));
      check(window_first_valid >= 0.0 && loads_end >= 0.0 && window_first_valid - loads_end <= RESTART_WAIT_PS,
            $sformatf("%s %s: first valid sample %s, allowed up to %0.3f us", name, what,
                      loads_end < 0.0 || window_first_valid < 0.0 ? "or data step missing"
                      : $sformatf("%0.3f us after the last data step", (window_first_valid - loads_end) / 1.0e6),
                      RESTART_WAIT_PS / 1.0e6));
      check(window_first_valid >= 0.0 && hold_time <= RESUME_HOLD_PS,
            $sformatf("%s %s: samples held for %0.3f us after the release, specified up to %0.3f us", name, what,
                      hold_time / 1.0e6, RESUME_HOLD_PS / 1.0e6));
    end else begin
      check(window_first_valid >= 0.0 && window_first_index == 48'd0,
            $sformatf("%s %s: samples restart at index %0d, expected the loaded index 0 with no hold", name, what,
                      window_first_index));
    end
  endtask

  // Require a data tap write outside a training whose old and new taps lie
  // in the eye to leave every valid sample right and every sample valid, and
  // to step its line straight between the two taps with no reload
  task automatic check_write_in_eye(input string name, input string what, input real insertion_ps,
                                    input real settle_ps, input int pair, input int old_tap, input int new_tap);
    int lowest;
    int highest;
    int others;
    lowest = old_tap < new_tap ? old_tap : new_tap;
    highest = old_tap < new_tap ? new_tap : old_tap;
    others = 0;
    for (int other = 0; other < PAIRS; other++)
      if (other != pair)
        others = others + line_reloads[other] + line_steps[other];
    close_window(name, what, insertion_ps, settle_ps);
    $display("capture test: %s %s: pair %0d line %0d reloads, %0d steps, taps %0d to %0d, now at %0d, register %0d, %0d cycles without a valid sample",
             name, what, pair, line_reloads[pair], line_steps[pair], line_lowest[pair], line_highest[pair],
             delay_taps[pair], deskew_pair[pair][22:16], invalid_cycles);
    check(invalid_cycles == 0,
          $sformatf("%s %s: %0d cycles without a valid sample", name, what, invalid_cycles));
    check(line_reloads[pair] == 0 && line_steps[pair] == distance(old_tap, new_tap),
          $sformatf("%s %s: pair %0d line had %0d reloads and %0d steps, expected none and %0d", name, what, pair,
                    line_reloads[pair], line_steps[pair], distance(old_tap, new_tap)));
    check(line_lowest[pair] >= lowest && line_highest[pair] <= highest,
          $sformatf("%s %s: pair %0d line passed taps %0d to %0d, allowed %0d to %0d", name, what, pair,
                    line_lowest[pair], line_highest[pair], lowest, highest));
    check(delay_taps[pair] == new_tap && int'(deskew_pair[pair][22:16]) == new_tap,
          $sformatf("%s %s: pair %0d delay line at %0d, register %0d, written %0d", name, what, pair,
                    delay_taps[pair], deskew_pair[pair][22:16], new_tap));
    check(others == 0, $sformatf("%s %s: %0d reloads and steps on other lines", name, what, others));
  endtask

  always @(posedge adc_dco_p) begin
    adc_cycle = adc_cycle + 1;
    rise_at[adc_cycle] = $realtime;
    position_at[adc_cycle % 8] = adc.word_position;
    #1;
    watch_pps_line();
    watch_words();
    watch_lines();
  end

  // Drive the PPS input
  // Edges come 150 to 400 ns apart, at random phases, and an aimed edge takes
  // the place of the next random one when it falls before it.
  task automatic pps_pulse();
    pps_in = 1'b1;
    pps_rises.push_back($realtime);
    last_pps_rise = $realtime;
    #(pps_uniform(20000.0, 60000.0));
    pps_in = 1'b0;
  endtask

  initial begin
    real next;
    bit  chosen;
    bit  aimed;
    chosen = 1'b0;
    aimed = 1'b0;
    next = 0.0;
    forever begin
      if (!pps_running) begin
        if (aimed)
          targets_dropped = targets_dropped + 1;
        chosen = 1'b0;
        aimed = 1'b0;
        @(posedge clk_ctl);
        continue;
      end
      if (!chosen) begin
        next = last_pps_rise + pps_uniform(PPS_SPACING_PS, 400000.0);
        if (next < $realtime)
          next = $realtime + pps_uniform(0.0, 250000.0);
        chosen = 1'b1;
      end

      // Take the earliest aimed edge that keeps the spacing
      while (pps_targets.size() > 0
             && (pps_targets[0] < last_pps_rise + PPS_SPACING_PS || pps_targets[0] < $realtime + 100.0)) begin
        void'(pps_targets.pop_front());
        targets_dropped = targets_dropped + 1;
      end
      if (pps_targets.size() > 0 && pps_targets[0] < next + PPS_SPACING_PS) begin
        if (aimed)
          targets_dropped = targets_dropped + 1;
        next = pps_targets.pop_front();
        aimed = 1'b1;
      end

      if (next - $realtime <= 10000.0) begin
        if (next > $realtime)
          #(next - $realtime);
        if (aimed)
          targets_met = targets_met + 1;
        pps_pulse();
        chosen = 1'b0;
        aimed = 1'b0;
      end else begin
        @(posedge adc_dco_p);
      end
    end
  end

  // Collect the anchors as they arrive
  real    anchor_arrived [$];
  longint anchor_index_seen [$];
  longint anchor_judged [$];
  int     anchor_tap_seen [$];
  bit     anchor_steady_seen [$];
  bit     anchor_falling_seen [$];
  int     anchor_rise [$];
  int     anchor_overruns = 0;
  real    ctl_edge_before = 0.0;

  always @(posedge clk_ctl) begin
    if (anchor_valid) begin
      int rise;
      rise = -1;
      for (int k = pps_rises.size() - 1; k >= 0; k--)
        if (pps_rises[k] <= ctl_edge_before - PATH_LOW_PS + 7000.0) begin
          rise = k;
          break;
        end
      anchor_arrived.push_back(ctl_edge_before);
      anchor_index_seen.push_back(longint'(anchor_index));
      anchor_judged.push_back(judged_at.exists(longint'(anchor_index)) ? judged_at[longint'(anchor_index)] : -1);
      anchor_tap_seen.push_back(int'(anchor_tap));
      anchor_steady_seen.push_back(anchor_tap_steady);
      anchor_falling_seen.push_back(anchor_falling);
      anchor_rise.push_back(rise);
      if (anchor_overrun)
        anchor_overruns = anchor_overruns + 1;
    end
    ctl_edge_before = $realtime;
  end

  // Watch the tap port
  // Outside a training a tap may leave adc_control only for a write of its
  // pair that has not been sent yet, so no tap is sent again after an adc
  // reset. A ctl reset drops the writes still waiting in adc_control, and
  // the tap port keeps the words that it has taken.
  bit     asked [14];
  int     taps_sent = 0;
  int     data_words = 0;
  logic [PAIRS-1:0] word_taken = '0;
  int     unasked_taps = 0;
  real    release_at [$];
  longint release_cycle [$];
  longint reset_cycle [$];
  // end of the ctl reset that each release inside one falls in
  real    ctl_release_of [int];

  initial
    foreach (asked[pair])
      asked[pair] = 1'b0;

  always @(posedge clk_ctl) begin
    if (rst_ctl)
      port_targets.delete();
    if (tap_valid && tap_ready) begin
      taps_sent = taps_sent + 1;
      if (tap_pair == 4'(PPS_LANE))
        port_targets.push_back(int'(tap_value));
      else if (tap_pair < 4'(PAIRS)) begin
        data_words = data_words + 1;
        word_taken[tap_pair] = 1'b1;
      end
      if (!asked[tap_pair] && control.deskew_step == control.DESKEW_IDLE) begin
        unasked_taps = unasked_taps + 1;
        if (unasked_taps <= 5)
          $display("capture test: tap of pair %0d value %0d sent at %0.3f us with no write waiting", tap_pair,
                   tap_value, $realtime / 1.0e6);
      end
      asked[tap_pair] = 1'b0;
    end
    if (pps_tap_write)
      asked[PPS_LANE] = 1'b1;
    if (adc_tap_write)
      asked[adc_tap_index] = 1'b1;
  end

  // Write pps_tap as the register file does
  task automatic write_pps_tap(input int value);
    @(posedge clk_ctl);
    pps_tap <= 7'(value);
    pps_tap_write <= 1'b1;
    @(posedge clk_ctl);
    pps_tap_write <= 1'b0;
  endtask

  // Wait for a PPS load after the given count to end
  task automatic wait_pps_load(input int loads_before, input real limit_us);
    real started;
    started = $realtime;
    while ((load_start.size() <= loads_before || load_open || port_targets.size() > 0 || control.pps_pending
            || tap_valid) && $realtime - started < limit_us * 1.0e6)
      @(posedge clk_ctl);
    check(load_start.size() > loads_before && !load_open,
          $sformatf("a PPS load ended within %0.1f us of %0.3f us", limit_us, started / 1.0e6));
  endtask

  // Wait until every tap write has reached its delay line
  task automatic wait_taps_idle(input real limit_us);
    real started;
    int  quiet;
    started = $realtime;
    repeat (4) @(posedge clk_ctl);
    quiet = 0;
    while (quiet < 20 && $realtime - started < limit_us * 1.0e6) begin
      @(posedge clk_ctl);
      if (adc_in_reset || tap_valid || control.pps_pending || control.host_pending != '0 || capture.tap_pending
          || capture.tap_state != capture.TAP_IDLE || load_open)
        quiet = 0;
      else
        quiet = quiet + 1;
    end
    check(quiet >= 20, $sformatf("the tap writes ended within %0.0f us of %0.3f us", limit_us, started / 1.0e6));
  endtask

  // Reset the adc domain, releasing it 100 ps after a DCO edge as the
  // reset synchronizer does
  // Where PPS edges are aimed, one is aimed 0.4 to 0.6 us after the release,
  // so that each release is followed by an anchor.
  task automatic adc_reset_pulse(input int ctl_cycles, input int write_value, input bit at_edge);
    if (at_edge)
      @(posedge adc_dco_p);
    #100;
    rst_adc = 1'b1;
    reset_cycle.push_back(adc_cycle);
    if (load_open)
      $display("capture test: adc reset at %0.3f us, %0d ctl cycles, PPS line at tap %0d in a load", $realtime / 1.0e6,
               ctl_cycles, capture.lane[PPS_LANE].delay.taps);
    else
      $display("capture test: adc reset at %0.3f us, %0d ctl cycles, PPS line steady at tap %0d", $realtime / 1.0e6,
               ctl_cycles, capture.lane[PPS_LANE].delay.taps);
    repeat (ctl_cycles) @(posedge clk_ctl);
    if (write_value >= 0) begin
      pps_tap <= 7'(write_value);
      pps_tap_write <= 1'b1;
      @(posedge clk_ctl);
      pps_tap_write <= 1'b0;
      repeat (3) @(posedge clk_ctl);
    end
    @(posedge adc_dco_p);
    #100;
    rst_adc = 1'b0;
    release_at.push_back($realtime);
    release_cycle.push_back(adc_cycle);
    if (aim_edges)
      aim_pps(adc_cycle + 40 + longint'(release_at.size() % 20), int'(capture.pps_tap_in_use));
  endtask

  // Release an adc reset inside a ctl reset
  // The ctl reset starts ctl_before cycles into the adc reset and ends 8
  // cycles after the release, and the release is counted from that end.
  task automatic adc_reset_in_ctl_reset(input int ctl_before);
    @(posedge adc_dco_p);
    #100;
    rst_adc = 1'b1;
    reset_cycle.push_back(adc_cycle);
    repeat (ctl_before) @(posedge clk_ctl);
    rst_ctl = 1'b1;
    repeat (3) @(posedge clk_ctl);
    @(posedge adc_dco_p);
    #100;
    rst_adc = 1'b0;
    release_at.push_back($realtime);
    release_cycle.push_back(adc_cycle);
    aim_pps(adc_cycle + 45, int'(capture.pps_tap_in_use));
    repeat (8) @(posedge clk_ctl);
    rst_ctl = 1'b0;
    ctl_release_of[release_at.size() - 1] = $realtime;
  endtask

  // Reset the ctl domain for ten cycles from just after a clk_ctl edge, as
  // a reset request does
  task automatic ctl_reset_pulse();
    #100;
    rst_ctl = 1'b1;
    repeat (10) @(posedge clk_ctl);
    #100;
    rst_ctl = 1'b0;
  endtask

  // Judge every anchor against the loads
  // An anchor judged from the start of a load until 7 cycles after the end
  // of the first load at or after it that ended must be unsteady, and
  // every other anchor steady. Its tap is the target of the latest load
  // started at or before its judging edge.
  int     wrong_steady = 0;
  int     wrong_tap = 0;
  int     wrong_path = 0;
  int     wrong_sample = 0;
  int     unjudged = 0;
  int     unmatched = 0;
  int     steady_count = 0;
  int     unsteady_count = 0;
  real    path_min [128];
  real    path_max [128];
  int     path_count [128];
  longint last_unsteady_after_end [$];
  longint first_steady_after_end [$];

  function automatic longint clean_from(input int load);
    for (int k = load; k < load_start.size(); k++)
      if (load_end[k] >= 0)
        return load_end[k] + longint'(SETTLE_AFTER_STEP) + 1;
    return 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic int load_at(input longint judge);
    int found;
    found = -1;
    for (int k = 0; k < load_start.size(); k++)
      if (load_start[k] <= judge)
        found = k;
    return found;
  endfunction

  task automatic judge_anchors(input string name, input bit sample_check);
    longint judge;
    longint clean;
    int     load;
    int     expected_tap;
    bit     expected_steady;
    real    path;
    real    delay_low;
    real    delay_high;
    real    delayed;
    longint word;
    int     used_rise;
    for (int tap = 0; tap < 128; tap++) begin
      path_min[tap] = 1.0e12;
      path_max[tap] = 0.0;
      path_count[tap] = 0;
    end
    used_rise = -1;
    for (int k = 0; k < anchor_arrived.size(); k++) begin
      judge = anchor_judged[k];
      if (judge < 0) begin
        unjudged = unjudged + 1;
        check(1'b0, $sformatf("%s anchor %0d names index %0d, which no judging edge showed", name, k,
                              anchor_index_seen[k]));
        continue;
      end
      load = load_at(judge);
      expected_tap = load < 0 ? 0 : load_target[load];
      clean = load < 0 ? 0 : clean_from(load);
      expected_steady = judge >= clean;
      if (anchor_steady_seen[k])
        steady_count = steady_count + 1;
      else
        unsteady_count = unsteady_count + 1;
      if (anchor_steady_seen[k] != expected_steady) begin
        wrong_steady = wrong_steady + 1;
        check(1'b0, $sformatf("%s anchor at %0.3f us judged at cycle %0d: steady %0d, expected %0d (load %0d from cycle %0d, steady from cycle %0d)",
                              name, anchor_arrived[k] / 1.0e6, judge, anchor_steady_seen[k], expected_steady, load,
                              load < 0 ? 0 : load_start[load], clean));
      end
      if (anchor_tap_seen[k] != expected_tap) begin
        wrong_tap = wrong_tap + 1;
        check(1'b0, $sformatf("%s anchor at %0.3f us judged at cycle %0d: tap %0d, expected %0d", name,
                              anchor_arrived[k] / 1.0e6, judge, anchor_tap_seen[k], expected_tap));
      end

      // Measure the path from the pin, with the delay line at the anchor's
      // tap when steady and anywhere in its range otherwise
      if (anchor_rise[k] < 0 || anchor_rise[k] == used_rise) begin
        unmatched = unmatched + 1;
        check(1'b0, $sformatf("%s anchor at %0.3f us has no PPS edge of its own", name, anchor_arrived[k] / 1.0e6));
        continue;
      end
      used_rise = anchor_rise[k];
      path = anchor_arrived[k] - pps_rises[anchor_rise[k]];
      delay_low = anchor_steady_seen[k] ? real'(anchor_tap_seen[k] * TAP_PS) : 0.0;
      delay_high = anchor_steady_seen[k] ? delay_low : real'(LAST_TAP * TAP_PS);
      if (path < PATH_LOW_PS + delay_low - PATH_SLACK_PS || path > PATH_HIGH_PS + delay_high + PATH_SLACK_PS) begin
        wrong_path = wrong_path + 1;
        check(1'b0, $sformatf("%s anchor at %0.3f us: %0.3f ns from the pin, allowed %0.3f to %0.3f ns", name,
                              anchor_arrived[k] / 1.0e6, path / 1000.0, (PATH_LOW_PS + delay_low) / 1000.0,
                              (PATH_HIGH_PS + delay_high) / 1000.0));
      end
      if (anchor_steady_seen[k]) begin
        path_count[anchor_tap_seen[k]] = path_count[anchor_tap_seen[k]] + 1;
        if (path < path_min[anchor_tap_seen[k]])
          path_min[anchor_tap_seen[k]] = path;
        if (path > path_max[anchor_tap_seen[k]])
          path_max[anchor_tap_seen[k]] = path;
      end

      // Require the named sample to be the first that saw the delayed edge
      if (sample_check && anchor_steady_seen[k]) begin
        word = judge - 3;
        delayed = pps_rises[anchor_rise[k]] + real'(anchor_tap_seen[k] * TAP_PS);
        if (anchor_falling_seen[k] ? !(delayed > rise_at[word] - 1.0 && delayed <= fall_at[word] + 1.0)
                                   : !(delayed > fall_at[word - 1] - 1.0 && delayed <= rise_at[word] + 1.0)) begin
          wrong_sample = wrong_sample + 1;
          check(1'b0, $sformatf("%s anchor at %0.3f us names the %s sample of cycle %0d at %0.3f ns, edge at %0.3f ns",
                                name, anchor_arrived[k] / 1.0e6, anchor_falling_seen[k] ? "falling" : "rising", word,
                                (anchor_falling_seen[k] ? fall_at[word] : rise_at[word]) / 1000.0, delayed / 1000.0));
        end
      end
    end

    check(anchor_arrived.size() > 0 && unjudged == 0 && unmatched == 0,
          $sformatf("%s: %0d anchors, %0d without a judging edge, %0d without a PPS edge", name, anchor_arrived.size(),
                    unjudged, unmatched));
    check(wrong_steady == 0, $sformatf("%s: %0d of %0d anchors with the wrong steady bit (%0d steady, %0d unsteady)",
                                       name, wrong_steady, anchor_arrived.size(), steady_count, unsteady_count));
    check(wrong_tap == 0, $sformatf("%s: %0d anchors with the wrong tap", name, wrong_tap));
    check(wrong_path == 0, $sformatf("%s: %0d anchors outside the path from the pin", name, wrong_path));
    if (sample_check)
      check(wrong_sample == 0, $sformatf("%s: %0d steady anchors name the wrong sample", name, wrong_sample));
    check(loads_without_transfer == 0 && stray_steps == 0,
          $sformatf("%s: %0d PPS loads without a tap sent, %0d steps outside a load", name, loads_without_transfer,
                    stray_steps));
    $display("capture test: %s: %0d anchors, %0d steady, %0d unsteady, %0d aimed edges placed, %0d dropped", name,
             anchor_arrived.size(), steady_count, unsteady_count, targets_met, targets_dropped);
    for (int tap = 0; tap < 128; tap++)
      if (path_count[tap] > 0)
        $display("capture test: %s tap %3d: %3d steady anchors, pin to anchor_valid %0.3f to %0.3f ns (allowed %0.3f to %0.3f)",
                 name, tap, path_count[tap], path_min[tap] / 1000.0, path_max[tap] / 1000.0,
                 (PATH_LOW_PS + real'(tap * TAP_PS)) / 1000.0, (PATH_HIGH_PS + real'(tap * TAP_PS)) / 1000.0);
  endtask

  function automatic string offset_text(input longint judge, input longint origin);
    if (judge < 0)
      return "(none)";
    return judge >= origin ? $sformatf("+ %0d", judge - origin) : $sformatf("- %0d", origin - judge);
  endfunction

  // Report the unsteady window of every run of loads
  // Loads whose windows touch form one window. Each line gives the judging
  // edges of the anchors around it: the last steady one before the first
  // load, the first and last unsteady ones, and the first steady one after,
  // counted from the start of the first load and from the end of the load
  // that made the line steady again. Anchors must have
  // been judged on both sides of the end of some window, and where edges
  // were aimed at the starts, on both sides of some start.
  task automatic report_windows(input string name, input bit starts_aimed);
    longint steady_before;
    longint first_unsteady;
    longint last_unsteady;
    longint steady_after;
    longint clean;
    longint window_end;
    longint late_unsteady;
    longint early_steady;
    int     start_edges [2];
    int     end_edges [2];
    int     last;
    string  cut_text;
    late_unsteady = -1000;
    early_steady = 1000;
    start_edges = '{0, 0};
    end_edges = '{0, 0};
    for (int load = 0; load < load_start.size(); load = last + 1) begin
      last = load;
      while (last + 1 < load_start.size() && load_start[last + 1] <= clean_from(last))
        last = last + 1;
      clean = clean_from(last);
      cut_text = "";
      if (load_interrupted[load])
        cut_text = " and met by an adc reset";
      window_end = clean - 1 - longint'(SETTLE_AFTER_STEP);
      steady_before = -1;
      first_unsteady = -1;
      last_unsteady = -1;
      steady_after = -1;
      for (int k = 0; k < anchor_arrived.size(); k++) begin
        if (anchor_judged[k] < load_start[load] && anchor_steady_seen[k])
          steady_before = anchor_judged[k];
        if (anchor_judged[k] >= load_start[load] && anchor_judged[k] < clean && !anchor_steady_seen[k]) begin
          if (first_unsteady < 0)
            first_unsteady = anchor_judged[k];
          last_unsteady = anchor_judged[k];
        end
        if (anchor_judged[k] >= window_end && anchor_steady_seen[k] && steady_after < 0)
          steady_after = anchor_judged[k];
      end
      if (last_unsteady >= 0 && last_unsteady - window_end > late_unsteady)
        late_unsteady = last_unsteady - window_end;
      for (int k = 0; k < anchor_arrived.size(); k++) begin
        if (anchor_judged[k] == load_start[load] - 1)
          start_edges[0] = start_edges[0] + 1;
        if (anchor_judged[k] == load_start[load])
          start_edges[1] = start_edges[1] + 1;
        if (anchor_judged[k] == clean - 1)
          end_edges[0] = end_edges[0] + 1;
        if (anchor_judged[k] == clean)
          end_edges[1] = end_edges[1] + 1;
      end
      if (steady_after >= 0 && steady_after - window_end < early_steady)
        early_steady = steady_after - window_end;
      $display("capture test: %s loads %0d to %0d, the first to tap %0d%s, cycles %0d to %0d: last steady anchor at start %s, unsteady from start %s to end %s, steady from end %s",
               name, load, last, load_target[load], cut_text, load_start[load], window_end,
               offset_text(steady_before, load_start[load]), offset_text(first_unsteady, load_start[load]),
               offset_text(last_unsteady, window_end), offset_text(steady_after, window_end));
    end
    $display("capture test: %s: latest unsteady anchor judged %0d cycles after the end of its window, earliest steady %0d cycles after",
             name, late_unsteady, early_steady);
    check((!starts_aimed || (start_edges[0] > 0 && start_edges[1] > 0)) && end_edges[0] > 0 && end_edges[1] > 0,
          $sformatf("%s: anchors judged at both sides of each window edge (%0d and %0d at the start, %0d and %0d at the end)",
                    name, start_edges[0], start_edges[1], end_edges[0], end_edges[1]));
  endtask

  // Report the PPS line at each adc reset
  // A PPS load that the reset met must run on to its tap, with its anchors
  // unsteady until 7 cycles after its last step. After a reset that met no
  // PPS load, the first anchor must be steady and come within 2 us of the
  // release, unless a new load started before it.
  task automatic report_releases(input string name);
    int     met;
    int     first;
    int     met_count;
    int     met_unsteady_after;
    int     quiet_count;
    int     quiet_steady;
    int     unsteady_after;
    bit     new_load;
    longint clean;
    real    from;
    met_count = 0;
    met_unsteady_after = 0;
    quiet_count = 0;
    quiet_steady = 0;
    for (int r = 0; r < release_at.size(); r++) begin
      from = ctl_release_of.exists(r) ? ctl_release_of[r] : release_at[r];
      met = -1;
      for (int k = 0; k < load_start.size(); k++)
        if (load_start[k] <= release_cycle[r] && (load_end[k] < 0 || load_end[k] >= reset_cycle[r]))
          met = k;
      first = -1;
      for (int k = 0; k < anchor_arrived.size(); k++)
        if (anchor_judged[k] > release_cycle[r]) begin
          first = k;
          break;
        end

      if (met >= 0) begin
        met_count = met_count + 1;
        clean = clean_from(met);
        unsteady_after = 0;
        for (int k = 0; k < anchor_arrived.size(); k++)
          if (anchor_judged[k] > release_cycle[r] && anchor_judged[k] < clean && !anchor_steady_seen[k])
            unsteady_after = unsteady_after + 1;
        if (unsteady_after > 0)
          met_unsteady_after = met_unsteady_after + 1;
        check(load_end[met] >= 0 && load_final_tap[met] == load_target[met],
              $sformatf("%s: the PPS load to tap %0d met by the reset released at %0.3f us ended at tap %0d",
                        name, load_target[met], release_at[r] / 1.0e6, load_final_tap[met]));
        $display("capture test: %s release at %0.3f us: PPS load to tap %0d met by the reset, last step %0.3f us after the release (counted from %0.3f us), %0d unsteady anchors judged after the release",
                 name, release_at[r] / 1.0e6, load_target[met],
                 load_end[met] < 0 ? -1.0 : (rise_at[load_end[met]] - from) / 1.0e6, from / 1.0e6, unsteady_after);
      end else begin
        quiet_count = quiet_count + 1;
        new_load = 1'b0;
        for (int k = 0; k < load_start.size(); k++)
          if (load_start[k] > release_cycle[r] && first >= 0 && load_start[k] <= anchor_judged[first])
            new_load = 1'b1;
        if (first >= 0 && !new_load && anchor_steady_seen[first]
            && rise_at[anchor_judged[first]] - release_at[r] <= 2.0e6)
          quiet_steady = quiet_steady + 1;
        check(new_load || (first >= 0 && anchor_steady_seen[first]
                           && rise_at[anchor_judged[first]] - release_at[r] <= 2.0e6),
              $sformatf("%s: first anchor after the release at %0.3f us with no PPS load steady within 2 us (%s)",
                        name, release_at[r] / 1.0e6,
                        first < 0 ? "no anchor" : $sformatf("steady %0d, judged %0.3f us after the release",
                                                            anchor_steady_seen[first],
                                                            (rise_at[anchor_judged[first]] - release_at[r]) / 1.0e6)));
        $display("capture test: %s release at %0.3f us: no PPS load met, first anchor judged %0.3f us after the release, steady %0d%s",
                 name, release_at[r] / 1.0e6,
                 first < 0 ? -1.0 : (rise_at[anchor_judged[first]] - release_at[r]) / 1.0e6,
                 first < 0 ? 0 : anchor_steady_seen[first], new_load ? ", after a new load" : "");
      end
    end
    check(met_count > 0 && met_unsteady_after > 0 && quiet_count > 0,
          $sformatf("%s: %0d resets met a PPS load, %0d of them with unsteady anchors after the release, %0d met none, %0d of them with a steady anchor within 2 us",
                    name, met_count, met_unsteady_after, quiet_count, quiet_steady));
    $display("capture test: %s: %0d resets met a PPS load, %0d of them with unsteady anchors after the release, %0d met none, %0d of them with a steady anchor within 2 us",
             name, met_count, met_unsteady_after, quiet_count, quiet_steady);
  endtask

  // Scenario from the plusargs
  string scenario = "spread";
  real   insertion = 2000.0;
  real   settle = 1100.0;
  integer seed = 1;
  integer draw;
  logic [PAIRS-1:0] missing;
  int written_pair [3] = '{7, 2, 9};
  int written_value [3];
  logic [PAIRS-1:0] written_mask;
  int first_value;
  int second_value;
  int hold_first;
  int hold_second;
  int sweep_first;
  int sweep_second;
  int path_taps [9] = '{0, 127, 1, 64, 126, 100, 32, 127, 0};
  int steady_taps [12] = '{127, 0, 127, 127, 60, 20, 100, 100, 1, 126, 0, 0};
  int loads_before;
  int rises_before;
  int value;
  int cut_pair;
  int cut_value;
  int first_pair;
  int second_pair;
  int gap_tap;
  real clock_back;
  int eye_value;
  int eye_pairs [3] = '{8, 2, 11};
  int eye_steps [5];
  int old_tap;
  int cut_counts [4] = '{1, 2, 3, 5};
  int cut_delays [6] = '{0, 1, 2, 3, 5, 40};
  int trained_taps [PAIRS];
  int old_taps [PAIRS];
  int cut_values [PAIRS];
  int words_at_reset;
  int flying_at_reset;
  int flying_trials;
  int crowded_trials;
  real cut_started;
  string wrong_register;
  string wrong_line;
  string wrong_range;
  string word_state;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    pps_draw = 11 + 7919 * (seed - 1);
    missing = '0;

    // Set the skews of the scenario
    case (scenario)
      "spread", "stuck", "no_pattern", "request", "interrupted", "written", "no_eye", "tap_pairs", "pps_path",
      "pps_steady", "pps_reset", "resume": begin
        insertion = 2000.0;
        settle = 1100.0;
        for (int pair = 0; pair < PAIRS; pair++)
          adc.set_skew(pair, -1400.0 + 2800.0 * real'((pair * 5) % PAIRS) / real'(PAIRS - 1));
      end
      "narrow": begin
        insertion = 2600.0;
        settle = 2100.0;
        for (int pair = 0; pair < PAIRS; pair++)
          adc.set_skew(pair, -100.0 + 200.0 * real'((pair * 7) % PAIRS) / real'(PAIRS - 1));
      end
      // Place the DCO 2.6 ns late, the upper end of the clock insertion in
      // the I/O budget, with the budget's 0.3 ns of skew and 0.05 ns of trace
      // mismatch
      "resume_late": begin
        insertion = 2600.0;
        settle = 1100.0;
        for (int pair = 0; pair < PAIRS; pair++)
          adc.set_skew(pair, -350.0 + 700.0 * real'((pair * 5) % PAIRS) / real'(PAIRS - 1));
      end
      // Start the eyes of pairs 8, 2 and 11 at tap 41 and end them past tap
      // 127, so that each is trained to tap 119
      "tap_in_eye": begin
        insertion = 2110.0;
        settle = 1100.0;
        for (int pair = 0; pair < PAIRS; pair++)
          adc.set_skew(pair, -1400.0 + 2800.0 * real'((pair * 5) % PAIRS) / real'(PAIRS - 1));
        foreach (eye_pairs[k])
          adc.set_skew(eye_pairs[k], -1400.0);
      end
      // End every eye at tap 99, so that every pair is trained to tap 21
      "tap_ctl_reset": begin
        insertion = 1650.0;
        settle = 1100.0;
        for (int pair = 0; pair < PAIRS; pair++)
          adc.set_skew(pair, 562.0);
      end
      "random": begin
        insertion = 1650.0;
        settle = 1100.0;
        draw = seed;
        for (int pair = 0; pair < PAIRS; pair++)
          adc.set_skew(pair, real'($unsigned($random(draw)) % 2801) - 1400.0);
      end
      default: begin
        $display("capture test: unknown scenario %s", scenario);
        $display("0 passed, 1 failed");
        $finish;
      end
    endcase
    adc.insertion_ps = insertion;
    adc.settle_ps = settle;
    adc.count_over_range = 1'b1;
    // Let the ADC clock drift against clk_ctl, so that PPS edges meet every
    // phase of the anchor handshake
    if (scenario.substr(0, 3) == "pps_")
      adc.offset_ppm = 150.0;
    if (scenario == "stuck" || scenario == "no_eye") begin
      adc.stick_pair(5);
      missing[5] = 1'b1;
    end
    if (scenario == "no_pattern") begin
      adc.spi_ignored = 1'b1;
      missing = '1;
    end
    $display("capture test: scenario %s, insertion %0.0f ps, settling %0.0f ps, jitter %0d ps", scenario, insertion,
             settle, JITTER_PS);
    adc.start();

    // Release the resets, ctl first
    repeat (10) @(posedge clk_ctl);
    rst_ctl = 1'b0;
    rst_pool = 1'b0;
    repeat (20) @(posedge clk_ctl);
    rst_adc = 1'b0;
    watching = 1'b1;

    // Read the registers of every pair until the first result arrives
    if (scenario == "no_eye") begin
      watch_before_training();
      check(early_reads > 100 && early_wrong == 0,
            $sformatf("every pair shows bit 26 alone before the first training (%0d words wrong in %0d cycles)",
                      early_wrong, early_reads));
    end

    // Cut the training with an adc reset and then with a ctl reset
    if (scenario == "interrupted") begin
      wait (capture.sweep_tap == 8'd40);
      $display("capture test: adc reset at tap 40, %0.1f us", $realtime / 1.0e6);
      rst_adc = 1'b1;
      repeat (20) @(posedge clk_ctl);
      rst_adc = 1'b0;
      wait (capture.train_state == capture.TRAIN_LOAD);
      wait (capture.sweep_tap == 8'd60);
      $display("capture test: ctl reset at tap 60, %0.1f us", $realtime / 1.0e6);
      rst_ctl = 1'b1;
      repeat (10) @(posedge clk_ctl);
      rst_ctl = 1'b0;
      check(deskew_status[15:8] == 8'd0 && deskew_status[0], "no training counted before the restart");
    end

    // Start-up training
    $display("capture test: waiting for the start-up training");
    wait_training(1, 400.0);
    $display("capture test: training ended at %0.1f us, status %08x", $realtime / 1.0e6, deskew_status);
    check(deskew_status[0] == 1'b0, "status no longer shows a training running");
    check(deskew_status[1] == (missing == '0), "status passed flag");
    check(deskew_status[2] == (missing != '0), "status failed flag");
    check(deskew_status[28:16] == missing, $sformatf("status pair mask %04x, expected %04x", deskew_status[28:16],
                                                     missing));
    check_pairs(scenario, insertion, settle, missing, 0);
    if (scenario == "no_eye")
      check_empty_fields(scenario, missing);

    // Count samples in normal mode with the trained taps
    samples_seen = 0;
    sample_errors = 0;
    over_range_wrong = 0;
    over_range_samples = 0;
    repeat (2000) @(posedge clk_ctl);
    if (missing == '0) begin
      check(sample_errors == 0 && samples_seen > 3000,
            $sformatf("%0d samples after training, %0d wrong", samples_seen, sample_errors));
      check(over_range_wrong == 0 && over_range_samples > 300,
            $sformatf("%0d over-range samples after training, %0d flags wrong", over_range_samples,
                      over_range_wrong));
    end else begin
      $display("capture test: %0d samples after training, %0d wrong with a pair missing", samples_seen,
               sample_errors);
    end

    // Train again on request after a tap write, which the training replaces
    if (scenario == "request" || scenario == "stuck") begin
      adc_tap[3] = 7'd100;
      adc_tap[5] = 7'd20;
      @(posedge clk_ctl);
      adc_tap_write <= 1'b1;
      adc_tap_index <= 4'd3;
      @(posedge clk_ctl);
      adc_tap_write <= 1'b0;
      repeat (50) @(posedge clk_ctl);
      adc_tap_write <= 1'b1;
      adc_tap_index <= 4'd5;
      @(posedge clk_ctl);
      adc_tap_write <= 1'b0;
      repeat (400) @(posedge clk_ctl);
      check(delay_taps[3] == 100 && delay_taps[5] == 20, "tap writes reach the delay lines");
      deskew_request <= 1'b1;
      @(posedge clk_ctl);
      deskew_request <= 1'b0;
      repeat (4) @(posedge clk_ctl);
      check(deskew_status[0], "a request shows a training running");
      wait_training(2, 400.0);
      check_pairs({scenario, " again"}, insertion, settle, missing, 20);
    end

    // Write taps during a requested training, which must keep them
    // Pair 7 is written in the hold before the sweep, pair 2 during the
    // sweep and pair 9 while the trained taps are being set. Each value lies
    // 40 taps from the trained one.
    if (scenario == "written") begin
      written_mask = '0;
      for (int k = 0; k < 3; k++) begin
        written_value[k] = (int'(deskew_pair[written_pair[k]][22:16]) + 40) % 128;
        written_mask[written_pair[k]] = 1'b1;
      end
      deskew_request <= 1'b1;
      @(posedge clk_ctl);
      deskew_request <= 1'b0;
      wait (control.deskew_step == control.DESKEW_PATTERN_ON && capture.train_state == capture.TRAIN_HOLD);
      $display("capture test: pair %0d tap %0d written in the hold, %0.1f us", written_pair[0], written_value[0],
               $realtime / 1.0e6);
      write_tap(written_pair[0], written_value[0]);
      wait (capture.train_state == capture.TRAIN_CHECK && capture.sweep_tap == 8'd50);
      $display("capture test: pair %0d tap %0d written at sweep tap 50, %0.1f us", written_pair[1],
               written_value[1], $realtime / 1.0e6);
      write_tap(written_pair[1], written_value[1]);
      wait (capture.train_state == capture.TRAIN_SET_STEP);
      $display("capture test: pair %0d tap %0d written while the taps are set, %0.1f us", written_pair[2],
               written_value[2], $realtime / 1.0e6);
      write_tap(written_pair[2], written_value[2]);
      wait_training(2, 400.0);
      for (int k = 0; k < 3; k++)
        check(delay_taps[written_pair[k]] == written_value[k]
              && int'(deskew_pair[written_pair[k]][22:16]) == written_value[k],
              $sformatf("written pair %0d at tap %0d after the training (delay line %0d, register %0d)",
                        written_pair[k], written_value[k], delay_taps[written_pair[k]],
                        deskew_pair[written_pair[k]][22:16]));
      check_pairs({scenario, " again"}, insertion, settle, missing, 0, written_mask);

      // Reset the adc domain, which every tap in use must survive unwritten
      $display("capture test: adc reset after the training, %0.1f us", $realtime / 1.0e6);
      rst_adc = 1'b1;
      repeat (20) @(posedge clk_ctl);
      rst_adc = 1'b0;
      repeat (3000) @(posedge clk_ctl);
      for (int pair = 0; pair < PAIRS; pair++)
        check(delay_taps[pair] == int'(deskew_pair[pair][22:16]),
              $sformatf("pair %0d delay line at %0d after the adc reset, register %0d", pair, delay_taps[pair],
                        deskew_pair[pair][22:16]));
      for (int k = 0; k < 3; k++)
        check(delay_taps[written_pair[k]] == written_value[k],
              $sformatf("written pair %0d keeps tap %0d through the adc reset", written_pair[k], written_value[k]));
    end

    // Write two pairs on consecutive ctl cycles, outside a training, in the
    // hold before the sweep and during the sweep. Each value lies 40 taps
    // from the trained one.
    if (scenario == "tap_pairs") begin
      first_value = (int'(deskew_pair[3][22:16]) + 40) % 128;
      second_value = (int'(deskew_pair[4][22:16]) + 40) % 128;
      $display("capture test: pairs 3 and 4 written on consecutive cycles, %0.1f us", $realtime / 1.0e6);
      write_tap_pair(3, first_value, 4, second_value);
      repeat (400) @(posedge clk_ctl);
      check_tap_pair("outside a training", 3, first_value, 4, second_value);

      written_mask = '0;
      written_mask[0] = 1'b1;
      written_mask[12] = 1'b1;
      written_mask[6] = 1'b1;
      written_mask[10] = 1'b1;
      hold_first = (int'(deskew_pair[0][22:16]) + 40) % 128;
      hold_second = (int'(deskew_pair[12][22:16]) + 40) % 128;
      sweep_first = (int'(deskew_pair[6][22:16]) + 40) % 128;
      sweep_second = (int'(deskew_pair[10][22:16]) + 40) % 128;
      deskew_request <= 1'b1;
      @(posedge clk_ctl);
      deskew_request <= 1'b0;
      wait (control.deskew_step == control.DESKEW_PATTERN_ON && capture.train_state == capture.TRAIN_HOLD);
      $display("capture test: pairs 0 and 12 written on consecutive cycles in the hold, %0.1f us",
               $realtime / 1.0e6);
      write_tap_pair(0, hold_first, 12, hold_second);
      wait (capture.train_state == capture.TRAIN_CHECK && capture.sweep_tap == 8'd50);
      $display("capture test: pairs 6 and 10 written on consecutive cycles at sweep tap 50, %0.1f us",
               $realtime / 1.0e6);
      write_tap_pair(6, sweep_first, 10, sweep_second);
      wait_training(2, 400.0);
      check_tap_pair("in the hold", 0, hold_first, 12, hold_second);
      check_tap_pair("during the sweep", 6, sweep_first, 10, sweep_second);
      check_pairs({scenario, " again"}, insertion, settle, missing, 0, written_mask);
    end

    // Anchors with the PPS line settled at each tap
    if (scenario == "pps_path") begin
      pps_checks = 1'b1;
      foreach (path_taps[step]) begin
        loads_before = load_start.size();
        write_pps_tap(path_taps[step]);
        wait_pps_load(loads_before, 10.0);
        check(load_final_tap[load_start.size() - 1] == path_taps[step],
              $sformatf("PPS line at tap %0d after its load, written %0d", load_final_tap[load_start.size() - 1],
                        path_taps[step]));
        repeat (20) @(posedge clk_ctl);
        rises_before = pps_rises.size();
        pps_running = 1'b1;
        while (pps_rises.size() < rises_before + 60)
          @(posedge clk_ctl);
        pps_running = 1'b0;
        repeat (80) @(posedge clk_ctl);
        $display("capture test: pps_path tap %0d: %0d PPS edges, %0d anchors so far, %0.1f us", path_taps[step],
                 pps_rises.size() - rises_before, anchor_arrived.size(), $realtime / 1.0e6);
      end
      check(anchor_arrived.size() == pps_rises.size() && anchor_overruns == 0,
            $sformatf("%0d anchors for %0d PPS edges, %0d overruns", anchor_arrived.size(), pps_rises.size(),
                      anchor_overruns));
      judge_anchors(scenario, 1'b1);
    end

    // Anchors across tap writes
    // Every third write waits for its load, every third comes while the load
    // before steps, and every third follows within 40 ctl cycles. An edge is
    // aimed near the start of each load that can start at once.
    if (scenario == "pps_steady") begin
      pps_checks = 1'b1;
      aim_edges = 1'b1;
      pps_running = 1'b1;
      repeat (50) @(posedge clk_ctl);
      for (int step = 0; step < 42; step++) begin
        value = step < 12 ? steady_taps[step] : int'($unsigned($random(pps_draw)) % 128);
        loads_before = load_start.size();
        while ($realtime - last_pps_rise < 140000.0)
          @(posedge clk_ctl);
        @(posedge clk_ctl);
        if (!load_open && !tap_valid && !control.pps_pending && capture.tap_state == capture.TAP_IDLE) begin
          pps_targets.push_back($realtime + 10000.0 + 4000.0 * real'(step % 25));
          pps_targets.sort();
        end
        write_pps_tap(value);
        case (step % 3)
          0: begin
            wait_pps_load(loads_before, 10.0);
            #(pps_uniform(0.0, 1.5e6));
          end
          1: #(pps_uniform(0.3e6, 2.0e6));
          default: repeat (3 + int'($unsigned($random(pps_draw)) % 38)) @(posedge clk_ctl);
        endcase
      end
      wait_pps_load(0, 10.0);
      repeat (200) @(posedge clk_ctl);
      pps_running = 1'b0;
      repeat (100) @(posedge clk_ctl);
      check(int'(capture.lane[PPS_LANE].delay.taps) == int'(pps_tap) && load_target[load_start.size() - 1] == int'(pps_tap),
            $sformatf("PPS line at tap %0d after the last write of %0d", capture.lane[PPS_LANE].delay.taps, pps_tap));
      check(anchor_arrived.size() == pps_rises.size() && anchor_overruns == 0,
            $sformatf("%0d anchors for %0d PPS edges, %0d overruns", anchor_arrived.size(), pps_rises.size(),
                      anchor_overruns));
      judge_anchors(scenario, 1'b0);
      report_windows(scenario, 1'b1);
    end

    // Anchors across adc resets
    // No tap is written again after a reset, so a PPS load that a reset
    // meets runs on to its tap and the line ends at the last written tap.
    if (scenario == "pps_reset") begin
      pps_checks = 1'b1;
      aim_edges = 1'b1;
      pps_running = 1'b1;
      loads_before = load_start.size();
      write_pps_tap(127);
      wait_pps_load(loads_before, 10.0);
      repeat (100) @(posedge clk_ctl);

      // Reset with the line steady
      adc_reset_pulse(20, -1, 1'b1);
      wait_taps_idle(20.0);
      repeat (100) @(posedge clk_ctl);

      // Rewrite tap 127 and reset partway through its load
      write_pps_tap(127);
      #(pps_uniform(0.3e6, 2.3e6));
      adc_reset_pulse(20, -1, 1'b1);
      wait_taps_idle(20.0);

      // Write tap 40 and reset during its load
      write_pps_tap(40);
      #(0.5e6);
      adc_reset_pulse(12, -1, 1'b1);
      wait_taps_idle(20.0);

      // Reset a load of tap 127 while LOADN is low
      write_pps_tap(127);
      wait (capture.lane[PPS_LANE].delay.LOADN == 1'b0);
      adc_reset_pulse(20, -1, 1'b0);
      wait_taps_idle(20.0);

      // Write tap 90 during a reset
      adc_reset_pulse(20, 90, 1'b1);
      wait_taps_idle(20.0);

      // Write tap 127 in the first ctl cycle after a release
      adc_reset_pulse(20, -1, 1'b1);
      write_pps_tap(127);
      wait_taps_idle(20.0);
      wait_pps_load(0, 10.0);

      // Reset with a write of tap 127 in the tap port
      loads_before = load_start.size();
      write_pps_tap(60);
      wait_pps_load(loads_before, 10.0);
      write_pps_tap(127);
      repeat (2) @(posedge clk_ctl);
      adc_reset_pulse(20, -1, 1'b1);
      wait_taps_idle(20.0);

      // Reset at random points of a load of tap 127
      for (int step = 0; step < 5; step++) begin
        write_pps_tap(step % 2 == 0 ? 127 : 5);
        #(pps_uniform(0.0, 3.0e6));
        if (step % 2 != 0)
          write_pps_tap(127);
        adc_reset_pulse(3 + int'($unsigned($random(pps_draw)) % 38), -1, 1'b1);
        wait_taps_idle(20.0);
      end
      wait_pps_load(0, 10.0);
      repeat (100) @(posedge clk_ctl);

      // Release an adc reset during a ctl reset, with a data tap load cut
      // The load runs on, so the cut pair reaches its tap.
      value = int'(deskew_pair[3][22:16]) == LAST_TAP ? 100 : LAST_TAP;
      write_tap(3, value);
      wait (capture.tap_state == capture.TAP_STEP && capture.tap_target == 4'd3);
      #(300000);
      $display("capture test: adc reset with pair 3 at tap %0d on its way to %0d, released during a ctl reset",
               delay_taps[3], value);
      adc_reset_in_ctl_reset(20);
      wait_taps_idle(20.0);
      repeat (400) @(posedge clk_ctl);
      for (int pair = 0; pair < PAIRS; pair++)
        check(delay_taps[pair] == int'(deskew_pair[pair][22:16]),
              $sformatf("pair %0d delay line at %0d after an adc reset released during a ctl reset, register %0d",
                        pair, delay_taps[pair], deskew_pair[pair][22:16]));

      // Release an adc reset during a ctl reset, with a PPS load of tap 127
      // running
      loads_before = load_start.size();
      write_pps_tap(127);
      wait (load_start.size() > loads_before);
      #(pps_uniform(0.3e6, 1.5e6));
      $display("capture test: adc reset with the PPS line at tap %0d on its way to 127, released during a ctl reset",
               capture.lane[PPS_LANE].delay.taps);
      adc_reset_in_ctl_reset(10);
      wait_taps_idle(20.0);
      check(taps_sent > 0 && unasked_taps == 0,
            $sformatf("%0d taps sent across %0d adc resets, %0d with no write waiting", taps_sent, release_at.size(),
                      unasked_taps));

      repeat (200) @(posedge clk_ctl);
      pps_running = 1'b0;
      repeat (100) @(posedge clk_ctl);
      check(int'(capture.lane[PPS_LANE].delay.taps) == 127, $sformatf("PPS line at tap %0d at the end, written 127",
                                                                      capture.lane[PPS_LANE].delay.taps));
      judge_anchors(scenario, 1'b0);
      report_windows(scenario, 1'b0);
      report_releases(scenario);
    end

    // Write taps inside the eye outside a training, the tap in use first
    // Every write must leave each valid sample right, and every write but
    // the first steps its line straight to the written tap, down or up.
    if (scenario == "tap_in_eye") begin
      word_checks = 1'b1;
      open_window($realtime);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "at the trained taps", insertion, settle);
      check(window_valid > 3000, $sformatf("%s: %0d valid samples at the trained taps", scenario, window_valid));

      foreach (eye_pairs[k]) begin
        cut_pair = eye_pairs[k];
        eye_value = expected_low(insertion, adc.skew[cut_pair]);
        check(eye_value == 41 && expected_high(insertion, adc.skew[cut_pair], settle) == LAST_TAP,
              $sformatf("%s: pair %0d eye from tap %0d to %0d, expected 41 to 127", scenario, cut_pair, eye_value,
                        expected_high(insertion, adc.skew[cut_pair], settle)));
        eye_steps[0] = int'(deskew_pair[cut_pair][22:16]);
        eye_steps[1] = 71;
        eye_steps[2] = LAST_TAP;
        eye_steps[3] = eye_value + 4;
        eye_steps[4] = eye_steps[0];
        foreach (eye_steps[step]) begin
          old_tap = delay_taps[cut_pair];
          $display("capture test: %s pair %0d tap %0d written with the line at %0d, %0.1f us", scenario, cut_pair,
                   eye_steps[step], old_tap, $realtime / 1.0e6);
          open_window($realtime);
          mark_lines();
          write_tap(cut_pair, eye_steps[step]);
          wait_taps_idle(20.0);
          repeat (400) @(posedge clk_ctl);
          check_write_in_eye(scenario, $sformatf("pair %0d from tap %0d to %0d", cut_pair, old_tap, eye_steps[step]),
                             insertion, settle, cut_pair, old_tap, eye_steps[step]);
        end
      end
      word_checks = 1'b0;
    end

    // Cut tap writes to every data pair with a ctl reset
    // The twelve taps are written on consecutive ctl cycles, as one register
    // request does, and the reset starts 0 to 40 cycles after the first,
    // second, third or fifth word has left adc_control. Each word that the
    // tap port took must reach its line, the others must be dropped, and
    // every deskew_pair must show the tap of its line. The over-range pair is
    // written in the first ctl cycle after each reset.
    if (scenario == "tap_ctl_reset") begin
      for (int pair = 0; pair < PAIRS; pair++)
        trained_taps[pair] = int'(deskew_pair[pair][22:16]);
      flying_trials = 0;
      crowded_trials = 0;
      for (int trial = 0; trial < 24; trial++) begin
        // Return every pair to its trained tap
        for (int pair = 0; pair < PAIRS; pair++)
          if (delay_taps[pair] != trained_taps[pair] || int'(deskew_pair[pair][22:16]) != trained_taps[pair])
            write_tap(pair, trained_taps[pair]);
        wait_taps_idle(60.0);
        repeat (20) @(posedge clk_ctl);
        wrong_line = "";
        for (int pair = 0; pair < PAIRS; pair++)
          if (delay_taps[pair] != trained_taps[pair] || int'(deskew_pair[pair][22:16]) != trained_taps[pair])
            wrong_line = {wrong_line, $sformatf(" %0d", pair)};
        check(wrong_line == "", $sformatf("%s trial %0d: pairs at their trained taps before the writes, except%s",
                                          scenario, trial, wrong_line));

        // Write every data tap on consecutive cycles
        // The inputs change 100 ps after each clk_ctl edge, so that every
        // write is taken at the edge that follows it.
        for (int pair = 0; pair < PAIRS; pair++) begin
          old_taps[pair] = delay_taps[pair];
          cut_values[pair] = pair < PAIRS - 1 ? 110 + (pair * 7 + trial) % 18 : 40 + 20 * (trial % 2);
        end
        mark_lines();
        data_words = 0;
        word_taken = '0;
        @(posedge clk_ctl);
        for (int pair = 0; pair < PAIRS - 1; pair++) begin
          #100;
          adc_tap[pair] = 7'(cut_values[pair]);
          adc_tap_write = 1'b1;
          adc_tap_index = 4'(pair);
          @(posedge clk_ctl);
        end
        #100;
        adc_tap_write = 1'b0;

        // Reset once the chosen word has left
        cut_started = $realtime;
        while (data_words < cut_counts[trial % 4] && $realtime - cut_started < 40.0e6) begin
          @(posedge clk_ctl);
          #1;
        end
        check(data_words >= cut_counts[trial % 4],
              $sformatf("%s trial %0d: %0d words left adc_control, waited for %0d", scenario, trial, data_words,
                        cut_counts[trial % 4]));
        repeat (cut_delays[trial / 4]) @(posedge clk_ctl);
        words_at_reset = data_words;
        flying_at_reset = 0;
        for (int pair = 0; pair < PAIRS; pair++)
          if (word_taken[pair] && delay_taps[pair] != cut_values[pair])
            flying_at_reset = flying_at_reset + 1;
        if (flying_at_reset > 0)
          flying_trials = flying_trials + 1;
        if (flying_at_reset > 1)
          crowded_trials = crowded_trials + 1;
        ctl_reset_pulse();

        // Write the over-range pair in the first cycle after the reset
        adc_tap[PAIRS - 1] = 7'(cut_values[PAIRS - 1]);
        adc_tap_write = 1'b1;
        adc_tap_index = 4'(PAIRS - 1);
        @(posedge clk_ctl);
        #100;
        adc_tap_write = 1'b0;
        repeat (1250) @(posedge clk_ctl);
        wait_taps_idle(20.0);

        // Compare each register with its line
        wrong_register = "";
        wrong_line = "";
        wrong_range = "";
        for (int pair = 0; pair < PAIRS; pair++) begin
          if (int'(deskew_pair[pair][22:16]) != delay_taps[pair])
            wrong_register = {wrong_register, $sformatf(" %0d (register %0d, line %0d)", pair,
                                                        deskew_pair[pair][22:16], delay_taps[pair])};
          if (word_taken[pair])
            word_state = "taken";
          else
            word_state = "dropped";
          if (delay_taps[pair] != (word_taken[pair] ? cut_values[pair] : old_taps[pair]))
            wrong_line = {wrong_line, $sformatf(" %0d (line %0d, old %0d, written %0d, word %s)", pair,
                                                delay_taps[pair], old_taps[pair], cut_values[pair], word_state)};
          if ((delay_taps[pair] != old_taps[pair] && delay_taps[pair] != cut_values[pair])
              || line_lowest[pair] < (old_taps[pair] < cut_values[pair] ? old_taps[pair] : cut_values[pair])
              || line_highest[pair] > (old_taps[pair] < cut_values[pair] ? cut_values[pair] : old_taps[pair]))
            wrong_range = {wrong_range, $sformatf(" %0d (line %0d, taps %0d to %0d, old %0d, written %0d)", pair,
                                                  delay_taps[pair], line_lowest[pair], line_highest[pair],
                                                  old_taps[pair], cut_values[pair])};
        end
        $display("capture test: %s trial %0d: reset %0d ctl cycles after word %0d left, %0d words out and %0d of them short of their taps at the reset, %0d taken in all, lines at%s",
                 scenario, trial, cut_delays[trial / 4], cut_counts[trial % 4], words_at_reset, flying_at_reset,
                 data_words, line_list());
        check(wrong_register == "", $sformatf("%s trial %0d: deskew_pair differs from the line on pairs%s", scenario,
                                              trial, wrong_register));
        check(wrong_line == "", $sformatf("%s trial %0d: line not at the tap of its taken word or its old tap on pairs%s",
                                          scenario, trial, wrong_line));
        check(wrong_range == "", $sformatf("%s trial %0d: line outside its old and written taps on pairs%s", scenario,
                                           trial, wrong_range));
        check(word_taken[PAIRS - 1] && delay_taps[PAIRS - 1] == cut_values[PAIRS - 1]
              && int'(deskew_pair[PAIRS - 1][22:16]) == cut_values[PAIRS - 1],
              $sformatf("%s trial %0d: tap %0d written in the first cycle after the reset, pair %0d line at %0d, register %0d",
                        scenario, trial, cut_values[PAIRS - 1], PAIRS - 1, delay_taps[PAIRS - 1],
                        deskew_pair[PAIRS - 1][22:16]));
      end
      $display("capture test: %s: %0d of 24 resets met a word on its way to its line, %0d met two or more", scenario,
               flying_trials, crowded_trials);
      check(flying_trials == 24 && crowded_trials > 0,
            $sformatf("%s: %0d of 24 resets met a word on its way to its line, %0d met two or more", scenario,
                      flying_trials, crowded_trials));
    end

    // Compare the samples with the model's words across adc resets
    // The trained taps come first, then resets with every line steady and
    // during a PPS load, which hold no sample, a write of a tap in use
    // outside a training, resets that meet one and two data loads, and a
    // reset in a stop of the DCO that meets a data load. The data loads step
    // a line between two taps of its eye.
    if (scenario == "resume" || scenario == "resume_late") begin
      word_checks = 1'b1;
      open_window($realtime);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "at the trained taps", insertion, settle);
      check(window_valid > 3000, $sformatf("%s: %0d valid samples at the trained taps", scenario, window_valid));

      // Reset with every line steady
      $display("capture test: %s adc reset with every line steady, %0.1f us", scenario, $realtime / 1.0e6);
      adc_reset_pulse(20, -1, 1'b1);
      open_window(release_at[release_at.size() - 1]);
      wait_taps_idle(20.0);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "after a release with every line steady", insertion, settle);
      check_resume(scenario, "after a release with every line steady", 1'b0);
      check(window_valid > 3000, $sformatf("%s: %0d valid samples after a release with every line steady", scenario,
                                           window_valid));

      // Reset during a load of PPS tap 127
      loads_before = load_start.size();
      write_pps_tap(127);
      wait (load_start.size() > loads_before);
      #(500000);
      $display("capture test: %s adc reset with the PPS line at tap %0d on its way to 127, %0.1f us", scenario,
               capture.lane[PPS_LANE].delay.taps, $realtime / 1.0e6);
      adc_reset_pulse(20, -1, 1'b1);
      open_window(release_at[release_at.size() - 1]);
      wait_taps_idle(20.0);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "after a release during a PPS load", insertion, settle);
      check_resume(scenario, "after a release during a PPS load", 1'b0);
      check(int'(capture.lane[PPS_LANE].delay.taps) == 127,
            $sformatf("%s PPS line at tap %0d after the release, written 127", scenario,
                      capture.lane[PPS_LANE].delay.taps));

      // Rewrite the tap in use of the pair whose eye starts highest
      cut_pair = 0;
      for (int pair = 1; pair < PAIRS; pair++)
        if (expected_low(insertion, adc.skew[pair]) > expected_low(insertion, adc.skew[cut_pair]))
          cut_pair = pair;
      cut_value = int'(deskew_pair[cut_pair][22:16]);

      // Pick a second tap in the eye about halfway to tap 0, so that a load to
      // either tap takes about 50 steps and a reset 15 steps into it meets it
      eye_value = cut_value / 2;
      if (eye_value < expected_low(insertion, adc.skew[cut_pair]) + 4)
        eye_value = expected_low(insertion, adc.skew[cut_pair]) + 4;

      $display("capture test: %s tap %0d of pair %0d written again outside a training, %0.1f us", scenario,
               cut_value, cut_pair, $realtime / 1.0e6);
      open_window($realtime);
      mark_lines();
      write_tap(cut_pair, cut_value);
      wait_taps_idle(20.0);
      repeat (400) @(posedge clk_ctl);
      check_write_in_eye(scenario, "after a write of the tap in use outside a training", insertion, settle, cut_pair,
                         cut_value, cut_value);

      // Write the second tap and reset the adc domain after about 15 steps
      write_tap(cut_pair, eye_value);
      wait_line_moving(scenario, cut_pair, 5.0);
      #(300000);
      $display("capture test: %s adc reset with pair %0d at tap %0d on its way to %0d, %0.1f us", scenario, cut_pair,
               delay_taps[cut_pair], eye_value, $realtime / 1.0e6);
      adc_reset_pulse(20, -1, 1'b1);
      open_window(release_at[release_at.size() - 1]);
      wait_taps_idle(20.0);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "after a release that met a data load", insertion, settle);
      check_resume(scenario, "after a release that met a data load", 1'b1);
      check(delay_taps[cut_pair] == eye_value,
            $sformatf("%s pair %0d delay line at %0d after the release, written %0d", scenario, cut_pair,
                      delay_taps[cut_pair], eye_value));

      // Write the trained tap back, reset during its load and write the PPS
      // tap in the first ctl cycle after the release, whose load must not
      // hold the samples
      write_tap(cut_pair, cut_value);
      wait_line_moving(scenario, cut_pair, 5.0);
      #(300000);
      $display("capture test: %s adc reset with pair %0d at tap %0d on its way to %0d, PPS tap written after the release, %0.1f us",
               scenario, cut_pair, delay_taps[cut_pair], cut_value, $realtime / 1.0e6);
      adc_reset_pulse(20, -1, 1'b1);
      write_pps_tap(127);
      open_window(release_at[release_at.size() - 1]);
      wait_taps_idle(20.0);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "after a release that met a data load, PPS tap written after it", insertion, settle);
      check_resume(scenario, "after a release that met a data load, PPS tap written after it", 1'b1);

      // Write tap 127 to two pairs whose eyes reach past it, and reset the
      // adc domain for 3 ctl cycles as the first load starts, so that the
      // second write waits in the port
      first_pair = -1;
      second_pair = -1;
      for (int pair = 0; pair < PAIRS - 1; pair++)
        if ((BIT_PS / 2.0 + insertion - adc.skew[pair] - settle) / TAP_PS >= 130.0) begin
          if (first_pair < 0 || expected_low(insertion, adc.skew[pair]) > expected_low(insertion, adc.skew[first_pair])) begin
            second_pair = first_pair;
            first_pair = pair;
          end else if (second_pair < 0
                       || expected_low(insertion, adc.skew[pair]) > expected_low(insertion, adc.skew[second_pair])) begin
            second_pair = pair;
          end
        end
      check(first_pair >= 0 && second_pair >= 0,
            $sformatf("%s: two data pairs with eyes past tap 127 (%0d and %0d)", scenario, first_pair, second_pair));
      if (first_pair >= 0 && second_pair >= 0) begin
        first_value = int'(deskew_pair[first_pair][22:16]);
        second_value = int'(deskew_pair[second_pair][22:16]);
        write_tap_pair(first_pair, LAST_TAP, second_pair, LAST_TAP);
        wait_line_moving(scenario, first_pair, 5.0);
        $display("capture test: %s adc reset as pair %0d starts its load to 127, pair %0d waiting, %0.1f us", scenario,
                 first_pair, second_pair, $realtime / 1.0e6);
        adc_reset_pulse(3, -1, 1'b1);
        open_window(release_at[release_at.size() - 1]);
        wait_taps_idle(20.0);
        repeat (2000) @(posedge clk_ctl);
        close_window(scenario, "after a release that met two data loads", insertion, settle);
        check_resume(scenario, "after a release that met two data loads", 1'b1);
        check(delay_taps[first_pair] == LAST_TAP && delay_taps[second_pair] == LAST_TAP,
              $sformatf("%s pairs %0d and %0d delay lines at %0d and %0d after the release, written 127", scenario,
                        first_pair, second_pair, delay_taps[first_pair], delay_taps[second_pair]));

        // Return both pairs to their trained taps, outside the word windows
        write_tap_pair(first_pair, first_value, second_pair, second_value);
        wait_taps_idle(20.0);
      end

      // Stop the DCO for 3 us during a data load and reset the adc domain
      // in the stop, releasing it 3 cycles after the clock returns
      write_tap(cut_pair, eye_value);
      wait_line_moving(scenario, cut_pair, 5.0);
      #(300000);
      adc.clock_gap(3.0e6);
      while ($realtime - rise_at[adc_cycle] < 30000.0)
        @(posedge clk_ctl);
      rst_adc = 1'b1;
      reset_cycle.push_back(adc_cycle);
      gap_tap = delay_taps[cut_pair];
      $display("capture test: %s DCO stopped with pair %0d at tap %0d on its way to %0d, adc reset at %0.3f us",
               scenario, cut_pair, gap_tap, eye_value, $realtime / 1.0e6);
      @(posedge adc_dco_p);
      clock_back = $realtime;
      repeat (3) @(posedge adc_dco_p);
      #100;
      rst_adc = 1'b0;
      release_at.push_back($realtime);
      release_cycle.push_back(adc_cycle);
      open_window(release_at[release_at.size() - 1]);
      wait_taps_idle(20.0);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "after a release in a DCO stop that met a data load", insertion, settle);
      check_resume(scenario, "after a release in a DCO stop that met a data load", 1'b1);
      check(gap_tap != eye_value && delay_taps[cut_pair] == eye_value && pair_set_at[cut_pair] > clock_back,
            $sformatf("%s pair %0d at tap %0d in the DCO stop and at %0d after it (written %0d), %s", scenario, cut_pair,
                      gap_tap, delay_taps[cut_pair], eye_value, pair_set_at[cut_pair] < 0.0 ? "no step after the release"
                      : $sformatf("last step %0.3f us after the clock returned", (pair_set_at[cut_pair] - clock_back) / 1.0e6)));

      // Require the taps in use and right samples at the end
      for (int pair = 0; pair < PAIRS; pair++)
        check(delay_taps[pair] == int'(deskew_pair[pair][22:16]),
              $sformatf("%s pair %0d delay line at %0d at the end, register %0d", scenario, pair, delay_taps[pair],
                        deskew_pair[pair][22:16]));
      open_window($realtime);
      repeat (2000) @(posedge clk_ctl);
      close_window(scenario, "at the taps in use at the end", insertion, settle);
      check(window_valid > 3000, $sformatf("%s: %0d valid samples at the end", scenario, window_valid));
      word_checks = 1'b0;
    end

    check(pattern_samples == 0, $sformatf("%0d valid samples carried the test pattern", pattern_samples));
    check(over_range_idle == 0, $sformatf("%0d cycles without a valid sample showed an over-range flag",
                                          over_range_idle));
    check(holds_seen >= 1 && alignment_errors == 0,
          $sformatf("%0d holds, %0d off the frame pair boundaries", holds_seen, alignment_errors));
    check(unasked_taps == 0, $sformatf("%0d of %0d taps sent outside a training with no write waiting", unasked_taps,
                                       taps_sent));
    check(adc.errors == 0, $sformatf("%0d ADC model errors", adc.errors));
    check(!adc.test_mode, "the ADC is back in normal mode");
    $display("capture test: %0d samples, %0d holds, %0d test pattern words sent, %0d serial frames", samples_seen,
             holds_seen, adc.pattern_words, adc.spi_frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #2000000000;
    $display("capture test: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
