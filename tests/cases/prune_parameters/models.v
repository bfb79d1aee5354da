// Parameter declarations in the styles that the simulation models use

module TRELLIS_FF(input CLK, LSR, CE, DI, M, output reg Q);
	parameter GSR = "ENABLED";
	parameter [127:0] CEMUX = "1";
	parameter CLKMUX = "CLK";
	parameter LSRMUX = "LSR";
	parameter SRMODE = "LSR_OVER_CE";
	parameter REGSET = "RESET";
	parameter [127:0] LSRMODE = "LSR";
endmodule

module DELAY_CELL #(
    parameter string  MODE  = "USER_DEFINED",
    parameter integer TAPS  = 0,
    parameter signed [7:0] OFFSET = 0
) (
    input  wire A,
    output wire Z
);
    localparam integer LIMIT = 127;
    assign Z = A;
endmodule
