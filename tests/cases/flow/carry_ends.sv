// Carry chain end cases

module carry_ends (
    input  logic               clk,
    input  logic               load,
    input  logic signed [13:0] sample,
    input  logic        [11:0] left,
    input  logic        [11:0] right,
    output logic signed [25:0] total,
    output logic        [12:0] sum,
    output logic        [11:0] difference,
    output logic               less,
    output logic        [9:0]  count
);

  // Accumulate a signed sample
  always_ff @(posedge clk)
    if (load)
      total <= '0;
    else
      total <= total + 26'(sample);

  // Add, subtract and compare
  always_ff @(posedge clk) begin
    sum        <= left + right;
    difference <= left - right;
    less       <= left < right;
  end

  // Count down
  always_ff @(posedge clk)
    if (load)
      count <= 10'd1000;
    else
      count <= count - 10'd1;

endmodule
