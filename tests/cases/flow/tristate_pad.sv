// Tristate pad cases

module tristate_pad (
    input  logic clk,
    input  logic start,
    input  logic data,
    inout  wire  pad,
    inout  wire  cell_pad,
    output logic sampled,
    output logic cell_sampled
);

  // Drive the pad low once started, and sample it every cycle
  logic drive = 1'b0;

  always_ff @(posedge clk)
    if (start)
      drive <= 1'b1;

  assign pad = drive ? 1'b0 : 1'bz;

  always_ff @(posedge clk)
    sampled <= pad;

  // Same through a bidirectional buffer primitive
  logic hold = 1'b1;
  logic pad_in;

  always_ff @(posedge clk) begin
    if (start)
      hold <= 1'b0;
    cell_sampled <= pad_in;
  end

  BB buffer (
      .I (data),
      .T (hold),
      .O (pad_in),
      .B (cell_pad)
  );

endmodule
