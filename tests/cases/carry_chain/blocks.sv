// Carry chain blocks against the expressions they replace

// psi load and advance
module psi_load_proof (
    input  logic        take,
    input  logic [32:0] psi_next,
    input  logic [32:0] code_rate,
    input  logic [32:0] psi_first,
    output logic        same
);
  logic [32:0] chain;

  carry_fold #(.WIDTH(33), .FORM("load")) block (
      .control (take), .augend (psi_next), .addend (code_rate), .load (psi_first), .sum (chain));

  assign same = chain == (take ? psi_first : psi_next + code_rate);
endmodule

// Lane energy cleared on the first dump
module energy_clear_proof (
    input  logic        first,
    input  logic [39:0] energy,
    input  logic [39:0] power,
    output logic        same
);
  logic [39:0] chain;

  carry_fold #(.WIDTH(40), .FORM("clear")) block (
      .control (first), .augend (energy), .addend (power), .load ('0), .sum (chain));

  assign same = chain == (first ? 40'd0 : energy) + power;
endmodule

// R2 first sample, in the form of the extra low bit that it replaces
module first_sample_proof (
    input  logic        minus,
    input  logic [25:0] part,
    input  logic [25:0] first,
    output logic        same
);
  logic [25:0] chain;
  logic [26:0] total;

  carry_fold #(.WIDTH(26), .FORM("negate")) block (
      .control (minus), .augend (part), .addend (first), .load ('0), .sum (chain));

  assign total = {part, 1'b1} + {first ^ {26{minus}}, minus};
  assign same  = chain == total[26:1];
endmodule

// Peak compare
module peak_compare_proof (
    input  logic [39:0] energy,
    input  logic [39:0] peak,
    output logic        same
);
  logic chain;

  carry_compare #(.WIDTH(40)) block (.left (energy), .right (peak), .greater (chain));

  assign same = chain == (energy > peak);
endmodule

// Lane readout
module readout_proof (
    input  logic [15:0][24:0] lanes,
    input  logic [3:0]        select,
    input  logic              enable,
    output logic              same
);
  logic [24:0] chain;

  lane_mux #(.WIDTH(25)) block (.lanes, .select, .enable, .picked (chain));

  assign same = chain == (enable ? lanes[select] : 25'd0);
endmodule
