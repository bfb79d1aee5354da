// Lane readout multiplexer

module lane_mux #(
    parameter int WIDTH = 25
) (
    input  logic [15:0][WIDTH-1:0] lanes,
    input  logic [3:0]             select,
    input  logic                   enable,
    output logic [WIDTH-1:0]       picked
);

  logic [15:0] chosen;

  // Select with a one-hot AND-OR, which maps smaller than a binary multiplexer
  // The wide-function muxes (PFUMX, L6MUX21) would map smaller still, but with
  // one such shape per bit neither nextpnr placer found a legal placement of
  // the whole design.
  always_comb begin
    chosen         = '0;
    chosen[select] = enable;
    picked         = '0;
    for (int k = 0; k < 16; k++)
      picked |= lanes[k] & {WIDTH{chosen[k]}};
  end

endmodule
