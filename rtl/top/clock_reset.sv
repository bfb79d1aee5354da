// Clocks and domain resets

module clock_reset #(
    parameter int POOL_RESET_COPIES = 6
) (
    input  logic osc_25m,
    input  logic adc_clk,
    input  logic rgmii_rxc,

    output logic clk_pool,
    output logic clk_ctl,
    output logic clk_sram,
    output logic clk_rx,
    output logic pll_locked,

    // reset requests, each a register output in its own domain
    input  logic pool_reset_request,
    input  logic ctl_reset_request,
    input  logic adc_reset_request,

    output logic rst_pool,
    // further copies of rst_pool, each placed with its own group of units
    output logic [POOL_RESET_COPIES-2:0] rst_pool_local,
    output logic rst_ctl,
    output logic rst_adc,
    output logic rst_rx,
    output logic pool_phase,

    // requested ctl reset on clk_pool, ahead of rst_ctl
    output logic ctl_reset_early
);

  logic pll_clkop;
  logic pll_lock;
  logic unlocked;
  logic rx_pll_lock;
  logic rx_pll_clkop;
  logic [3:0] ctl_stretch;
  logic ctl_hold;
  logic ctl_reset_local;
  logic phase_local;

  // Derive the internal clocks from the oscillator
  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
      .CLKI_DIV     (1),
      .CLKFB_DIV    (5),
      .FEEDBK_PATH  ("CLKOP"),
      .CLKOP_ENABLE ("ENABLED"),
      .CLKOP_DIV    (6),
      .CLKOP_CPHASE (5),
      .CLKOP_FPHASE (0),
      .CLKOS_ENABLE ("ENABLED"),
      .CLKOS_DIV    (12),
      .CLKOS_CPHASE (5),
      .CLKOS_FPHASE (0),
      .CLKOS2_ENABLE("ENABLED"),
      .CLKOS2_DIV   (6),
      .CLKOS2_CPHASE(8),
      .CLKOS2_FPHASE(0),
      .CLKOS3_ENABLE("DISABLED")
  ) pll (
      .CLKI        (osc_25m),
      .CLKFB       (pll_clkop),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b1),
      .ENCLKOS     (1'b1),
      .ENCLKOS2    (1'b1),
      .ENCLKOS3    (1'b0),
      .CLKOP       (pll_clkop),
      .CLKOS       (clk_ctl),
      .CLKOS2      (clk_sram),
      .CLKOS3      (),
      .LOCK        (pll_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  // Follow the PHY receive clock
  // The feedback runs through the global network, so clk_rx reaches the RGMII
  // I/O cells in phase with the rgmii_rxc pin and the data pins need no delay.
  // At 100 or 10 Mb/s the VCO would have to run at 150 or 15 MHz, so the PLL
  // does not lock and the receive side stays in reset.
  EHXPLLL #(
      .CLKI_DIV     (1),
      .CLKFB_DIV    (1),
      .FEEDBK_PATH  ("CLKOP"),
      .CLKOP_ENABLE ("ENABLED"),
      .CLKOP_DIV    (6),
      .CLKOP_CPHASE (5),
      .CLKOP_FPHASE (0),
      .CLKOS_ENABLE ("DISABLED"),
      .CLKOS2_ENABLE("DISABLED"),
      .CLKOS3_ENABLE("DISABLED")
  ) rx_pll (
      .CLKI        (rgmii_rxc),
      .CLKFB       (clk_rx),
      .PHASESEL1   (1'b0),
      .PHASESEL0   (1'b0),
      .PHASEDIR    (1'b0),
      .PHASESTEP   (1'b0),
      .PHASELOADREG(1'b0),
      .STDBY       (1'b0),
      .PLLWAKESYNC (1'b0),
      .RST         (1'b0),
      .ENCLKOP     (1'b1),
      .ENCLKOS     (1'b0),
      .ENCLKOS2    (1'b0),
      .ENCLKOS3    (1'b0),
      .CLKOP       (rx_pll_clkop),
      .CLKOS       (),
      .CLKOS2      (),
      .CLKOS3      (),
      .LOCK        (rx_pll_lock),
      .INTLOCK     (),
      .REFCLK      (),
      .CLKINTFB    ()
  );

  // Buffer the receive clock by hand and feed the PLL back from the buffer
  // Left to itself, nextpnr promotes clk_rx behind its own buffer and leaves
  // CLKFB on the unbuffered net, which reaches the PLL over general routing
  // and would lock the I/O cells' clock to the wrong point.
  DCCA rx_clock_buffer (
      .CLKI(rx_pll_clkop),
      .CE  (1'b1),
      .CLKO(clk_rx)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign clk_pool   = pll_clkop;
  assign pll_locked = pll_lock;
  assign unlocked   = !pll_lock;

  // Stretch a ctl reset request in the pool domain
  // The request register is itself cleared by the reset it asks for, so the
  // pool side holds the reset on its own. The stretch steps on mid-cycle edges
  // only, so ctl_hold crosses to clk_ctl as a 2:1 word and sets the ctl
  // reset synchronizer synchronously. rst_ctl then starts as a clk_ctl
  // register output, which the routed crossing check bounds at every
  // pool-side sampler. Nine mid-cycle edges hold rst_ctl for ten clk_ctl
  // cycles.
  always_ff @(posedge clk_pool or posedge unlocked)
    if (unlocked)
      ctl_stretch <= '0;
    else if (pool_phase) begin
      if (ctl_reset_request && ctl_stretch == 0)
        ctl_stretch <= 4'd9;
      else if (ctl_stretch != 0)
        ctl_stretch <= ctl_stretch - 4'd1;
    end

  assign ctl_hold        = ctl_stretch != 0;
  assign ctl_reset_early = ctl_hold;

  // Synchronize each domain's release
  // rst_pool has no global network left, so its last stage is repeated once
  // for each group of units placed together, and every copy drives a short
  // local net in place of one net across the die.
  reset_sync #(
      .COPIES(POOL_RESET_COPIES)
  ) pool_reset (
      .clk    (clk_pool),
      .rst_in (unlocked | pool_reset_request),
      .rst_out({rst_pool_local, rst_pool})
  );

  // Only the loss of PLL lock sets the ctl chain at once
  (* async_reg = "true" *) logic [1:0] ctl_chain;

  initial ctl_chain = '1;

  always_ff @(posedge clk_ctl or posedge unlocked)
    if (unlocked)
      ctl_chain <= '1;
    else if (ctl_hold)
      ctl_chain <= '1;
    else
      ctl_chain <= {ctl_chain[0], 1'b0};

  assign ctl_reset_local = ctl_chain[1];

  reset_sync adc_reset (
      .clk    (adc_clk),
      .rst_in (adc_reset_request),
      .rst_out(rst_adc)
  );

  reset_sync rx_reset (
      .clk    (clk_rx),
      .rst_in (unlocked | !rx_pll_lock),
      .rst_out(rst_rx)
  );

  pool_phase phase_tracker (
      .clk_pool(clk_pool),
      .clk_ctl (clk_ctl),
      .phase   (phase_local)
  );

  // Drive the widest control nets from global buffers
  // Each reaches one to two thousand flip-flops across the array, and on the
  // general routing these nets were among the most congested of the design.
  // Only eight global networks reach fabric pins and the five clocks take
  // five of them, so rst_pool, the smallest, stays on general routing in
  // copies (see above).
  DCCA ctl_reset_buffer (
      .CLKI(ctl_reset_local),
      .CE  (1'b1),
      .CLKO(rst_ctl)
  );

  DCCA phase_buffer (
      .CLKI(phase_local),
      .CE  (1'b1),
      .CLKO(pool_phase)
  );

endmodule
