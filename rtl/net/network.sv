// Network unit

module network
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

    // RGMII and PHY management pins
    input  logic          rgmii_rx_ctl,
    input  logic [3:0]    rgmii_rxd,
    output logic          rgmii_txc,
    output logic          rgmii_tx_ctl,
    output logic [3:0]    rgmii_txd,
    output logic          phy_mdc,
    inout  wire           phy_mdio,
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

  // Receive pins
  // rgmii_rxc is the receive PLL's output, which reaches the I/O cells in
  // phase with the RXC pin, so the data pins go straight into their IDDRX1F.
  logic [4:0] rx_pin;
  logic [4:0] rx_rise;
  logic [4:0] rx_fall;

  assign rx_pin = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar lane = 0; lane < 5; lane++) begin : gen_rx_pin
    IDDRX1F capture (
        .D   (rx_pin[lane]),
        .SCLK(rgmii_rxc),
        .RST (1'b0),
        .Q0  (rx_rise[lane]),
        .Q1  (rx_fall[lane])
    );
  end

  // Logic behind the I/O cells
  logic [7:0] tx_data;
  logic       tx_enable;
  logic       tx_error;
  logic       mdio_out;
  logic       mdio_drive;

  network_core #(
      .PHY_RESET_CYCLES(PHY_RESET_CYCLES)
  ) core (
      .clk_pool          (clk_pool),
      .rst_pool          (rst_pool),
      .pool_phase        (pool_phase),
      .clk_ctl           (clk_ctl),
      .rst_ctl           (rst_ctl),
      .rgmii_rxc         (rgmii_rxc),
      .rst_rx            (rst_rx),
      .rx_rise           (rx_rise),
      .rx_fall           (rx_fall),
      .tx_data           (tx_data),
      .tx_enable         (tx_enable),
      .tx_error          (tx_error),
      .phy_mdc           (phy_mdc),
      .mdio_out          (mdio_out),
      .mdio_drive        (mdio_drive),
      .mdio_in           (phy_mdio),
      .phy_reset_n       (phy_reset_n),
      .config_ctl        (config_ctl),
      .time_seconds      (time_seconds),
      .time_ticks        (time_ticks),
      .time_flags        (time_flags),
      .phy_reset_request (phy_reset_request),
      .rx_reset_request  (rx_reset_request),
      .mdio_command_valid(mdio_command_valid),
      .mdio_command_ready(mdio_command_ready),
      .mdio_command      (mdio_command),
      .mdio_read_valid   (mdio_read_valid),
      .mdio_read_data    (mdio_read_data),
      .reg_valid         (reg_valid),
      .reg_ready         (reg_ready),
      .reg_request       (reg_request),
      .reg_done          (reg_done),
      .reg_read_data     (reg_read_data),
      .ctl_reset_pending (ctl_reset_pending),
      .response_sent     (response_sent),
      .measurement_valid (measurement_valid),
      .measurement_ready (measurement_ready),
      .measurement_data  (measurement_data),
      .measurement_last  (measurement_last),
      .telemetry_valid   (telemetry_valid),
      .telemetry_ready   (telemetry_ready),
      .telemetry_data    (telemetry_data),
      .telemetry_last    (telemetry_last),
      .status_valid      (status_valid),
      .status_ready      (status_ready),
      .status_data       (status_data),
      .status_last       (status_last),
      .acquisition_valid (acquisition_valid),
      .acquisition_ready (acquisition_ready),
      .acquisition_data  (acquisition_data),
      .acquisition_last  (acquisition_last),
      .raw_ready         (raw_ready),
      .raw_index         (raw_index),
      .raw_seconds       (raw_seconds),
      .raw_ticks         (raw_ticks),
      .raw_flags         (raw_flags),
      .raw_read          (raw_read),
      .raw_address       (raw_address),
      .raw_data          (raw_data),
      .raw_done          (raw_done)
  );

  // Transmit pins, low nibble in the high half of TXC
  // TXC leaves edge aligned with the data, because the PHY delays it.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_tx_pin
    ODDRX1F data_pin (
        .SCLK(clk_pool),
        .RST (1'b0),
        .D0  (tx_data[lane]),
        .D1  (tx_data[lane+4]),
        .Q   (rgmii_txd[lane])
    );
  end

  ODDRX1F control_pin (
      .SCLK(clk_pool),
      .RST (1'b0),
      .D0  (tx_enable),
      .D1  (tx_enable ^ tx_error),
      .Q   (rgmii_tx_ctl)
  );

  ODDRX1F clock_pin (
      .SCLK(clk_pool),
      .RST (1'b0),
      .D0  (1'b1),
      .D1  (1'b0),
      .Q   (rgmii_txc)
  );

  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;

endmodule
