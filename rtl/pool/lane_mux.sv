// Lane readout multiplexer

module lane_mux #(
    parameter int WIDTH = 25
) (
    input  logic [15:0][WIDTH-1:0] lanes,
    input  logic [3:0]             select,
    input  logic                   enable,
    output logic [WIDTH-1:0]       picked
);

  // Decode the lane, none while idle
  logic [15:0] chosen;

  always_comb begin
    chosen         = '0;
    chosen[select] = enable;
  end

  // OR the chosen lanes of each bit along nine carry chain halves: a head
  // that generates lane 0 with C and D high and ignores its carry in, seven
  // halves that pass the carry or set it for two lanes (selects on A and B,
  // since the generate reads only those), and a last half whose sum is lane
  // 15 XOR the carry. That XOR is the OR because at most one lane is chosen.
  // Two bits share one chain of nine CCU2C.
  localparam int HALVES = 9;
  localparam int CHAINS = (WIDTH + 1) / 2;

  localparam logic [15:0] HEAD = 16'h0008;
  localparam logic [15:0] LAST = 16'h0008;

  function automatic logic [15:0] pair_table();
    logic [15:0] entries;
    logic        a;
    logic        b;
    logic        c;
    logic        d;
    for (int index = 0; index < 16; index++) begin
      {d, c, b, a} = 4'(index);
      entries[index] = !((a && c) || (b && d));
    end
    return entries;
  endfunction

  localparam logic [HALVES-1:0][15:0] BIT_TABLES = {LAST, {(HALVES - 2){pair_table()}}, HEAD};

  for (genvar n = 0; n < CHAINS; n++) begin : g_chain
    localparam int BITS = (2 * n + 1 < WIDTH) ? 2 : 1;

    logic [BITS*HALVES-1:0] in_a;
    logic [BITS*HALVES-1:0] in_b;
    logic [BITS*HALVES-1:0] in_c;
    logic [BITS*HALVES-1:0] in_d;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [BITS*HALVES-1:0] chain_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar m = 0; m < BITS; m++) begin : g_bit
      localparam int BASE = m * HALVES;
      localparam int BIT  = 2 * n + m;

      assign in_a[BASE] = chosen[0];
      assign in_b[BASE] = lanes[0][BIT];
      assign in_c[BASE] = 1'b1;
      assign in_d[BASE] = 1'b1;

      for (genvar h = 1; h < HALVES - 1; h++) begin : g_pair
        assign in_a[BASE+h] = chosen[2*h-1];
        assign in_b[BASE+h] = chosen[2*h];
        assign in_c[BASE+h] = lanes[2*h-1][BIT];
        assign in_d[BASE+h] = lanes[2*h][BIT];
      end

      assign in_a[BASE+HALVES-1] = chosen[15];
      assign in_b[BASE+HALVES-1] = lanes[15][BIT];
      assign in_c[BASE+HALVES-1] = 1'b0;
      assign in_d[BASE+HALVES-1] = 1'b0;

      assign picked[BIT] = chain_sum[BASE+HALVES-1];
    end

    carry_chain #(
        .HALVES (BITS * HALVES),
        .INIT   ({BITS{BIT_TABLES}})
    ) chain (
        .a   (in_a),
        .b   (in_b),
        .c   (in_c),
        .d   (in_d),
        .sum (chain_sum)
    );
  end

endmodule
