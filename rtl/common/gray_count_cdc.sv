// Run count between unrelated clocks

module gray_count_cdc #(
    parameter int BITS = 4
) (
    input  logic            src_clk,
    input  logic            src_rst,
    input  logic            src_hit,
    input  logic            src_clear,

    input  logic            dst_clk,
    output logic [BITS-1:0] dst_step
);

  logic            in_run;
  logic [BITS-1:0] count;
  logic [BITS-1:0] count_next;
  logic [BITS-1:0] gray;
  logic [BITS-1:0] binary_at_dst;
  logic [BITS-1:0] binary_before;

  (* async_reg = "true" *) logic [BITS-1:0] gray_meta;
  (* async_reg = "true" *) logic [BITS-1:0] gray_at_dst;

  initial begin
    in_run        = 1'b0;
    count         = '0;
    gray          = '0;
    gray_meta     = '0;
    gray_at_dst   = '0;
    binary_before = '0;
    dst_step      = '0;
  end

  // Count each run once, from its first hit to the next clear
  // A run steps the count at most once in two source cycles, so one Gray
  // bit changes at a time and no step is missed at the slower destination.
  // The count has no reset, because a count that returned to zero would look
  // like steps on the other side.
  assign count_next = count + BITS'(src_hit && !in_run && !src_rst);

  always_ff @(posedge src_clk) begin
    count <= count_next;
    gray  <= count_next ^ (count_next >> 1);
  end

  always_ff @(posedge src_clk)
    if (src_rst || src_clear)
      in_run <= 1'b0;
    else if (src_hit)
      in_run <= 1'b1;

  // Take the Gray count through two flops
  always_ff @(posedge dst_clk) begin
    gray_meta   <= gray;
    gray_at_dst <= gray_meta;
  end

  always_comb begin
    binary_at_dst[BITS-1] = gray_at_dst[BITS-1];
    for (int position = BITS - 2; position >= 0; position--)
      binary_at_dst[position] = binary_at_dst[position + 1] ^ gray_at_dst[position];
  end

  // Show the steps since the last cycle
  always_ff @(posedge dst_clk) begin
    binary_before <= binary_at_dst;
    dst_step      <= binary_at_dst - binary_before;
  end

endmodule
