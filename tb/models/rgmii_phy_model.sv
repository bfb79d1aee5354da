// RGMII gigabit PHY with internal clock delays

`timescale 1ps / 1ps

module rgmii_phy_model #(
    parameter string  NAME          = "phy",
    parameter real    PERIOD_PS     = 8000.0,
    // PHY figures, assumed in the I/O budget
    parameter integer TX_DELAY_PS   = 2000,
    parameter integer TX_SETUP_PS   = 1000,
    parameter integer TX_HOLD_PS    = 800,
    parameter integer PHY_ADDRESS   = 1,
    parameter integer MDIO_DELAY_PS = 100000
) (
    // toward the image's receive pins
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,

    // from the image's transmit pins
    input  wire        txc,
    input  wire        tx_ctl,
    input  wire  [3:0] txd,

    // management
    input  wire        mdc,
    inout  wire        mdio,
    input  wire        phy_reset_n
);

  // Settings, changed by the testbench
  real    offset_ppm = 0.0;
  string  capture_path = "";
  bit     honour_reset = 1'b1;
  bit     rxc_running = 1'b1;
  bit     unknown_checks = 1'b1;

  // Counters for the testbench
  integer errors = 0;
  integer frames_sent = 0;
  integer frames_received = 0;
  integer bad_frames = 0;
  integer mdio_reads = 0;
  integer mdio_writes = 0;
  integer error_limit = 20;

  // Last register response seen, for the testbench
  integer      response_count = 0;
  logic [31:0] response_sequence = '0;
  logic [15:0] response_status = '0;

  integer capture = 0;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= error_limit)
      $display("%s: ERROR at %0t ps: %s", NAME, $time, text);
  endtask

  // Ethernet CRC-32, reflected
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  //--------------------------------------------------------------------------
  // Frames toward the image

  // Each queued entry is {rx_er, rx_dv, byte}.
  logic [9:0] rx_queue [$];
  bit         rx_busy = 1'b0;

  // Collect a frame one byte at a time, FCS included, good or bad
  byte unsigned pending [$];

  task automatic add_byte(input byte unsigned value);
    pending.push_back(value);
  endtask

  // Queue the collected frame with preamble, SFD and the idle gap behind it
  // error_at >= 0 asserts RX_ER on that byte of the frame.
  task automatic send_frame(input int error_at);
    for (int k = 0; k < 7; k++)
      rx_queue.push_back({2'b01, 8'h55});
    rx_queue.push_back({2'b01, 8'hD5});
    for (int k = 0; k < pending.size(); k++)
      rx_queue.push_back({k == error_at ? 1'b1 : 1'b0, 1'b1, pending[k]});
    for (int k = 0; k < 12; k++)
      rx_queue.push_back({2'b00, 8'h00});
    pending.delete();
    frames_sent = frames_sent + 1;
  endtask

  function automatic bit rx_idle();
    return rx_queue.size() == 0 && !rx_busy;
  endfunction

  // Wait until an absolute time in ps
  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  // Run RXC with the data centred between its edges
  initial begin
    real        edge_time;
    real        period;
    logic [9:0] entry;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = '0;
    edge_time = PERIOD_PS;
    forever begin
      period = PERIOD_PS * (1.0 - offset_ppm * 1.0e-6);
      entry = '0;

      // Hold RXC low while it is stopped, as on a link loss, and drop every frame held
      if (!rxc_running) begin
        rx_queue.delete();
        rx_busy = 1'b0;
        rxd = '0;
        rx_ctl = 1'b0;
        wait (rxc_running);
        edge_time = $realtime + period;
      end

      // Take the next entry half a cycle ahead of its edge
      if (rx_queue.size() != 0 && (!honour_reset || phy_reset_n === 1'b1))
        entry = rx_queue.pop_front();
      rx_busy = entry[8];

      // Skip the data times while the lines stay, as they do between frames
      if (rxd !== entry[3:0] || rx_ctl !== entry[8]) begin
        wait_until(edge_time - period / 4.0);
        rxd = entry[3:0];
        rx_ctl = entry[8];
      end
      wait_until(edge_time);
      rxc = 1'b1;

      if (rxd !== entry[7:4] || rx_ctl !== (entry[8] ^ entry[9])) begin
        wait_until(edge_time + period / 4.0);
        rxd = entry[7:4];
        rx_ctl = entry[8] ^ entry[9];
      end
      wait_until(edge_time + period / 2.0);
      rxc = 1'b0;

      edge_time = edge_time + period;
    end
  end

  //--------------------------------------------------------------------------
  // Frames from the image

  // Sample TXD and TX_CTL behind the PHY's own TXC delay
  logic    txc_delayed = 1'b0;
  realtime data_change = -1.0e9;
  realtime sample_time = -1.0e9;
  realtime rise_time = -1.0e9;
  realtime fall_time = -1.0e9;
  logic [3:0] low_nibble = '0;
  logic       tx_en = 1'b0;
  logic       tx_err_seen = 1'b0;
  bit         receiving = 1'b0;
  byte unsigned frame_bytes [$];
  realtime    frame_start = 0;
  realtime    frame_end = -1.0e9;


  // Delay TXC with one waiting process, as the SRAM model delays its clock
  always begin
    logic level;
    @(txc);
    level = txc;
    #(TX_DELAY_PS);
    if (txc !== level)
      report($sformatf("TXC pulse shorter than the %0d ps TXC delay", TX_DELAY_PS));
    txc_delayed = level;
  end

  always @(txd or tx_ctl) begin
    data_change = $realtime;
    if ($realtime - sample_time < TX_HOLD_PS && receiving)
      report($sformatf("TXD hold %0.0f ps at the PHY, below %0d ps", $realtime - sample_time, TX_HOLD_PS));
  end

  // Check the clock of a running transmitter
  always @(posedge txc) begin
    if (receiving && ($realtime - rise_time < 0.99 * PERIOD_PS || $realtime - rise_time > 1.01 * PERIOD_PS))
      report($sformatf("TXC period %0.0f ps", $realtime - rise_time));
    rise_time = $realtime;
  end

  always @(negedge txc) begin
    if (receiving && ($realtime - rise_time < 0.45 * PERIOD_PS || $realtime - rise_time > 0.55 * PERIOD_PS))
      report($sformatf("TXC high time %0.0f ps", $realtime - rise_time));
    fall_time = $realtime;
  end

  always @(posedge txc_delayed) begin
    sample_time = $realtime;
    if ($realtime - data_change < TX_SETUP_PS && (receiving || tx_ctl === 1'b1))
      report($sformatf("TXD setup %0.0f ps at the PHY, below %0d ps", $realtime - data_change, TX_SETUP_PS));
    if (unknown_checks && $isunknown(tx_ctl))
      report("TX_CTL unknown");
    low_nibble = txd;
    tx_en = tx_ctl;
  end

  always @(negedge txc_delayed) begin
    sample_time = $realtime;
    if ($realtime - data_change < TX_SETUP_PS && receiving)
      report($sformatf("TXD setup %0.0f ps at the PHY, below %0d ps", $realtime - data_change, TX_SETUP_PS));
    if (tx_en === 1'b1) begin
      if (!receiving) begin
        receiving = 1'b1;
        frame_start = $realtime;
        frame_bytes.delete();
        tx_err_seen = 1'b0;
        if ($realtime - frame_end < 12 * PERIOD_PS - PERIOD_PS / 2.0)
          report($sformatf("inter-frame gap of %0.0f ns", ($realtime - frame_end) / 1000.0));
      end
      if ($isunknown({txd, low_nibble}))
        report("TXD unknown inside a frame");
      if ((tx_en ^ tx_ctl) === 1'b1)
        tx_err_seen = 1'b1;
      frame_bytes.push_back({txd, low_nibble});
    end else if (receiving) begin
      receiving = 1'b0;
      frame_end = $realtime;
      finish_frame();
    end
  end

  // Check preamble, SFD and FCS, then write the frame to the capture
  task automatic finish_frame();
    int          preamble;
    int          length;
    logic [31:0] crc;
    string       reason;
    string       text;
    preamble = 0;
    while (preamble < frame_bytes.size() && frame_bytes[preamble] == 8'h55)
      preamble++;
    reason = "";
    if (preamble != 7)
      reason = $sformatf("preamble of %0d bytes", preamble);
    else if (preamble >= frame_bytes.size() || frame_bytes[preamble] != 8'hD5)
      reason = "no SFD";
    length = frame_bytes.size() - preamble - 1;
    if (reason == "" && length < 64)
      reason = $sformatf("frame of %0d bytes", length);
    if (reason == "" && tx_err_seen)
      reason = "TX_ER asserted";
    if (reason == "") begin
      crc = 32'hFFFF_FFFF;
      for (int k = preamble + 1; k < frame_bytes.size(); k++)
        crc = crc32_byte(crc, frame_bytes[k]);
      if (crc != 32'hDEBB_20E3)
        reason = "bad FCS";
    end

    text = "";
    for (int k = preamble + 1; k < frame_bytes.size(); k++)
      text = {text, $sformatf("%02x", frame_bytes[k])};
    if (reason == "") begin
      note_response(preamble + 1);
      frames_received = frames_received + 1;
      if (capture != 0)
        $fdisplay(capture, "%0d %s", longint'(frame_start / 1000.0), text);
    end else begin
      bad_frames = bad_frames + 1;
      $display("%s: bad frame at %0.0f ns: %s", NAME, frame_start / 1000.0, reason);
      if (capture != 0)
        $fdisplay(capture, "# bad %0d %s %s", longint'(frame_start / 1000.0), text, reason);
    end
  endtask

  // Pick out a register response (UDP from port 50000, packet type 4)
  task automatic note_response(input int start);
    int at;
    at = start;
    if (frame_bytes.size() < at + 78)
      return;
    if ({frame_bytes[at + 12], frame_bytes[at + 13]} != 16'h0800 || frame_bytes[at + 23] != 8'd17)
      return;
    if ({frame_bytes[at + 34], frame_bytes[at + 35]} != 16'd50000)
      return;
    if ({frame_bytes[at + 42], frame_bytes[at + 43]} != 16'hC0A5 || frame_bytes[at + 45] != 8'd4)
      return;
    response_sequence = {frame_bytes[at + 66], frame_bytes[at + 67], frame_bytes[at + 68], frame_bytes[at + 69]};
    response_status = {frame_bytes[at + 72], frame_bytes[at + 73]};
    response_count = response_count + 1;
    $display("%s: register response to sequence %0d, status %0d, at %0.3f us", NAME, response_sequence,
             response_status, $realtime / 1.0e6);
  endtask

  task automatic open_capture();
    capture = $fopen(capture_path, "w");
    if (capture == 0)
      report($sformatf("cannot write the capture %s", capture_path));
    else
      $fdisplay(capture, "# frames received from the image by %s: time in ns, frame in hex with its FCS", NAME);
  endtask

  task automatic close_capture();
    if (capture != 0)
      $fclose(capture);
    capture = 0;
  endtask

  //--------------------------------------------------------------------------
  // Management, clause 22

  logic [15:0] registers [32];
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  int          ones = 0;
  int          field_bits = 0;
  logic [13:0] header = '0;
  logic [17:0] write_bits = '0;
  bit          in_frame = 1'b0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  task automatic reset_registers();
    foreach (registers[k])
      registers[k] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0000;
    registers[3] = 16'h0001;
  endtask

  initial reset_registers();

  always @(negedge phy_reset_n) reset_registers();

  // Shift the frame in on rising MDC and drive read data after it
  always @(posedge mdc) begin
    logic bit_in;
    bit_in = mdio === 1'b0 ? 1'b0 : 1'b1;
    if (!in_frame) begin
      if (bit_in)
        ones = ones + 1;
      else if (ones >= 32) begin
        in_frame = 1'b1;
        field_bits = 1;
        header = '0;
      end else
        ones = 0;
    end else begin
      field_bits = field_bits + 1;
      if (field_bits <= 14) begin
        header = {header[12:0], bit_in};
        if (field_bits == 14 && (header[13:12] != 2'b01 || header[11:10] == 2'b00 || header[11:10] == 2'b11)) begin
          report($sformatf("MDIO frame with start %b and op code %b", header[13:12], header[11:10]));
          in_frame = 1'b0;
          ones = 0;
        end else if (field_bits == 14 && header[11:10] == 2'b10 && header[9:5] == 5'(PHY_ADDRESS))
          drive_read(registers[header[4:0]]);
      end else begin
        write_bits = {write_bits[16:0], bit_in};
        if (field_bits == 32) begin
          if (header[11:10] == 2'b01 && header[9:5] == 5'(PHY_ADDRESS)) begin
            registers[header[4:0]] = write_bits[15:0];
            mdio_writes = mdio_writes + 1;
            $display("%s: MDIO write of register %0d, %04h", NAME, header[4:0], write_bits[15:0]);
          end else if (header[11:10] == 2'b10 && header[9:5] == 5'(PHY_ADDRESS)) begin
            mdio_reads = mdio_reads + 1;
            $display("%s: MDIO read of register %0d, %04h", NAME, header[4:0], registers[header[4:0]]);
          end
          in_frame = 1'b0;
          ones = 0;
        end
      end
    end
  end

  // Drive the turnaround zero and 16 data bits, one per MDC cycle
  task automatic drive_read(input logic [15:0] value);
    fork
      begin
        @(posedge mdc);
        #(MDIO_DELAY_PS);
        mdio_value = 1'b0;
        mdio_drive = 1'b1;
        for (int k = 15; k >= 0; k--) begin
          @(posedge mdc);
          #(MDIO_DELAY_PS);
          mdio_value = value[k];
        end
        @(posedge mdc);
        #(MDIO_DELAY_PS);
        mdio_drive = 1'b0;
      end
    join_none
  endtask

endmodule
