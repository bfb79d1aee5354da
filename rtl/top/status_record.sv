// Status record builder

module status_record (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        trigger,
    input  logic [7:0]  time_flags,
    input  logic [31:0] time_seconds,
    input  logic [31:0] time_ticks,
    input  logic [31:0] health,
    input  logic [47:0] anchor_index,
    input  logic [31:0] anchor_second,
    input  logic [31:0] pps_phase,
    input  logic [6:0]  tracks_tracking,
    input  logic [31:0] refusals_a,
    input  logic [31:0] refusals_b,
    input  logic [31:0] lost_dwells,
    input  logic [31:0] fifo_overflows,
    input  logic [31:0] largest_update,
    input  logic [31:0] gap_count,
    input  logic [31:0] dropped,
    input  logic [31:0] faults,
    output logic        record_valid,
    input  logic        record_ready,
    output logic [31:0] record_data,
    output logic        record_last
);

  localparam logic [7:0] TYPE_STATUS = 8'd5;
  localparam int         WORDS       = 4 + 16;

  logic [31:0] words [WORDS];
  logic [4:0]  index;
  logic        pending;
  logic        load;
  logic        advance;

  assign load    = !rst_ctl && !record_valid && (pending || trigger);
  assign advance = !rst_ctl && record_valid && record_ready;

  // Snapshot the fields when a record is asked for, then shift them out
  // The record leaves from the first word, which avoids a 20-way read
  // multiplexer, and the last word shifts zero in behind it.
  always_ff @(posedge clk_ctl)
    if (load) begin
      words[0]  <= {TYPE_STATUS, 8'hFF, time_flags, 8'h80};
      words[1]  <= {16'd64, 16'd0};
      words[2]  <= time_seconds;
      words[3]  <= time_ticks;
      words[4]  <= health;
      words[5]  <= {16'd0, anchor_index[47:32]};
      words[6]  <= anchor_index[31:0];
      words[7]  <= anchor_second;
      words[8]  <= pps_phase;
      words[9]  <= {25'd0, tracks_tracking};
      words[10] <= refusals_a;
      words[11] <= refusals_b;
      words[12] <= lost_dwells;
      words[13] <= fifo_overflows;
      words[14] <= largest_update;
      words[15] <= gap_count;
      words[16] <= dropped;
      words[17] <= faults;
      words[18] <= '0;
      words[19] <= '0;
    end else if (advance) begin
      for (int i = 0; i < WORDS - 1; i++)
        words[i] <= words[i + 1];
      words[WORDS-1] <= '0;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      record_valid <= 1'b0;
      pending      <= 1'b0;
      index        <= '0;
    end else begin
      if (trigger)
        pending <= 1'b1;

      if (load) begin
        pending      <= 1'b0;
        record_valid <= 1'b1;
        index        <= '0;
      end else if (advance) begin
        if (index == 5'(WORDS - 1))
          record_valid <= 1'b0;
        else
          index <= index + 1'b1;
      end
    end

  assign record_data = words[0];
  assign record_last = index == 5'(WORDS - 1);

endmodule
