// Logic in front of cells without a simulation model

module black_box_inputs (
    input  logic        clk,
    input  logic        enable,
    input  logic [11:0] left,
    input  logic [11:0] right,
    input  logic [11:0] scale,
    output logic [23:0] product,
    output logic        gated_clock,
    output logic [7:0]  count
);

  // Count the enabled cycles
  always_ff @(posedge clk)
    if (enable)
      count <= count + 8'd1;

  // Multiply a mixed operand
  always_ff @(posedge clk)
    product <= (left ^ right) * scale;

  DCCA clock_buffer (
      .CLKI(clk),
      .CE  (enable & left[0]),
      .CLKO(gated_clock)
  );

endmodule
