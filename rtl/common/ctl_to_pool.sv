// Word crossing from clk_ctl to clk_pool

module ctl_to_pool #(
    parameter int WIDTH        = 32,
    parameter bit CAPTURE_WORD = 1'b1
) (
    input  logic             clk_ctl,
    input  logic             rst_ctl,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    input  logic             clk_pool,
    input  logic             rst_pool,
    input  logic             pool_phase,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

  logic             launch_valid;
  logic [WIDTH-1:0] launch_data;
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic             pool_rst_launch;
  logic             pool_rst_at_ctl;

  // Launch on clk_ctl
  assign in_ready = !rst_ctl && !pool_rst_at_ctl;

  always_ff @(posedge clk_ctl) begin
    launch_valid <= in_valid && in_ready;
    if (in_valid && in_ready)
      launch_data <= in_data;
    pool_rst_at_ctl <= pool_rst_launch;
  end

  // Capture on the mid-cycle pool edge
  // Start empty and in reset, because at power-up rst_pool can end before the
  // first mid-cycle edge has loaded these registers
  initial begin
    capture_valid   = 1'b0;
    pool_rst_launch = 1'b1;
  end

  always_ff @(posedge clk_pool)
    if (pool_phase) begin
      capture_valid   <= launch_valid && !rst_pool;
      pool_rst_launch <= rst_pool;
    end

  // Present each word for one pool cycle
  // Without CAPTURE_WORD the word comes straight from the launch register in
  // the cycle that ends on the mid-cycle edge, and the consumer must take it
  // on that edge into a register or a RAM of its own.
  if (CAPTURE_WORD) begin : capture
    always_ff @(posedge clk_pool)
      if (pool_phase)
        capture_data <= launch_data;

    assign out_valid = capture_valid && !pool_phase && !rst_pool;
    assign out_data  = capture_data;
  end else begin : direct
    assign capture_data = launch_data;
    assign out_valid    = launch_valid && pool_phase && !rst_pool;
    assign out_data     = launch_data;
  end

  // synthesis translate_off
  logic             phase_before;
  logic             valid_before;
  logic [WIDTH-1:0] data_before;
  logic             reset_before;

  // Skip the first edge, where the power-up values are compared with nothing
  initial phase_before = 1'b1;

  always @(posedge clk_pool) begin
    if (!phase_before && (capture_valid !== valid_before || CAPTURE_WORD && capture_data !== data_before
                          || pool_rst_launch !== reset_before))
      $error("ctl_to_pool capture changed outside pool_phase at %0t", $realtime);
    phase_before <= pool_phase;
    valid_before <= capture_valid;
    data_before  <= capture_data;
    reset_before <= pool_rst_launch;
  end
  // synthesis translate_on

endmodule
