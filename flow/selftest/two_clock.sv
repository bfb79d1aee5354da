// Two-clock flow test design

module two_clock #(
    parameter bit LONG_PATH = 1'b0
) (
    input  wire       osc_25m,
    input  wire       adc_clk,
    input  wire [7:0] din,
    output reg  [7:0] dout,
    output reg  [7:0] dout_adc
);
    wire clk_pool;
    wire clk_ctl;
    wire lock;

    // 25 MHz in, 625 MHz VCO, 125 MHz and 62.5 MHz out
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "62.5" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(5), .CLKOS_DIV(10),
        .CLKOP_ENABLE("ENABLED"), .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(4), .CLKOS_CPHASE(9), .FEEDBK_PATH("CLKOP")
    ) pll (
        .CLKI(osc_25m), .CLKFB(clk_pool), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_pool), .CLKOS(clk_ctl), .CLKOS2(), .CLKOS3(), .LOCK(lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    reg [7:0] a_ctl, b_pool, c_ctl, d_adc;

    always_ff @(posedge clk_ctl) a_ctl <= din;

    // Make the ctl to pool path long on request, to exceed the crossing budget
    generate
        if (LONG_PATH) begin : long_path
            always_ff @(posedge clk_pool) b_pool <= 8'(({a_ctl, a_ctl, a_ctl} * {a_ctl, c_ctl, a_ctl}) >> 16);
        end else begin : short_path
            always_ff @(posedge clk_pool) b_pool <= a_ctl + 8'd3;
        end
    endgenerate

    always_ff @(posedge clk_ctl) c_ctl <= b_pool ^ 8'h5a;
    always_ff @(posedge clk_ctl) dout <= c_ctl;
    always_ff @(posedge adc_clk) d_adc <= din;

    // Sample a ctl toggle on every rising pool edge, as pool_phase does
    reg toggle_ctl, toggle_at_pool;

    always_ff @(posedge clk_ctl) toggle_ctl <= !toggle_ctl;
    always_ff @(posedge clk_pool) toggle_at_pool <= toggle_ctl;
    always_ff @(posedge clk_pool) dout_adc <= d_adc ^ {7'd0, toggle_at_pool};
endmodule

module two_clock_long (
    input  wire       osc_25m,
    input  wire       adc_clk,
    input  wire [7:0] din,
    output wire [7:0] dout,
    output wire [7:0] dout_adc
);
    two_clock #(.LONG_PATH(1'b1)) core (.*);
endmodule
