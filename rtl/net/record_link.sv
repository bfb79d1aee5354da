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
    output logic                ctl_link_rst,
    output logic                pool_link_rst,
    output logic                packet_valid,
    output logic [4:0]          packet_records,
    output logic [15:0]         packet_bytes,
    input  logic                packet_pop,
    input  logic                word_select,
    input  logic                word_read,
    output logic [31:0]         word_data
);

  localparam int COUNT_BITS = DEPTH_LOG2 + 1;
  localparam int INFO_BITS  = 5 + 16;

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
  logic [COUNT_BITS-1:0] in_flight;

  // Keep one word of room spare so the credit can come from a register
  // At most the whole FIFO is in flight, so the top bit and an all-ones
  // remainder are the only counts without credit.
  assign in_ready  = crossing_ready && credit && !ctl_link_rst;
  assign in_flight = sent - freed_at_ctl;

  always_ff @(posedge clk_ctl)
    if (ctl_link_rst) begin
      sent         <= '0;
      freed_at_ctl <= '0;
      credit       <= 1'b0;
    end else begin
      credit <= !in_flight[DEPTH_LOG2] && !(&in_flight[DEPTH_LOG2-1:0]);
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
  // Only the first record of a packet keeps its descriptor in storage, so a
  // packet is stored as that descriptor followed by the payload of every
  // record. Record lengths count in whole words.
  logic                 start;
  logic                 keep;
  logic                 store;
  logic                 first;
  logic                 in_record;
  logic                 second_word;
  logic [2:0]           descriptor_left;
  logic                 first_record;
  logic [9:0]           words_left;
  logic                 end_next;
  logic                 record_end;
  logic [13:0]          record_length;
  logic                 record_round;
  logic                 slot_change;
  logic                 packet_close;
  logic                 info_push;
  logic [INFO_BITS-1:0] info_in;
  logic [INFO_BITS-1:0] info_out;
  logic                 info_ready;

  assign start      = arrived_valid && arrived[32];
  assign keep       = arrived_valid && (arrived[32] || in_record);
  assign store      = keep && (start ? first : descriptor_left == '0 || first_record);
  assign record_end = keep && !start && end_next;
  assign info_push  = slot_change || packet_close;

  // Take the record length from its second word
  // A length that is not a whole number of words is rounded up through the
  // carry input of the adders that use it.
  always_ff @(posedge clk_pool)
    if (pool_link_rst) begin
      in_record       <= 1'b0;
      second_word     <= 1'b0;
      descriptor_left <= '0;
      end_next        <= 1'b0;
    end else if (keep) begin
      second_word <= start;
      if (start) begin
        in_record       <= 1'b1;
        descriptor_left <= arrived[31:24] == TYPE_RESPONSE ? 3'd6 : 3'd3;
      end else if (descriptor_left != '0)
        descriptor_left <= descriptor_left - 3'd1;

      // Flag the last word of the record one word ahead
      if (second_word) begin
        record_length <= arrived[31:18];
        record_round  <= arrived[17:16] != 2'd0;
        words_left    <= (descriptor_left == 3'd6 ? 10'd5 : 10'd2) + 10'(arrived[31:18])
                         + 10'(arrived[17:16] != 2'd0);
        end_next      <= 1'b0;
      end else if (!start) begin
        words_left <= words_left - 10'd1;
        end_next   <= words_left == 10'd2;
      end

      if (record_end)
        in_record <= 1'b0;
    end

  if (MAX_RECORDS == 1) begin : gen_single
    // Every record is a packet of its own
    assign first        = 1'b1;
    assign slot_change  = 1'b0;
    assign packet_close = record_end;
    assign first_record = 1'b1;
    assign info_in      = {5'd1, record_length + 14'(record_round), 2'b00};

  end else begin : gen_packets
    logic [4:0]  open_records;
    logic        open_full;
    logic [13:0] open_length;
    logic [13:0] closing_length;
    logic [7:0]  open_slot;
    logic        record_close;
    logic        first_held;

    assign first        = open_records == '0 || arrived[23:16] != open_slot;
    assign slot_change  = start && open_records != '0 && arrived[23:16] != open_slot;
    assign packet_close = record_end && (record_close || open_full);
    assign first_record = first_held;
    assign info_in      = slot_change ? {open_records, open_length, 2'b00}
                                      : {open_records + 5'd1, closing_length, 2'b00};

    // Keep the totals of a packet closed by the current word ready
    // Words arrive at most every other cycle, so the sum has a spare cycle.
    always_ff @(posedge clk_pool)
      closing_length <= open_length + record_length + 14'(record_round);

    always_ff @(posedge clk_pool)
      if (pool_link_rst) begin
        open_records <= '0;
        open_full    <= 1'b0;
        open_length  <= '0;
        open_slot    <= '0;
      end else if (keep) begin
        // Open a new packet before a record of another slot
        if (start) begin
          first_held   <= first;
          record_close <= arrived[7];
          open_slot    <= arrived[23:16];
          if (slot_change) begin
            open_records <= '0;
            open_full    <= 1'b0;
            open_length  <= '0;
          end
        end

        if (record_end) begin
          open_records <= open_records + 5'd1;
          open_full    <= open_records + 5'd2 == 5'(MAX_RECORDS);
          open_length  <= closing_length;
          if (packet_close) begin
            open_records <= '0;
            open_full    <= 1'b0;
            open_length  <= '0;
          end
        end
      end
  end

  // Queue packet totals in block RAM
  // The RAM output is registered, so the head is read a cycle ahead and an
  // entry is offered only once its write is a cycle old. The slot at the tail
  // is never read, which keeps reads and writes of one address apart. Totals
  // are written a cycle after their word arrives, against a room flag that
  // keeps one entry spare, so neither the arrival nor the pointers sit in
  // front of the write. A full storage holds at most 28 packets.
  localparam int QUEUE_LOG2 = 5;

  logic [QUEUE_LOG2:0]   queue_tail;
  logic [QUEUE_LOG2:0]   queue_head;
  logic [QUEUE_LOG2:0]   queue_written;
  logic [QUEUE_LOG2:0]   head_plus;
  logic [QUEUE_LOG2:0]   head_next;
  logic                  head_read;
  logic                  queue_push;
  logic                  push_waiting;
  logic [INFO_BITS-1:0]  push_info;

  assign queue_push   = push_waiting && info_ready;
  assign packet_valid = !pool_link_rst && queue_written != queue_head;
  // The packetizer pops only a packet it has been offered, so the pop needs
  // no check here, and both possible heads are compared in parallel.
  assign head_plus    = queue_head + (QUEUE_LOG2+1)'(1);
  assign head_next    = packet_pop ? head_plus : queue_head;
  assign head_read    = packet_pop ? head_plus != queue_tail : queue_head != queue_tail;

  net_ram #(
      .WIDTH     (INFO_BITS),
      .DEPTH_LOG2(QUEUE_LOG2),
      .RAM_STYLE ("block")
  ) packet_queue (
      .clk    (clk_pool),
      .wr_en  (queue_push),
      .wr_addr(queue_tail[QUEUE_LOG2-1:0]),
      .wr_data(push_info),
      .rd_en  (head_read),
      .rd_addr(head_next[QUEUE_LOG2-1:0]),
      .rd_data(info_out)
  );

  always_ff @(posedge clk_pool)
    if (pool_link_rst) begin
      queue_tail    <= '0;
      queue_head    <= '0;
      queue_written <= '0;
      push_waiting  <= 1'b0;
      info_ready    <= 1'b0;
    end else begin
      push_waiting  <= info_push;
      push_info     <= info_in;
      info_ready    <= queue_tail - queue_head < (QUEUE_LOG2+1)'(2**QUEUE_LOG2 - 1);
      queue_tail    <= queue_tail + (QUEUE_LOG2+1)'(queue_push);
      queue_head    <= head_next;
      queue_written <= queue_tail;
    end

  // Register the head entry once more, off the slow EBR output
  // The packetizer takes the totals two cycles after it chooses a packet and
  // at least two cycles after the previous pop, when this copy has settled.
  always_ff @(posedge clk_pool)
    {packet_records, packet_bytes} <= info_out;

  // Word storage
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic [31:0]           stored_word;

  net_ram #(
      .WIDTH     (32),
      .DEPTH_LOG2(DEPTH_LOG2)
  ) storage (
      .clk    (clk_pool),
      .wr_en  (store),
      .wr_addr(write_pointer),
      .wr_data(arrived[31:0]),
      .rd_en  (word_read),
      .rd_addr(read_pointer),
      .rd_data(stored_word)
  );

  // Register the EBR output, which is slow from its clock
  // The word is held at zero while the packetizer reads another source.
  always_ff @(posedge clk_pool)
    if (!word_select)
      word_data <= '0;
    else
      word_data <= stored_word;

  // Return a credit for every word read or not stored
  always_ff @(posedge clk_pool)
    if (pool_link_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      freed         <= '0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(store);
      read_pointer  <= read_pointer + DEPTH_LOG2'(word_read);
      freed         <= freed + COUNT_BITS'(word_read) + COUNT_BITS'(arrived_valid && !store);
    end

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!pool_link_rst) begin
      if (start && in_record)
        $error("record_link: record started inside a record at %0t", $time);
      if (second_word && keep && !start && arrived[17:16] != 2'd0)
        $error("record_link: record length %0d is not a multiple of 4 at %0t", arrived[31:16], $time);
      if (push_waiting && !info_ready)
        $error("record_link: packet queue overflow at %0t", $time);
    end
  // synthesis translate_on

endmodule
