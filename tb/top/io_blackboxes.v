// Cells missing from the ECP5 blackbox library

(* blackbox *)
module BB (
    input  I,
    input  T,
    output O,
    inout  B
);
endmodule

// Slice wide-function multiplexers of the engine's lane readout
(* blackbox *)
module PFUMX (
    input  ALUT,
    input  BLUT,
    input  C0,
    output Z
);
endmodule

(* blackbox *)
module L6MUX21 (
    input  D0,
    input  D1,
    input  SD,
    output Z
);
endmodule
