// Top-level testbench at the pins

`timescale 1ps / 1ps

// Probes into the image exist only in the RTL build under Verilator. A
// gate-level run (GATE_NETLIST) drives and watches the pins alone, because
// the synthesized netlist keeps no hierarchy to probe.
`ifdef VERILATOR
`ifndef GATE_NETLIST
`define TB_TOP_PROBES
`endif
`endif

module tb_top;

  // Clock tree insertion less the input buffer, which the RTL models leave out.
  // It is added to adc_dco so that the DELAYF taps of the ADC pairs take the
  // values they need on the board. The ADC model adds it to its clock edges
  // itself, which spares the simulator a time step per edge. rgmii_rxc gets
  // none, because the receive PLL cancels its insertion.
  localparam integer CLOCK_INSERTION_PS = 1650;

  // Pins
  wire [11:0] adc_d_p;
  wire [11:0] adc_d_n;
  wire        adc_or_p;
  wire        adc_or_n;
  wire        adc_dco_p;
  wire        adc_dco_n;
  wire        adc_sclk;
  wire        adc_csn;
  wire        adc_mosi;
  wire        adc_miso;

  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;

  wire        sram_a_clk;
  wire        sram_a_clk_fb;
  wire [19:0] sram_a_addr;
  wire [35:0] sram_a_dq;
  wire        sram_a_adv_ld_n;
  wire        sram_a_we_n;
  wire        sram_a_cen_n;
  wire        sram_a_ce_n;
  wire        sram_a_oe_n;
  wire [3:0]  sram_a_bw_n;

  wire        sram_b_clk;
  wire        sram_b_clk_fb;
  wire [19:0] sram_b_addr;
  wire [35:0] sram_b_dq;
  wire        sram_b_adv_ld_n;
  wire        sram_b_we_n;
  wire        sram_b_cen_n;
  wire        sram_b_ce_n;
  wire        sram_b_oe_n;
  wire [3:0]  sram_b_bw_n;

  logic       osc_25m = 1'b0;
  logic       ref_10m = 1'b0;
  logic       pps_in = 1'b0;
  wire        pps_out;

  // Run settings
  string  script_path = "";
  string  capture_path = "capture.txt";
  string  event_path = "events.txt";
  string  stimulus_path = "";
  real    osc_ppm = 0.0;
  real    ref_ppm = 0.0;
  real    adc_ppm = 0.0;
  real    adc_wander_ppm = 0.0;
  real    adc_wander_us = 1000.0;
  real    phy_ppm = 0.0;
  integer allowed_bad_frames = 0;
  integer progress_us = 500;
  longint stop_us = 0;
  bit     osc_running = 1'b1;
  bit     ref_running = 1'b1;

  integer errors = 0;
  integer event_file = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 50)
      $display("tb_top: ERROR at %0.3f us: %s", $realtime / 1.0e6, text);
  endtask

  //--------------------------------------------------------------------------
  // Models

  adc_lvds_model #(
      .NAME            ("adc"),
      .DCO_INSERTION_PS(CLOCK_INSERTION_PS)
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

  assign adc_miso = 1'b1;

  rgmii_phy_model #(
      .NAME("phy")
  ) phy (
      .rxc        (rgmii_rxc),
      .rx_ctl     (rgmii_rx_ctl),
      .rxd        (rgmii_rxd),
      .txc        (rgmii_txc),
      .tx_ctl     (rgmii_tx_ctl),
      .txd        (rgmii_txd),
      .mdc        (phy_mdc),
      .mdio       (phy_mdio),
      .phy_reset_n(phy_reset_n)
  );

  pullup (phy_mdio);

  sram_model #(
      .NAME("sram_a")
  ) sram_a (
      .clk     (sram_a_clk),
      .clk_fb  (sram_a_clk_fb),
      .addr    (sram_a_addr),
      .dq      (sram_a_dq),
      .adv_ld_n(sram_a_adv_ld_n),
      .we_n    (sram_a_we_n),
      .cen_n   (sram_a_cen_n),
      .ce_n    (sram_a_ce_n),
      .oe_n    (sram_a_oe_n),
      .bw_n    (sram_a_bw_n)
  );

  sram_model #(
      .NAME("sram_b")
  ) sram_b (
      .clk     (sram_b_clk),
      .clk_fb  (sram_b_clk_fb),
      .addr    (sram_b_addr),
      .dq      (sram_b_dq),
      .adv_ld_n(sram_b_adv_ld_n),
      .we_n    (sram_b_we_n),
      .cen_n   (sram_b_cen_n),
      .ce_n    (sram_b_ce_n),
      .oe_n    (sram_b_oe_n),
      .bw_n    (sram_b_bw_n)
  );

  //--------------------------------------------------------------------------
  // Image

  corridor_top dut (
      .adc_d_p        (adc_d_p),
      .adc_d_n        (adc_d_n),
      .adc_or_p       (adc_or_p),
      .adc_or_n       (adc_or_n),
      .adc_dco_p      (adc_dco_p),
      .adc_dco_n      (adc_dco_n),
      .adc_sclk       (adc_sclk),
      .adc_csn        (adc_csn),
      .adc_mosi       (adc_mosi),
      .adc_miso       (adc_miso),
      .rgmii_rxc      (rgmii_rxc),
      .rgmii_rx_ctl   (rgmii_rx_ctl),
      .rgmii_rxd      (rgmii_rxd),
      .rgmii_txc      (rgmii_txc),
      .rgmii_tx_ctl   (rgmii_tx_ctl),
      .rgmii_txd      (rgmii_txd),
      .phy_mdc        (phy_mdc),
      .phy_mdio       (phy_mdio),
      .phy_reset_n    (phy_reset_n),
      .sram_a_clk     (sram_a_clk),
      .sram_a_clk_fb  (sram_a_clk_fb),
      .sram_a_addr    (sram_a_addr),
      .sram_a_dq      (sram_a_dq),
      .sram_a_adv_ld_n(sram_a_adv_ld_n),
      .sram_a_we_n    (sram_a_we_n),
      .sram_a_cen_n   (sram_a_cen_n),
      .sram_a_ce_n    (sram_a_ce_n),
      .sram_a_oe_n    (sram_a_oe_n),
      .sram_a_bw_n    (sram_a_bw_n),
      .sram_b_clk     (sram_b_clk),
      .sram_b_clk_fb  (sram_b_clk_fb),
      .sram_b_addr    (sram_b_addr),
      .sram_b_dq      (sram_b_dq),
      .sram_b_adv_ld_n(sram_b_adv_ld_n),
      .sram_b_we_n    (sram_b_we_n),
      .sram_b_cen_n   (sram_b_cen_n),
      .sram_b_ce_n    (sram_b_ce_n),
      .sram_b_oe_n    (sram_b_oe_n),
      .sram_b_bw_n    (sram_b_bw_n),
      .osc_25m        (osc_25m),
      .ref_10m        (ref_10m),
      .pps_in         (pps_in),
      .pps_out        (pps_out)
  );

  //--------------------------------------------------------------------------
  // Board clocks

  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  // Run the 25 MHz oscillator with its offset, stopped while osc_running is low
  initial begin
    real edge_time;
    edge_time = 20000.0;
    forever begin
      if (!osc_running) begin
        osc_25m = 1'b0;
        wait (osc_running);
        edge_time = $realtime + 20000.0;
      end
      wait_until(edge_time);
      osc_25m = 1'b1;
      wait_until(edge_time + 20000.0 * (1.0 - osc_ppm * 1.0e-6));
      osc_25m = 1'b0;
      edge_time = edge_time + 40000.0 * (1.0 - osc_ppm * 1.0e-6);
    end
  end

  // Run the station's 10 MHz, stopped while ref_running is low
  initial begin
    real edge_time;
    edge_time = 50000.0;
    forever begin
      if (!ref_running) begin
        ref_10m = 1'b0;
        wait (ref_running);
        edge_time = $realtime + 50000.0;
      end
      wait_until(edge_time);
      ref_10m = 1'b1;
      wait_until(edge_time + 50000.0 * (1.0 - ref_ppm * 1.0e-6));
      ref_10m = 1'b0;
      edge_time = edge_time + 100000.0 * (1.0 - ref_ppm * 1.0e-6);
    end
  end

  // Send one PPS pulse and log the ADC word on the pins at its edge
  task automatic pps_pulse(input real width_ps);
    pps_in = 1'b1;
    $fdisplay(event_file, "%0d pps %0d", longint'($realtime / 1000.0), adc.word_position);
    #(width_ps);
    pps_in = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Clock counts

  longint osc_cycles = 0;
  longint adc_cycles = 0;
  longint pool_cycles = 0;
  longint sram_cycles = 0;
  longint rx_cycles = 0;
  longint mdc_cycles = 0;
  longint ctl_cycles = 0;
  longint pps_out_edges = 0;

  always @(posedge osc_25m) osc_cycles++;
  always @(posedge adc_dco_p) adc_cycles++;
  always @(posedge rgmii_txc) pool_cycles++;
  always @(posedge sram_a_clk) sram_cycles++;
  always @(posedge rgmii_rxc) rx_cycles++;
  always @(posedge phy_mdc) mdc_cycles++;

  // The ctl clock has no pin of its own, so it is counted inside the image,
  // and a gate-level run reports no count
`ifndef GATE_NETLIST
  always @(posedge dut.clk_ctl) ctl_cycles++;
`endif

  always @(posedge pps_out) begin
    pps_out_edges++;
    $fdisplay(event_file, "%0d pps_out", longint'($realtime / 1000.0));
  end

  //--------------------------------------------------------------------------
  // Delay lines of the capture unit

  // The taps are read from the DELAYF models, which only the RTL build has
`ifdef TB_TOP_PROBES
  wire [31:0] delay_tap [14];

  for (genvar pair = 0; pair < 14; pair++) begin : tap_probe
    assign delay_tap[pair] = dut.capture.lane[pair].delay.taps;
  end
`endif

  // Log the tap of every pair, PPS pair last
  task automatic log_delay_taps(input longint at_ns);
`ifdef TB_TOP_PROBES
    string text;
    text = "";
    for (int pair = 0; pair < 14; pair++)
      text = {text, $sformatf(" %0d", delay_tap[pair])};
    $fdisplay(event_file, "%0d delay_taps%s", at_ns, text);
`else
    fail($sformatf("delay taps at %0d ns cannot be read in this build", at_ns));
`endif
  endtask

  //--------------------------------------------------------------------------
  // Snapshot triggers and hand-overs

  // Log each ctl cycle that carries a snapshot trigger to the arming logic,
  // and each pool edge on which the capture unit hands a snapshot to the
  // pool, both in ps, so that the checks can place the triggers in ctl
  // cycles around the hand-over. The probes need the RTL build.
`ifdef TB_TOP_PROBES
  always @(posedge dut.clk_ctl)
    if (dut.registers.snapshot_trigger != 2'b00)
      $fdisplay(event_file, "%0d snapshot_trigger %0d", longint'($realtime / 1000.0), longint'($realtime));

  always @(posedge dut.clk_pool)
    if (dut.capture.snap_done_valid && dut.capture.snap_done_ready)
      $fdisplay(event_file, "%0d snapshot_handover %0d", longint'($realtime / 1000.0), longint'($realtime));
`endif

  //--------------------------------------------------------------------------
  // Unknown outputs

  // Check every output pin, and every inout wherever the far end is not driving
  bit     output_check_on = 1'b0;
  integer unknown_outputs = 0;

  task automatic check_outputs();
    logic [71:0] outputs;
    outputs = {adc_sclk, adc_csn, adc_mosi, rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_reset_n,
               sram_a_clk, sram_a_addr, sram_a_adv_ld_n, sram_a_we_n, sram_a_cen_n, sram_a_ce_n, sram_a_oe_n,
               sram_a_bw_n, sram_b_clk, sram_b_addr, sram_b_adv_ld_n, sram_b_we_n, sram_b_cen_n, sram_b_ce_n,
               sram_b_oe_n, sram_b_bw_n, pps_out};
    if ($isunknown(outputs)) begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        fail($sformatf("output pins unknown or floating: %b", outputs));
    end
    if (!sram_a.pin_on && has_x(sram_a_dq)) begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        fail($sformatf("SRAM A DQ unknown while the SRAM is off the bus: %b", sram_a_dq));
    end
    if (!sram_b.pin_on && has_x(sram_b_dq)) begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        fail($sformatf("SRAM B DQ unknown while the SRAM is off the bus: %b", sram_b_dq));
    end
    if (phy_mdio === 1'bx) begin
      unknown_outputs++;
      if (unknown_outputs <= 5)
        fail("MDIO unknown");
    end
  endtask

  // Z is allowed on a shared bus, X is not
  function automatic bit has_x(input logic [35:0] value);
    for (int k = 0; k < 36; k++)
      if (value[k] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge osc_25m)
    if (output_check_on)
      check_outputs();

  //--------------------------------------------------------------------------
  // Register responses

  // The PHY model reports every register response it receives
  logic [15:0] response_status [4096];
  bit          response_seen [4096];
  integer      responses = 0;

  always @(phy.response_count) begin
    response_seen[phy.response_sequence[11:0]] = 1'b1;
    response_status[phy.response_sequence[11:0]] = phy.response_status;
    responses++;
  end

  task automatic expect_response(input int number, input string status);
    logic [11:0] slot;
    slot = number[11:0];
    if (status == "none") begin
      if (response_seen[slot])
        fail($sformatf("register response to sequence %0d, which the image must drop", number));
    end else if (!response_seen[slot])
      fail($sformatf("no register response to sequence %0d", number));
    else if (status != "any" && int'(response_status[slot]) != status.atoi())
      fail($sformatf("register response to sequence %0d has status %0d, expected %s", number,
                     response_status[slot], status));
  endtask

  task automatic forget_response(input int number);
    response_seen[number[11:0]] = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // Host script

  function automatic int hex_digit(input byte character);
    int value;
    value = int'(character);
    if (value >= 48 && value <= 57)
      return value - 48;
    if (value >= 97 && value <= 102)
      return value - 87;
    if (value >= 65 && value <= 70)
      return value - 55;
    return -1;
  endfunction

  // Hand a hex frame to the PHY model
  task automatic queue_frame(input string text, input int error_at);
    int high;
    int low;
    for (int k = 0; k + 1 < text.len(); k += 2) begin
      high = hex_digit(text[k]);
      low = hex_digit(text[k + 1]);
      if (high < 0 || low < 0) begin
        fail($sformatf("bad hex in a script frame at character %0d", k));
        return;
      end
      phy.add_byte(8'(high * 16 + low));
    end
    phy.send_frame(error_at);
  endtask

  // Send a frame whose first preamble nibble meets the first rgmii_rxc edge
  // after the named reset next ends. The receive side (receive) is released
  // by the joint reset of the request path, after its own or a ctl reset.
  task automatic frame_at_release(input string name, input string text);
`ifdef GATE_NETLIST
    fail($sformatf("frame_at_release waits on the %s reset inside the image, which a gate-level run cannot see", name));
    return;
`else
    case (name)
      "receive": begin
        // The behavioural netlist flattens network_core into net, which
        // leaves the core's wires there with escaped dotted names.
`ifdef BEHAVIOURAL_NETLIST
        @(posedge dut.net.\core.rx_link_rst );
        @(negedge dut.net.\core.rx_link_rst );
`else
        @(posedge dut.net.core.rx_link_rst);
        @(negedge dut.net.core.rx_link_rst);
`endif
      end
      "ctl": begin
        @(posedge dut.rst_ctl);
        @(negedge dut.rst_ctl);
      end
      "pool": begin
        @(posedge dut.rst_pool);
        @(negedge dut.rst_pool);
      end
      "adc": begin
        @(posedge dut.rst_adc);
        @(negedge dut.rst_adc);
      end
      default: begin
        fail($sformatf("unknown reset '%s' for frame_at_release", name));
        return;
      end
    endcase
`endif
    $display("tb_top: %0.3f us: %s reset ended, frame queued", $realtime / 1.0e6, name);
    queue_frame(text, -1);
  endtask

  // Split a script line into at most four words at spaces
  string line_words [4];

  function automatic int split_line(input string line);
    int count;
    int start;
    count = 0;
    start = -1;
    for (int k = 0; k <= line.len(); k++) begin
      if (k == line.len() || line[k] == " " || line[k] == "\n" || line[k] == "\t") begin
        if (start >= 0 && count < 4) begin
          line_words[count] = line.substr(start, k - 1);
          count++;
        end
        start = -1;
      end else if (start < 0) begin
        start = k;
      end
    end
    return count;
  endfunction

  function automatic bit is_number(input string text);
    byte character;
    if (text.len() == 0)
      return 1'b0;
    for (int k = 0; k < text.len(); k++) begin
      character = text[k];
      if (character < 8'h30 || character > 8'h39)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  bit script_done = 1'b0;
  integer script_lines = 0;

  task automatic play_script();
    integer file;
    string  line;
    string  verb;
    string  text;
    string  argument;
    longint at_ns;
    int     number;
    integer fields;
    string  time_word;

    file = $fopen(script_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the host script %s", script_path));
      script_done = 1'b1;
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      script_lines++;
      fields = split_line(line);
      time_word = line_words[0];
      if (fields < 2 || !is_number(time_word)) begin
        fail($sformatf("cannot read script line %0d: %s", script_lines, line));
        continue;
      end
      at_ns = longint'(time_word.atoi());

      // Cut the run short where asked, as if the script ended there
      if (stop_us > 0 && at_ns > stop_us * 1000) begin
        wait_until(real'(stop_us) * 1.0e6);
        $display("tb_top: run cut short at %0d us", stop_us);
        break;
      end
      verb = line_words[1];
      text = "";
      argument = "";
      if (fields > 2)
        text = line_words[2];
      if (fields > 3)
        argument = line_words[3];
      wait_until(real'(at_ns) * 1000.0);

      // Apply one event
      if (verb == "frame") begin
        queue_frame(text, -1);
      end else if (verb == "frame_at_release") begin
        fork
          automatic string reset_name = text;
          automatic string frame_text = argument;
          frame_at_release(reset_name, frame_text);
        join_none
      end else if (verb == "frame_rx_error") begin
        queue_frame(argument, text.atoi());
      end else if (verb == "expect") begin
        number = text.atoi();
        expect_response(number, argument);
      end else if (verb == "forget") begin
        forget_response(text.atoi());
      end else if (verb == "osc") begin
        osc_running = text == "on";
        $fdisplay(event_file, "%0d osc %s", at_ns, text);
        $display("tb_top: %0.3f us: oscillator %s", $realtime / 1.0e6, text);
      end else if (verb == "rxc") begin
        phy.rxc_running = text == "on";
        $display("tb_top: %0.3f us: PHY receive clock %s", $realtime / 1.0e6, text);
      end else if (verb == "ref") begin
        ref_running = text == "on";
        $display("tb_top: %0.3f us: 10 MHz %s", $realtime / 1.0e6, text);
      end else if (verb == "pps") begin
        fork
          pps_pulse(real'(text.atoi()) * 1000.0);
        join_none
      end else if (verb == "adc_gap") begin
        adc.clock_gap(real'(text.atoi()) * 1000.0);
        $fdisplay(event_file, "%0d adc_gap %s %0d", at_ns, text, adc.word_position);
      end else if (verb == "delay_taps") begin
        log_delay_taps(at_ns);
      end else if (verb == "output_check") begin
        output_check_on = text == "on";
        phy.unknown_checks = output_check_on;
      end else if (verb == "note") begin
        $display("tb_top: %0.3f us: %s", $realtime / 1.0e6, line.substr(0, line.len() - 2));
      end else if (verb == "end") begin
        break;
      end else begin
        fail($sformatf("unknown script verb '%s' on line %0d", verb, script_lines));
      end
    end
    $fclose(file);
    script_done = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // Run

  initial begin
    if (!$value$plusargs("script=%s", script_path))
      $display("tb_top: ERROR no +script given");
    void'($value$plusargs("capture=%s", capture_path));
    void'($value$plusargs("events=%s", event_path));
    void'($value$plusargs("stimulus=%s", stimulus_path));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("adc_ppm=%f", adc_ppm));
    void'($value$plusargs("adc_wander_ppm=%f", adc_wander_ppm));
    void'($value$plusargs("adc_wander_us=%f", adc_wander_us));
    void'($value$plusargs("phy_ppm=%f", phy_ppm));
    void'($value$plusargs("allowed_bad_frames=%d", allowed_bad_frames));
    void'($value$plusargs("progress_us=%d", progress_us));
    void'($value$plusargs("stop_us=%d", stop_us));

    event_file = $fopen(event_path, "w");
    $fdisplay(event_file, "# testbench events: time in ns, event, ADC stimulus position where it applies");
    $display("tb_top: script %s, stimulus '%s', oscillator %0.1f ppm, ADC %0.1f ppm with %0.1f ppm wander",
             script_path, stimulus_path, osc_ppm, adc_ppm, adc_wander_ppm);

    phy.offset_ppm = phy_ppm;
    phy.honour_reset = !$test$plusargs("ignore_phy_reset");
    phy.unknown_checks = 1'b0;
    phy.capture_path = capture_path;
    phy.open_capture();
    adc.offset_ppm = adc_ppm;
    adc.wander_ppm = adc_wander_ppm;
    adc.wander_period_us = adc_wander_us;
    adc.stimulus = stimulus_path;
    void'($value$plusargs("adc_spi_cuts=%d", adc.spi_cuts_allowed));
    adc.start();

    if (script_path != "")
      play_script();
    finish_run();
  end

  // Report progress as the run goes
  initial begin
    wait (progress_us > 0);
    forever begin
      #(real'(progress_us) * 1.0e6);
      $display("tb_top: %0.3f ms: %0d frames in, %0d to the image, %0d responses, %0d errors", $realtime / 1.0e9,
               phy.frames_received, phy.frames_sent, responses, errors + sram_a.errors + sram_b.errors
               + phy.errors + adc.errors);
    end
  end

  task automatic finish_run();
    integer total;
    phy.close_capture();
    $display("tb_top: end at %0.3f us after %0d script lines", $realtime / 1.0e6, script_lines);
    $display("tb_top: cycles osc_25m %0d, adc_clk %0d, clk_pool %0d, clk_sram %0d, clk_ctl %0d, rgmii_rxc %0d",
             osc_cycles, adc_cycles, pool_cycles, sram_cycles, ctl_cycles, rx_cycles);
    $display("tb_top: frames from the image %0d good, %0d bad (%0d allowed), to the image %0d",
             phy.frames_received, phy.bad_frames, allowed_bad_frames, phy.frames_sent);
    $display("tb_top: SRAM A %0d reads %0d writes %0d errors, SRAM B %0d reads %0d writes %0d errors",
             sram_a.reads, sram_a.writes, sram_a.errors, sram_b.reads, sram_b.writes, sram_b.errors);
    $display("tb_top: ADC %0d samples %0d gaps, PHY %0d errors %0d MDIO accesses, %0d unknown output checks",
             adc.sent, adc.gaps, phy.errors, phy.mdio_reads + phy.mdio_writes, unknown_outputs);
    if (phy.bad_frames > allowed_bad_frames)
      fail($sformatf("%0d bad frames from the image", phy.bad_frames));
    if (adc.spi_cuts != adc.spi_cuts_allowed)
      fail($sformatf("%0d serial frames cut by a reset, the case expects %0d", adc.spi_cuts, adc.spi_cuts_allowed));
    total = errors + sram_a.errors + sram_b.errors + phy.errors + adc.errors;
    $fclose(event_file);
    if (total == 0) begin
      $display("tb_top: PASS");
      $finish;
    end else begin
      $display("tb_top: FAIL with %0d errors", total);
      $fatal(1, "tb_top: failed");
    end
  endtask

endmodule
