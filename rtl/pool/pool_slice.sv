// Pool input register

module pool_slice #(
    parameter int WIDTH = 32
) (
    input  logic             clk_pool,
    input  logic             rst_pool,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

  logic take;

  assign take = in_valid && in_ready;

  // Hold one word. in_ready is a register of its own, low in reset and set
  // again the cycle after the word leaves, so one word passes every two
  // cycles and no word is taken while the logic behind is in reset.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      if (take)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
      in_ready <= !(take || (out_valid && !out_ready));
    end

  always_ff @(posedge clk_pool)
    if (take)
      out_data <= in_data;

endmodule
