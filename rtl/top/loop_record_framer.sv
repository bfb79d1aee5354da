// Loop record descriptors

module loop_record_framer
  import loop_pkg::*;
#(
    parameter logic [7:0] RECORD_TYPE = 8'd1,
    parameter int         WORDS       = 16
) (
    input  logic         clk_ctl,
    input  logic         rst_ctl,
    input  time_anchor_t time_anchor,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [31:0]  in_data,
    input  logic         in_last,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [31:0]  out_data,
    output logic         out_last
);

  localparam int COUNT_BITS = $clog2(WORDS + 4);
  localparam int INDEX_BITS = $clog2(WORDS);
  localparam logic [15:0] RECORD_BYTES = 16'(4 * WORDS);

  logic [31:0]           payload [WORDS];
  logic [31:0]           kept [6];
  logic [31:0]           descriptor [4];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] payload_count;
  logic                  sending;
  time_anchor_t          anchor;
  logic [47:0]           telemetry_index;
  corridor_pkg::sample_time_t telemetry_time;

  // Collect the payload, then send descriptor and payload
  // The header time of a telemetry record is not in its payload, so it is
  // taken from the anchors held at the first word, as the loop update saw them.
  assign in_ready = !sending && !rst_ctl;

  always_ff @(posedge clk_ctl)
    if (in_valid && in_ready)
      payload[count[INDEX_BITS-1:0]] <= in_data;

  // Keep the first six words in registers for the descriptor
  // The payload RAM then needs only the read port of the word stream.
  always_ff @(posedge clk_ctl)
    if (in_valid && in_ready)
      for (int i = 0; i < 6; i++)
        if (count == COUNT_BITS'(i))
          kept[i] <= in_data;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      count   <= '0;
      sending <= 1'b0;
    end else if (!sending) begin
      if (in_valid && in_ready) begin
        if (count == '0)
          anchor <= time_anchor;
        if (in_last || count == COUNT_BITS'(WORDS - 1)) begin
          count   <= '0;
          sending <= 1'b1;
        end else
          count <= count + 1'b1;
      end
    end else if (out_ready) begin
      if (out_last) begin
        count   <= '0;
        sending <= 1'b0;
      end else
        count <= count + 1'b1;
    end

  // Build the descriptor
  // Every record closes its packet, so a record never waits for a later one.
  assign telemetry_index = {kept[2][15:0], kept[3]};
  assign telemetry_time  = corridor_pkg::sample_time(telemetry_index, anchor.index, anchor.second,
                                                     anchor.previous_index, anchor.previous_second);

  always_comb begin
    descriptor[1] = {RECORD_BYTES, 16'd0};
    if (RECORD_TYPE == 8'd1) begin
      descriptor[0] = {RECORD_TYPE, kept[0][23:16], 3'd0, kept[1][20:16], 8'h80};
      descriptor[2] = kept[4];
      descriptor[3] = kept[5];
    end else begin
      descriptor[0] = {RECORD_TYPE, kept[0][23:16], 3'd0, anchor.flags, 8'h80};
      descriptor[2] = telemetry_time.second;
      descriptor[3] = telemetry_time.ticks;
    end
  end

  assign out_valid = sending;
  assign payload_count = count - COUNT_BITS'(4);
  assign out_data      = count < COUNT_BITS'(4) ? descriptor[count[1:0]] : payload[payload_count[INDEX_BITS-1:0]];
  assign out_last  = count == COUNT_BITS'(WORDS + 3);

  logic unused;
  assign unused = ^payload_count;

endmodule
