// PPS output

module pps_output #(
    parameter int PULSE_CYCLES = 12_500_000
) (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        second_valid,
    input  logic [16:0] second_offset,
    input  logic [31:0] second_cycles,

    input  logic        clk_pool,
    input  logic        rst_pool,
    input  logic        pool_phase,
    output logic        pps_out
);

  logic        second_ready;
  logic        second_at_pool;
  logic [48:0] message;
  logic [32:0] period;
  logic [32:0] count;
  logic        running;

  // Carry each second start into clk_pool
  ctl_to_pool #(
      .WIDTH(49)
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

  // Count pool cycles of the second and realign on every anchor
  // A synthetic second is announced late, so the count restarts at the
  // lateness and the pulse keeps its place.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      running <= 1'b0;
      count   <= '0;
      pps_out <= 1'b0;
    end else begin
      if (second_at_pool) begin
        running <= 1'b1;
        count   <= {15'd0, message[48:32], 1'b0};
      end else if (count >= period - 1'b1) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
      pps_out <= running && count < 33'(PULSE_CYCLES);
    end

  logic unused;
  assign unused = second_ready;

endmodule
