// PLL feedback testbench

`timescale 1ps / 1ps

module tb_pll_feedback;
    reg osc = 1'b0;
    reg rxc = 1'b0;
    reg foreign = 1'b0;
    integer errors = 0;

    // 25 MHz oscillator, 125 MHz receive clock and an unrelated 100 MHz clock
    always #20000 osc = ~osc;
    always #4000 rxc = ~rxc;
    initial begin
        #1300;
        forever #5000 foreign = ~foreign;
    end

    // The oscillator PLL of clock_reset, fed back from CLKOP, from nothing, from
    // CLKOS and from CLKOS2, which runs at the rate of CLKOP a third of a period
    // (2.67 ns) later
    wire pool_right, ctl_right, lock_right;
    wire pool_open, ctl_open, lock_open;
    wire pool_other, ctl_other, lock_other;
    wire pool_shifted, sram_shifted, lock_shifted;
    wire pool_foreign, lock_foreign;

    /* verilator lint_off PINCONNECTEMPTY */
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),
        .CLKOP_CPHASE(5), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(5)
    ) pll_right (
        .CLKI(osc), .CLKFB(pool_right), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pool_right), .CLKOS(ctl_right), .CLKOS2(), .CLKOS3(), .LOCK(lock_right),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),
        .CLKOP_CPHASE(5), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(5)
    ) pll_open (
        .CLKI(osc), .CLKFB(), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pool_open), .CLKOS(ctl_open), .CLKOS2(), .CLKOS3(), .LOCK(lock_open),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),
        .CLKOP_CPHASE(5), .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(5)
    ) pll_other (
        .CLKI(osc), .CLKFB(ctl_other), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pool_other), .CLKOS(ctl_other), .CLKOS2(), .CLKOS3(), .LOCK(lock_other),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),
        .CLKOP_CPHASE(5), .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(7)
    ) pll_shifted (
        .CLKI(osc), .CLKFB(sram_shifted), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b1), .ENCLKOS3(1'b0),
        .CLKOP(pool_shifted), .CLKOS(), .CLKOS2(sram_shifted), .CLKOS3(), .LOCK(lock_shifted),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // The receive PLL fed back from an unrelated clock
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),
        .CLKOP_CPHASE(5)
    ) pll_foreign (
        .CLKI(rxc), .CLKFB(foreign), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pool_foreign), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_foreign),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // The receive PLL fed back through a 1 ns buffer that the bench can open
    wire clk_rx, lock_rx;
    wire clk_rx_late;
    reg  feedback_on = 1'b1;

    assign #1000 clk_rx_late = clk_rx;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6),
        .CLKOP_CPHASE(5)
    ) pll_rx (
        .CLKI(rxc), .CLKFB(clk_rx_late && feedback_on), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .RST(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_rx), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock_rx),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Count every rise of LOCK and of the outputs of the PLLs that must not lock
    integer locks_open = 0, locks_other = 0, locks_shifted = 0, locks_foreign = 0;
    integer edges_open = 0, edges_other = 0, edges_shifted = 0, edges_foreign = 0;

    always @(posedge lock_open) locks_open = locks_open + 1;
    always @(posedge lock_other) locks_other = locks_other + 1;
    always @(posedge lock_shifted) locks_shifted = locks_shifted + 1;
    always @(posedge lock_foreign) locks_foreign = locks_foreign + 1;
    always @(posedge pool_open) edges_open = edges_open + 1;
    always @(posedge pool_other) edges_other = edges_other + 1;
    always @(posedge pool_shifted) edges_shifted = edges_shifted + 1;
    always @(posedge pool_foreign) edges_foreign = edges_foreign + 1;

    task automatic expect_lock(input string name, input logic got, input logic want, input string when);
        if (got !== want) begin
            $display("tb_pll_feedback: %s LOCK is %b %s, expected %b", name, got, when, want);
            errors = errors + 1;
        end
    endtask

    task automatic expect_none(input string name, input integer locks, input integer edges);
        $display("tb_pll_feedback: %s rose LOCK %0d times over %0d output edges", name, locks, edges);
        if (locks != 0) begin
            $display("tb_pll_feedback: %s locked without its feedback", name);
            errors = errors + 1;
        end
        if (edges < 500) begin
            $display("tb_pll_feedback: %s outputs ran for only %0d edges", name, edges);
            errors = errors + 1;
        end
    endtask

    initial begin
        // Lock from the right feedback within 20 oscillator cycles
        #(20 * 40000);
        expect_lock("CLKOP feedback", lock_right, 1'b1, "after 20 oscillator cycles");
        expect_lock("1 ns feedback", lock_rx, 1'b1, "after 100 receive clock cycles");

        // Open the receive feedback, which must drop LOCK within 1.5 output periods
        @(posedge clk_rx) #2500;
        feedback_on = 1'b0;
        #12500;
        expect_lock("1 ns feedback", lock_rx, 1'b0, "12.5 ns after the feedback was opened");
        #200000;
        expect_lock("1 ns feedback", lock_rx, 1'b0, "200 ns after the feedback was opened");

        // Close it again, which must relock within five output periods
        feedback_on = 1'b1;
        #40000;
        expect_lock("1 ns feedback", lock_rx, 1'b1, "40 ns after the feedback was closed");
        $display("tb_pll_feedback: receive PLL feedback opened for 212.5 ns and closed again");

        // Run on, then count the locks of the wrongly fed PLLs
        #(200 * 40000);
        expect_lock("CLKOP feedback", lock_right, 1'b1, "at the end");
        expect_lock("1 ns feedback", lock_rx, 1'b1, "at the end");
        expect_none("open CLKFB", locks_open, edges_open);
        expect_none("CLKFB on CLKOS", locks_other, edges_other);
        expect_none("CLKFB on CLKOS2", locks_shifted, edges_shifted);
        expect_none("CLKFB on a 100 MHz clock", locks_foreign, edges_foreign);

        if (errors == 0) $display("tb_pll_feedback: PASS");
        else $display("tb_pll_feedback: FAIL with %0d wrong results", errors);
        $finish;
    end
endmodule
