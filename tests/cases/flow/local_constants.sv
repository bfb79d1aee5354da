// Constant pin cases

module local_constants (
    input  logic               clk,
    input  logic               clear,
    input  logic               write,
    input  logic [2:0]         write_address,
    input  logic [2:0]         read_address,
    input  logic [7:0]         write_data,
    input  logic signed [15:0] left,
    input  logic signed [15:0] right,
    input  logic               overflow,
    output logic [7:0]         read_data,
    output logic [3:0]         delayed,
    output logic signed [31:0] product,
    output logic [35:0]        registered_product,
    output logic               overflow_seen
);

  // Eight-word memory, upper address bit tied low
  logic [7:0] memory [8];

  always_ff @(posedge clk)
    if (write)
      memory[write_address] <= write_data;

  assign read_data = memory[read_address];

  // Four-word delay line, written every cycle
  logic [3:0] line [4];
  logic [1:0] pointer = '0;

  always_ff @(posedge clk) begin
    line[pointer] <= write_data[3:0];
    pointer       <= pointer + 2'd1;
  end

  assign delayed = line[pointer];

  // Signed multiply and the registered primitive
  always_ff @(posedge clk)
    product <= left * right;

  registered_multiplier multiplier (
      .clk      (clk),
      .signed_a (1'b1),
      .signed_b (1'b0),
      .a        ({2'b00, left}),
      .b        ({2'b00, right}),
      .p        (registered_product)
  );

  // Sticky flag with a constant data input
  always_ff @(posedge clk)
    if (clear)
      overflow_seen <= 1'b0;
    else if (overflow)
      overflow_seen <= 1'b1;

endmodule
