// Tracking result assembly and delivery

module result_assembler
  import corridor_pkg::*;
#(
    parameter int SLOTS_LOG2 = 3
) (
    input  logic                  clk_ctl,
    input  logic                  rst_ctl,
    input  logic [3:0]            generation,

    // beats from the pool crossing, never held back
    input  logic                  beat_valid,
    input  track_beat_t           beat,
    output logic                  beat_room,

    // oldest complete result, offered to S0
    output logic                  head_valid,
    output logic [SLOTS_LOG2-1:0] head_slot,
    output logic [5:0]            head_track,
    output logic [3:0]            head_generation,
    input  logic                  head_take,

    // S3 outcome of a taken result
    input  logic                  deliver,
    input  logic                  drop,
    input  logic [SLOTS_LOG2-1:0] outcome_slot,

    // results to the loop processor
    output logic                  result_valid,
    input  logic                  result_ready,
    output track_beat_t           result_beat,

    output logic                  overflow
);

  localparam int RESULT_SLOTS = 2 ** SLOTS_LOG2;

  typedef struct packed {
    logic [12:0] samples;
    logic [31:0] end_carrier_phase;
    logic [47:0] end_carrier_frequency;
    logic [31:0] end_code_phase;
  } end_state_t;

  logic [RESULT_SLOTS-1:0]            busy;
  logic [RESULT_SLOTS-1:0]            complete;
  logic [5:0]                  slot_track [RESULT_SLOTS];
  logic [3:0]                  slot_generation [RESULT_SLOTS];
  job_status_e                 slot_status [RESULT_SLOTS];
  ring_status_e                slot_ring_status [RESULT_SLOTS];
  logic [4:0]                  slot_lanes [RESULT_SLOTS];


  // Lane position in a stored result
  logic       lane_kept;
  logic [2:0] lane_index;

  always_comb begin
    lane_kept  = 1'b1;
    lane_index = 3'd0;
    case (beat.lane)
      4'd0:    lane_index = 3'd0;
      4'd7:    lane_index = 3'd1;
      4'd8:    lane_index = 3'd2;
      4'd9:    lane_index = 3'd3;
      4'd15:   lane_index = 3'd4;
      default: lane_kept = 1'b0;
    endcase
  end

  // Find the open result of the beat, or a free slot
  logic                  match_found;
  logic [SLOTS_LOG2-1:0] match_slot;
  logic                  free_found;
  logic [SLOTS_LOG2-1:0] free_slot;
  logic [SLOTS_LOG2:0]   free_count;
  logic [SLOTS_LOG2-1:0] write_slot;
  logic                  accept;

  always_comb begin
    match_found = 1'b0;
    match_slot  = '0;
    free_found  = 1'b0;
    free_slot   = '0;
    free_count  = '0;
    for (int s = RESULT_SLOTS - 1; s >= 0; s--) begin
      if (busy[s] && !complete[s] && slot_track[s] == beat.track && slot_generation[s] == beat.generation) begin
        match_found = 1'b1;
        match_slot  = SLOTS_LOG2'(s);
      end
      if (!busy[s]) begin
        free_found = 1'b1;
        free_slot  = SLOTS_LOG2'(s);
      end
      free_count = free_count + (SLOTS_LOG2 + 1)'(!busy[s]);
    end
  end

  assign write_slot = match_found ? match_slot : free_slot;
  assign accept     = beat_valid && (match_found || free_found);

  // Keep room for the beats already launched when the level drops
  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      beat_room <= 1'b0;
    else
      beat_room <= free_count >= (SLOTS_LOG2 + 1)'(4);

  // Completion order
  logic [SLOTS_LOG2-1:0] done_queue [RESULT_SLOTS];
  logic [SLOTS_LOG2-1:0] done_read;
  logic [SLOTS_LOG2-1:0] done_write;
  logic [SLOTS_LOG2:0]   done_count;

  assign head_valid      = done_count != '0;
  assign head_slot       = done_queue[done_read];
  assign head_track      = slot_track[head_slot];
  assign head_generation = slot_generation[head_slot];

  // Delivery order
  logic [SLOTS_LOG2-1:0] send_queue [RESULT_SLOTS];
  logic [SLOTS_LOG2-1:0] send_read;
  logic [SLOTS_LOG2-1:0] send_write;
  logic [SLOTS_LOG2:0]   send_count;
  logic                  sending;
  logic [SLOTS_LOG2-1:0] send_slot;
  logic [2:0]            send_lane;
  logic                  send_single;
  logic                  send_last;
  logic                  send_step;
  logic                  send_start;
  logic                  freed;

  assign send_start = !sending && send_count != '0;
  assign send_step  = result_valid && result_ready;
  assign send_last  = send_single || send_lane == 3'd4;
  assign freed      = send_step && send_last;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      busy       <= '0;
      complete   <= '0;
      done_read  <= '0;
      done_write <= '0;
      done_count <= '0;
      send_read  <= '0;
      send_write <= '0;
      send_count <= '0;
      sending    <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      if (beat_valid && !accept)
        overflow <= 1'b1;

      // Free a partial result that a reset cut off, since its last beat never comes
      for (int s = 0; s < RESULT_SLOTS; s++)
        if (busy[s] && !complete[s] && slot_generation[s] != generation
            && !(accept && write_slot == SLOTS_LOG2'(s)))
          busy[s] <= 1'b0;

      // Open or extend a result
      if (accept) begin
        if (!match_found) begin
          busy[write_slot]             <= 1'b1;
          complete[write_slot]         <= 1'b0;
          slot_track[write_slot]       <= beat.track;
          slot_generation[write_slot]  <= beat.generation;
          slot_lanes[write_slot]       <= '0;
        end
        if (lane_kept)
          slot_lanes[write_slot][lane_index] <= 1'b1;
        if (beat.last) begin
          complete[write_slot]         <= 1'b1;
          slot_status[write_slot]      <= beat.status;
          slot_ring_status[write_slot] <= beat.ring_status;
          done_queue[done_write]       <= write_slot;
          done_write                   <= done_write + 1'b1;
        end
      end

      done_count <= done_count + (SLOTS_LOG2 + 1)'(accept && beat.last) - (SLOTS_LOG2 + 1)'(head_take);
      if (head_take)
        done_read <= done_read + 1'b1;

      // Queue a kept result, free a dropped one
      if (deliver) begin
        send_queue[send_write] <= outcome_slot;
        send_write             <= send_write + 1'b1;
      end
      if (drop)
        busy[outcome_slot] <= 1'b0;

      send_count <= send_count + (SLOTS_LOG2 + 1)'(deliver) - (SLOTS_LOG2 + 1)'(send_start);

      // Replay lanes 0, 7, 8, 9 and 15, or one status beat
      if (send_start) begin
        sending     <= 1'b1;
        send_slot   <= send_queue[send_read];
        send_read   <= send_read + 1'b1;
        send_lane   <= 3'd0;
        send_single <= slot_status[send_queue[send_read]] != JOB_DONE;
      end else if (send_step) begin
        send_lane <= send_lane + 3'd1;
        if (send_last) begin
          sending         <= 1'b0;
          busy[send_slot] <= 1'b0;
        end
      end
    end

  // Store the sums and the end state in block RAM
  // Both are read on the edge that moves the send position, so the word of
  // the new position is there when it is presented. A result being sent is
  // complete, so no beat writes it meanwhile.
  logic [SLOTS_LOG2-1:0] next_send_slot;
  logic [2:0]            next_send_lane;
  logic [63:0]           stored_sums;
  logic [63:0]           lane_sums;
  end_state_t            send_end;
  logic [3:0]            lane_number;

  assign next_send_slot = send_start ? send_queue[send_read] : send_slot;
  assign next_send_lane = send_start ? 3'd0 : send_step ? send_lane + 3'd1 : send_lane;

  (* ram_style = "block", no_rw_check *) logic [63:0] sums [RESULT_SLOTS * 8];
  (* ram_style = "block", no_rw_check *) end_state_t  end_states [RESULT_SLOTS];

  always_ff @(posedge clk_ctl) begin
    if (accept && lane_kept)
      sums[{write_slot, lane_index}] <= {beat.sum_i, beat.sum_q};
    stored_sums <= sums[{next_send_slot, next_send_lane}];
  end

  always_ff @(posedge clk_ctl) begin
    if (accept && beat.last)
      end_states[write_slot] <= {beat.samples, beat.end_carrier_phase, beat.end_carrier_frequency, beat.end_code_phase};
    send_end <= end_states[next_send_slot];
  end

  // Present the beat
  assign lane_sums = slot_lanes[send_slot][send_lane] && !send_single ? stored_sums : 64'd0;

  always_comb
    case (send_lane)
      3'd1:    lane_number = 4'd7;
      3'd2:    lane_number = 4'd8;
      3'd3:    lane_number = 4'd9;
      3'd4:    lane_number = 4'd15;
      default: lane_number = 4'd0;
    endcase

  assign result_valid = sending;

  always_comb begin
    result_beat                       = '0;
    result_beat.track                 = slot_track[send_slot];
    result_beat.generation            = slot_generation[send_slot];
    result_beat.status                = slot_status[send_slot];
    result_beat.ring_status           = slot_ring_status[send_slot];
    result_beat.lane                  = lane_number;
    result_beat.last                  = send_last;
    result_beat.sum_i                 = lane_sums[63:32];
    result_beat.sum_q                 = lane_sums[31:0];
    result_beat.samples               = send_end.samples;
    result_beat.end_carrier_phase     = send_end.end_carrier_phase;
    result_beat.end_carrier_frequency = send_end.end_carrier_frequency;
    result_beat.end_code_phase        = send_end.end_code_phase;
  end

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl) begin
      if (beat_valid && !accept)
        $error("result_assembler: no slot for a beat of track %0d at %0t", beat.track, $time);
      if (freed && deliver && outcome_slot == send_slot)
        $error("result_assembler: slot %0d delivered twice at %0t", send_slot, $time);
    end
  // synthesis translate_on

endmodule
