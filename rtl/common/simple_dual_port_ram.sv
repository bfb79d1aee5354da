// Simple dual-port RAM

module simple_dual_port_ram #(
    parameter int    WIDTH      = 36,
    parameter int    DEPTH_LOG2 = 9,
    parameter        INIT_FILE  = "",
    parameter bit    INIT_ZERO  = 1'b0,
    // Read by synthesis only, as the memory's ram_style
    /* verilator lint_off UNUSEDPARAM */
    parameter string RAM_STYLE  = "auto"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic                  wr_clk,
    input  logic                  wr_en,
    input  logic [DEPTH_LOG2-1:0] wr_addr,
    input  logic [WIDTH-1:0]      wr_data,

    input  logic                  rd_clk,
    input  logic                  rd_en,
    input  logic [DEPTH_LOG2-1:0] rd_addr,
    output logic [WIDTH-1:0]      rd_data
);

  (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

  // Start from the configured contents
  // INIT_ZERO states the all-zero contents that block RAM has after
  // configuration, for memories that can be read before they are written.
  initial
    if (INIT_FILE != "")
      $readmemh(INIT_FILE, memory);
    else if (INIT_ZERO)
      for (int word = 0; word < 2**DEPTH_LOG2; word++)
        memory[word] = '0;

  always_ff @(posedge wr_clk)
    if (wr_en)
      memory[wr_addr] <= wr_data;

  // Read the old word on a same-clock collision
  always_ff @(posedge rd_clk)
    if (rd_en)
      rd_data <= memory[rd_addr];

endmodule
