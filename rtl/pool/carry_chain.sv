// Carry chain of CCU2C halves

module carry_chain #(
    parameter int                      HALVES = 2,
    parameter logic [HALVES-1:0][15:0] INIT   = '0
) (
    input  logic [HALVES-1:0] a,
    input  logic [HALVES-1:0] b,
    input  logic [HALVES-1:0] c,
    input  logic [HALVES-1:0] d,
    output logic [HALVES-1:0] sum
);

  localparam int CELLS = (HALVES + 1) / 2;

  // Pad an odd chain with a half that reads zeros
  localparam logic [2*CELLS-1:0][15:0] TABLES = (2 * CELLS * 16)'(INIT);

  logic [2*CELLS-1:0] in_a;
  logic [2*CELLS-1:0] in_b;
  logic [2*CELLS-1:0] in_c;
  logic [2*CELLS-1:0] in_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*CELLS-1:0] out_s;
  logic [CELLS:0]     carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_a = (2 * CELLS)'(a);
  assign in_b = (2 * CELLS)'(b);
  assign in_c = (2 * CELLS)'(c);
  assign in_d = (2 * CELLS)'(d);

  // Start from a constant carry, which the netlist step folds into the head
  assign carry[0] = 1'b0;

  // Keep every cell through abc9, which otherwise optimizes through the
  // library's CCU2C model and was seen to drop the peak compare from a clock
  // enable. The synthesis flow removes the attribute once the LUTs are mapped.
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    (* keep *)
    CCU2C #(
        .INIT0     (TABLES[2*k]),
        .INIT1     (TABLES[2*k+1]),
        .INJECT1_0 ("NO"),
        .INJECT1_1 ("NO")
    ) pair (
        .CIN  (carry[k]),
        .A0   (in_a[2*k]),   .B0 (in_b[2*k]),   .C0 (in_c[2*k]),   .D0 (in_d[2*k]),
        .A1   (in_a[2*k+1]), .B1 (in_b[2*k+1]), .C1 (in_c[2*k+1]), .D1 (in_d[2*k+1]),
        .S0   (out_s[2*k]),
        .S1   (out_s[2*k+1]),
        .COUT (carry[k+1])
    );
  end

  assign sum = out_s[HALVES-1:0];

endmodule
