// Simple dual-port RAM

module simple_dual_port_ram #(
    parameter int    WIDTH      = 36,
    parameter int    DEPTH_LOG2 = 9,
    parameter        INIT_FILE  = "",
    parameter bit    INIT_ZERO  = 1'b0,
    // Leaves a same-address read undefined, for one clock only
    parameter bit    NO_RW_CHECK = 1'b0,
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

  if (!NO_RW_CHECK) begin : checked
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
  end else begin : unchecked
    (* ram_style = RAM_STYLE, no_rw_check *) logic [WIDTH-1:0] memory [2**DEPTH_LOG2];

    initial
      if (INIT_FILE != "")
        $readmemh(INIT_FILE, memory);
      else if (INIT_ZERO)
        for (int word = 0; word < 2**DEPTH_LOG2; word++)
          memory[word] = '0;

    // Write and read on the write clock
    // A read of the address being written gets no bypass, so its word is
    // undefined in the block RAM. Simulation returns the old word inverted
    // instead, so any use of such a read fails the comparison with the model.
    always_ff @(posedge wr_clk) begin
      if (wr_en)
        memory[wr_addr] <= wr_data;
`ifdef SYNTHESIS
      if (rd_en)
        rd_data <= memory[rd_addr];
`else
      if (rd_en)
        rd_data <= wr_en && wr_addr == rd_addr ? ~memory[rd_addr] : memory[rd_addr];
`endif
    end

    logic unused;
    assign unused = rd_clk;
  end

endmodule
