// Network unit logic behind the I/O cells

module network_core
  import corridor_pkg::*;
  import net_pkg::*;
#(
    parameter int PHY_RESET_CYCLES = 1 << 20
) (
    input  logic          clk_pool,
    input  logic          rst_pool,
    input  logic          pool_phase,
    input  logic          clk_ctl,
    input  logic          rst_ctl,
    input  logic          rgmii_rxc,
    input  logic          rst_rx,

    // RGMII samples and drives at the I/O cells, PHY management
    input  logic [4:0]    rx_rise,
    input  logic [4:0]    rx_fall,
    output logic [7:0]    tx_data,
    output logic          tx_enable,
    output logic          tx_error,
    output logic          phy_mdc,
    output logic          mdio_out,
    output logic          mdio_drive,
    input  logic          mdio_in,
    output logic          phy_reset_n,

    // Settings and time (clk_ctl)
    input  net_config_t   config_ctl,
    input  logic [31:0]   time_seconds,
    input  logic [31:0]   time_ticks,
    input  logic [7:0]    time_flags,
    input  logic          phy_reset_request,
    input  logic          rx_reset_request,

    // MDIO access (clk_ctl)
    input  logic          mdio_command_valid,
    output logic          mdio_command_ready,
    input  mdio_command_t mdio_command,
    output logic          mdio_read_valid,
    output logic [15:0]   mdio_read_data,

    // Register bus (clk_ctl)
    output logic          reg_valid,
    input  logic          reg_ready,
    output reg_request_t  reg_request,
    input  logic          reg_done,
    input  logic [31:0]   reg_read_data,
    input  logic          ctl_reset_pending,
    output logic          response_sent,

    // Record streams (clk_ctl)
    input  logic          measurement_valid,
    output logic          measurement_ready,
    input  logic [31:0]   measurement_data,
    input  logic          measurement_last,
    input  logic          telemetry_valid,
    output logic          telemetry_ready,
    input  logic [31:0]   telemetry_data,
    input  logic          telemetry_last,
    input  logic          status_valid,
    output logic          status_ready,
    input  logic [31:0]   status_data,
    input  logic          status_last,
    input  logic          acquisition_valid,
    output logic          acquisition_ready,
    input  logic [31:0]   acquisition_data,
    input  logic          acquisition_last,

    // Raw snapshot buffer (clk_pool)
    input  logic          raw_ready,
    input  logic [47:0]   raw_index,
    input  logic [31:0]   raw_seconds,
    input  logic [31:0]   raw_ticks,
    input  logic [7:0]    raw_flags,
    output logic          raw_read,
    output logic [10:0]   raw_address,
    input  logic [31:0]   raw_data,
    output logic          raw_done
);

  // Settings into clk_pool, 2:1 in place
  // config_ctl comes straight from register flops, so the packetizer copies
  // it on the mid-cycle pool edge into the registers that it holds through a
  // packet, and no launch or capture copy is kept here. The copies are left
  // alone during a ctl reset, as a ctl_to_pool port would leave them.
  logic config_take;
  logic config_pool_valid;
  logic net_enable_pool;

  assign config_take = pool_phase && !rst_ctl;

  always_ff @(posedge clk_pool)
    if (config_take)
      net_enable_pool <= config_ctl.net_enable;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      config_pool_valid <= 1'b0;
    else if (config_take)
      config_pool_valid <= 1'b1;

  // Reset the receive side alone on request
  // The request is a one-cycle clk_ctl register pulse, which asserts the
  // synchronizer at once and is released on two rgmii_rxc edges.
  logic rst_receive;

  reset_sync receive_reset (
      .clk    (rgmii_rxc),
      .rst_in (rst_rx | rx_reset_request),
      .rst_out(rst_receive)
  );

  // Settings into rgmii_rxc
  // The addresses are offered again as soon as each transfer completes, so a
  // change reaches the receive filter within a few handshakes.
  logic        address_arrived;
  logic [47:0] device_mac_rx;
  logic [31:0] device_ip_rx;
  logic        config_rx_valid;

  handshake_cdc #(
      .WIDTH(80)
  ) config_to_rx (
      .src_clk  (clk_ctl),
      .src_rst  (rst_ctl),
      .src_valid(1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .src_ready(),
      /* verilator lint_on PINCONNECTEMPTY */
      .src_data ({config_ctl.device_mac, config_ctl.device_ip}),
      .dst_clk  (rgmii_rxc),
      .dst_rst  (rst_receive),
      .dst_valid(address_arrived),
      .dst_ready(1'b1),
      .dst_data ({device_mac_rx, device_ip_rx})
  );

  always_ff @(posedge rgmii_rxc)
    if (rst_receive)
      config_rx_valid <= 1'b0;
    else if (address_arrived)
      config_rx_valid <= 1'b1;

  // Reset the request path as one unit from either end
  logic rx_link_rst;
  logic ctl_link_rst;

  paired_reset request_reset (
      .clk_a      (rgmii_rxc),
      .rst_a      (rst_receive),
      .joint_rst_a(rx_link_rst),
      .clk_b      (clk_ctl),
      .rst_b      (rst_ctl),
      .joint_rst_b(ctl_link_rst)
  );

  // Receive path
  // The receiver leaves reset with the filter, so a frame is either seen
  // whole by both or dropped.
  logic       rx_byte_valid;
  logic [7:0] rx_byte;
  logic       rx_frame_end;
  logic       rx_frame_good;

  rgmii_rx receiver (
      .rgmii_rxc   (rgmii_rxc),
      .rst_rx      (rx_link_rst),
      .rise_sample (rx_rise),
      .fall_sample (rx_fall),
      .byte_valid  (rx_byte_valid),
      .byte_data   (rx_byte),
      .frame_end   (rx_frame_end),
      .frame_good  (rx_frame_good)
  );

  logic         datagram_valid;
  logic         datagram_ready;
  logic [32:0]  datagram_word;
  logic         arp_rx_valid;
  logic         arp_rx_ready;
  arp_request_t arp_rx;

  mac_rx filter (
      .rgmii_rxc       (rgmii_rxc),
      .rst             (rx_link_rst),
      .device_mac      (device_mac_rx),
      .device_ip       (device_ip_rx),
      .config_valid    (config_rx_valid),
      .byte_valid      (rx_byte_valid),
      .byte_data       (rx_byte),
      .frame_end       (rx_frame_end),
      .frame_good      (rx_frame_good),
      .request_valid   (datagram_valid),
      .request_ready   (datagram_ready),
      .request_data    (datagram_word),
      .arp_valid       (arp_rx_valid),
      .arp_ready       (arp_rx_ready),
      .arp_request     (arp_rx)
  );

  logic        request_valid;
  logic        request_ready;
  logic [32:0] request_word;

  async_fifo #(
      .WIDTH     (33),
      .DEPTH_LOG2(4)
  ) request_fifo (
      .wr_clk  (rgmii_rxc),
      .wr_rst  (rst_receive),
      .wr_valid(datagram_valid),
      .wr_ready(datagram_ready),
      .wr_data (datagram_word),
      .rd_clk  (clk_ctl),
      .rd_rst  (rst_ctl),
      .rd_valid(request_valid),
      .rd_ready(request_ready),
      .rd_data (request_word)
  );

  // Register bridge
  logic        single_link_rst;
  logic        response_lost;
  logic        response_valid;
  logic        response_ready;
  logic [31:0] response_data;
  logic        response_last;

  reg_bridge bridge (
      .clk_ctl       (clk_ctl),
      .rst_ctl       (rst_ctl),
      .link_rst      (ctl_link_rst),
      .request_valid (request_valid),
      .request_ready (request_ready),
      .request_data  (request_word),
      .reg_valid     (reg_valid),
      .reg_ready     (reg_ready),
      .reg_request   (reg_request),
      .reg_done      (reg_done),
      .reg_read_data (reg_read_data),
      .time_seconds  (time_seconds),
      .time_ticks    (time_ticks),
      .time_flags    (time_flags),
      .reset_pending (ctl_reset_pending),
      .response_link_rst(single_link_rst),
      .response_lost (response_lost),
      .response_valid(response_valid),
      .response_ready(response_ready),
      .response_data (response_data),
      .response_last (response_last)
  );

  // Merge the single-record sources
  logic [2:0]  single_valid;
  logic [2:0]  single_ready;
  logic [31:0] single_data [3];
  logic [2:0]  single_last;
  logic        merged_valid;
  logic        merged_ready;
  logic [31:0] merged_data;
  logic        merged_last;

  assign single_valid   = {response_valid, acquisition_valid, status_valid};
  assign single_data[0] = status_data;
  assign single_data[1] = acquisition_data;
  assign single_data[2] = response_data;
  assign single_last    = {response_last, acquisition_last, status_last};
  assign {response_ready, acquisition_ready, status_ready} = single_ready;

  record_merge #(
      .SOURCES(3)
  ) single_merge (
      .clk      (clk_ctl),
      .rst      (rst_ctl),
      .in_valid (single_valid),
      .in_ready (single_ready),
      .in_data  (single_data),
      .in_last  (single_last),
      .out_valid(merged_valid),
      .out_ready(merged_ready),
      .out_data (merged_data),
      .out_last (merged_last)
  );

  // Record links into clk_pool
  logic [2:0]  link_reset;
  logic [2:0]  packet_valid;
  logic [4:0]  packet_records [3];
  logic [15:0] packet_bytes [3];
  logic [2:0]  packet_pop;
  logic [2:0]  word_select;
  logic [2:0]  word_read;
  logic [31:0] word_data [3];

  record_link #(
      .DEPTH_LOG2 (9),
      .MAX_RECORDS(16)
  ) measurement_link (
      .clk_ctl       (clk_ctl),
      .rst_ctl       (rst_ctl),
      .in_valid      (measurement_valid),
      .in_ready      (measurement_ready),
      .in_data       (measurement_data),
      .in_last       (measurement_last),
      .clk_pool      (clk_pool),
      .rst_pool      (rst_pool),
      .pool_phase    (pool_phase),
      /* verilator lint_off PINCONNECTEMPTY */
      .ctl_link_rst  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .pool_link_rst (link_reset[0]),
      .packet_valid  (packet_valid[0]),
      .packet_records(packet_records[0]),
      .packet_bytes  (packet_bytes[0]),
      .packet_pop    (packet_pop[0]),
      .word_select   (word_select[0]),
      .word_read     (word_read[0]),
      .word_data     (word_data[0])
  );

  record_link #(
      .DEPTH_LOG2 (8),
      .MAX_RECORDS(16)
  ) telemetry_link (
      .clk_ctl       (clk_ctl),
      .rst_ctl       (rst_ctl),
      .in_valid      (telemetry_valid),
      .in_ready      (telemetry_ready),
      .in_data       (telemetry_data),
      .in_last       (telemetry_last),
      .clk_pool      (clk_pool),
      .rst_pool      (rst_pool),
      .pool_phase    (pool_phase),
      /* verilator lint_off PINCONNECTEMPTY */
      .ctl_link_rst  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .pool_link_rst (link_reset[1]),
      .packet_valid  (packet_valid[1]),
      .packet_records(packet_records[1]),
      .packet_bytes  (packet_bytes[1]),
      .packet_pop    (packet_pop[1]),
      .word_select   (word_select[1]),
      .word_read     (word_read[1]),
      .word_data     (word_data[1])
  );

  record_link #(
      .DEPTH_LOG2 (8),
      .MAX_RECORDS(1)
  ) single_link (
      .clk_ctl       (clk_ctl),
      .rst_ctl       (rst_ctl),
      .in_valid      (merged_valid),
      .in_ready      (merged_ready),
      .in_data       (merged_data),
      .in_last       (merged_last),
      .clk_pool      (clk_pool),
      .rst_pool      (rst_pool),
      .pool_phase    (pool_phase),
      .ctl_link_rst  (single_link_rst),
      .pool_link_rst (link_reset[2]),
      .packet_valid  (packet_valid[2]),
      .packet_records(packet_records[2]),
      .packet_bytes  (packet_bytes[2]),
      .packet_pop    (packet_pop[2]),
      .word_select   (word_select[2]),
      .word_read     (word_read[2]),
      .word_data     (word_data[2])
  );

  // ARP requests into clk_pool
  logic         arp_valid;
  logic         arp_ready;
  arp_request_t arp_request;

  handshake_cdc #(
      .WIDTH($bits(arp_request_t))
  ) arp_to_pool (
      .src_clk  (rgmii_rxc),
      .src_rst  (rst_receive),
      .src_valid(arp_rx_valid),
      .src_ready(arp_rx_ready),
      .src_data (arp_rx),
      .dst_clk  (clk_pool),
      .dst_rst  (rst_pool),
      .dst_valid(arp_valid),
      .dst_ready(arp_ready),
      .dst_data (arp_request)
  );

  // Transmit path
  logic       byte_valid;
  logic       byte_ready;
  logic [7:0] byte_data;
  logic       byte_last;
  logic       byte_error;
  logic       response_sent_pool;

  packetizer builder (
      .clk_pool      (clk_pool),
      .rst_pool      (rst_pool),
      .config_ctl    (config_ctl),
      .config_take   (config_take),
      .config_valid  (config_pool_valid),
      .net_enable    (net_enable_pool),
      .source_reset  (link_reset),
      .packet_valid  (packet_valid),
      .packet_records(packet_records),
      .packet_bytes  (packet_bytes),
      .packet_pop    (packet_pop),
      .word_select   (word_select),
      .word_read     (word_read),
      .word_data     (word_data),
      .raw_ready     (raw_ready),
      .raw_index     (raw_index),
      .raw_seconds   (raw_seconds),
      .raw_ticks     (raw_ticks),
      .raw_flags     (raw_flags),
      .raw_read      (raw_read),
      .raw_address   (raw_address),
      .raw_data      (raw_data),
      .raw_done      (raw_done),
      .arp_valid     (arp_valid),
      .arp_ready     (arp_ready),
      .arp_request   (arp_request),
      .tx_valid      (byte_valid),
      .tx_ready      (byte_ready),
      .tx_data       (byte_data),
      .tx_last       (byte_last),
      .tx_error      (byte_error),
      .response_sent (response_sent_pool)
  );

  rgmii_tx transmitter (
      .clk_pool    (clk_pool),
      .rst_pool    (rst_pool),
      .in_valid    (byte_valid),
      .in_ready    (byte_ready),
      .in_data     (byte_data),
      .in_last     (byte_last),
      .in_error    (byte_error),
      .out_data    (tx_data),
      .out_enable  (tx_enable),
      .out_error   (tx_error)
  );

  // Report sent register responses to clk_ctl
  // The pulse is held until the next launch edge of the 2:1 crossing.
  logic response_sent_held;
  logic response_sent_launch;
  logic response_crossed;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      response_sent_held <= 1'b0;
    else if (response_sent_pool)
      response_sent_held <= 1'b1;
    else if (response_sent_launch)
      response_sent_held <= 1'b0;

  pool_to_ctl #(
      .WIDTH(1)
  ) response_sent_crossing (
      .clk_pool  (clk_pool),
      .rst_pool  (rst_pool),
      .pool_phase(pool_phase),
      .in_valid  (response_sent_held),
      .in_ready  (response_sent_launch),
      .in_data   (1'b1),
      .clk_ctl   (clk_ctl),
      .rst_ctl   (rst_ctl),
      .out_valid (response_crossed),
      /* verilator lint_off PINCONNECTEMPTY */
      .out_data  ()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  // Release a waiting ctl reset when its response leaves or is lost
  assign response_sent = response_crossed || response_lost;

  // synthesis translate_off
  // Check that no port takes a transfer during its reset
  // rst_pool is asserted between edges, so the registered pool-side strobes
  // may still finish the cycle in which it arrives. That cycle cuts the
  // frame on the pins, and a snapshot read in it has no effect.
  logic rst_pool_before;

  always @(posedge clk_pool)
    rst_pool_before <= rst_pool;

  always @(posedge clk_ctl)
    if (rst_ctl && ((measurement_valid && measurement_ready) || (telemetry_valid && telemetry_ready)
                    || (status_valid && status_ready) || (acquisition_valid && acquisition_ready)
                    || (reg_valid && reg_ready) || (mdio_command_valid && mdio_command_ready)
                    || response_sent))
      $error("network: a clk_ctl port took a transfer during rst_ctl at %0t", $time);

  always @(posedge clk_pool)
    if (rst_pool && rst_pool_before && (raw_read || raw_done || tx_enable))
      $error("network: a clk_pool port was active during rst_pool at %0t", $time);
  // synthesis translate_on

  // PHY management
  mdio_master management (
      .clk_ctl      (clk_ctl),
      .rst_ctl      (rst_ctl),
      .command_valid(mdio_command_valid),
      .command_ready(mdio_command_ready),
      .command      (mdio_command),
      .read_valid   (mdio_read_valid),
      .read_data    (mdio_read_data),
      .mdc          (phy_mdc),
      .mdio_out     (mdio_out),
      .mdio_drive   (mdio_drive),
      .mdio_in      (mdio_in)
  );

  // Hold the PHY in reset after configuration and on request
  // A ctl reset leaves the PHY alone, so the link stays up across it.
  localparam int PHY_RESET_BITS = $clog2(PHY_RESET_CYCLES + 1);

  logic [PHY_RESET_BITS-1:0] phy_reset_count;

  initial begin
    phy_reset_count = '0;
    phy_reset_n     = 1'b0;
  end

  always_ff @(posedge clk_ctl)
    if (phy_reset_request) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_count != PHY_RESET_BITS'(PHY_RESET_CYCLES))
      phy_reset_count <= phy_reset_count + 1'd1;
    else
      phy_reset_n <= 1'b1;

endmodule
