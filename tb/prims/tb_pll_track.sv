// Receive PLL tracking testbench

`timescale 1ps / 1ps

module tb_pll_track;
    reg  rxc = 1'b0;
    wire clk_rx, lock;
    integer errors = 0;

    // The receive PLL of clock_reset
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0), .CLKOS_ENABLE("DISABLED"),
        .CLKOS2_ENABLE("DISABLED"), .CLKOS3_ENABLE("DISABLED")
    ) pll (
        .CLKI(rxc), .CLKFB(clk_rx), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_rx), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // Input clock at a period in ps, edges on absolute times as the PHY model sets them
    real    period = 8000.0;
    bit     running = 1'b1;
    real    edge_time = 8000.0;

    task automatic wait_until(input real target);
        if (target > $realtime)
            #(target - $realtime);
    endtask

    initial forever begin
        if (!running) begin
            wait (running);
            edge_time = $realtime + period;
        end
        wait_until(edge_time);
        rxc = 1'b1;
        wait_until(edge_time + period / 2.0);
        rxc = 1'b0;
        edge_time = edge_time + period;
    end

    // Compare every output edge with the input edge of the same time step
    bit      checking = 1'b0;
    realtime input_rise = 0;
    realtime input_fall = 0;
    integer  compared = 0;
    integer  output_edges = 0;

    always @(posedge rxc) input_rise = $realtime;
    always @(negedge rxc) input_fall = $realtime;

    // Each check waits 2 ns, so that the input edge nearest the output edge has come
    always @(clk_rx) begin
        realtime output_edge;
        realtime input_edge;
        output_edge = $realtime;
        output_edges = output_edges + 1;
        #2000;
        input_edge = clk_rx ? input_rise : input_fall;
        if (checking) begin
            if (output_edge - input_edge > 2 || output_edge - input_edge < -2) begin
                if (errors < 10)
                    $display("tb_pll_track: %s edge at %0t ps is %0.0f ps from the input edge",
                             clk_rx ? "rising" : "falling", output_edge, output_edge - input_edge);
                errors = errors + 1;
            end
            compared = compared + 1;
        end
    end

    task automatic expect_lock(input bit level, input string when);
        if (lock !== level) begin
            $display("tb_pll_track: LOCK is %b %s", lock, when);
            errors = errors + 1;
        end
    endtask

    task automatic track(input real ppm, input integer cycles);
        period = 8000.0 * (1.0 - ppm * 1.0e-6);
        repeat (2) @(posedge rxc);
        #3000;
        checking = 1'b1;
        repeat (cycles) @(posedge rxc);
        #3000;
        checking = 1'b0;
        $display("tb_pll_track: %0.0f ppm, %0d cycles followed, %0d edges off so far", ppm, cycles, errors);
    endtask

    initial begin
        // Lock on 125 MHz
        repeat (20) @(posedge rxc);
        #3000;
        expect_lock(1'b1, "after 20 input cycles at 125 MHz");

        // Follow an offset, then a step to another offset
        @(posedge rxc) #3000;
        track(30.0, 20000);
        track(-250.0, 20000);
        expect_lock(1'b1, "after the frequency step");

        // Stop the input for 1 us, then relock and follow again
        @(negedge rxc) running = 1'b0;
        #1000000;
        running = 1'b1;
        @(posedge rxc) #3000;
        expect_lock(1'b0, "on the first edge after a 1 us stop");
        repeat (20) @(posedge rxc);
        #3000;
        expect_lock(1'b1, "20 input cycles after the stop");
        @(posedge rxc) #3000;
        track(-250.0, 2000);

        // A 25 MHz input (100 Mb/s) puts the VCO at 150 MHz, out of range
        @(negedge rxc) running = 1'b0;
        #1000000;
        period = 40000.0;
        running = 1'b1;
        repeat (2) @(posedge rxc);
        output_edges = 0;
        repeat (200) @(posedge rxc);
        expect_lock(1'b0, "with a 25 MHz input");
        if (output_edges != 0) begin
            $display("tb_pll_track: CLKOP toggled %0d times with a 25 MHz input", output_edges);
            errors = errors + 1;
        end

        $display("tb_pll_track: %0d output edges compared", compared);
        if (errors == 0) $display("tb_pll_track: PASS");
        else $display("tb_pll_track: FAIL with %0d errors", errors);
        $finish;
    end
endmodule
