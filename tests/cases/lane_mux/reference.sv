// Lane readout multiplexer, indexed form

module lane_mux #(
    parameter int WIDTH = 25
) (
    input  logic [15:0][WIDTH-1:0] lanes,
    input  logic [3:0]             select,
    input  logic                   enable,
    output logic [WIDTH-1:0]       picked
);

  assign picked = enable ? lanes[select] : '0;

endmodule
