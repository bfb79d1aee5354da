// PPS output

module pps_output #(
    parameter int PULSE_CYCLES = 12_500_000
) (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        second_valid,
    input  logic [25:0] second_offset,
    input  logic [31:0] second_cycles,

    input  logic        clk_pool,
    input  logic        rst_pool,
    input  logic        pool_phase,
    output logic        pps_out
);

  logic        second_ready;
  logic        second_at_pool;
  logic [57:0] message;
  logic [32:0] period;
  logic [32:0] last_count;
  logic [32:0] count;
  logic        running;

  // Carry each second start into clk_pool
  ctl_to_pool #(
      .WIDTH(58)
  ) second_crossing (
      .clk_ctl   (clk_ctl),
      .rst_ctl   (rst_ctl),
      .in_valid  (second_valid),
      .in_ready  (second_ready),
      .in_data   ({second_offset, second_cycles}),
      .clk_pool  (clk_pool),
      .rst_pool  (rst_pool),
      .pool_phase(pool_phase),
      .out_valid (second_at_pool),
      .out_data  (message)
  );

  // Read the period from the crossing's output register
  // That register changes only with a new second, or while clk_pool is in
  // reset, and the count runs unseen until the first second after a reset.
  assign period = {message[31:0], 1'b0};

  // Register the last count of the second
  // The register is one cycle behind the message, in the cycle in which
  // the count is loaded and the compare is not used.
  always_ff @(posedge clk_pool)
    last_count <= period - 1'b1;

  // Count pool cycles of the second and realign on every anchor
  // A synthetic second is announced late, so the count restarts at the
  // lateness, already taken modulo the second, and the pulse keeps its place.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      running <= 1'b0;
      count   <= '0;
      pps_out <= 1'b0;
    end else begin
      if (second_at_pool) begin
        running <= 1'b1;
        count   <= {6'd0, message[57:32], 1'b0};
      end else if (count >= last_count) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
      pps_out <= running && count < 33'(PULSE_CYCLES);
    end

  logic unused;
  assign unused = second_ready;

endmodule
