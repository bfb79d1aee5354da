// Adder with its operand logic in the carry chain

module carry_fold #(
    parameter int    WIDTH = 8,
    parameter string FORM  = "load"
) (
    input  logic             control,
    input  logic [WIDTH-1:0] augend,
    input  logic [WIDTH-1:0] addend,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [WIDTH-1:0] load,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [WIDTH-1:0] sum
);

  // Forms
  //   load    sum = control ? load : augend + addend
  //   clear   sum = (control ? 0 : augend) + addend
  //   negate  sum = augend + (control ? -addend : addend)
  //
  // Each bit's half reads four operand bits and propagates with x ^ y, where
  // x + y is the bit's share of the sum. The half generates from its entry at
  // C = D = 0, which must give x whenever x equals y, so x depends only on A
  // and B, and y is zero with C and D low.
  if (FORM != "load" && FORM != "clear" && FORM != "negate") begin : g_form
    $error("carry_fold: FORM %s is not load, clear or negate", FORM);
  end

  function automatic logic [15:0] operand_table();
    logic [15:0] entries;
    logic        a;
    logic        b;
    logic        c;
    logic        d;
    for (int index = 0; index < 16; index++) begin
      {d, c, b, a} = 4'(index);
      if (FORM == "load")
        entries[index] = (!a && b) ^ (a ? c : d);
      else if (FORM == "clear")
        entries[index] = (!a && b) ^ c;
      else
        entries[index] = a ^ c ^ d;
    end
    return entries;
  endfunction

  // The head half reads C and D high, where its entries are zero, so it
  // ignores the chain's carry in and generates the carry in of bit 0 from A
  localparam logic [15:0] HEAD = 16'h000A;

  localparam logic [WIDTH:0][15:0] TABLES = {{WIDTH{operand_table()}}, HEAD};

  logic [WIDTH:0] in_a;
  logic [WIDTH:0] in_b;
  logic [WIDTH:0] in_c;
  logic [WIDTH:0] in_d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH:0] chain_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  if (FORM == "load") begin : g_load
    assign in_a = {{WIDTH{control}}, 1'b0};
    assign in_b = {augend, 1'b0};
    assign in_c = {load, 1'b1};
    assign in_d = {addend, 1'b1};
  end else if (FORM == "clear") begin : g_clear
    assign in_a = {{WIDTH{control}}, 1'b0};
    assign in_b = {augend, 1'b0};
    assign in_c = {addend, 1'b1};
    assign in_d = {{WIDTH{1'b0}}, 1'b1};
  end else begin : g_negate
    assign in_a = {augend, control};
    assign in_b = '0;
    assign in_c = {addend, 1'b1};
    assign in_d = {{WIDTH{control}}, 1'b1};
  end

  carry_chain #(
      .HALVES (WIDTH + 1),
      .INIT   (TABLES)
  ) chain (
      .a   (in_a),
      .b   (in_b),
      .c   (in_c),
      .d   (in_d),
      .sum (chain_sum)
  );

  assign sum = chain_sum[WIDTH:1];

endmodule
