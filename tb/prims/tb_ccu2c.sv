// CCU2C testbench

`timescale 1ps / 1ps

module tb_ccu2c;
    localparam integer CELLS = 5;

    // Adder of the Yosys arithmetic map, XOR with carry, random tables, one cell per INJECT1 setting
    localparam [16*CELLS-1:0] TABLES_0 = {16'h96AA, 16'h6666, 16'h3C5A, 16'hE1B4, 16'h2D87};
    localparam [16*CELLS-1:0] TABLES_1 = {16'h96AA, 16'h0008, 16'hF00D, 16'h7A93, 16'h5C3E};

    reg  [8:0]       inputs;
    wire [CELLS-1:0] sum_0;
    wire [CELLS-1:0] sum_1;
    wire [CELLS-1:0] carry_out;
    integer errors = 0;
    integer number;
    integer index;

    genvar k;
    generate
        for (k = 0; k < CELLS; k = k + 1) begin : g_cell
            CCU2C #(
                .INIT0     (TABLES_0[16*k +: 16]),
                .INIT1     (TABLES_1[16*k +: 16]),
                .INJECT1_0 (k == 3 ? "YES" : "NO"),
                .INJECT1_1 (k == 4 ? "YES" : "NO")
            ) cell_under_test (
                .CIN(inputs[8]),
                .A0(inputs[0]), .B0(inputs[1]), .C0(inputs[2]), .D0(inputs[3]),
                .A1(inputs[4]), .B1(inputs[5]), .C1(inputs[6]), .D1(inputs[7]),
                .S0(sum_0[k]), .S1(sum_1[k]), .COUT(carry_out[k])
            );
        end
    endgenerate

    // Expected outputs: each half propagates with its LUT4 entry and
    // generates with the entry at C = D = 0, and INJECT1 "YES" gives the sum
    // no carry in and the carry out no generate
    reg [15:0] table_0, table_1;
    reg        inject_0, inject_1;
    reg        propagate_0, propagate_1, generate_0, generate_1, carry_0;
    reg        want_s0, want_s1, want_cout;

    initial begin
        for (index = 0; index < 512; index = index + 1) begin
            inputs = index[8:0];
            #10;
            for (number = 0; number < CELLS; number = number + 1) begin
                table_0     = TABLES_0[16*number +: 16];
                table_1     = TABLES_1[16*number +: 16];
                inject_0    = number == 3;
                inject_1    = number == 4;
                propagate_0 = table_0[inputs[3:0]];
                generate_0  = inject_0 ? 1'b0 : table_0[{2'b00, inputs[1:0]}];
                carry_0     = propagate_0 ? inputs[8] : generate_0;
                want_s0     = propagate_0 ^ (inject_0 ? 1'b0 : inputs[8]);
                propagate_1 = table_1[inputs[7:4]];
                generate_1  = inject_1 ? 1'b0 : table_1[{2'b00, inputs[5:4]}];
                want_cout   = propagate_1 ? carry_0 : generate_1;
                want_s1     = propagate_1 ^ (inject_1 ? 1'b0 : carry_0);
                if ({sum_0[number], sum_1[number], carry_out[number]} !== {want_s0, want_s1, want_cout}) begin
                    $display("tb_ccu2c: cell %0d CIN D1..A1 D0..A0 %b gave S0 S1 COUT %b, expected %b", number, inputs,
                             {sum_0[number], sum_1[number], carry_out[number]}, {want_s0, want_s1, want_cout});
                    errors = errors + 1;
                end
            end
        end

        if (errors == 0) $display("tb_ccu2c: %0d input patterns on %0d cells matched", 512, CELLS);
        if (errors == 0) $display("tb_ccu2c: PASS");
        else $display("tb_ccu2c: FAIL with %0d errors", errors);
        $finish;
    end
endmodule
