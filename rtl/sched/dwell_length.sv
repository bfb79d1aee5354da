// Dwell length from code phase and code rate

module dwell_length
  import corridor_pkg::*;
(
    input  logic        clk_ctl,
    input  logic        rst_ctl,

    input  logic        start,
    input  logic [10:0] half_chip,
    input  logic [31:0] code_phase,
    input  logic [31:0] code_rate,

    output logic        busy,
    output logic        done,
    output logic [12:0] samples,
    output logic [31:0] phase_after
);

  localparam logic [42:0] PERIOD = 43'(HALF_CHIPS) << 32;

  logic [42:0] distance;
  logic [12:0] distance_bits;
  logic [32:0] remainder;
  logic [31:0] rate;
  logic [12:0] quotient;
  logic [3:0]  step;
  logic        overflow;
  logic [32:0] shifted;
  logic [33:0] trial;

  // Subtract the half-chip and the phase as one word, since they do not overlap
  assign distance = PERIOD - {half_chip, code_phase};
  assign shifted  = {remainder[31:0], distance_bits[step]};
  assign trial    = {1'b0, shifted} - {2'b0, rate};

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy          <= 1'b1;
        rate          <= code_rate;
        remainder     <= {3'd0, distance[42:13]};
        distance_bits <= distance[12:0];
        quotient      <= '0;
        step          <= 4'd12;
        overflow      <= {3'd0, distance[42:13]} >= {1'b0, code_rate};
      end else if (busy) begin
        if (!trial[33]) begin
          remainder      <= trial[32:0];
          quotient[step] <= 1'b1;
        end else begin
          remainder <= shifted;
        end
        step <= step - 4'd1;
        if (step == 4'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

  // Round the quotient up to whole samples
  // A rate too low for a 13-bit length gives zero samples, which track_seq
  // refuses, so the dwell comes back lost instead of running too long.
  always_comb begin
    if (overflow) begin
      samples     = '0;
      phase_after = '0;
    end else if (remainder != '0) begin
      samples     = quotient + 13'd1;
      phase_after = rate - remainder[31:0];
    end else begin
      samples     = quotient;
      phase_after = '0;
    end
  end

endmodule
