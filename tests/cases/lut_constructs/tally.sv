// Construct charge test design

module tally (
    input  logic        clk,
    input  logic        clear,
    input  logic        step,
    input  logic [7:0]  a,
    input  logic [7:0]  b,
    input  logic [7:0]  c,
    input  logic [1:0]  pick,
    output logic [15:0] count,
    output logic [7:0]  chosen
);

  // Count steps
  always_ff @(posedge clk)
    if (clear)
      count <= '0;
    else if (step)
      count <= count + 16'd1;

  // Register one of three words
  always_ff @(posedge clk)
    case (pick)
      2'd0:    chosen <= a;
      2'd1:    chosen <= b;
      default: chosen <= c;
    endcase

endmodule
