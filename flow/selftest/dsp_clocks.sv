// Two-clock multiplier test design

module dsp_clocks (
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

    reg  [7:0]  pool_in, adc_in;
    wire [35:0] pool_product, adc_product;

    always_ff @(posedge clk_pool) pool_in <= din;
    always_ff @(posedge adc_clk) adc_in <= din;

    // One multiplier on each clock, placed by the test into one DSP block or two
    registered_multiplier pool_multiplier (
        .clk(clk_pool), .signed_a(1'b0), .signed_b(1'b0),
        .a({pool_in, pool_in, 2'b01}), .b({2'b10, pool_in, pool_in}), .p(pool_product)
    );
    registered_multiplier adc_multiplier (
        .clk(adc_clk), .signed_a(1'b0), .signed_b(1'b0),
        .a({adc_in, adc_in, 2'b01}), .b({2'b10, adc_in, adc_in}), .p(adc_product)
    );

    // Keep one adder, because the netlist step expects a carry chain
    reg [7:0] sum;

    always_ff @(posedge clk_pool) sum <= sum + din;
    always_ff @(posedge clk_pool) dout <= pool_product[27:20] ^ sum;
    always_ff @(posedge adc_clk) dout_adc <= adc_product[27:20];
endmodule
