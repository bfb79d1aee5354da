module top(clk, d, q, z);
  input clk;
  input d;
  output q;
  output z;
  TRELLIS_FF #(
    .CEMUX("CE"),
    .CLKMUX("CLK"),
    .GSR("DISABLED"),
    .LSRMODE("PRLD"),
    .LSRMUX("LSR"),
    .REGSET("SET"),
    .SRMODE("ASYNC")
  ) flop (
    .CE(d),
    .CLK(clk),
    .DI(d),
    .LSR(1'h0),
    .M(1'h0),
    .Q(q)
  );
  DELAY_CELL #(
    .MODE("USER_DEFINED"),
    .OFFSET(8'sb11111101),
    .TAPS(32'sd12),
    .TAP_STEP_PS(32'sd25),
    .WAIT_FOR_EDGE("DISABLED")
  ) delay (
    .A(d),
    .Z(z)
  );
endmodule
