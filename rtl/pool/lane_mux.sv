// Lane readout multiplexer

module lane_mux #(
    parameter int WIDTH = 25
) (
    input  logic [15:0][WIDTH-1:0] lanes,
    input  logic [3:0]             select,
    input  logic                   enable,
    output logic [WIDTH-1:0]       picked
);

`ifdef SYNTHESIS
  // Build each bit as one four-slice LUT7 shape, 8 LUT4, 4 PFUMX and 3
  // L6MUX21. The flow synthesizes with -nowidelut, so these muxes are
  // instantiated here and nowhere else.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [7:0] pair;
    logic [3:0] quad;
    logic [1:0] half;

    // Pick within a lane pair. Yosys maps each pick to one LUT4, which is
    // left to it because read_slang knows no INIT parameter of LUT4.
    for (genvar k = 0; k < 8; k++) begin : g_pair
      assign pair[k] = enable && (select[0] ? lanes[2*k+1][b] : lanes[2*k][b]);
    end

    for (genvar k = 0; k < 4; k++) begin : g_quad
      PFUMX pick (
          .ALUT (pair[2*k+1]),
          .BLUT (pair[2*k]),
          .C0   (select[1]),
          .Z    (quad[k])
      );
    end

    for (genvar k = 0; k < 2; k++) begin : g_half
      L6MUX21 pick (
          .D0 (quad[2*k]),
          .D1 (quad[2*k+1]),
          .SD (select[2]),
          .Z  (half[k])
      );
    end

    L6MUX21 pick (
        .D0 (half[0]),
        .D1 (half[1]),
        .SD (select[3]),
        .Z  (picked[b])
    );
  end
`else
  assign picked = enable ? lanes[select] : '0;
`endif

endmodule
