// Buffer RAM without collision logic

module net_ram #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 9,
    // Read by synthesis only, as the memory's ram_style
    /* verilator lint_off UNUSEDPARAM */
    parameter string RAM_STYLE = "auto"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                  clk,
    input  logic                  wr_en,
    input  logic [DEPTH_LOG2-1:0] wr_addr,
    input  logic [WIDTH-1:0]      wr_data,
    input  logic                  rd_en,
    input  logic [DEPTH_LOG2-1:0] rd_addr,
    output logic [WIDTH-1:0]      rd_data
);

  // Leave a same-address read and write undefined
  // Every user reads only words written in an earlier cycle, so the
  // forwarding logic that synthesis would add after the EBR output is
  // dropped. That logic sits on the slowest path of each buffer.
  (* ram_style = RAM_STYLE, no_rw_check *)
  logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  always_ff @(posedge clk)
    if (wr_en)
      memory[wr_addr] <= wr_data;

  always_ff @(posedge clk)
    if (rd_en)
      rd_data <= memory[rd_addr];

  // synthesis translate_off
  always @(posedge clk)
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("net_ram: read and write of address %0d in one cycle at %0t", wr_addr, $time);
  // synthesis translate_on

endmodule
