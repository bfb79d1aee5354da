// Register readback and status testbench

`timescale 1ps / 1ps

module tb_readback;

  localparam int POWER_FRAMES_LOG2 = 2;

  logic adc_clk = 1'b0;
  logic clk_ctl = 1'b0;

  always #5000 adc_clk = !adc_clk;
  always #8000 clk_ctl = !clk_ctl;

  logic rst_adc = 1'b1;
  logic rst_ctl = 1'b1;

  integer passed = 0;
  integer failed = 0;

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("readback tb: PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("readback tb: FAIL %s %s", name, detail);
    end
  endtask

  // Channelizer fed with noise, its gains written by the host or a calibration
  logic               in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic [47:0]        in_index = '0;
  logic               host_gain_write = 1'b0;
  logic [5:0]         host_gain_slot = '0;
  logic [15:0]        host_gain_value = '0;
  logic               cal_valid = 1'b0;
  logic               cal_ready;
  logic               power_valid;
  logic [5:0]         power_slot;
  logic [46:0]        power_value;
  logic               applied_write;
  logic [5:0]         applied_slot;
  logic [15:0]        applied_value;

  channelizer #(
      .POWER_FRAMES_LOG2(POWER_FRAMES_LOG2)
  ) chan (
      .adc_clk           (adc_clk),
      .rst_adc           (rst_adc),
      .in_valid          (in_valid),
      .in_i              (in_i),
      .in_q              (in_q),
      .in_index          (in_index),
      /* verilator lint_off PINCONNECTEMPTY */
      .out_valid         (),
      .out               (),
      /* verilator lint_on PINCONNECTEMPTY */
      .clk_ctl           (clk_ctl),
      .rst_ctl           (rst_ctl),
      .gain_we           (host_gain_write),
      .gain_slot         (host_gain_slot),
      .gain_value        (host_gain_value),
      .cal_valid         (cal_valid),
      .cal_ready         (cal_ready),
      .power_valid       (power_valid),
      .power_ready       (1'b1),
      .power_slot        (power_slot),
      .power_value       (power_value),
      .applied_gain_we   (applied_write),
      .applied_gain_slot (applied_slot),
      .applied_gain_value(applied_value)
  );

  always @(posedge adc_clk)
    if (!rst_adc) begin
      in_valid <= 1'b1;
      in_index <= in_index + 48'd1;
      in_i     <= 12'($urandom_range(0, 4095));
      in_q     <= 12'($urandom_range(0, 4095));
    end

  // Scheduler stand-in: track k reads state 3 (tracking) when k is a
  // multiple of 5 or when it is in the changed set, else 1
  logic        track_valid;
  logic [15:0] track_address;
  logic        track_done = 1'b0;
  logic [31:0] track_data = '0;
  bit          extra_tracking = 1'b0;

  function automatic logic [2:0] state_of(input logic [5:0] track);
    if (track % 5 == 0 || (extra_tracking && track >= 6'd40 && track < 6'd44))
      return 3'd3;
    return 3'd1;
  endfunction

  always @(posedge clk_ctl) begin
    track_done <= track_valid;
    track_data <= track_address[0] ? {16'hE90C, 10'd0, track_address[9:4]}
                                   : {16'h0A00, 13'd0, state_of(track_address[9:4])};
  end

  // Readback and status record as the top level connects them
  logic        external_valid = 1'b0;
  logic [15:0] external_address = '0;
  logic        external_done;
  logic [31:0] external_data;
  logic [6:0]  tracks_tracking;

  readback dut (
      .clk_ctl         (clk_ctl),
      .rst_ctl         (rst_ctl),
      .external_valid  (external_valid),
      .external_address(external_address),
      .external_done   (external_done),
      .external_data   (external_data),
      .gain_write      (applied_write),
      .gain_slot       (applied_slot),
      .gain_value      (applied_value),
      .power_valid     (power_valid),
      .power_slot      (power_slot),
      .power_value     (power_value),
      .spi_status      (32'h5151_0000),
      .track_valid     (track_valid),
      .track_address   (track_address),
      .track_done      (track_done),
      .track_data      (track_data),
      .tracks_tracking (tracks_tracking)
  );

  logic        status_trigger = 1'b0;
  logic        record_valid;
  logic [31:0] record_data;
  logic        record_last;
  logic [31:0] record_words [$];

  status_record status (
      .clk_ctl        (clk_ctl),
      .rst_ctl        (rst_ctl),
      .trigger        (status_trigger),
      .time_flags     (8'h00),
      .time_seconds   (32'd1),
      .time_ticks     (32'd2),
      .health         ('0),
      .anchor_index   ('0),
      .anchor_second  ('0),
      .pps_phase      ('0),
      .tracks_tracking(tracks_tracking),
      .refusals_a     ('0),
      .refusals_b     ('0),
      .lost_dwells    ('0),
      .fifo_overflows ('0),
      .largest_update ('0),
      .gap_count      ('0),
      .dropped        ('0),
      .faults         ('0),
      .record_valid   (record_valid),
      .record_ready   (1'b1),
      .record_data    (record_data),
      .record_last    (record_last)
  );

  always @(posedge clk_ctl)
    if (record_valid)
      record_words.push_back(record_data);

  // Read one register through the external port, as the register file does
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit answered);
    int waited;
    @(negedge clk_ctl);
    external_address = address;
    external_valid   = 1'b1;
    @(negedge clk_ctl);
    external_valid = 1'b0;
    waited = 0;
    while (!external_done && waited < 100) begin
      @(negedge clk_ctl);
      waited++;
    end
    answered = external_done;
    value    = external_data;
  endtask

  logic [31:0] value;
  bit          answered;
  bit          ok;
  int          mismatches;
  int          calibrated;
  int          expected_count;

  initial begin
    $display("readback tb: start");
    repeat (4) @(posedge clk_ctl);
    rst_ctl = 1'b0;
    rst_adc = 1'b0;

    // Host gains read back as written
    for (int slot = 0; slot < 64; slot++) begin
      @(negedge clk_ctl);
      host_gain_write = 1'b1;
      host_gain_slot  = 6'(slot);
      host_gain_value = 16'(1000 + slot);
    end
    @(negedge clk_ctl);
    host_gain_write = 1'b0;
    mismatches = 0;
    for (int slot = 0; slot < 64; slot++) begin
      read_register(16'h0440 + 16'(slot), value, answered);
      if (!answered || value != 32'(1000 + slot))
        mismatches++;
    end
    result("host gains read back", mismatches == 0, $sformatf("(%0d differ)", mismatches));

    // Calibrate, then every gain reads the calibrated value at once, and
    // the requantizer uses it within 8 us
    @(negedge clk_ctl);
    cal_valid = 1'b1;
    while (!cal_ready)
      @(negedge clk_ctl);
    @(negedge clk_ctl);
    cal_valid = 1'b0;
    calibrated = 0;
    while (calibrated < 64) begin
      @(posedge clk_ctl);
      if (power_valid)
        calibrated++;
    end
    repeat (4) @(posedge clk_ctl);
    mismatches = 0;
    for (int slot = 0; slot < 64; slot++) begin
      read_register(16'h0440 + 16'(slot), value, answered);
      if (!answered || value != {16'd0, chan.scale.gain_table[slot]} || value == 32'(1000 + slot))
        mismatches++;
    end
    result("gains read the last calibrated value", mismatches == 0, $sformatf("(%0d differ)", mismatches));
    repeat (500) @(posedge clk_ctl);
    mismatches = 0;
    for (int slot = 0; slot < 64; slot++) begin
      read_register(16'h0440 + 16'(slot), value, answered);
      if (!answered || value != {16'd0, chan.scale.gains.checked.memory[{chan.scale.read_bank, 6'(slot)}]})
        mismatches++;
    end
    result("calibrated gains in use 8 us after the last write", mismatches == 0,
           $sformatf("(%0d differ)", mismatches));

    // Track states are counted while register reads of the track space go on
    expected_count = 13;
    repeat (300) @(posedge clk_ctl);
    result("tracks in tracking counted", tracks_tracking == 7'(expected_count),
           $sformatf("(%0d, expected %0d)", tracks_tracking, expected_count));
    extra_tracking = 1'b1;
    ok = 1'b1;
    for (int k = 0; k < 20; k++) begin
      read_register(16'h1000 + 16'(16 * (k * 3 % 64)) + 16'd9, value, answered);
      if (!answered || value != {16'hE90C, 10'd0, 6'(k * 3 % 64)})
        ok = 1'b0;
    end
    result("track register reads answered during the count", ok, "");
    repeat (300) @(posedge clk_ctl);
    expected_count = 16;
    result("count follows a change of state", tracks_tracking == 7'(expected_count),
           $sformatf("(%0d, expected %0d)", tracks_tracking, expected_count));

    // The status record carries the count at offset 20
    @(negedge clk_ctl);
    status_trigger = 1'b1;
    @(negedge clk_ctl);
    status_trigger = 1'b0;
    repeat (40) @(posedge clk_ctl);
    result("status record carries the count", record_words.size() == 20 && record_words[9] == 32'(expected_count),
           $sformatf("(%0d words, word 9 is %0d)", record_words.size(),
                     record_words.size() > 9 ? record_words[9] : -1));

    // A ctl reset clears the count until a whole pass has run
    @(negedge clk_ctl);
    rst_ctl = 1'b1;
    repeat (3) @(negedge clk_ctl);
    rst_ctl = 1'b0;
    result("count cleared by a ctl reset", tracks_tracking == 0, $sformatf("(%0d)", tracks_tracking));
    repeat (300) @(posedge clk_ctl);
    result("count restored after a ctl reset", tracks_tracking == 7'(expected_count), $sformatf("(%0d)", tracks_tracking));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("readback tb: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
