// Capture input primitives with a transport delay line

`timescale 1ps / 1ps

// Input DDR register, as in sim/prims/ecp5_prims.sv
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

// Input delay whose every edge is delayed on its own
// The shared model delays with an intra-assignment delay, which Verilator
// runs as a blocking wait, so it drops an edge that follows another by less
// than the delay. The sweep reaches 3.175 ns, longer than the shortest bit
// that a closed eye leaves, so this bench queues the edges instead.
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
    real    due [8];
    reg     level [8];
    integer queued = 0;
    integer sent = 0;

    always @(negedge LOADN or posedge MOVE) begin
        if (!LOADN)
            taps = DEL_VALUE;
        else if (!DIRECTION && taps < MAX_TAP)
            taps = taps + 1;
        else if (DIRECTION && taps > 0)
            taps = taps - 1;
    end

    assign CFLAG = DIRECTION ? (taps == 0) : (taps == MAX_TAP);

    // Queue each edge with its due time
    always @(A) begin
        due[queued % 8] = $realtime + real'(taps * TAP_PS);
        level[queued % 8] = A;
        queued = queued + 1;
    end

    // Apply the edges in order
    initial begin
        Z = 1'b0;
        forever begin
            wait (queued != sent);
            if (due[sent % 8] > $realtime)
                #(due[sent % 8] - $realtime);
            Z = level[sent % 8];
            sent = sent + 1;
        end
    end
endmodule
