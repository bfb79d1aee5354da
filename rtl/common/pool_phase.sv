// Pool clock phase of the ctl cycle

module pool_phase (
    input  logic clk_pool,
    input  logic clk_ctl,
    output logic phase
);

  logic ctl_toggle;
  logic toggle_at_pool;
  logic toggle_before;
  logic changed;

  // Start from a known state for simulation and configuration
  initial begin
    ctl_toggle     = 1'b0;
    toggle_at_pool = 1'b0;
    toggle_before  = 1'b0;
    phase          = 1'b0;
  end

  always_ff @(posedge clk_ctl)
    ctl_toggle <= !ctl_toggle;

  // Sample the ctl toggle on every rising pool edge
  // A toggle launched on an aligned edge is taken on the mid-cycle edge, a
  // full pool period later. The sample on the aligned edge itself must still
  // see the old value, so the routed check holds the earliest arrival at
  // toggle_at_pool above the PLL output skew and the hold time.
  always_ff @(posedge clk_pool) begin
    toggle_at_pool <= ctl_toggle;
    toggle_before  <= toggle_at_pool;
  end

  assign changed = toggle_at_pool != toggle_before;

  // Mark the cycle that starts on an aligned edge
  always_ff @(posedge clk_pool)
    phase <= changed;

  // synthesis translate_off
  // Check the phase against the clocks themselves. Where a testbench drives
  // the clk_ctl edges away from the clk_pool edges, only the alternation is
  // checked.
  realtime ctl_rise;
  realtime pool_rise;
  realtime pool_period;
  logic    aligned;
  logic    seen_aligned;
  logic    phase_before;
  int      settled;

  initial begin
    ctl_rise     = -1.0e9;
    pool_rise    = 0.0;
    pool_period  = 0.0;
    seen_aligned = 1'b0;
    phase_before = 1'b1;
    settled      = 0;
  end

  always @(posedge clk_ctl)
    ctl_rise <= $realtime;

  always @(posedge clk_pool) begin
    pool_rise   <= $realtime;
    pool_period <= $realtime - pool_rise;
  end

  // The pool cycle now running began on a clk_ctl edge
  assign aligned = ctl_rise > pool_rise - pool_period / 8.0 && ctl_rise < pool_rise + pool_period / 8.0;

  always @(negedge clk_pool) begin
    if (settled < 8) begin
      settled <= settled + 1;
    end else begin
      if (phase == phase_before)
        $error("pool_phase did not alternate at %0t", $realtime);
      if (seen_aligned && phase != aligned)
        $error("pool_phase marks the wrong half of the ctl cycle at %0t", $realtime);
    end
    if (aligned && settled >= 4)
      seen_aligned <= 1'b1;
    phase_before <= phase;
  end
  // synthesis translate_on

endmodule
