// Acquisition result records

module acq_record
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import sched_pkg::*;
(
    input  logic         clk_pool,
    input  logic         rst_pool,
    input  logic         pool_phase,
    input  logic         result_taken,
    input  acq_result_t  result,

    input  logic         clk_ctl,
    input  logic         rst_ctl,
    input  logic         command_taken,
    input  track_command_t command,
    input  logic [15:0]  detect_threshold,
    input  logic         handoff_valid,
    output logic         handoff_ready,
    input  handoff_record_t handoff,
    input  time_anchor_t time_anchor,
    input  logic [7:0]   time_flags,
    output logic         record_valid,
    input  logic         record_ready,
    output logic [31:0]  record_data,
    output logic         record_last
);

  localparam logic [7:0] TYPE_ACQUISITION = 8'd6;
  localparam int         WORDS            = 4 + 12;

  // Hold each result until it is launched
  // The scheduler's result crossing takes a result only in a pool_phase cycle
  // outside both resets, exactly when the crossing below can launch, so one
  // held result is enough. The assertion below checks that no result is
  // taken while the held one still waits.
  logic        held_valid;
  acq_result_t held;
  logic        launch_ready;

  always_ff @(posedge clk_pool)
    if (result_taken)
      held <= result;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      held_valid <= 1'b0;
    else if (result_taken)
      held_valid <= 1'b1;
    else if (launch_ready)
      held_valid <= 1'b0;

  // synthesis translate_off
  always @(posedge clk_pool)
    if (!rst_pool && result_taken && held_valid && !launch_ready)
      $error("acq_record: result taken at %0t while the held result waits", $realtime);
  // synthesis translate_on

  // Launch the held result on the mid-cycle pool edge, 2:1 in place
  // clk_ctl writes the launch register straight into the queue RAM half a
  // ctl cycle later, so no capture copy is kept. A launch is refused while
  // either side is in reset, as in a pool_to_ctl port.
  logic        launch_valid;
  acq_result_t launch_data;
  logic        ctl_rst_at_pool;
  logic        arrived;

  assign launch_ready = pool_phase && !rst_pool && !ctl_rst_at_pool;

  always_ff @(posedge clk_pool)
    if (pool_phase) begin
      launch_valid    <= held_valid && launch_ready;
      ctl_rst_at_pool <= rst_ctl;
      if (held_valid && launch_ready)
        launch_data <= held;
    end

  assign arrived = launch_valid && !rst_ctl;

  // Queue arrived results while a record is in progress
  // Hold the queue in block RAM, read one cycle ahead of its use
  // A word written on the last edge at the head address is not yet in the
  // read register, so it is taken a cycle later. The hand-off still waits
  // behind it, so the record order holds.
  // The result being recorded stays at the head of the queue and is read
  // from the RAM's output register until its record has left, so it needs no
  // copy of its own. The queue therefore has room for it beside the four
  // waiting results, and arrival_count still counts only those.
  logic [2:0]  arrival_read;
  logic [2:0]  arrival_read_next;
  logic [2:0]  arrival_write;
  logic [2:0]  arrival_count;
  logic        arrival_fresh;
  logic        arrival_push;
  logic        arrived_held;
  acq_result_t arrived_result;
  logic        take_result;
  logic        take_handoff;
  logic        result_done;

  assign arrival_push      = arrived && arrival_count != 3'd4;
  assign arrived_held      = arrival_count != '0;
  assign arrival_read_next = arrival_read + 3'(result_done);

  (* ram_style = "block", no_rw_check *) acq_result_t arrivals [8];

  always_ff @(posedge clk_ctl) begin
    if (arrival_push)
      arrivals[arrival_write] <= launch_data;
    arrived_result <= arrivals[arrival_read_next];
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      arrival_read  <= '0;
      arrival_write <= '0;
      arrival_count <= '0;
      arrival_fresh <= 1'b0;
    end else begin
      if (arrival_push)
        arrival_write <= arrival_write + 3'd1;
      arrival_read  <= arrival_read_next;
      arrival_count <= arrival_count + 3'(arrival_push) - 3'(take_result);
      arrival_fresh <= arrival_push && arrival_write == arrival_read_next;
    end

  // Remember each track's slot and code from its last command
  logic [11:0] track_codes [64];

  always_ff @(posedge clk_ctl)
    if (command_taken)
      track_codes[command.track] <= {command.slot, command.code};

  // Evaluate the detection rule with two shift-and-add products
  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    SEND
  } state_e;

  state_e      state;
  acq_result_t current;
  logic            from_handoff;
  logic [11:0] current_codes;
  logic [15:0] threshold;
  logic [5:0]  step;
  logic [58:0] peak_product;
  logic [79:0] sum_product;
  logic [40:0] peak_partial;
  logic [64:0] sum_partial;
  logic [7:0]  outcome;
  logic [31:0] words [WORDS];
  logic [3:0]  index;
  logic [47:0] block_index;
  sample_time_t record_time;

  assign peak_partial = {1'b0, peak_product[58:19]} + (peak_product[0] ? {1'b0, current.best_energy} : 41'd0);
  assign sum_partial  = {1'b0, sum_product[79:16]} + (sum_product[0] ? {1'b0, current.energy_sum} : 65'd0);

  // The hand-off holds its outcome until the record has been sent
  assign current       = arrived_result;
  assign take_result   = state == IDLE && arrived_held && !arrival_fresh;
  assign result_done   = !from_handoff && state == SEND && record_valid && record_ready && record_last;
  assign take_handoff  = state == IDLE && !arrived_held && handoff_valid;
  assign handoff_ready = from_handoff && state == SEND && record_valid && record_ready && record_last;

  // A hand-off record is stamped with its first hand-off dwell
  logic [FRAME_BITS-1:0] record_frame;
  logic [5:0]            record_track;
  logic [5:0]            record_slot;
  logic [5:0]            record_code;

  assign record_frame = from_handoff ? handoff.frame : current.block_frame;
  assign record_track = from_handoff ? handoff.track : current.track;
  assign record_slot  = from_handoff ? handoff.slot : current_codes[11:6];
  assign record_code  = from_handoff ? handoff.code : current_codes[5:0];
  assign block_index  = {record_frame, 6'd0};

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      state        <= IDLE;
      record_valid <= 1'b0;
      index        <= '0;
    end else
      case (state)
        // Take a search result first, then a hand-off outcome
        IDLE:
          if (take_result) begin
            state          <= MULTIPLY;
            from_handoff   <= 1'b0;
            current_codes  <= track_codes[arrived_result.track];
            threshold      <= detect_threshold;
            step           <= '0;
            peak_product   <= {40'd0, arrived_result.cells};
            sum_product    <= {64'd0, detect_threshold};
          end else if (take_handoff) begin
            state        <= SEND;
            from_handoff <= 1'b1;
          end

        // Add into the upper half and shift right, the multiplier leaving at the bottom
        MULTIPLY: begin
          peak_product <= {peak_partial, peak_product[18:1]};
          if (step < 6'd16)
            sum_product <= {sum_partial, sum_product[15:1]};
          step <= step + 1'b1;
          if (step == 6'd18)
            state <= SEND;
        end

        default:
          if (!record_valid) begin
            record_valid <= 1'b1;
            index        <= '0;
            // Stamp the record once, so that an anchor taken mid-record
            // cannot pair the seconds of one anchor with the ticks of another.
            record_time  <= sample_time(block_index, time_anchor.index, time_anchor.second,
                                        time_anchor.previous_index, time_anchor.previous_second);
            if (from_handoff)
              outcome <= handoff.confirmed ? 8'd4 : 8'd5;
            else
              case (current.status)
                JOB_DONE: outcome <= current.energy_sum != '0 && {13'd0, peak_product, 8'd0} >= sum_product ? 8'd0 : 8'd1;
                JOB_REFUSED: outcome <= 8'd2;
                default: outcome <= 8'd3;
              endcase
          end else if (record_ready) begin
            if (index == 4'(WORDS - 1)) begin
              record_valid <= 1'b0;
              state        <= IDLE;
            end else
              index <= index + 1'b1;
          end
      endcase

  // Lay out the record
  always_comb begin
    words[0]  = {TYPE_ACQUISITION, 2'd0, record_slot, time_flags, 8'h80};
    words[1]  = {16'd48, 16'd0};
    words[2]  = record_time.second;
    words[3]  = record_time.ticks;
    words[4]  = {2'd0, record_track, 2'd0, record_slot, 2'd0, record_code, outcome};
    words[5]  = {22'd0, record_frame[41:32]};
    words[6]  = record_frame[31:0];
    if (from_handoff) begin
      words[7]  = {24'd0, handoff.best_energy[39:32]};
      words[8]  = handoff.best_energy[31:0];
      words[9]  = {handoff.fine_bin, 8'd0, 5'd0, handoff.lag};
      words[10] = handoff.energy_sum[63:32];
      words[11] = handoff.energy_sum[31:0];
      words[12] = {13'd0, handoff.cells};
      words[13] = handoff.frames;
      words[14] = {16'd0, handoff.threshold};
    end else begin
      words[7]  = {24'd0, current.best_energy[39:32]};
      words[8]  = current.best_energy[31:0];
      words[9]  = {current.best_bin, 8'd0, 5'd0, current.best_lag};
      words[10] = current.energy_sum[63:32];
      words[11] = current.energy_sum[31:0];
      words[12] = {13'd0, current.cells};
      words[13] = '0;
      words[14] = {16'd0, threshold};
    end
    words[15] = '0;
  end

  assign record_data = words[index];
  assign record_last = index == 4'(WORDS - 1);

  // The record needs only part of the command, anchor and result
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_fields = &{1'b0, command, time_anchor, current.generation, current.ring_status};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
