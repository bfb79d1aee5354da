// Serial divider with remainder

module handoff_divider #(
    parameter int DIVIDEND_BITS = 68,
    parameter int DIVISOR_BITS  = 37
) (
    input  logic                     clk_ctl,
    input  logic                     rst_ctl,

    input  logic                     start,
    input  logic [DIVIDEND_BITS-1:0] dividend,
    input  logic [DIVISOR_BITS-1:0]  divisor,

    output logic                     busy,
    output logic                     done,
    output logic [DIVIDEND_BITS-1:0] quotient,
    output logic [DIVISOR_BITS-1:0]  remainder
);

  localparam int COUNT_BITS = $clog2(DIVIDEND_BITS + 1);

  logic [DIVISOR_BITS-1:0] held_divisor;
  logic [DIVISOR_BITS:0]   shifted;
  logic [DIVISOR_BITS:0]   trial;
  logic [COUNT_BITS-1:0]   remaining;

  // Bring in the next dividend bit and try the subtraction
  assign shifted = {remainder, quotient[DIVIDEND_BITS-1]};
  assign trial   = shifted - {1'b0, held_divisor};

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      remaining <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy         <= 1'b1;
        remaining    <= COUNT_BITS'(DIVIDEND_BITS);
        quotient     <= dividend;
        remainder    <= '0;
        held_divisor <= divisor;
      end else if (busy) begin
        if (trial[DIVISOR_BITS]) begin
          remainder <= shifted[DIVISOR_BITS-1:0];
          quotient  <= {quotient[DIVIDEND_BITS-2:0], 1'b0};
        end else begin
          remainder <= trial[DIVISOR_BITS-1:0];
          quotient  <= {quotient[DIVIDEND_BITS-2:0], 1'b1};
        end
        remaining <= remaining - 1'b1;
        if (remaining == COUNT_BITS'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

endmodule
