// Track context table

module context_store
  import corridor_pkg::*;
  import sched_pkg::*;
(
    input  logic           clk_ctl,
    input  logic           rst_ctl,

    // port A, pipeline S1 read for S3, and S3 write
    input  logic           a_read,
    input  logic [5:0]     a_read_track,
    input  logic           a_write,
    input  logic [5:0]     a_write_track,
    input  track_context_t a_write_data,

    // port B, contexts lent to the loop processor and the hand-off
    input  logic           b_request_valid,
    output logic           b_request_ready,
    input  logic [5:0]     b_request_track,

    output logic           b_data_valid,
    output track_context_t read_data
);

  localparam int WIDTH = $bits(track_context_t);

  // Table split by pairs of block RAMs, 72 bits each and the rest in the last
  localparam int PAIR_BITS = 72;
  localparam int PAIRS     = (WIDTH + PAIR_BITS - 1) / PAIR_BITS;

  logic             read_enable;
  logic [5:0]       read_track;
  logic [PAIRS-1:0] pair_read;
  logic [5:0]       pair_track;
  logic [WIDTH-1:0] read_word;
  logic             b_read;

  // Share the read port, S1 first
  // Port B waits at most one cycle, because S0 selects no issue while
  // another issue is in S1, S2 or S3.
  assign b_request_ready = !rst_ctl && !a_read;
  assign read_enable     = a_read || b_request_valid;
  assign read_track      = a_read ? a_read_track : b_request_track;

  // Register each read a cycle ahead of the block RAM, one enable for each pair
  // The block RAM output then takes the place of an output register in
  // fabric, so a word is still ready two cycles after its read. Each pair's
  // enable is kept, or synthesis merges the copies again.
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam int LOW  = k * PAIR_BITS;
    localparam int BITS = WIDTH - LOW < PAIR_BITS ? WIDTH - LOW : PAIR_BITS;

    (* keep *)
    always_ff @(posedge clk_ctl)
      pair_read[k] <= read_enable;

    // Leave a read of the track being written undefined
    // The interlock keeps S2 off the track in S3, and S3 writes a context
    // only while port B does not read it. The check below reports any
    // collision.
    simple_dual_port_ram #(
        .WIDTH      (BITS),
        .DEPTH_LOG2 (6),
        .NO_RW_CHECK(1'b1),
        .RAM_STYLE  ("block")
    ) table_ram (
        .wr_clk (clk_ctl),
        .wr_en  (a_write),
        .wr_addr(a_write_track),
        .wr_data(a_write_data[LOW +: BITS]),
        .rd_clk (clk_ctl),
        .rd_en  (pair_read[k]),
        .rd_addr(pair_track),
        .rd_data(read_word[LOW +: BITS])
    );
  end

  always_ff @(posedge clk_ctl)
    pair_track <= read_track;

  assign read_data = track_context_t'(read_word);

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      b_read       <= 1'b0;
      b_data_valid <= 1'b0;
    end else begin
      b_read       <= b_request_valid && b_request_ready;
      b_data_valid <= b_read;
    end

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl && a_write && pair_read[0] && a_write_track == pair_track)
      $error("context_store: read and write of track %0d in one cycle at %0t", pair_track, $time);
  // synthesis translate_on

endmodule
