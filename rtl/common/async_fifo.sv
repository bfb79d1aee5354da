// Dual-clock FIFO

module async_fifo #(
    parameter int WIDTH      = 64,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_rst,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  logic wr_side_rst;
  logic rd_side_rst;

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;

  (* async_reg = "true" *) logic [POINTER_BITS-1:0] rd_gray_meta;
  (* async_reg = "true" *) logic [POINTER_BITS-1:0] rd_gray_at_wr;
  (* async_reg = "true" *) logic [POINTER_BITS-1:0] wr_gray_meta;
  (* async_reg = "true" *) logic [POINTER_BITS-1:0] wr_gray_at_rd;

  logic                    holding;
  logic                    push;
  logic                    fetch;
  logic                    full;
  logic                    empty;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] rd_binary_next;

  // Reset both sides as one unit
  paired_reset reset_pair (
      .clk_a      (wr_clk),
      .rst_a      (wr_rst),
      .joint_rst_a(wr_side_rst),
      .clk_b      (rd_clk),
      .rst_b      (rd_rst),
      .joint_rst_b(rd_side_rst)
  );

  // Storage
  // Keep the words in block RAM, which needs no collision logic between two
  // clocks and leaves the distributed RAM write ports to other units
  simple_dual_port_ram #(
      .WIDTH     (WIDTH),
      .DEPTH_LOG2(DEPTH_LOG2),
      .RAM_STYLE ("block")
  ) storage (
      .wr_clk (wr_clk),
      .wr_en  (push),
      .wr_addr(wr_binary[DEPTH_LOG2-1:0]),
      .wr_data(wr_data),
      .rd_clk (rd_clk),
      .rd_en  (fetch),
      .rd_addr(rd_binary[DEPTH_LOG2-1:0]),
      .rd_data(rd_data)
  );

  // Write side
  assign full = wr_gray == {~rd_gray_at_wr[POINTER_BITS-1 -: 2], rd_gray_at_wr[POINTER_BITS-3:0]};
  assign wr_ready = !wr_side_rst && !full;
  assign push = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + POINTER_BITS'(push);

  always_ff @(posedge wr_clk)
    if (wr_side_rst) begin
      wr_binary     <= '0;
      wr_gray       <= '0;
      rd_gray_meta  <= '0;
      rd_gray_at_wr <= '0;
    end else begin
      wr_binary     <= wr_binary_next;
      wr_gray       <= wr_binary_next ^ (wr_binary_next >> 1);
      rd_gray_meta  <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end

  // Read side, first word shown ahead
  assign empty = rd_gray == wr_gray_at_rd;
  assign fetch = !rd_side_rst && !empty && (!holding || rd_ready);
  assign rd_valid = holding && !rd_side_rst;
  assign rd_binary_next = rd_binary + POINTER_BITS'(fetch);

  always_ff @(posedge rd_clk)
    if (rd_side_rst) begin
      rd_binary     <= '0;
      rd_gray       <= '0;
      wr_gray_meta  <= '0;
      wr_gray_at_rd <= '0;
      holding       <= 1'b0;
    end else begin
      rd_binary     <= rd_binary_next;
      rd_gray       <= rd_binary_next ^ (rd_binary_next >> 1);
      wr_gray_meta  <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
      if (fetch)
        holding <= 1'b1;
      else if (rd_ready)
        holding <= 1'b0;
    end

endmodule
