// Serial restoring divider

module serial_divider #(
    parameter int DIVIDEND_BITS = 64,
    parameter int DIVISOR_BITS  = 38
) (
    input  logic                     clk,
    input  logic                     rst,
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
  // The remainder stays below the divisor, so one extra bit holds the shift.
  assign shifted = {remainder, quotient[DIVIDEND_BITS-1]};
  assign trial   = shifted - {1'b0, held_divisor};

  always_ff @(posedge clk)
    if (rst) begin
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
        if (remaining == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

endmodule
