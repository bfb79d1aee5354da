// Pool-side job queue

module pool_job_queue #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 2
) (
    input  logic             clk_pool,
    input  logic             rst_pool,
    input  logic             rst_queue,
    input  logic             rst_next,

    input  logic             in_valid,
    input  logic [WIDTH-1:0] in_data,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data,

    output logic             overflow
);

  // Hold twice the depth in the memory
  // A word is written on the edge where it arrives and counted one cycle
  // later, so the word behind a full queue must not land on the head that is
  // being fetched on that edge.
  localparam int ADDRESS_BITS = DEPTH_LOG2 + 1;

  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [2 ** ADDRESS_BITS];

  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic                    full;
  logic                    arrived;
  logic                    fetch;
  logic                    fetched;
  logic [WIDTH-1:0]        read_word;

  assign full = write_pointer - read_pointer == ADDRESS_BITS'(2 ** DEPTH_LOG2);

  // Read the next word only into an empty output register
  // The fetch decision uses registers alone, so the pool's ready reaches
  // nothing but out_valid, and the memory address never waits on it.
  assign fetch = write_pointer != read_pointer && !out_valid && !fetched;

  // Write without looking at full, which only an overflow would set
  always_ff @(posedge clk_pool) begin
    if (in_valid)
      memory[write_pointer] <= in_data;
    if (fetch)
      read_word <= memory[read_pointer];
  end

  // Count a word one cycle after it is written
  // The crossing offers the word from its launch register on the mid-cycle
  // edge, and the delay keeps the queue's output on the cycle it had when the
  // crossing held the word for another pool cycle.
  always_ff @(posedge clk_pool)
    arrived <= in_valid;

  // Register the memory output as the port
  always_ff @(posedge clk_pool)
    if (fetched)
      out_data <= read_word;

  always_ff @(posedge clk_pool)
    if (rst_queue) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      overflow      <= 1'b0;
      fetched       <= 1'b0;
    end else begin
      if (arrived && !full)
        write_pointer <= write_pointer + 1'b1;
      if (fetch)
        read_pointer <= read_pointer + 1'b1;
      fetched <= fetch;
      if (arrived && full)
        overflow <= 1'b1;
    end

  // Clear the offer on the edge that starts a queue reset
  // rst_next is the ctl reset as the pool will see it in the next cycle. The
  // pool reset is asserted asynchronously, so it clears the offer at once.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_pool or posedge rst_pool)
    if (rst_pool)
      out_valid <= 1'b0;
    else if (rst_next)
      out_valid <= 1'b0;
    else if (fetched)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  /* verilator lint_on SYNCASYNCNET */

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!rst_queue && arrived && full)
      $error("pool_job_queue: job lost on a full queue at %0t", $time);
  // synthesis translate_on

endmodule
