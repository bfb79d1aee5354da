// Network unit testbench

`timescale 1ps / 1ps

module tb_net;
  import corridor_pkg::*;
  import net_pkg::*;

  localparam logic [47:0] DEVICE_MAC = 48'h02_C0_A5_00_00_17;
  localparam logic [31:0] DEVICE_IP  = 32'hC0_A8_0A_17;
  localparam logic [47:0] HOST_MAC   = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP    = 32'hC0_A8_0A_01;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam logic [15:0] BOARD_ID   = 16'h0A17;
  localparam logic [15:0] CLIENT_PORT = 16'd41234;

  // Clocks: clk_ctl is clk_pool divided by two with aligned rising edges,
  // rgmii_rxc runs 50 ppm fast from its own source
  logic clk_pool = 1'b0;
  logic clk_ctl = 1'b0;
  logic rgmii_rxc = 1'b0;

  always #4000 clk_pool = !clk_pool;
  always #8000 clk_ctl = !clk_ctl;
  initial begin
    #1300;
    forever #3999.8 rgmii_rxc = !rgmii_rxc;
  end

  logic rst_pool = 1'b1;
  logic rst_ctl = 1'b1;
  logic rst_rx = 1'b1;
  logic pool_phase_value;

  pool_phase phase_generator (
      .clk_pool (clk_pool),
      .clk_ctl  (clk_ctl),
      .phase    (pool_phase_value)
  );

  // PHY pins
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = '0;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       phy_mdc;
  wire        phy_mdio;
  logic       phy_reset_n;

  pullup (phy_mdio);

  // Settings and register bus
  net_config_t  config_ctl;
  logic         reg_valid;
  logic         reg_ready = 1'b0;
  reg_request_t reg_request;
  logic         reg_done = 1'b0;
  logic [31:0]  reg_read_data = '0;
  logic         response_sent;
  logic         mdio_command_valid = 1'b0;
  logic         mdio_command_ready;
  mdio_command_t mdio_command = '0;
  logic         mdio_read_valid;
  logic [15:0]  mdio_read_data;
  logic         measurement_ready;
  logic         telemetry_ready;
  logic         status_ready;
  logic         acquisition_ready;
  logic         raw_read;
  logic [10:0]  raw_address;
  logic         raw_done;

  logic net_enable = 1'b1;
  logic [31:0] device_ip = 32'h0;
  logic reset_pending = 1'b0;
  logic phy_reset_pulse = 1'b0;
  logic raw_ready = 1'b0;
  logic [31:0] raw_data = '0;

  assign config_ctl = '{device_mac: DEVICE_MAC, device_ip: device_ip, host_mac: HOST_MAC, host_ip: HOST_IP,
                        host_port: HOST_PORT, board_id: BOARD_ID, net_enable: net_enable};

  // Record streams in clk_ctl
  logic        measurement_valid = 1'b0;
  logic [31:0] measurement_data = '0;
  logic        measurement_last = 1'b0;
  logic        status_valid = 1'b0;
  logic [31:0] status_data = '0;
  logic        status_last = 1'b0;

  network #(
      .PHY_RESET_CYCLES (16)
  ) dut (
      .clk_pool           (clk_pool),
      .rst_pool           (rst_pool),
      .pool_phase         (pool_phase_value),
      .clk_ctl            (clk_ctl),
      .rst_ctl            (rst_ctl),
      .rgmii_rxc          (rgmii_rxc),
      .rst_rx             (rst_rx),
      .rgmii_rx_ctl       (rgmii_rx_ctl),
      .rgmii_rxd          (rgmii_rxd),
      .rgmii_txc          (rgmii_txc),
      .rgmii_tx_ctl       (rgmii_tx_ctl),
      .rgmii_txd          (rgmii_txd),
      .phy_mdc            (phy_mdc),
      .phy_mdio           (phy_mdio),
      .phy_reset_n        (phy_reset_n),
      .config_ctl         (config_ctl),
      .time_seconds       (32'd1234),
      .time_ticks         (32'd5678),
      .time_flags         (8'h00),
      .phy_reset_request  (phy_reset_pulse),
      .rx_reset_request   (1'b0),
      .mdio_command_valid (mdio_command_valid),
      .mdio_command_ready (mdio_command_ready),
      .mdio_command       (mdio_command),
      .mdio_read_valid    (mdio_read_valid),
      .mdio_read_data     (mdio_read_data),
      .reg_valid          (reg_valid),
      .reg_ready          (reg_ready),
      .reg_request        (reg_request),
      .reg_done           (reg_done),
      .reg_read_data      (reg_read_data),
      .ctl_reset_pending  (reset_pending),
      .response_sent      (response_sent),
      .measurement_valid  (measurement_valid),
      .measurement_ready  (measurement_ready),
      .measurement_data   (measurement_data),
      .measurement_last   (measurement_last),
      .telemetry_valid    (1'b0),
      .telemetry_ready    (telemetry_ready),
      .telemetry_data     ('0),
      .telemetry_last     (1'b0),
      .status_valid       (status_valid),
      .status_ready       (status_ready),
      .status_data        (status_data),
      .status_last        (status_last),
      .acquisition_valid  (1'b0),
      .acquisition_ready  (acquisition_ready),
      .acquisition_data   ('0),
      .acquisition_last   (1'b0),
      .raw_ready          (raw_ready),
      .raw_index          ('0),
      .raw_seconds        ('0),
      .raw_ticks          ('0),
      .raw_flags          ('0),
      .raw_read           (raw_read),
      .raw_address        (raw_address),
      .raw_data           (raw_data),
      .raw_done           (raw_done)
  );

  // ------------------------------------------------------------------
  // Snapshot buffer: word w of the snapshot reads as 0x5A000000 + w

  always @(posedge clk_pool) begin
    if (raw_read)
      raw_data <= 32'h5A00_0000 | 32'(raw_address);
    if (raw_done)
      raw_ready <= 1'b0;
  end

  // Count the responses that release a clk_ctl reset, with the frame count
  // at each
  integer releases = 0;
  integer release_frames[$];

  always @(posedge clk_ctl)
    if (response_sent) begin
      releases = releases + 1;
      release_frames.push_back(tx_frame_count);
    end

  // ------------------------------------------------------------------
  // Results

  integer passed = 0;
  integer failed = 0;
  integer errors = 0;

  task automatic note_error(input string text);
    errors = errors + 1;
    if (errors <= 40)
      $display("net tb: ERROR at %0t ps: %s", $time, text);
  endtask

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed = passed + 1;
      $display("net tb: PASS %s %s", name, detail);
    end else begin
      failed = failed + 1;
      $display("net tb: FAIL %s %s", name, detail);
    end
  endtask

  // ------------------------------------------------------------------
  // Checksums, written out from their definitions

  function automatic logic [31:0] fcs_of(input byte unsigned data[$]);
    logic [31:0] crc;
    crc = '1;
    foreach (data[k]) begin
      crc = crc ^ {24'd0, data[k]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [63:0] crc64_of(input byte unsigned data[$]);
    logic [63:0] crc;
    crc = '1;
    foreach (data[k]) begin
      crc = crc ^ {56'd0, data[k]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 64'hC96C5795D7870F42 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input byte unsigned data[$], input int first, input int count);
    logic [31:0] sum;
    sum = 0;
    for (int k = first; k < first + count; k += 2)
      sum = sum + {data[k], data[k + 1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // ------------------------------------------------------------------
  // Frame building

  byte unsigned frame[$];

  // Reset the ctl side as the register file does, clearing its pending flag
  task automatic reset_ctl_and_clear_pending();
    @(negedge clk_ctl);
    rst_ctl = 1'b1;
    reset_pending = 1'b0;
    repeat (6) @(posedge clk_ctl);
    @(negedge clk_ctl);
    rst_ctl = 1'b0;
    repeat (400) @(posedge clk_ctl);
  endtask

  task automatic put(input logic [63:0] value, input int count);
    for (int k = count - 1; k >= 0; k--)
      frame.push_back(value[8*k +: 8]);
  endtask

  // Register request datagram from the host to the register port
  byte unsigned operations[$];

  task automatic operation(input bit write, input logic [15:0] address, input logic [31:0] data);
    operations.push_back(write ? 8'd1 : 8'd0);
    operations.push_back(8'd0);
    operations.push_back(address[15:8]);
    operations.push_back(address[7:0]);
    for (int k = 3; k >= 0; k--)
      operations.push_back(data[8*k +: 8]);
  endtask

  logic [15:0] ip_identification = 16'h1000;

  task automatic build_request(input logic [31:0] sequence_number, input int count_field, input int extra_bytes,
                               input logic [47:0] mac = DEVICE_MAC, input logic [31:0] ip = DEVICE_IP,
                               input logic [15:0] port = REGISTER_PORT, input logic [7:0] protocol = 8'd17);
    int payload_bytes;
    int ip_start;
    logic [15:0] checksum;
    payload_bytes = 8 + operations.size() + extra_bytes;
    frame.delete();
    put(mac, 6);
    put(HOST_MAC, 6);
    put(16'h0800, 2);
    ip_start = frame.size();
    put(16'h4500, 2);
    put(20 + 8 + payload_bytes, 2);
    put(ip_identification, 2);
    ip_identification = ip_identification + 16'd1;
    put(16'h4000, 2);
    put({8'd64, protocol}, 2);
    put(16'h0000, 2);
    put(HOST_IP, 4);
    put(ip, 4);
    checksum = ip_checksum(frame, ip_start, 20);
    frame[ip_start + 10] = checksum[15:8];
    frame[ip_start + 11] = checksum[7:0];
    put(CLIENT_PORT, 2);
    put(port, 2);
    put(8 + payload_bytes, 2);
    put(16'h0000, 2);
    put(sequence_number, 4);
    put(count_field, 2);
    put(16'h0000, 2);
    foreach (operations[k])
      frame.push_back(operations[k]);
    for (int k = 0; k < extra_bytes; k++)
      frame.push_back(8'hA5);
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endtask

  task automatic build_arp(input logic [31:0] target_ip);
    frame.delete();
    put(48'hFFFF_FFFF_FFFF, 6);
    put(HOST_MAC, 6);
    put(16'h0806, 2);
    put(16'h0001, 2);
    put(16'h0800, 2);
    put(16'h0604, 2);
    put(16'h0001, 2);
    put(HOST_MAC, 6);
    put(HOST_IP, 4);
    put(48'h0, 6);
    put(target_ip, 4);
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endtask

  // ------------------------------------------------------------------
  // PHY receive side: preamble, SFD, frame and FCS, DDR on rgmii_rxc. The
  // PHY delays RXC by 2 ns, so each nibble changes 2 ns before its edge.

  bit rx_busy = 1'b0;
  bit abort_transmission = 1'b0;

  task automatic send_frame(input bit corrupt_fcs);
    byte unsigned wire_bytes[$];
    logic [31:0] fcs;
    fcs = fcs_of(frame);
    if (corrupt_fcs)
      fcs = fcs ^ 32'h0000_0100;
    for (int k = 0; k < 7; k++)
      wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[k])
      wire_bytes.push_back(frame[k]);
    for (int k = 0; k < 4; k++)
      wire_bytes.push_back(fcs[8*k +: 8]);
    rx_busy = 1'b1;
    @(negedge rgmii_rxc);
    foreach (wire_bytes[k]) begin
      if (abort_transmission)
        break;
      #2000;
      rgmii_rx_ctl = 1'b1;
      rgmii_rxd    = wire_bytes[k][3:0];
      @(posedge rgmii_rxc);
      #2000;
      rgmii_rxd    = wire_bytes[k][7:4];
      @(negedge rgmii_rxc);
    end
    #2000;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;

    // Interframe gap of 12 bytes
    repeat (12) @(posedge rgmii_rxc);
    rx_busy = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // PHY transmit side, sampled 2 ns after each TXC edge as the PHY's
  // internal delay does

  byte unsigned tx_bytes[$];
  integer       frame_log = 0;

  // Dump every frame with its FCS for the check with the Python packet model
  initial begin
    string path;
    if ($value$plusargs("framelog=%s", path))
      frame_log = $fopen(path, "w");
  end

  integer       tx_lengths[$];
  byte unsigned tx_current[$];
  logic [3:0]   low_nibble;
  bit           tx_enable_rise;
  integer       tx_frame_count = 0;
  integer       tx_bad_fcs = 0;

  always @(posedge rgmii_txc) begin
    #2000;
    tx_enable_rise = rgmii_tx_ctl;
    low_nibble     = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    #2000;
    if (tx_enable_rise) begin
      if (rgmii_tx_ctl !== 1'b1)
        note_error("TX_ER asserted during a frame");
      tx_current.push_back({rgmii_txd, low_nibble});
    end else if (tx_current.size() != 0) begin
      finish_tx_frame();
      tx_current.delete();
    end
  end

  task automatic finish_tx_frame();
    byte unsigned body[$];
    int           start;
    logic [31:0]  fcs;
    start = 0;
    while (start < tx_current.size() && tx_current[start] == 8'h55)
      start++;
    if (start != 7 || tx_current[start] != 8'hD5) begin
      note_error($sformatf("TX frame with %0d preamble bytes and SFD %02h", start, tx_current[start]));
      return;
    end
    for (int k = start + 1; k < tx_current.size() - 4; k++)
      body.push_back(tx_current[k]);
    fcs = {tx_current[tx_current.size() - 1], tx_current[tx_current.size() - 2],
           tx_current[tx_current.size() - 3], tx_current[tx_current.size() - 4]};
    if (fcs !== fcs_of(body)) begin
      note_error($sformatf("TX frame FCS %08h, expected %08h", fcs, fcs_of(body)));
      tx_bad_fcs = tx_bad_fcs + 1;
    end
    if (body.size() < 60)
      note_error($sformatf("TX frame of %0d bytes is below the minimum", body.size()));
    foreach (body[k])
      tx_bytes.push_back(body[k]);
    if (frame_log != 0) begin
      foreach (tx_current[k])
        if (k > start)
          $fwrite(frame_log, "%02h", tx_current[k]);
      $fwrite(frame_log, "\n");
    end
    tx_lengths.push_back(body.size());
    tx_frame_count = tx_frame_count + 1;
  endtask

  // Wait for the next transmitted frame, or give up
  byte unsigned reply[$];

  task automatic next_frame(input int timeout_cycles, output bit got);
    int waited;
    waited = 0;
    while (tx_lengths.size() == 0 && waited < timeout_cycles) begin
      @(posedge clk_pool);
      waited++;
    end
    got = tx_lengths.size() != 0;
    reply.delete();
    if (got) begin
      int length;
      length = tx_lengths.pop_front();
      for (int k = 0; k < length; k++)
        reply.push_back(tx_bytes.pop_front());
    end
  endtask

  function automatic logic [63:0] field(input int first, input int count);
    logic [63:0] value;
    value = 0;
    for (int k = 0; k < count; k++)
      value = {value[55:0], reply[first + k]};
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Register file stub on the register bus

  logic [31:0] registers [0:65535];
  integer      executed_writes = 0;
  integer      executed_reads = 0;
  bit          accepted = 1'b0;
  integer      done_delay = 0;
  reg_request_t held;

  initial
    for (int k = 0; k < 65536; k++)
      registers[k] = 32'hC0DE_0000 | k;

  always @(posedge clk_ctl) begin
    reg_done <= 1'b0;
    if (rst_ctl) begin
      reg_ready <= 1'b0;
      accepted  = 1'b0;
    end else if (accepted) begin
      if (done_delay == 0) begin
        reg_done      <= 1'b1;
        reg_read_data <= held.write ? 32'h0 : registers[held.address];
        if (held.write) begin
          registers[held.address] = held.data;
          executed_writes = executed_writes + 1;
          if (held.address == 16'h0004 && held.data[2])
            reset_pending = 1'b1;
        end else begin
          executed_reads = executed_reads + 1;
        end
        accepted = 1'b0;
      end else begin
        done_delay = done_delay - 1;
      end
      reg_ready <= 1'b0;
    end else if (reg_valid && reg_ready) begin
      held       = reg_request;
      accepted   = 1'b1;
      done_delay = $urandom_range(0, 3);
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= $urandom_range(0, 3) != 0;
    end
  end

  // ------------------------------------------------------------------
  // Request and response checks

  logic [15:0] last_packet_sequence;
  bit          packet_sequence_known = 1'b0;
  logic [15:0] last_identification;
  bit          identification_known = 1'b0;
  byte unsigned stored_response[$];

  // Check a register response frame, taking the operation count from the
  // response itself when count is negative
  task automatic check_response(input string name, input logic [31:0] sequence_number, input int count,
                                input int expected_status, output bit ok);
    int ip_start;
    int udp_start;
    int header;
    int payload;
    int length;
    byte unsigned covered[$];
    logic [63:0] crc;
    ok = 1'b1;
    ip_start  = 14;
    udp_start = 34;
    header    = 42;
    payload   = header + 24;
    if (reply.size() < payload + 8) begin
      note_error($sformatf("%s: response of %0d bytes is too short", name, reply.size()));
      ok = 1'b0;
      return;
    end
    if (count < 0)
      count = int'(field(payload + 4, 2));
    if (reply.size() < payload + 16 + 8 * count) begin
      note_error($sformatf("%s: response of %0d bytes is too short for %0d operations", name, reply.size(), count));
      ok = 1'b0;
      return;
    end

    // Ethernet and IPv4
    if (field(0, 6) != HOST_MAC || field(6, 6) != DEVICE_MAC || field(12, 2) != 16'h0800) begin
      note_error($sformatf("%s: Ethernet header %012h %012h %04h", name, field(0, 6), field(6, 6), field(12, 2)));
      ok = 1'b0;
    end
    if (field(ip_start, 2) != 16'h4500 || field(ip_start + 6, 2) != 16'h4000 || reply[ip_start + 8] != 8'd64
        || reply[ip_start + 9] != 8'd17 || field(ip_start + 12, 4) != device_ip || field(ip_start + 16, 4) != HOST_IP) begin
      note_error($sformatf("%s: IPv4 header fields wrong", name));
      ok = 1'b0;
    end
    if (ip_checksum(reply, ip_start, 20) != 16'h0000) begin
      note_error($sformatf("%s: IPv4 header checksum does not verify", name));
      ok = 1'b0;
    end
    if (identification_known && field(ip_start + 4, 2) != 16'(last_identification + 16'd1)) begin
      note_error($sformatf("%s: IPv4 identification %04h after %04h", name, field(ip_start + 4, 2), last_identification));
      ok = 1'b0;
    end
    last_identification  = field(ip_start + 4, 2);
    identification_known = 1'b1;

    // UDP back to the requester, checksum zero
    length = 8 + 24 + 8 + 8 * count + 8;
    if (field(udp_start, 2) != REGISTER_PORT || field(udp_start + 2, 2) != CLIENT_PORT
        || field(udp_start + 4, 2) != length || field(udp_start + 6, 2) != 16'h0000
        || field(ip_start + 2, 2) != 20 + length) begin
      note_error($sformatf("%s: UDP header %04h %04h len %0d (expected %0d) checksum %04h", name,
                           field(udp_start, 2), field(udp_start + 2, 2), field(udp_start + 4, 2), length,
                           field(udp_start + 6, 2)));
      ok = 1'b0;
    end

    // Packet header, CRC-64 over header and payload
    if (field(header, 2) != 16'hC0A5 || reply[header + 2] != 8'd1 || reply[header + 3] != 8'd4
        || field(header + 4, 2) != BOARD_ID || reply[header + 6] != 8'hFF || field(header + 20, 2) != 1
        || field(header + 22, 2) != 8 + 8 * count) begin
      note_error($sformatf("%s: packet header %04h v%0d type %0d board %04h slot %02h records %0d length %0d",
                           name, field(header, 2), reply[header + 2], reply[header + 3], field(header + 4, 2),
                           reply[header + 6], field(header + 20, 2), field(header + 22, 2)));
      ok = 1'b0;
    end
    if (packet_sequence_known && field(header + 8, 4) != 32'(last_packet_sequence + 16'd1)) begin
      note_error($sformatf("%s: response packet number %0d after %0d", name, field(header + 8, 4),
                           last_packet_sequence));
      ok = 1'b0;
    end
    last_packet_sequence  = 16'(field(header + 8, 4));
    packet_sequence_known = 1'b1;
    for (int k = header; k < payload + 8 + 8 * count; k++)
      covered.push_back(reply[k]);
    crc = field(payload + 8 + 8 * count, 8);
    if (crc != crc64_of(covered)) begin
      note_error($sformatf("%s: CRC-64 %016h, expected %016h", name, crc, crc64_of(covered)));
      ok = 1'b0;
    end

    // Response payload
    if (field(payload, 4) != sequence_number || field(payload + 4, 2) != count
        || field(payload + 6, 2) != expected_status) begin
      note_error($sformatf("%s: response sequence %0d count %0d status %0d, expected %0d %0d %0d", name,
                           field(payload, 4), field(payload + 4, 2), field(payload + 6, 2), sequence_number,
                           count, expected_status));
      ok = 1'b0;
    end
  endtask

  // Data of operation k of the last response
  function automatic logic [31:0] response_data(input int k);
    return 32'(field(42 + 24 + 8 + 8 * k + 4, 4));
  endfunction

  // Send one request and judge its answer
  task automatic request(input string name, input logic [31:0] sequence_number, input int expected_status,
                         input int expected_writes, input int expected_reads, output bit ok);
    int  count;
    int  writes_before;
    int  reads_before;
    bit  got;
    count = operations.size() / 8;
    build_request(sequence_number, count, 0);
    writes_before = executed_writes;
    reads_before  = executed_reads;
    send_frame(1'b0);
    next_frame(40000, got);
    if (!got) begin
      note_error($sformatf("%s: no response", name));
      ok = 1'b0;
    end else begin
      check_response(name, sequence_number, count, expected_status, ok);
    end
    repeat (50) @(posedge clk_ctl);
    if (executed_writes - writes_before != expected_writes || executed_reads - reads_before != expected_reads) begin
      note_error($sformatf("%s: executed %0d writes and %0d reads, expected %0d and %0d", name,
                           executed_writes - writes_before, executed_reads - reads_before, expected_writes,
                           expected_reads));
      ok = 1'b0;
    end
  endtask

  // Send a frame that must draw no answer and execute nothing
  task automatic expect_silence(input string name, input bit corrupt_fcs);
    int  writes_before;
    int  reads_before;
    bit  got;
    writes_before = executed_writes;
    reads_before  = executed_reads;
    send_frame(corrupt_fcs);
    next_frame(6000, got);
    result(name, !got && executed_writes == writes_before && executed_reads == reads_before,
           $sformatf("(answered %b, %0d writes, %0d reads)", got, executed_writes - writes_before,
                     executed_reads - reads_before));
  endtask

  // ------------------------------------------------------------------
  // Record sources, one word per accepted cycle

  logic [32:0] measurement_words[$];
  logic [32:0] status_words[$];

  task automatic offer_record(input bit status_stream, input logic [7:0] packet_type, input logic [7:0] slot,
                              input bit close, input logic [31:0] seconds, input logic [31:0] ticks,
                              input int length, input logic [7:0] seed);
    logic [32:0] words[$];
    words.push_back({1'b0, packet_type, slot, 8'h00, close, 7'd0});
    words.push_back({1'b0, 16'(length), 16'd0});
    words.push_back({1'b0, seconds});
    words.push_back({1'b0, ticks});
    for (int k = 0; k < length / 4; k++)
      words.push_back({k == length / 4 - 1, seed + 8'(4 * k), seed + 8'(4 * k + 1), seed + 8'(4 * k + 2),
                       seed + 8'(4 * k + 3)});
    foreach (words[k])
      if (status_stream)
        status_words.push_back(words[k]);
      else
        measurement_words.push_back(words[k]);
  endtask

  always @(posedge clk_ctl) begin
    if (measurement_valid && measurement_ready)
      void'(measurement_words.pop_front());
    if (status_valid && status_ready)
      void'(status_words.pop_front());
    measurement_valid <= measurement_words.size() != 0;
    if (measurement_words.size() != 0)
      {measurement_last, measurement_data} <= measurement_words[0];
    status_valid <= status_words.size() != 0;
    if (status_words.size() != 0)
      {status_last, status_data} <= status_words[0];
  end

  // Check a data packet to the host and its records
  task automatic check_data_packet(input string name, input logic [7:0] packet_type, input logic [7:0] slot,
                                   input int records, input int record_bytes, input logic [31:0] seconds,
                                   input logic [31:0] ticks, input logic [7:0] first_seed, input int sequence_number,
                                   output bit ok);
    int          header;
    int          length;
    byte unsigned covered[$];
    ok     = 1'b1;
    header = 42;
    length = records * record_bytes;
    if (reply.size() < header + 24 + length + 8) begin
      note_error($sformatf("%s: packet of %0d bytes is too short", name, reply.size()));
      ok = 1'b0;
      return;
    end
    if (field(0, 6) != HOST_MAC || field(6, 6) != DEVICE_MAC || field(26, 4) != DEVICE_IP
        || field(30, 4) != HOST_IP || field(34, 2) != REGISTER_PORT || field(36, 2) != HOST_PORT
        || field(40, 2) != 16'h0000 || ip_checksum(reply, 14, 20) != 16'h0000) begin
      note_error($sformatf("%s: addresses, ports or IPv4 checksum wrong", name));
      ok = 1'b0;
    end
    if (field(header, 2) != 16'hC0A5 || reply[header + 2] != 8'd1 || reply[header + 3] != packet_type
        || field(header + 4, 2) != BOARD_ID || reply[header + 6] != slot || field(header + 12, 4) != seconds
        || field(header + 16, 4) != ticks || field(header + 20, 2) != records || field(header + 22, 2) != length
        || (sequence_number >= 0 && field(header + 8, 4) != sequence_number)) begin
      note_error($sformatf("%s: header type %0d slot %02h seconds %0d ticks %0d count %0d length %0d number %0d",
                           name, reply[header + 3], reply[header + 6], field(header + 12, 4),
                           field(header + 16, 4), field(header + 20, 2), field(header + 22, 2), field(header + 8, 4)));
      ok = 1'b0;
    end
    for (int r = 0; r < records; r++)
      for (int k = 0; k < record_bytes; k++)
        if (reply[header + 24 + r * record_bytes + k] != 8'(first_seed + 8'(r * 16) + 8'(k))) begin
          if (ok)
            note_error($sformatf("%s: record %0d byte %0d is %02h", name, r, k,
                                 reply[header + 24 + r * record_bytes + k]));
          ok = 1'b0;
        end
    for (int k = header; k < header + 24 + length; k++)
      covered.push_back(reply[k]);
    if (field(header + 24 + length, 8) != crc64_of(covered)) begin
      note_error($sformatf("%s: CRC-64 wrong", name));
      ok = 1'b0;
    end
    last_identification = field(18, 2);
  endtask

  // ------------------------------------------------------------------
  // MDC phases, each from one edge to the next

  localparam realtime MDC_PHASE_MIN = 160000;

  realtime mdc_edge_at = 0;
  bit      mdc_edge_seen = 1'b0;
  integer  mdc_rises = 0;
  integer  mdc_short_phases = 0;
  realtime mdc_shortest_high = 1.0e12;
  realtime mdc_shortest_low = 1.0e12;

  always @(phy_mdc)
    if (phy_mdc === 1'b0 || phy_mdc === 1'b1) begin
      if (mdc_edge_seen) begin
        if (phy_mdc === 1'b0 && $realtime - mdc_edge_at < mdc_shortest_high)
          mdc_shortest_high = $realtime - mdc_edge_at;
        if (phy_mdc === 1'b1 && $realtime - mdc_edge_at < mdc_shortest_low)
          mdc_shortest_low = $realtime - mdc_edge_at;
        if ($realtime - mdc_edge_at < MDC_PHASE_MIN) begin
          mdc_short_phases = mdc_short_phases + 1;
          if (mdc_short_phases <= 5)
            $display("net tb: MDC %s for %0.0f ns, ending at %0t ps", phy_mdc === 1'b0 ? "high" : "low",
                     ($realtime - mdc_edge_at) / 1000.0, $time);
        end
      end
      if (phy_mdc === 1'b1)
        mdc_rises = mdc_rises + 1;
      mdc_edge_seen = 1'b1;
      mdc_edge_at   = $realtime;
    end

  // Offer one MDIO write and return once the master has taken it
  task automatic mdio_write(input logic [4:0] address, input logic [15:0] data);
    @(negedge clk_ctl);
    mdio_command       = '{write: 1'b1, phy: 5'd1, address: address, data: data};
    mdio_command_valid = 1'b1;
    while (!mdio_command_ready)
      @(negedge clk_ctl);
    @(negedge clk_ctl);
    mdio_command_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Cases

  bit ok;
  bit ok_all;
  int cut_frames;
  bit got;
  int writes_mark;
  int reads_mark;
  bit held_at_start;
  bit phy_was_high;
  int low_cycles;
  logic [31:0] value;
  string order;
  int responses_seen;
  int parts_seen;
  int last_response_frame;
  bit held_back;
  int releases_in_reset;
  int cut_mdio_frames;
  int mdio_offsets;
  int rises_before;

  initial begin : cases
    $display("net tb: start");

    // Self-test of the reference checksums with their check values
    frame.delete();
    put(64'h3132_3334_3536_3738, 8);
    frame.push_back(8'h39);
    result("CRC-64/XZ check value", crc64_of(frame) == 64'h995DC9BBDF1939FA,
           $sformatf("(%016h)", crc64_of(frame)));
    result("Ethernet FCS check value", fcs_of(frame) == 32'hCBF43926, $sformatf("(%08h)", fcs_of(frame)));

    // Release the resets in turn and wait for the settings to cross
    repeat (4) @(posedge clk_ctl);
    rst_ctl = 1'b0;
    repeat (3) @(posedge clk_pool);
    rst_pool = 1'b0;
    repeat (5) @(posedge rgmii_rxc);
    rst_rx = 1'b0;
    repeat (200) @(posedge clk_ctl);

    // Send register requests to 0.0.0.0 before the device has an address
    $display("net tb: requests while the device address is zero");
    operations.delete();
    operation(1'b0, 16'h0000, 0);
    build_request(0, 1, 0, 48'hFFFF_FFFF_FFFF, 32'h0);
    reads_mark = executed_reads;
    send_frame(1'b0);
    next_frame(40000, got);
    if (got)
      check_response("request to 0.0.0.0 at the broadcast MAC address", 0, 1, 0, ok);
    result("request to 0.0.0.0 at the broadcast MAC address answered",
           got && ok && response_data(0) == registers[16'h0000] && executed_reads == reads_mark + 1,
           $sformatf("(answered %b, %0d reads)", got, executed_reads - reads_mark));

    build_request(0, 1, 0, DEVICE_MAC, 32'h0);
    reads_mark = executed_reads;
    send_frame(1'b0);
    next_frame(40000, got);
    if (got)
      check_response("request to 0.0.0.0 at the device MAC address", 0, 1, 0, ok);
    result("request to 0.0.0.0 at the device MAC address answered",
           got && ok && response_data(0) == registers[16'h0000] && executed_reads == reads_mark + 1,
           $sformatf("(answered %b, %0d reads)", got, executed_reads - reads_mark));

    build_request(0, 1, 0, DEVICE_MAC ^ 48'h1, 32'h0);
    expect_silence("request to 0.0.0.0 at another unicast MAC address ignored", 1'b0);

    // ARP for 0.0.0.0 before the device has an address
    build_arp(32'h0);
    expect_silence("ARP for 0.0.0.0 ignored while the device address is zero", 1'b0);

    // ARP once the address is set
    device_ip = DEVICE_IP;
    repeat (200) @(posedge clk_ctl);
    build_arp(DEVICE_IP);
    send_frame(1'b0);
    next_frame(20000, got);
    ok = got && reply.size() >= 60 && field(0, 6) == HOST_MAC && field(6, 6) == DEVICE_MAC
         && field(12, 2) == 16'h0806 && field(14, 8) == 64'h0001_0800_0604_0002 && field(22, 6) == DEVICE_MAC
         && field(28, 4) == DEVICE_IP && field(32, 6) == HOST_MAC && field(38, 4) == HOST_IP;
    result("ARP reply", ok, $sformatf("(answered %b, %0d bytes)", got, reply.size()));
    build_arp(DEVICE_IP + 1);
    expect_silence("ARP for another address ignored", 1'b0);

    // Session start with reads only
    operations.delete();
    operation(1'b0, 16'h0002, 0);
    operation(1'b0, 16'h0100, 0);
    request("session start, reads", 0, 0, 0, 2, ok);
    result("session start, reads", ok && response_data(0) == registers[16'h0002] && response_data(1) == registers[16'h0100],
           $sformatf("(read %08h %08h)", response_data(0), response_data(1)));

    // A write in a session start executes nothing
    operations.delete();
    operation(1'b0, 16'h0003, 0);
    operation(1'b1, 16'h0003, 32'h1111_1111);
    request("session start with a write refused", 0, 2, 0, 0, ok);
    result("session start with a write refused", ok, "");

    // Ordinary request: write then read back in one request
    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_BEEF);
    operation(1'b0, 16'h0002, 0);
    operation(1'b1, 16'h1005, 32'hFFFF_FFFF);
    request("write and read back", 5, 0, 2, 1, ok);
    result("write and read back", ok && response_data(1) == 32'h0000_BEEF, $sformatf("(read %08h)", response_data(1)));
    stored_response = reply;

    // Retry of the same number returns the stored answer with status 3
    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_DEAD);
    operation(1'b0, 16'h0002, 0);
    operation(1'b1, 16'h1005, 32'h0);
    request("retry answered from the stored response", 5, 3, 0, 0, ok);
    ok_all = ok && reply.size() == stored_response.size();
    for (int k = 42 + 24 + 8; k < reply.size() - 8 && ok_all; k++)
      if (reply[k] != stored_response[k])
        ok_all = 1'b0;
    result("retry answered from the stored response", ok_all && response_data(1) == 32'h0000_BEEF,
           $sformatf("(read %08h)", response_data(1)));

    // Next number executes
    operations.delete();
    operation(1'b1, 16'h0004, 32'h0);
    request("next sequence number", 6, 0, 1, 0, ok);
    result("next sequence number", ok, "");

    // A new session reusing the last number still executes
    operations.delete();
    operation(1'b0, 16'h0000, 0);
    request("second session start", 0, 0, 0, 1, ok);
    result("second session start", ok, "");
    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_0606);
    request("new session reuses the last number", 6, 0, 1, 0, ok);
    result("new session reuses the last number", ok, "");
    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_0707);
    request("then its next number", 1, 0, 1, 0, ok);
    result("then its next number", ok, "");

    // Malformed requests
    operations.delete();
    build_request(9, 0, 0);
    writes_mark = executed_writes;
    send_frame(1'b0);
    next_frame(40000, got);
    if (got)
      check_response("operation count 0", 9, 0, 1, ok);
    result("operation count 0", got && ok && executed_writes == writes_mark, "");

    operations.delete();
    for (int k = 0; k < 65; k++)
      operation(1'b1, 16'h0002, 32'(k));
    build_request(10, 65, 0);
    send_frame(1'b0);
    next_frame(40000, got);
    if (got)
      check_response("operation count 65", 10, -1, 1, ok);
    result("operation count 65", got && ok && executed_writes == writes_mark,
           $sformatf("(answered %b, status %0d)", got, got ? field(42 + 24 + 6, 2) : 0));

    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_0A0A);
    build_request(11, 2, 0);
    send_frame(1'b0);
    next_frame(40000, got);
    if (got)
      check_response("length does not match the count", 11, -1, 1, ok);
    result("length does not match the count", got && ok && executed_writes == writes_mark,
           $sformatf("(answered %b, status %0d)", got, got ? field(42 + 24 + 6, 2) : 0));

    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_0B0B);
    build_request(12, 1, 4);
    send_frame(1'b0);
    next_frame(40000, got);
    if (got)
      check_response("trailing bytes after the operations", 12, -1, 1, ok);
    result("trailing bytes after the operations", got && ok && executed_writes == writes_mark,
           $sformatf("(answered %b, status %0d)", got, got ? field(42 + 24 + 6, 2) : 0));

    // Frames that must be dropped
    operations.delete();
    operation(1'b1, 16'h0002, 32'h0000_0C0C);
    build_request(13, 1, 0);
    expect_silence("bad FCS dropped", 1'b1);
    build_request(14, 1, 0);
    frame[14 + 10] = frame[14 + 10] ^ 8'h01;
    expect_silence("bad IPv4 checksum dropped", 1'b0);
    build_request(15, 1, 0, DEVICE_MAC ^ 48'h1);
    expect_silence("other MAC address ignored", 1'b0);
    build_request(16, 1, 0, DEVICE_MAC, DEVICE_IP ^ 32'h1);
    expect_silence("other IPv4 address ignored", 1'b0);
    build_request(17, 1, 0, DEVICE_MAC, DEVICE_IP, REGISTER_PORT + 16'd1);
    expect_silence("other UDP port ignored", 1'b0);
    build_request(18, 1, 0, DEVICE_MAC, DEVICE_IP, REGISTER_PORT, 8'd6);
    expect_silence("TCP ignored", 1'b0);

    // Receive side reset in mid-datagram
    operations.delete();
    for (int k = 0; k < 8; k++)
      operation(1'b1, 16'h0020 + 16'(k), 32'(k));
    build_request(20, 8, 0);
    writes_mark = executed_writes;
    fork
      send_frame(1'b0);
      begin
        repeat (60) @(posedge rgmii_rxc);
        @(negedge rgmii_rxc);
        rst_rx = 1'b1;
        repeat (4) @(posedge rgmii_rxc);
        @(negedge rgmii_rxc);
        rst_rx = 1'b0;
      end
    join
    next_frame(6000, got);
    result("datagram cut by a receive reset dropped whole", !got && executed_writes == writes_mark,
           $sformatf("(answered %b, %0d writes)", got, executed_writes - writes_mark));

    // A frame that starts while the receive side is still held by the joint
    // reset of the request path is dropped whole
    operations.delete();
    operation(1'b1, 16'h0030, 32'h3030);
    build_request(21, 1, 0);
    writes_mark = executed_writes;
    @(negedge rgmii_rxc);
    rst_rx = 1'b1;
    repeat (3) @(posedge rgmii_rxc);
    @(negedge rgmii_rxc);
    rst_rx = 1'b0;
    held_at_start = dut.core.rx_link_rst;
    send_frame(1'b0);
    next_frame(6000, got);
    result("frame started before the receive side leaves reset dropped whole",
           held_at_start && !got && executed_writes == writes_mark,
           $sformatf("(held %b, answered %b, %0d writes)", held_at_start, got, executed_writes - writes_mark));

    // A frame whose preamble starts in the first cycle after the receive side
    // leaves reset
    @(negedge rgmii_rxc);
    rst_rx = 1'b1;
    repeat (3) @(posedge rgmii_rxc);
    @(negedge rgmii_rxc);
    rst_rx = 1'b0;
    @(negedge dut.core.rx_link_rst);
    request("frame in the first cycle after a receive reset", 21, 0, 1, 0, ok);
    result("frame in the first cycle after a receive reset", ok, "");

    // clk_ctl reset alone, with the request FIFO pointers moved away from zero
    for (int r = 0; r < 5; r++) begin
      operations.delete();
      operation(1'b1, 16'h0040 + 16'(r), 32'(r));
      request("", 30 + r, 0, 1, 0, ok);
    end
    writes_mark = executed_writes;
    @(negedge clk_ctl);
    rst_ctl = 1'b1;
    repeat (6) @(posedge clk_ctl);
    @(negedge clk_ctl);
    rst_ctl = 1'b0;
    repeat (400) @(posedge clk_ctl);
    result("ctl reset does not replay executed requests", executed_writes == writes_mark,
           $sformatf("(%0d writes)", executed_writes - writes_mark));
    packet_sequence_known = 1'b0;
    operations.delete();
    operation(1'b1, 16'h0044, 32'h4);
    request("stored response cleared by a ctl reset", 34, 0, 1, 0, ok);
    result("stored response cleared by a ctl reset", ok, "");

    // A datagram arriving while clk_ctl is in reset is dropped whole
    operations.delete();
    operation(1'b1, 16'h0050, 32'h5050);
    build_request(40, 1, 0);
    writes_mark = executed_writes;
    fork
      send_frame(1'b0);
      begin
        repeat (20) @(posedge rgmii_rxc);
        @(negedge clk_ctl);
        rst_ctl = 1'b1;
        repeat (10) @(posedge clk_ctl);
        @(negedge clk_ctl);
        rst_ctl = 1'b0;
      end
    join
    next_frame(6000, got);
    result("datagram during a ctl reset dropped whole", !got && executed_writes == writes_mark,
           $sformatf("(answered %b, %0d writes)", got, executed_writes - writes_mark));
    packet_sequence_known = 1'b0;
    operations.delete();
    operation(1'b1, 16'h0051, 32'h5151);
    request("request after the ctl reset", 41, 0, 1, 0, ok);
    result("request after the ctl reset", ok, "");

    // Measurement records of one slot, packed until the close bit
    offer_record(1'b0, 8'd1, 8'd5, 1'b0, 32'd700, 32'd1000, 64, 8'h00);
    offer_record(1'b0, 8'd1, 8'd5, 1'b0, 32'd700, 32'd2000, 64, 8'h10);
    offer_record(1'b0, 8'd1, 8'd5, 1'b1, 32'd700, 32'd3000, 64, 8'h20);
    next_frame(40000, got);
    ok = 1'b0;
    if (got)
      check_data_packet("measurement packet of three records", 8'd1, 8'd5, 3, 64, 32'd700, 32'd1000, 8'h00, 0, ok);
    result("measurement packet of three records", got && ok, $sformatf("(answered %b)", got));

    // A record of another slot closes the open packet
    offer_record(1'b0, 8'd1, 8'd6, 1'b0, 32'd701, 32'd10, 64, 8'h40);
    offer_record(1'b0, 8'd1, 8'd7, 1'b1, 32'd701, 32'd20, 64, 8'h50);
    next_frame(40000, got);
    ok = 1'b0;
    if (got)
      check_data_packet("packet closed by another slot", 8'd1, 8'd6, 1, 64, 32'd701, 32'd10, 8'h40, 1, ok);
    result("packet closed by another slot", got && ok, $sformatf("(answered %b)", got));
    next_frame(40000, got);
    ok = 1'b0;
    if (got)
      check_data_packet("packet of the next slot", 8'd1, 8'd7, 1, 64, 32'd701, 32'd20, 8'h50, 2, ok);
    result("packet of the next slot", got && ok, $sformatf("(answered %b)", got));

    // Status record, one per packet
    offer_record(1'b1, 8'd5, 8'hFF, 1'b1, 32'd702, 32'd30, 64, 8'h80);
    next_frame(40000, got);
    ok = 1'b0;
    if (got)
      check_data_packet("status packet", 8'd5, 8'hFF, 1, 64, 32'd702, 32'd30, 8'h80, 0, ok);
    result("status packet", got && ok, $sformatf("(answered %b)", got));

    // Data packets are dropped while net_enable is clear, responses are not
    net_enable = 1'b0;
    repeat (20) @(posedge clk_ctl);
    offer_record(1'b1, 8'd5, 8'hFF, 1'b1, 32'd703, 32'd40, 64, 8'h90);
    next_frame(8000, got);
    result("data packet dropped while net_enable is clear", !got, $sformatf("(sent %b)", got));
    operations.delete();
    operation(1'b0, 16'h0000, 0);
    request("response sent while net_enable is clear", 50, 0, 0, 1, ok);
    result("response sent while net_enable is clear", ok, "");
    net_enable = 1'b1;
    repeat (20) @(posedge clk_ctl);

    // Register responses queued behind a snapshot part go out together,
    // ahead of the next part, and only the response built while a reset
    // waits releases it. The fourth request asks for the reset, and the fifth,
    // sent right behind it, must be neither executed nor answered.
    releases = 0;
    release_frames.delete();
    raw_ready = 1'b1;
    wait (tx_current.size() > 200);
    reads_mark = executed_reads;
    for (int r = 0; r < 5; r++) begin
      operations.delete();
      if (r == 3)
        operation(1'b1, 16'h0004, 32'h4);
      else
        operation(1'b0, 16'h0060 + 16'(r), 0);
      build_request(60 + r, 1, 0);
      if (r == 3) begin
        wait (executed_reads == reads_mark + 3);
        writes_mark = executed_writes;
      end
      send_frame(1'b0);
    end
    order = "";
    responses_seen = 0;
    parts_seen = 0;
    for (int f = 0; f < 13 && (responses_seen < 5 || parts_seen < 8); f++) begin
      next_frame(40000, got);
      if (!got)
        break;
      if (reply[42 + 3] == 8'd3) begin
        parts_seen++;
        order = {order, "p"};
      end else if (reply[42 + 3] == 8'd4) begin
        responses_seen++;
        order = {order, "r"};
        if (responses_seen == 4)
          last_response_frame = tx_frame_count - tx_lengths.size();
      end else
        order = {order, "?"};
    end
    result("responses go out ahead of queued snapshot parts", order == "prrrrppppppp",
           $sformatf("(order %s, p part, r response)", order));
    result("only the response built while a reset waits releases it",
           releases == 1 && release_frames[0] >= last_response_frame - 1,
           $sformatf("(%0d releases, first after frame %0d, last response frame %0d)", releases,
                     releases != 0 ? release_frames[0] : -1, last_response_frame));

    // Take the clk_ctl reset that the release asks for
    reset_ctl_and_clear_pending();
    next_frame(6000, got);
    result("request behind a reset request neither executed nor answered",
           !got && executed_reads == reads_mark + 3 && executed_writes == writes_mark + 1,
           $sformatf("(answered %b, %0d reads, %0d writes)", got, executed_reads - reads_mark - 3,
                     executed_writes - writes_mark - 1));
    packet_sequence_known = 1'b0;

    // A marked response cut by a clk_pool reset on its way into the link
    // still releases the waiting reset, because no later request is taken
    releases = 0;
    operations.delete();
    operation(1'b1, 16'h0004, 32'h4);
    for (int k = 0; k < 40; k++)
      operation(1'b0, 16'h0100 + 16'(k), 0);
    build_request(70, 41, 0);
    send_frame(1'b0);
    wait (dut.core.bridge.body_started);
    repeat (10) @(posedge clk_ctl);
    @(negedge clk_pool);
    rst_pool = 1'b1;
    repeat (8) @(posedge clk_pool);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    repeat (100) @(posedge clk_ctl);
    result("marked response lost to a pool reset releases the reset", releases != 0 && reset_pending,
           $sformatf("(%0d releases, pending %b)", releases, reset_pending));
    reset_ctl_and_clear_pending();
    next_frame(6000, got);
    result("response cut on its way into the link is not sent", !got, $sformatf("(sent %b)", got));
    identification_known  = 1'b0;
    packet_sequence_known = 1'b0;

    // A marked response that a clk_pool reset meets before its first word is
    // taken waits for the link, is sent whole and then releases the reset
    releases = 0;
    release_frames.delete();
    operations.delete();
    operation(1'b1, 16'h0004, 32'h4);
    for (int k = 0; k < 24; k++)
      operation(1'b0, 16'h0140 + 16'(k), 0);
    build_request(72, 25, 0);
    writes_mark = executed_writes;
    send_frame(1'b0);
    wait (executed_writes == writes_mark + 1);
    @(negedge clk_pool);
    rst_pool = 1'b1;
    wait (dut.core.bridge.state == dut.core.bridge.B_SEND_DESCRIPTOR);
    repeat (10) @(posedge clk_ctl);
    held_back = dut.core.bridge.state == dut.core.bridge.B_SEND_DESCRIPTOR && dut.core.bridge.descriptor_index == '0;
    releases_in_reset = releases;
    @(negedge clk_pool);
    rst_pool = 1'b0;
    next_frame(40000, got);
    ok = got;
    if (got)
      check_response("marked response held back by a pool reset", 72, 25, 0, ok);
    result("marked response held back by a pool reset is sent after it", held_back && ok,
           $sformatf("(held at its first word %b, sent %b)", held_back, got));
    repeat (100) @(posedge clk_ctl);
    result("marked response held back by a pool reset releases the reset once it is sent",
           releases_in_reset == 0 && releases == 1 && reset_pending,
           $sformatf("(%0d releases during the pool reset, %0d in all)", releases_in_reset, releases));
    reset_ctl_and_clear_pending();
    identification_known  = 1'b0;
    packet_sequence_known = 1'b0;

    // PHY reset on request: low for PHY_RESET_CYCLES ctl cycles, then high
    phy_was_high = phy_reset_n;
    @(negedge clk_ctl);
    phy_reset_pulse = 1'b1;
    @(negedge clk_ctl);
    phy_reset_pulse = 1'b0;
    low_cycles = 0;
    while (!phy_reset_n && low_cycles < 100) begin
      @(negedge clk_ctl);
      low_cycles++;
    end
    result("PHY reset held after a request", phy_was_high && low_cycles >= 16 && low_cycles <= 18,
           $sformatf("(high before %b, low for %0d ctl cycles)", phy_was_high, low_cycles));

    // clk_pool reset alone while a response is on the wire
    operations.delete();
    for (int k = 0; k < 40; k++)
      operation(1'b0, 16'h0100 + 16'(k), 0);
    build_request(51, 40, 0);
    send_frame(1'b0);
    wait (tx_current.size() > 100);
    @(negedge clk_pool);
    rst_pool = 1'b1;
    repeat (8) @(posedge clk_pool);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    repeat (400) @(posedge clk_pool);
    cut_frames = tx_bad_fcs;
    tx_lengths.delete();
    tx_bytes.delete();
    result("frame cut by a pool reset fails its FCS", cut_frames == 1, $sformatf("(%0d bad frames)", cut_frames));
    operations.delete();
    operation(1'b0, 16'h0002, 0);
    identification_known  = 1'b0;
    packet_sequence_known = 1'b0;
    request("counters restart after a pool reset", 52, 0, 0, 1, ok);
    result("counters restart after a pool reset", ok && field(18, 2) == 16'h0000 && field(42 + 8, 4) == 0,
           $sformatf("(identification %0d, packet number %0d)", field(18, 2), field(42 + 8, 4)));

    // MDIO write frame without a reset: 64 MDC periods
    $display("net tb: MDIO frames cut by ctl resets");
    mdc_rises = 0;
    mdc_short_phases = 0;
    mdc_shortest_high = 1.0e12;
    mdc_shortest_low = 1.0e12;
    mdio_write(5'd0, 16'h1140);
    wait (mdio_command_ready);
    repeat (40) @(posedge clk_ctl);
    result("MDIO frame of 64 MDC periods", mdc_rises == 64 && mdc_short_phases == 0,
           $sformatf("(%0d rising edges, shortest high %0.0f ns, low %0.0f ns)", mdc_rises, mdc_shortest_high / 1000.0,
                     mdc_shortest_low / 1000.0));

    // ctl reset 0 to 30 us after the command, in steps of 15 ctl cycles so
    // that every phase of the 32-cycle MDC period is met
    mdc_short_phases = 0;
    mdc_shortest_high = 1.0e12;
    mdc_shortest_low = 1.0e12;
    cut_mdio_frames = 0;
    mdio_offsets = 0;
    for (int offset = 0; offset <= 1875; offset += 15) begin
      mdio_write(5'(offset % 32), 16'(offset));
      rises_before = mdc_rises;
      repeat (offset) @(negedge clk_ctl);
      if (!mdio_command_ready && mdc_rises > rises_before)
        cut_mdio_frames++;
      mdio_offsets++;
      rst_ctl = 1'b1;
      reset_pending = 1'b0;
      repeat (6) @(posedge clk_ctl);
      @(negedge clk_ctl);
      rst_ctl = 1'b0;
      repeat (40) @(posedge clk_ctl);
    end
    result("MDC high and low phases of at least 160 ns through a ctl reset",
           mdc_short_phases == 0 && cut_mdio_frames >= 100,
           {$sformatf("(%0d resets 0 to 30 us after the command, %0d in a frame after its first MDC edge, ",
                      mdio_offsets, cut_mdio_frames),
            $sformatf("%0d phases under 160 ns, shortest high %0.0f ns, low %0.0f ns)", mdc_short_phases,
                      mdc_shortest_high / 1000.0, mdc_shortest_low / 1000.0)});
    identification_known  = 1'b0;
    packet_sequence_known = 1'b0;

    result("every other TX frame has a good FCS", tx_bad_fcs == cut_frames, $sformatf("(%0d frames)", tx_frame_count));
    result("no other testbench error", errors == cut_frames, $sformatf("(%0d)", errors));
    if (frame_log != 0)
      $fclose(frame_log);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd5_000_000_000);
    $display("net tb: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
