// ECP5 primitive simulation models

`timescale 1ps / 1ps

// Bidirectional pad buffer, driving when T is low
module BB (
    input  wire I,
    input  wire T,
    output wire O,
    inout  wire B
);
    assign B = T ? 1'bz : I;
    assign O = B;
endmodule

module IB (
    input  wire I,
    output wire O
);
    assign O = I;
endmodule

module OB (
    input  wire I,
    output wire O
);
    assign O = I;
endmodule

// Tristate output buffer, driving when T is low
module OBZ (
    input  wire I,
    input  wire T,
    output wire O
);
    assign O = T ? 1'bz : I;
endmodule

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);
    assign CLKO = CLKI & CE;
endmodule

// Slice wide-function multiplexers and the carry chain cell. The Yosys cell
// library defines them as well, so the gate-level run, which reads that
// library, sets YOSYS_CELL_MODELS to leave these out.
`ifndef YOSYS_CELL_MODELS
// PFUMX passes ALUT when C0 is high
module PFUMX (
    input  wire ALUT,
    input  wire BLUT,
    input  wire C0,
    output wire Z
);
    assign Z = C0 ? ALUT : BLUT;
endmodule

module L6MUX21 (
    input  wire D0,
    input  wire D1,
    input  wire SD,
    output wire Z
);
    assign Z = SD ? D1 : D0;
endmodule

// Carry chain cell of two LUT4 halves. Each half's carry generate is its
// LUT4 read with C and D low. INJECT1 "YES" cuts the carry in from the sum
// and the generate from the carry out, as in the Yosys cell library.
module CCU2C (
    input  wire CIN,
    input  wire A0, B0, C0, D0, A1, B1, C1, D1,
    output wire S0, S1,
    output wire COUT
);
    parameter [15:0] INIT0 = 16'h0000;
    parameter [15:0] INIT1 = 16'h0000;
    parameter INJECT1_0 = "YES";
    parameter INJECT1_1 = "YES";

    // Read a table as a multiplexer tree and carry with an AND-OR, so that
    // unknown inputs resolve as in the library's gate-level model
    function lut4;
        input [15:0] table_bits;
        input index_a, index_b, index_c, index_d;
        reg [7:0] by_d;
        reg [3:0] by_c;
        reg [1:0] by_b;
        begin
            by_d = index_d ? table_bits[15:8] : table_bits[7:0];
            by_c = index_c ? by_d[7:4] : by_d[3:0];
            by_b = index_b ? by_c[3:2] : by_c[1:0];
            lut4 = index_a ? by_b[1] : by_b[0];
        end
    endfunction

    // Widen the settings to compare them, since "NO" is two bytes and "YES" three
    localparam [23:0] SETTING_0 = 24'(INJECT1_0);
    localparam [23:0] SETTING_1 = 24'(INJECT1_1);

    wire inject_0 = SETTING_0 == "YES";
    wire inject_1 = SETTING_1 == "YES";

    // Index the tables directly in two-state Verilator, which simulates the
    // engines at about twice the speed of the multiplexer tree
`ifdef VERILATOR
    wire propagate_0 = INIT0[{D0, C0, B0, A0}];
    wire generate_0  = INIT0[{2'b00, B0, A0}] & !inject_0;
    wire propagate_1 = INIT1[{D1, C1, B1, A1}];
    wire generate_1  = INIT1[{2'b00, B1, A1}] & !inject_1;
`else
    wire propagate_0 = lut4(INIT0, A0, B0, C0, D0);
    wire generate_0  = lut4(INIT0, A0, B0, 1'b0, 1'b0) & !inject_0;
    wire propagate_1 = lut4(INIT1, A1, B1, C1, D1);
    wire generate_1  = lut4(INIT1, A1, B1, 1'b0, 1'b0) & !inject_1;
`endif

    // First half
    wire carry_0     = (!propagate_0 & generate_0) | (propagate_0 & CIN);
    assign S0 = propagate_0 ^ (CIN & !inject_0);

    // Second half
    assign COUT = (!propagate_1 & generate_1) | (propagate_1 & carry_0);
    assign S1 = propagate_1 ^ (carry_0 & !inject_1);
endmodule
`endif

// Input DDR register: Q0 is the rising-edge sample and Q1 the falling-edge
// sample that follows it, both presented on the next rising SCLK edge.
module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);
    reg rise_sample;
    reg fall_sample;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            rise_sample <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0 <= rise_sample;
            Q1 <= fall_sample;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;
    end
endmodule

// Output DDR register: D0 is sent in the high phase and D1 in the low phase
// of the SCLK cycle that starts with the capturing edge.
module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);
    reg high_data;
    reg low_data;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            high_data <= 1'b0;
            low_data <= 1'b0;
        end else begin
            high_data <= D0;
            low_data <= D1;
        end
    end

    assign Q = SCLK ? high_data : low_data;
endmodule

// Input delay line with DEL_VALUE taps of TAP_PS each. LOADN low reloads
// DEL_VALUE, and each rising MOVE adds a tap (DIRECTION low) or removes one.
module DELAYF #(
    parameter string  DEL_MODE  = "USER_DEFINED",
    parameter integer DEL_VALUE = 0,
    parameter integer TAP_PS    = 25
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);
    localparam integer MAX_TAP = 127;

    integer taps = DEL_VALUE;

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            taps = DEL_VALUE;
        else if (!DIRECTION && taps < MAX_TAP)
            taps = taps + 1;
        else if (DIRECTION && taps > 0)
            taps = taps - 1;
    end

    assign CFLAG = DIRECTION ? (taps == 0) : (taps == MAX_TAP);

    always @(A) Z <= #(taps * TAP_PS) A;
endmodule

// PLL: measures the CLKI period, starts the outputs after LOCK_CYCLES steady
// input cycles when the VCO falls inside its 400 to 800 MHz range, and then
// drives each output at its divide ratio and phase. The outputs are realigned
// to the input once per alignment span, so they follow its phase and
// frequency, and they run on at the last period while the input is stopped.
// LOCK rises once CLKFB has followed FEEDBACK_EDGES rises of the output named
// by FEEDBK_PATH in a row, each within a quarter of that output's period. It
// falls half an output period after a rise that CLKFB misses, and at any
// other CLKFB rise. The outputs are not moved to cancel a feedback delay, so a
// feedback path longer than a quarter period keeps LOCK low where the device
// would lock.
module EHXPLLL #(
    parameter integer CLKI_DIV     = 1,
    parameter integer CLKFB_DIV    = 1,
    parameter integer CLKOP_DIV    = 8,
    parameter integer CLKOS_DIV    = 8,
    parameter integer CLKOS2_DIV   = 8,
    parameter integer CLKOS3_DIV   = 8,
    parameter string  CLKOP_ENABLE  = "ENABLED",
    parameter string  CLKOS_ENABLE  = "DISABLED",
    parameter string  CLKOS2_ENABLE = "DISABLED",
    parameter string  CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE  = 0,
    parameter integer CLKOS_CPHASE  = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE  = 0,
    parameter integer CLKOS_FPHASE  = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter string  FEEDBK_PATH   = "CLKOP",
    parameter string  CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter string  CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter string  OUTDIVIDER_MUXA = "DIVA",
    parameter string  OUTDIVIDER_MUXB = "DIVB",
    parameter string  OUTDIVIDER_MUXC = "DIVC",
    parameter string  OUTDIVIDER_MUXD = "DIVD",
    parameter string  PLLRST_ENA    = "DISABLED",
    parameter string  INTFB_WAKE    = "DISABLED",
    parameter string  STDBY_ENABLE  = "DISABLED",
    parameter string  DPHASE_SOURCE = "DISABLED",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer LOCK_CYCLES   = 16
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output wire LOCK,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);
    localparam real VCO_MIN_PS = 1250.0;
    localparam real VCO_MAX_PS = 2500.0;
    localparam integer FEEDBACK_EDGES = 3;

    realtime last_edge = 0;
    realtime input_period = 0;
    realtime vco_period = 0;
    integer stable_edges = 0;
    integer feedback_div = CLKOP_DIV;

    reg running = 1'b0;

    // Feedback: rises of the feedback output, the last of them that CLKFB
    // followed, rises missed, and the run of followed rises since the last miss
    integer  feedback_select = 0;
    realtime feedback_rise = 0;
    integer  feedback_serial = 0;
    integer  matched_serial = 0;
    integer  feedback_misses = 0;
    integer  run_misses = 0;
    integer  feedback_run = 0;

    assign LOCK = running && feedback_run >= FEEDBACK_EDGES && run_misses == feedback_misses;

    // Alignment: every align_edges input edges, the shortest span in which
    // every enabled output completes whole cycles
    integer  align_edges = 1;
    integer  edges_since_align = 0;
    integer  align_serial = 0;
    realtime align_time = 0;
    realtime align_span = 0;

    // Pick the divide ratio of the output that closes the loop. Icarus 13
    // aborts when it folds a comparison of string parameters of different
    // lengths, so the strings are compared through variables.
    string feedback_path = FEEDBK_PATH;
    string enables [4] = '{CLKOP_ENABLE, CLKOS_ENABLE, CLKOS2_ENABLE, CLKOS3_ENABLE};
    integer dividers [4] = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};

    function automatic integer gcd(input integer a, input integer b);
        integer rest;
        while (b != 0) begin
            rest = a % b;
            a = b;
            b = rest;
        end
        return a;
    endfunction

    // VCO cycles in one cycle of the phase detector
    function automatic integer vco_per_compare();
        return CLKFB_DIV * feedback_div;
    endfunction

    initial begin
        integer compares;
        integer needed;
        if (feedback_path == "CLKOS") begin
            feedback_div = CLKOS_DIV;
            feedback_select = 1;
        end else if (feedback_path == "CLKOS2") begin
            feedback_div = CLKOS2_DIV;
            feedback_select = 2;
        end else if (feedback_path == "CLKOS3") begin
            feedback_div = CLKOS3_DIV;
            feedback_select = 3;
        end

        compares = 1;
        for (int output_index = 0; output_index < 4; output_index++)
            if (enables[output_index] == "ENABLED") begin
                needed = dividers[output_index] / gcd(dividers[output_index], vco_per_compare());
                compares = compares * needed / gcd(compares, needed);
            end
        align_edges = compares * CLKI_DIV;
    end

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP = 1'b0;
        CLKOS = 1'b0;
        CLKOS2 = 1'b0;
        CLKOS3 = 1'b0;
    end

    // Start an alignment span on this input edge
    task automatic align(input realtime vco);
        vco_period = vco;
        align_span = vco * vco_per_compare() * align_edges / CLKI_DIV;
        align_time = $realtime;
        align_serial = align_serial + 1;
        edges_since_align = 0;
    endtask

    // Measure the input period, start the outputs once it is steady, and align them
    always @(posedge CLKI or posedge RST) begin
        realtime vco;
        if (RST) begin
            stable_edges <= 0;
            running <= 1'b0;
        end else begin
            if (last_edge > 0 && input_period > 0 &&
                ($realtime - last_edge > 1.01 * input_period || $realtime - last_edge < 0.99 * input_period)) begin
                stable_edges <= 0;
                running <= 1'b0;
            end else if (stable_edges < LOCK_CYCLES) begin
                stable_edges <= stable_edges + 1;
            end else if (!running) begin
                vco = input_period * CLKI_DIV / vco_per_compare();
                if (vco >= VCO_MIN_PS && vco <= VCO_MAX_PS) begin
                    align(vco);
                    running <= 1'b1;
                end
            end else begin
                edges_since_align = edges_since_align + 1;
                if (edges_since_align == align_edges)
                    align(($realtime - align_time) * CLKI_DIV / (vco_per_compare() * align_edges));
            end
            if (last_edge > 0)
                input_period = $realtime - last_edge;
            last_edge = $realtime;
        end
    end

    task automatic wait_until(input realtime target);
        if (target > $realtime)
            #(target - $realtime);
    endtask

    // Run one output: the phase offset counts VCO cycles beyond DIV-1, plus eighths
    task automatic drive_output(input integer divider, input integer coarse, input integer fine,
                                input integer select);
        realtime offset;
        realtime cycle;
        realtime base;
        realtime rise;
        integer  seen;
        integer  cycles;
        forever begin
            wait (running === 1'b1);
            seen = align_serial;
            base = align_time;
            while (running === 1'b1) begin
                cycle = divider * vco_period;
                offset = ((coarse - (divider - 1)) + fine / 8.0) * vco_period;
                if (offset < 0)
                    offset = offset + cycle;
                cycles = align_edges / CLKI_DIV * vco_per_compare() / divider;
                for (int k = 0; k < cycles && running === 1'b1; k++) begin
                    rise = base + offset + k * cycle;
                    wait_until(rise);
                    if (select == feedback_select) begin
                        feedback_rise = $realtime;
                        feedback_serial = feedback_serial + 1;
                    end
                    set_output(select, 1'b1);
                    wait_until(rise + cycle / 2.0);
                    set_output(select, 1'b0);

                    // Count a feedback rise that CLKFB did not follow
                    if (select == feedback_select && matched_serial != feedback_serial)
                        feedback_misses = feedback_misses + 1;
                end

                // Move to the input edge that starts the next span, or run on by one span
                base = base + align_span;
                if (align_serial != seen) begin
                    seen = align_serial;
                    base = align_time + align_span * $floor((base - align_time) / align_span + 0.5);
                end
            end

            // Start a new run of followed rises after every stop
            if (select == feedback_select)
                feedback_misses = feedback_misses + 1;
        end
    endtask

    // Compare each CLKFB rise with the last rise of the feedback output
    // A rise of CLKFB with no output rise to follow, or one too late, ends the run.
    always @(posedge CLKFB) begin
        if (running === 1'b1 && matched_serial != feedback_serial
            && $realtime - feedback_rise <= feedback_div * vco_period / 4.0) begin
            if (run_misses != feedback_misses) begin
                run_misses = feedback_misses;
                feedback_run = 0;
            end
            matched_serial = feedback_serial;
            feedback_run = feedback_run + 1;
        end else begin
            feedback_run = 0;
        end
    end

    task automatic set_output(input integer select, input logic level);
        case (select)
            0: CLKOP = level;
            1: CLKOS = level;
            2: CLKOS2 = level;
            default: CLKOS3 = level;
        endcase
    endtask

    initial if (enables[0] == "ENABLED") drive_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
    initial if (enables[1] == "ENABLED") drive_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
    initial if (enables[2] == "ENABLED") drive_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
    initial if (enables[3] == "ENABLED") drive_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);
endmodule
