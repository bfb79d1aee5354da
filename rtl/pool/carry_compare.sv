// Magnitude compare on the carry chain

module carry_compare #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] left,
    input  logic [WIDTH-1:0] right,
    output logic             greater
);

  // left > right is the carry out of left + ~right. Every half but the last
  // reads C high, so that it propagates from entries 4 to 7 and generates
  // from entries 0 to 3 (left above right). The head takes bit 0 with D high
  // as well, which ignores the chain's carry in, and the last half passes
  // the carry out to its sum.
  localparam logic [15:0] HEAD = 16'h0002;
  localparam logic [15:0] BIT  = 16'h0092;
  localparam logic [15:0] LAST = 16'h0000;

  localparam logic [WIDTH:0][15:0] TABLES = {LAST, {(WIDTH - 1){BIT}}, HEAD};

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH:0] chain_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  carry_chain #(
      .HALVES (WIDTH + 1),
      .INIT   (TABLES)
  ) chain (
      .a   ({1'b0, left}),
      .b   ({1'b0, right}),
      .c   ({1'b0, {WIDTH{1'b1}}}),
      .d   ({{WIDTH{1'b0}}, 1'b1}),
      .sum (chain_sum)
  );

  assign greater = chain_sum[WIDTH];

endmodule
