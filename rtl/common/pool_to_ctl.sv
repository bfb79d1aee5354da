// Word crossing from clk_pool to clk_ctl

module pool_to_ctl #(
    parameter int WIDTH        = 32,
    parameter bit CAPTURE_WORD = 1'b1
) (
    input  logic             clk_pool,
    input  logic             rst_pool,
    input  logic             pool_phase,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    input  logic             clk_ctl,
    input  logic             rst_ctl,
    output logic             out_valid,
    output logic [WIDTH-1:0] out_data
);

  logic             launch_valid;
  logic [WIDTH-1:0] launch_data;
  logic             ctl_rst_at_pool;

  // Launch on the mid-cycle pool edge
  assign in_ready = pool_phase && !rst_pool && !ctl_rst_at_pool;

  always_ff @(posedge clk_pool)
    if (pool_phase) begin
      launch_valid    <= in_valid && in_ready;
      ctl_rst_at_pool <= rst_ctl;
      if (in_valid && in_ready)
        launch_data <= in_data;
    end

  // Capture on clk_ctl
  // Without CAPTURE_WORD the word comes straight from the launch register, a
  // ctl cycle earlier, and the consumer must take it on the next clk_ctl edge
  // into a register or a RAM of its own.
  if (CAPTURE_WORD) begin : capture
    always_ff @(posedge clk_ctl) begin
      out_valid <= launch_valid && !rst_ctl;
      out_data  <= launch_data;
    end
  end else begin : direct
    logic unused;

    assign out_valid = launch_valid && !rst_ctl;
    assign out_data  = launch_data;
    assign unused    = clk_ctl;
  end

  // synthesis translate_off
  logic             phase_before;
  logic             valid_before;
  logic [WIDTH-1:0] data_before;
  logic             reset_before;

  always @(posedge clk_pool) begin
    if (!phase_before && (launch_valid !== valid_before || launch_data !== data_before
                          || ctl_rst_at_pool !== reset_before))
      $error("pool_to_ctl launch changed outside pool_phase at %0t", $realtime);
    phase_before <= pool_phase;
    valid_before <= launch_valid;
    data_before  <= launch_data;
    reset_before <= ctl_rst_at_pool;
  end
  // synthesis translate_on

endmodule
