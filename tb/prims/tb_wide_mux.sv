// PFUMX and L6MUX21 testbench

`timescale 1ps / 1ps

module tb_wide_mux;
    reg  [2:0] inputs;
    wire       pfumx_z;
    wire       l6mux_z;
    integer    errors = 0;
    integer    index;

    // Expected outputs by input index, PFUMX {C0, ALUT, BLUT} and L6MUX21 {SD, D1, D0}
    localparam [7:0] PFUMX_TABLE = 8'b1100_1010;
    localparam [7:0] L6MUX_TABLE = 8'b1100_1010;

    PFUMX f5 (.ALUT(inputs[1]), .BLUT(inputs[0]), .C0(inputs[2]), .Z(pfumx_z));
    L6MUX21 f6 (.D0(inputs[0]), .D1(inputs[1]), .SD(inputs[2]), .Z(l6mux_z));

    initial begin
        for (index = 0; index < 8; index = index + 1) begin
            inputs = index[2:0];
            #10;
            if (pfumx_z !== PFUMX_TABLE[index]) begin
                $display("tb_wide_mux: PFUMX C0 ALUT BLUT %b gave %b, expected %b", inputs, pfumx_z,
                         PFUMX_TABLE[index]);
                errors = errors + 1;
            end
            if (l6mux_z !== L6MUX_TABLE[index]) begin
                $display("tb_wide_mux: L6MUX21 SD D1 D0 %b gave %b, expected %b", inputs, l6mux_z,
                         L6MUX_TABLE[index]);
                errors = errors + 1;
            end
        end
        if (errors == 0) $display("tb_wide_mux: PASS");
        else $display("tb_wide_mux: FAIL with %0d errors", errors);
        $finish;
    end
endmodule
