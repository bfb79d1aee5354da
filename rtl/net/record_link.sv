// Record stream from clk_ctl to clk_pool

module record_link
  import net_pkg::*;
#(
    parameter int DEPTH_LOG2  = 9,
    parameter int MAX_RECORDS = 16
) (
    input  logic                clk_ctl,
    input  logic                rst_ctl,
    input  logic                in_valid,
    output logic                in_ready,
    input  logic [31:0]         in_data,
    input  logic                in_last,

    input  logic                clk_pool,
    input  logic                rst_pool,
    input  logic                pool_phase,
    output logic                pool_link_rst,
    output logic                packet_valid,
    output logic [4:0]          packet_records,
    output logic [15:0]         packet_bytes,
    output logic [DEPTH_LOG2:0] packet_words,
    input  logic                packet_pop,
    input  logic                word_read,
    output logic [31:0]         word_data
);

  localparam int COUNT_BITS = DEPTH_LOG2 + 1;
  localparam int INFO_BITS  = 5 + 16 + COUNT_BITS;

  logic ctl_link_rst;

  // Reset both ends of the link together
  paired_reset reset_pair (
      .clk_a      (clk_ctl),
      .rst_a      (rst_ctl),
      .joint_rst_a(ctl_link_rst),
      .clk_b      (clk_pool),
      .rst_b      (rst_pool),
      .joint_rst_b(pool_link_rst)
  );

  // Follow the source's record boundaries
  // This flag is reset only with the source, so after a reset of the pool end
  // alone the rest of a cut record is still marked as a continuation and the
  // pool end drops it.
  logic at_start;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      at_start <= 1'b1;
    else if (in_valid && in_ready)
      at_start <= in_last;

  // Send words while the pool FIFO has room
  logic [COUNT_BITS-1:0] sent;
  logic [COUNT_BITS-1:0] freed;
  logic [COUNT_BITS-1:0] freed_at_ctl;
  logic                  freed_valid;
  logic [COUNT_BITS-1:0] freed_received;
  logic                  credit;
  logic                  crossing_ready;

  // Keep one word of room spare so the credit can come from a register
  assign in_ready = crossing_ready && credit && !ctl_link_rst;

  always_ff @(posedge clk_ctl)
    if (ctl_link_rst) begin
      sent         <= '0;
      freed_at_ctl <= '0;
      credit       <= 1'b0;
    end else begin
      credit <= sent - freed_at_ctl < COUNT_BITS'(2**DEPTH_LOG2 - 1);
      if (in_valid && in_ready)
        sent <= sent + 1'd1;
      if (freed_valid)
        freed_at_ctl <= freed_received;
    end

  logic        arrived_valid;
  logic [32:0] arrived;

  ctl_to_pool #(
      .WIDTH(33)
  ) word_crossing (
      .clk_ctl  (clk_ctl),
      .rst_ctl  (ctl_link_rst),
      .in_valid (in_valid && credit),
      .in_ready (crossing_ready),
      .in_data  ({at_start, in_data}),
      .clk_pool (clk_pool),
      .rst_pool (pool_link_rst),
      .pool_phase(pool_phase),
      .out_valid(arrived_valid),
      .out_data (arrived)
  );

  pool_to_ctl #(
      .WIDTH(COUNT_BITS)
  ) credit_crossing (
      .clk_pool  (clk_pool),
      .rst_pool  (pool_link_rst),
      .pool_phase(pool_phase),
      .in_valid  (1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .in_ready  (),
      /* verilator lint_on PINCONNECTEMPTY */
      .in_data   (freed),
      .clk_ctl   (clk_ctl),
      .rst_ctl   (ctl_link_rst),
      .out_valid (freed_valid),
      .out_data  (freed_received)
  );

  // Split the arriving words into records and packets
  logic                  start;
  logic                  keep;
  logic                  in_record;
  logic [9:0]            record_index;
  logic [9:0]            record_words;
  logic [2:0]            descriptor_words;
  logic [15:0]           record_bytes;
  logic                  record_close;
  logic                  end_next;
  logic                  record_end;
  logic [4:0]            open_records;
  logic                  open_full;
  logic [15:0]           open_bytes;
  logic [15:0]           closing_bytes;
  logic [COUNT_BITS-1:0] open_words;
  logic [COUNT_BITS-1:0] closing_words;
  logic [7:0]            open_slot;
  logic                  slot_change;
  logic                  packet_close;
  logic                  info_push;
  logic [INFO_BITS-1:0]  info_in;
  logic [INFO_BITS-1:0]  info_out;
  logic                  info_ready;

  assign start        = arrived_valid && arrived[32];
  assign keep         = arrived_valid && (arrived[32] || in_record);
  assign record_end   = keep && !start && end_next;
  assign slot_change  = start && open_records != '0 && arrived[23:16] != open_slot;
  assign packet_close = record_end && (record_close || open_full);
  assign info_push    = slot_change || packet_close;
  assign info_in      = slot_change ? {open_records, open_bytes, open_words}
                                    : {open_records + 5'd1, closing_bytes, closing_words};

  // Keep the totals of a packet closed by the current word ready
  // Words arrive at most every other cycle, so the byte sum has a spare cycle.
  always_ff @(posedge clk_pool)
    closing_bytes <= open_bytes + record_bytes;

  always_ff @(posedge clk_pool)
    if (pool_link_rst) begin
      in_record     <= 1'b0;
      record_index  <= '0;
      record_words  <= '1;
      end_next      <= 1'b0;
      open_records  <= '0;
      open_full     <= MAX_RECORDS == 1;
      open_bytes    <= '0;
      open_words    <= '0;
      closing_words <= COUNT_BITS'(1);
      open_slot     <= '0;
    end else if (keep) begin
      record_index  <= start ? 10'd1 : record_index + 10'd1;
      open_words    <= closing_words;
      closing_words <= closing_words + 1'd1;

      // Flag the last word of the record one word ahead
      end_next <= !start && record_index >= 10'd2 && record_index + 10'd2 == record_words;

      // Open a new packet before a record of another slot
      if (start) begin
        in_record        <= 1'b1;
        record_close     <= arrived[7];
        descriptor_words <= arrived[31:24] == TYPE_RESPONSE ? 3'd7 : 3'd4;
        open_slot        <= arrived[23:16];
        if (slot_change) begin
          open_records  <= '0;
          open_full     <= MAX_RECORDS == 1;
          open_bytes    <= '0;
          open_words    <= COUNT_BITS'(1);
          closing_words <= COUNT_BITS'(2);
        end
      end

      // Take the record length from its second word
      if (!start && record_index == 10'd1) begin
        record_bytes <= arrived[31:16];
        record_words <= 10'(descriptor_words) + 10'(arrived[31:18]) + 10'(arrived[17:16] != 2'd0);
      end

      if (record_end) begin
        in_record    <= 1'b0;
        open_records <= open_records + 5'd1;
        open_full    <= open_records + 5'd2 == 5'(MAX_RECORDS);
        open_bytes   <= closing_bytes;
        if (packet_close) begin
          open_records  <= '0;
          open_full     <= MAX_RECORDS == 1;
          open_bytes    <= '0;
          open_words    <= '0;
          closing_words <= COUNT_BITS'(1);
        end
      end
    end

  // Queue packet totals in block RAM
  // The RAM output is registered, so the head is read a cycle ahead and an
  // entry is offered only once its write is a cycle old. The slot at the tail
  // is never read, which keeps reads and writes of one address apart.
  localparam int QUEUE_LOG2 = 5;

  logic [QUEUE_LOG2:0]   queue_tail;
  logic [QUEUE_LOG2:0]   queue_head;
  logic [QUEUE_LOG2:0]   queue_written;
  logic [QUEUE_LOG2:0]   head_next;
  logic                  queue_push;
  logic                  queue_pop;

  assign info_ready   = queue_tail - queue_head != (QUEUE_LOG2+1)'(2**QUEUE_LOG2);
  assign queue_push   = info_push && info_ready;
  assign packet_valid = !pool_link_rst && queue_written != queue_head;
  assign queue_pop    = packet_pop && packet_valid;
  assign head_next    = queue_head + (QUEUE_LOG2+1)'(queue_pop);

  net_ram #(
      .WIDTH     (INFO_BITS),
      .DEPTH_LOG2(QUEUE_LOG2),
      .RAM_STYLE ("block")
  ) packet_queue (
      .clk    (clk_pool),
      .wr_en  (queue_push),
      .wr_addr(queue_tail[QUEUE_LOG2-1:0]),
      .wr_data(info_in),
      .rd_en  (head_next != queue_tail),
      .rd_addr(head_next[QUEUE_LOG2-1:0]),
      .rd_data(info_out)
  );

  always_ff @(posedge clk_pool)
    if (pool_link_rst) begin
      queue_tail    <= '0;
      queue_head    <= '0;
      queue_written <= '0;
    end else begin
      queue_tail    <= queue_tail + (QUEUE_LOG2+1)'(queue_push);
      queue_head    <= head_next;
      queue_written <= queue_tail;
    end

  assign {packet_records, packet_bytes, packet_words} = info_out;

  // Word storage
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [31:0]           stored_word;

  net_ram #(
      .WIDTH     (32),
      .DEPTH_LOG2(DEPTH_LOG2)
  ) storage (
      .clk    (clk_pool),
      .wr_en  (keep),
      .wr_addr(write_pointer),
      .wr_data(arrived[31:0]),
      .rd_en  (word_read),
      .rd_addr(read_pointer),
      .rd_data(stored_word)
  );

  // Register the EBR output, which is slow from its clock
  always_ff @(posedge clk_pool)
    word_data <= stored_word;

  // Return a credit for every word read or dropped
  always_ff @(posedge clk_pool)
    if (pool_link_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      freed         <= '0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(keep);
      read_pointer  <= read_pointer + DEPTH_LOG2'(word_read);
      freed         <= freed + COUNT_BITS'(word_read) + COUNT_BITS'(arrived_valid && !keep);
    end

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!pool_link_rst) begin
      if (start && in_record)
        $error("record_link: record started inside a record at %0t", $time);
      if (info_push && !info_ready)
        $error("record_link: packet queue overflow at %0t", $time);
    end
  // synthesis translate_on

endmodule
