// Pool-side job queue

module pool_job_queue #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 2
) (
    input  logic             clk_pool,
    input  logic             rst_pool,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,

    output logic             overflow
);

  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [2 ** DEPTH_LOG2];

  logic [DEPTH_LOG2:0] write_pointer;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] read_next;
  logic                full;
  logic                fresh;

  // Offer a word written on the last edge at the head one cycle later
  // The memory is read on every edge at the next head, so its output lags a
  // word written there on the same edge.
  assign out_valid = write_pointer != read_pointer && !fresh && !rst_pool;
  assign full      = write_pointer == {!read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
  assign read_next = read_pointer + (DEPTH_LOG2 + 1)'(out_valid && out_ready);

  // Write without looking at full, which only an overflow would set
  always_ff @(posedge clk_pool) begin
    if (in_valid)
      memory[write_pointer[DEPTH_LOG2-1:0]] <= in_data;
    out_data <= memory[read_next[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      overflow      <= 1'b0;
      fresh         <= 1'b0;
    end else begin
      if (in_valid && !full)
        write_pointer <= write_pointer + 1'b1;
      read_pointer <= read_next;
      if (in_valid && full)
        overflow <= 1'b1;
      fresh <= in_valid && write_pointer[DEPTH_LOG2-1:0] == read_next[DEPTH_LOG2-1:0];
    end

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!rst_pool && in_valid && full)
      $error("pool_job_queue: job lost on a full queue at %0t", $time);
  // synthesis translate_on

endmodule
