// EHXPLLL feedback testbench

`timescale 1ps / 1ps

module tb_pll_no_feedback;
    reg osc = 1'b0;
    integer errors = 0;

    // 25 MHz oscillator
    always #20000 osc = ~osc;

    // Five copies of the pool PLL of clock_reset, which differ only in CLKFB
    localparam integer CASES = 5;
    wire [CASES-1:0] lock;
    wire [CASES-1:0] clkop;
    wire [CASES-1:0] clkos;
    wire [CASES-1:0] feedback;
    string names [CASES] = '{"CLKFB from CLKOP", "CLKFB unconnected", "CLKFB tied low",
                             "CLKFB from its own CLKOS", "CLKFB from the 25 MHz input"};

    assign feedback[0] = clkop[0];
    assign feedback[2] = 1'b0;
    assign feedback[3] = clkos[3];
    assign feedback[4] = osc;

    /* verilator lint_off PINCONNECTEMPTY */
    for (genvar index = 0; index < CASES; index++) begin : copy
        if (index == 1) begin : open_feedback
            EHXPLLL #(
                .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"),
                .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12),
                .CLKOS_CPHASE(5), .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
            ) pll (
                .CLKI(osc), .CLKFB(), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
                .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
                .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
                .CLKOP(clkop[index]), .CLKOS(clkos[index]), .CLKOS2(), .CLKOS3(), .LOCK(lock[index]),
                .INTLOCK(), .REFCLK(), .CLKINTFB()
            );
        end else begin : wired_feedback
            EHXPLLL #(
                .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"),
                .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12),
                .CLKOS_CPHASE(5), .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
            ) pll (
                .CLKI(osc), .CLKFB(feedback[index]), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
                .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
                .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
                .CLKOP(clkop[index]), .CLKOS(clkos[index]), .CLKOS2(), .CLKOS3(), .LOCK(lock[index]),
                .INTLOCK(), .REFCLK(), .CLKINTFB()
            );
        end
    end
    /* verilator lint_on PINCONNECTEMPTY */

    // Record every rise of LOCK
    integer  rises [CASES];
    realtime first_rise [CASES];

    initial
        for (int index = 0; index < CASES; index++) begin
            rises[index] = 0;
            first_rise[index] = 0;
        end

    always @(posedge lock[0]) begin if (rises[0] == 0) first_rise[0] = $realtime; rises[0] = rises[0] + 1; end
    always @(posedge lock[1]) begin if (rises[1] == 0) first_rise[1] = $realtime; rises[1] = rises[1] + 1; end
    always @(posedge lock[2]) begin if (rises[2] == 0) first_rise[2] = $realtime; rises[2] = rises[2] + 1; end
    always @(posedge lock[3]) begin if (rises[3] == 0) first_rise[3] = $realtime; rises[3] = rises[3] + 1; end
    always @(posedge lock[4]) begin if (rises[4] == 0) first_rise[4] = $realtime; rises[4] = rises[4] + 1; end

    // Count CLKOP edges of the closed loop, so that a clock that never runs cannot pass
    integer reference_edges = 0;

    always @(posedge clkop[0]) reference_edges = reference_edges + 1;

    initial begin
        // Run 400 input cycles, 25 times the lock time of the closed loop
        repeat (400) @(posedge osc);
        #3000;

        // The closed loop must lock and run at 125 MHz
        if (lock[0] !== 1'b1 || rises[0] != 1) begin
            $display("tb_pll_no_feedback: %s: LOCK is %b after 400 input cycles, %0d rises", names[0], lock[0],
                     rises[0]);
            errors = errors + 1;
        end else begin
            $display("tb_pll_no_feedback: %s: locked at %0.2f us", names[0], first_rise[0] / 1.0e6);
        end
        if (reference_edges < 1500) begin
            $display("tb_pll_no_feedback: %s: only %0d CLKOP edges", names[0], reference_edges);
            errors = errors + 1;
        end

        // Without the CLKOP feedback LOCK must never rise
        for (int index = 1; index < CASES; index++) begin
            if (rises[index] != 0 || lock[index] !== 1'b0) begin
                $display("tb_pll_no_feedback: %s: LOCK rose %0d times, first at %0.2f us, and is %b at the end",
                         names[index], rises[index], first_rise[index] / 1.0e6, lock[index]);
                errors = errors + 1;
            end else begin
                $display("tb_pll_no_feedback: %s: LOCK stayed low", names[index]);
            end
        end

        if (errors == 0) $display("tb_pll_no_feedback: PASS");
        else $display("tb_pll_no_feedback: FAIL with %0d errors", errors);
        $finish;
    end
endmodule
