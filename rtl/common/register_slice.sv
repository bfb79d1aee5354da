// Register slice

module register_slice #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // Hold one word aside when the output stalls, so that every port is a flip-flop
  // in_ready is a register of its own, low in reset, so that no word is taken
  // while the slice is in reset.
  always_ff @(posedge clk)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid   <= (in_valid && in_ready) || spare_valid;
      spare_valid <= 1'b0;
      in_ready    <= 1'b1;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
      in_ready    <= 1'b0;
    end

  // Data registers take no reset
  always_ff @(posedge clk) begin
    if (!out_valid || out_ready)
      out_data <= spare_valid ? spare_data : in_data;
    if (in_valid && in_ready)
      spare_data <= in_data;
  end

endmodule
