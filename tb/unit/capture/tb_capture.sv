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

  initial
    for (int pair = 0; pair < PAIRS; pair++)
      adc_tap[pair] = '0;

  adc_capture capture (
      .adc_clk           (adc_dco_p),
      .rst_adc           (rst_adc),
      .adc_d             (adc_d_p),
      .adc_or            (adc_or_p),
      .pps_in            (1'b0),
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
      .pps_tap_write  (1'b0),
      .pps_tap_value  (7'd0),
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

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    missing = '0;

    // Set the skews of the scenario
    case (scenario)
      "spread", "stuck", "no_pattern", "request", "interrupted", "written", "no_eye", "tap_pairs": begin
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

      // Reset the adc domain, after which every tap in use is written again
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

    check(pattern_samples == 0, $sformatf("%0d valid samples carried the test pattern", pattern_samples));
    check(over_range_idle == 0, $sformatf("%0d cycles without a valid sample showed an over-range flag",
                                          over_range_idle));
    check(holds_seen >= 1 && alignment_errors == 0,
          $sformatf("%0d holds, %0d off the frame pair boundaries", holds_seen, alignment_errors));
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
