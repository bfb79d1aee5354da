// Acquisition group of three engines

module acq_group
  import corridor_pkg::*;
#(
    parameter logic [1:0] GROUP           = 2'd0,
    parameter int         STAGING_LATENCY = 3
) (
    input  logic                                  clk_pool,
    input  logic                                  rst_pool,

    input  logic                                  command_valid,
    output logic                                  command_ready,
    input  acq_command_t                          command,

    output logic                                  result_valid,
    input  logic                                  result_ready,
    output acq_result_t                           result,

    output logic                                  ring_valid,
    input  logic                                  ring_ready,
    output ring_request_t                         ring_request,
    input  logic                                  ring_done_valid,
    input  ring_done_t                            ring_done,

    output logic [13:0]                           buffer_address,
    output logic                                  stream_valid,
    output logic                                  stream_start,

    output logic [ENGINES_PER_GROUP-1:0]          job_valid,
    input  logic [ENGINES_PER_GROUP-1:0]          job_ready,
    output engine_job_t                           job [ENGINES_PER_GROUP],
    input  logic [ENGINES_PER_GROUP-1:0]          job_armed,
    input  logic [ENGINES_PER_GROUP-1:0]          job_final,
    input  logic [ENGINES_PER_GROUP-1:0]          engine_result_valid,
    input  logic [ENGINES_PER_GROUP-1:0][39:0]    engine_result_energy,
    input  logic [ENGINES_PER_GROUP-1:0][3:0]     engine_result_lane,
    input  logic [ENGINES_PER_GROUP-1:0][43:0]    engine_result_sum,

    output logic                                  planner_request,
    output logic                                  planner_hold,
    output logic [10:0]                           planner_distance,
    output logic signed [7:0]                     planner_bin,
    output logic [31:0]                           planner_code_rate,
    output logic [31:0]                           planner_offset,
    output logic                                  planner_odd,
    input  logic                                  planner_done,
    input  logic [31:0]                           planner_step,
    input  logic [31:0]                           planner_code_phase,
    input  logic [31:0]                           planner_carrier_phase,
    input  logic [13:0]                           planner_address,
    input  logic                                  planner_skip
);

  // synthesis translate_off
  // Arm the simulation checks at the first reset, because the registers
  // they watch hold no defined state before it
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk_pool)
    if (rst_pool)
      checks_on <= 1'b1;
  // synthesis translate_on

  localparam int          EPG          = ENGINES_PER_GROUP;
  // The words field holds at most 8,191 words, two samples short of a full
  // buffer. No pass reads beyond block sample 15,624 at nominal code rate.
  localparam logic [12:0] BLOCK_WORDS  = 13'd8191;
  localparam logic [13:0] LAST_ADDRESS = 14'd16381;
  localparam int          ACQ_DUMPS    = 4;

  // ---------------------------------------------------------------------------
  // Engine and ring inputs

  // Register every engine flag and ring answer where it arrives. The engine
  // results are not copied, because the engine holds them in registers from
  // its result_valid until the final dump of its next pass, and the compare
  // register picks them up from there.
  logic [EPG-1:0]         ready_seen;
  logic [EPG-1:0]         armed_seen;
  logic [EPG-1:0]         final_seen;
  logic [EPG-1:0]         result_seen;
  logic                   done_valid;
  ring_done_t             done;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      ready_seen  <= '0;
      armed_seen  <= '0;
      final_seen  <= '0;
      result_seen <= '0;
      done_valid  <= 1'b0;
    end else begin
      ready_seen  <= job_ready;
      armed_seen  <= job_armed;
      final_seen  <= job_final;
      result_seen <= engine_result_valid;
      done_valid  <= ring_done_valid;
    end

  always_ff @(posedge clk_pool)
    done <= ring_done;

  // ---------------------------------------------------------------------------
  // Command and block load

  typedef enum logic [2:0] {
    GROUP_IDLE,
    GROUP_REQUEST,
    GROUP_LOAD,
    GROUP_SEARCH,
    GROUP_RESULT
  } group_state_e;

  group_state_e state;
  acq_command_t held;
  logic         bins_valid;
  logic         groups_valid;
  job_status_e  status;
  ring_status_e load_status;
  logic [5:0]   tag;
  logic         done_match;
  ring_status_e done_status;
  logic         load_done;
  logic         search_start;
  logic         search_done;

  assign command_ready = state == GROUP_IDLE;
  assign result_valid  = state == GROUP_RESULT;
  assign load_done     = state == GROUP_LOAD && done_match;
  assign search_start  = load_done && done_status == RING_OK;

  // Match the answer with the group's tag a cycle before the group moves on
  always_ff @(posedge clk_pool)
    if (rst_pool)
      done_match <= 1'b0;
    else
      done_match <= done_valid && done.dest == {1'b0, GROUP} && done.tag == tag;

  always_ff @(posedge clk_pool)
    done_status <= done.status;

  always_comb begin
    ring_request       = '0;
    ring_request.slot  = held.slot;
    ring_request.frame = {held.block_frame[FRAME_BITS-1:1], 1'b0};
    ring_request.words = BLOCK_WORDS;
    ring_request.dest  = {1'b0, GROUP};
    ring_request.tag   = tag;
  end

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      state      <= GROUP_IDLE;
      ring_valid <= 1'b0;
      tag        <= '0;
    end else begin
      case (state)
        GROUP_IDLE:
          if (command_valid) begin
            ring_valid <= 1'b1;
            state      <= GROUP_REQUEST;
          end

        GROUP_REQUEST:
          if (ring_ready) begin
            ring_valid <= 1'b0;
            state      <= GROUP_LOAD;
          end

        // A refused load ends the acquisition with the ring status
        GROUP_LOAD:
          if (load_done) begin
            tag   <= tag + 6'd1;
            state <= done_status == RING_OK ? GROUP_SEARCH : GROUP_RESULT;
          end

        GROUP_SEARCH:
          if (search_done)
            state <= GROUP_RESULT;

        default:
          if (result_ready)
            state <= GROUP_IDLE;
      endcase
    end

  always_ff @(posedge clk_pool) begin
    if (state == GROUP_IDLE && command_valid)
      held <= command;
    if (load_done) begin
      load_status <= done_status;
      status      <= done_status == RING_OK ? JOB_DONE : JOB_REFUSED;
    end
    bins_valid   <= held.bin_first <= held.bin_last;
    groups_valid <= held.group_first <= held.group_last;
  end

  // ---------------------------------------------------------------------------
  // Pass planning

  typedef enum logic [2:0] {
    PLAN_IDLE,
    PLAN_SETUP,
    PLAN_SHAPE,
    PLAN_WAIT,
    PLAN_LOAD,
    PLAN_READY
  } plan_state_e;

  plan_state_e            plan_state;
  logic signed [7:0]      plan_bin;
  logic [7:0]             plan_group;
  logic [EPG-1:0]         plan_mask;
  logic [1:0]             plan_owner;
  logic [13:0]            plan_address;
  logic                   plan_skip;
  logic                   pass_taken;

  // Lag groups of the pass, worked out over two cycles
  logic                   groups_more;
  logic                   bins_more;
  logic [2:0]             span_reach;
  logic [2:0]             top_group;
  logic [2:0][6:0]        groups_left;
  logic [1:0]             last_engine;

  // The engine that owns the earliest first epoch is the last valid one, or
  // the one before it when the last has group 127, whose first lag wraps to 1.
  // The planner takes K - 1 for the distance K to that epoch.
  always_ff @(posedge clk_pool)
    if (plan_state == PLAN_SETUP) begin
      groups_more <= held.group_last - plan_group[6:0] >= 7'd3;
      bins_more   <= plan_bin < held.bin_last;
      span_reach  <= {held.group_last - plan_group[6:0] >= 7'd2, held.group_last != plan_group[6:0], 1'b1};
      for (int k = 0; k < EPG; k++) begin
        top_group[k]   <= plan_group[6:0] == 7'(LAG_GROUPS - 1 - k);
        groups_left[k] <= 7'd126 - plan_group[6:0] - 7'(k);
      end
    end

  assign last_engine = span_reach[2] ? 2'd2 : {1'b0, span_reach[1]};

  always_ff @(posedge clk_pool)
    if (plan_state == PLAN_SHAPE) begin
      plan_mask  <= span_reach;
      plan_owner <= top_group[last_engine] && last_engine != '0 ? last_engine - 2'd1 : last_engine;
      if (top_group[last_engine])
        planner_distance <= last_engine == '0 ? 11'(HALF_CHIPS - 2) : 11'd14;
      else
        planner_distance <= {groups_left[last_engine], 4'he};
    end

  assign planner_request   = plan_state == PLAN_WAIT;
  assign planner_hold      = plan_state == PLAN_WAIT || plan_state == PLAN_LOAD;
  assign planner_bin       = plan_bin;
  assign planner_code_rate = held.code_rate;
  assign planner_offset    = held.carrier_offset[47:16];
  assign planner_odd       = held.block_frame[0];

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      plan_state <= PLAN_IDLE;
      job_valid  <= '0;
    end else begin
      job_valid <= '0;
      case (plan_state)
        PLAN_IDLE:
          if (search_start && bins_valid && groups_valid)
            plan_state <= PLAN_SETUP;

        PLAN_SETUP:
          plan_state <= PLAN_SHAPE;

        PLAN_SHAPE:
          plan_state <= PLAN_WAIT;

        // Take the entry state from the shared planner
        PLAN_WAIT:
          if (planner_done)
            plan_state <= PLAN_LOAD;

        PLAN_LOAD:
          if (plan_skip) begin
            plan_state <= PLAN_READY;
          end else if ((ready_seen & plan_mask) == plan_mask) begin
            job_valid  <= plan_mask;
            plan_state <= PLAN_READY;
          end

        // Hold the pass until the stream takes it, then step to the next
        default:
          if (pass_taken || plan_skip)
            plan_state <= groups_more || bins_more ? PLAN_SETUP : PLAN_IDLE;
      endcase
    end

  always_ff @(posedge clk_pool)
    case (plan_state)
      // Follow the held window while idle, so that the search start, which
      // arrives late in its cycle, needs to reach only the state register
      PLAN_IDLE: begin
        plan_bin   <= held.bin_first;
        plan_group <= {1'b0, held.group_first};
      end

      PLAN_WAIT:
        if (planner_done) begin
          plan_address <= planner_address;
          plan_skip    <= planner_skip;
        end

      PLAN_READY:
        if (pass_taken || plan_skip) begin
          if (groups_more) begin
            plan_group <= plan_group + 8'd3;
          end else begin
            plan_group <= {1'b0, held.group_first};
            plan_bin   <= plan_bin + 8'sd1;
          end
        end

      default: ;
    endcase

  // Entry half-chips relative to the owner, which starts at 0. Engines before
  // it sit 16 or 32 half-chips behind, and group 127 after it sits 16 ahead.
  // Only these two fields are decoded per engine, and they are registered so
  // that every job bit leaves the group from a flip-flop. The entry phases
  // and the step come straight from the shared planner, which holds them
  // until this group has left PLAN_LOAD.
  logic [EPG-1:0][10:0]   job_entry;
  logic [EPG-1:0]         job_wait;

  always_ff @(posedge clk_pool)
    for (int e = 0; e < EPG; e++) begin
      if (2'(e) == plan_owner)
        job_entry[e] <= 11'd0;
      else if (2'(e) > plan_owner)
        job_entry[e] <= 11'd16;
      else
        job_entry[e] <= 2'(e) + 2'd1 == plan_owner ? 11'(HALF_CHIPS - 16) : 11'(HALF_CHIPS - 32);
      job_wait[e] <= 2'(e) != plan_owner;
    end

  always_comb
    for (int e = 0; e < EPG; e++) begin
      job[e]                   = '0;
      job[e].acquisition       = 1'b1;
      job[e].code              = held.code;
      job[e].half_chip         = job_entry[e];
      job[e].code_phase        = planner_code_phase;
      job[e].code_rate         = held.code_rate;
      job[e].carrier_phase     = planner_carrier_phase;
      job[e].carrier_frequency = {planner_step, held.carrier_offset[15:0]};
      job[e].carrier_rate      = '0;
      job[e].dumps             = 3'(ACQ_DUMPS);
      job[e].wait_epoch        = job_wait[e];
    end

  // synthesis translate_off
  // Check that the job words stay until the engines load them, a cycle
  // after job_valid
  logic        job_sent;
  engine_job_t job_at_send [EPG];

  always @(posedge clk_pool) begin
    job_sent <= checks_on && !rst_pool && |job_valid;
    for (int e = 0; e < EPG; e++) begin
      job_at_send[e] <= job[e];
      if (job_sent && job[e] != job_at_send[e])
        $error("acq_group %0d: job of engine %0d changed before it was loaded at %0t", GROUP, e, $time);
    end
  end
  // synthesis translate_on

  // ---------------------------------------------------------------------------
  // Stream

  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_RUN,
    STREAM_DRAIN,
    STREAM_HAND
  } stream_state_e;

  // Cycles from an address to the registered job_final of its sample, with
  // a cycle of margin: the staging buffers, two engine stages and the
  // registers at both ends of job_final
  localparam int DRAIN_CYCLES = STAGING_LATENCY + 7;

  stream_state_e          stream_state;
  logic [13:0]            address;
  logic                   address_valid;
  logic                   address_start;
  logic [STAGING_LATENCY-2:0] valid_pipe;
  logic [STAGING_LATENCY-2:0] start_pipe;
  logic [EPG-1:0]         stream_mask;
  logic [EPG-1:0]         finished;
  logic signed [7:0]      stream_bin;
  logic [6:0]             stream_group;
  logic [3:0]             drain_count;
  logic                   collect_busy;
  logic                   hand_over;

  assign pass_taken = plan_state == PLAN_READY && !plan_skip && stream_state == STREAM_IDLE
                      && (armed_seen & plan_mask) == plan_mask;
  assign hand_over  = stream_state == STREAM_HAND && !collect_busy;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      stream_state  <= STREAM_IDLE;
      address_valid <= 1'b0;
      address_start <= 1'b0;
    end else begin
      address_start <= 1'b0;
      case (stream_state)
        STREAM_IDLE:
          if (pass_taken) begin
            address_valid <= 1'b1;
            address_start <= 1'b1;
            stream_state  <= STREAM_RUN;
          end

        // Stop when every engine has dumped four times or the buffer ends
        STREAM_RUN:
          if (((finished | final_seen) & stream_mask) == stream_mask) begin
            address_valid <= 1'b0;
            stream_state  <= STREAM_HAND;
          end else if (address == LAST_ADDRESS) begin
            address_valid <= 1'b0;
            stream_state  <= STREAM_DRAIN;
          end

        STREAM_DRAIN:
          if (drain_count == 4'(DRAIN_CYCLES - 1))
            stream_state <= STREAM_HAND;

        default:
          if (!collect_busy)
            stream_state <= STREAM_IDLE;
      endcase
    end

  always_ff @(posedge clk_pool)
    case (stream_state)
      STREAM_IDLE: begin
        address      <= plan_address;
        stream_mask  <= plan_mask;
        stream_bin   <= plan_bin;
        stream_group <= plan_group[6:0];
        finished     <= '0;
        drain_count  <= '0;
      end

      STREAM_RUN: begin
        finished <= finished | final_seen;
        address  <= address + 14'd1;
      end

      STREAM_DRAIN: begin
        finished    <= finished | final_seen;
        drain_count <= drain_count + 4'd1;
      end

      default: ;
    endcase

  assign buffer_address = address;

  // Delay the stream flags by one level less than the staging read, because
  // the register beside the engine adds the last
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGING_LATENCY-3:0], address_valid};
      start_pipe <= {start_pipe[STAGING_LATENCY-3:0], address_start};
    end

  assign stream_valid = valid_pipe[STAGING_LATENCY-2];
  assign stream_start = start_pipe[STAGING_LATENCY-2];

  // ---------------------------------------------------------------------------
  // Pass results, compared in lag group order

  logic [EPG-1:0]         collect_mask;
  logic [EPG-1:0]         collect_got;
  logic signed [7:0]      collect_bin;
  logic [6:0]             collect_group;
  logic [1:0]             compare_index;
  logic                   compare_step;
  logic                   comparing;
  logic                   compare_valid;
  logic                   compare_greater;
  logic signed [7:0]      compare_bin;
  logic [39:0]            compare_energy;
  logic [3:0]             compare_lane;
  logic [43:0]            compare_sum;
  logic [6:0]             compare_group;
  logic                   best_valid;
  logic [39:0]            best_energy;
  logic signed [7:0]      best_bin;
  logic [10:0]            best_lag;
  // A search compares at most 256 bins x 128 lag groups, 2^15 results of
  // 44 bits, so the sum never needs more than 59 bits
  logic [58:0]            energy_sum;
  logic [14:0]            passes_compared;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      collect_busy  <= 1'b0;
      collect_got   <= '0;
      comparing     <= 1'b0;
      compare_step  <= 1'b0;
      compare_valid <= 1'b0;
      search_done   <= 1'b0;
    end else begin
      search_done   <= 1'b0;
      compare_step  <= comparing && !compare_step;
      compare_valid <= comparing && compare_step && collect_mask[compare_index];

      if (hand_over) begin
        collect_busy <= 1'b1;
      end else if (collect_busy && !comparing && (collect_got & collect_mask) == collect_mask) begin
        comparing <= 1'b1;
      end else if (comparing && compare_step && compare_index == 2'(EPG - 1)) begin
        comparing    <= 1'b0;
        collect_busy <= 1'b0;
        collect_got  <= collect_got & ~collect_mask;
      end

      // Note results that arrive before the stream of their pass has ended
      for (int e = 0; e < EPG; e++)
        if (result_seen[e])
          collect_got[e] <= 1'b1;

      // End the search after the last pass has been compared
      if (state == GROUP_SEARCH && plan_state == PLAN_IDLE && stream_state == STREAM_IDLE
          && !collect_busy && !compare_valid && !search_done && !search_start)
        search_done <= 1'b1;
    end

  // Select one engine's result every two cycles into a register, compare it
  // with the best in the second cycle and update the best in the third. The
  // compare register sits at the end of the route from the engines, so the
  // comparison gets a register of its own.
  always_ff @(posedge clk_pool) begin
    if (hand_over) begin
      collect_mask  <= finished & stream_mask;
      collect_bin   <= stream_bin;
      collect_group <= stream_group;
    end
    if (!comparing)
      compare_index <= '0;
    else if (compare_step)
      compare_index <= compare_index + 2'd1;

    compare_bin    <= collect_bin;
    compare_group  <= collect_group + 7'(compare_index);
    compare_energy <= engine_result_energy[compare_index];
    compare_lane   <= engine_result_lane[compare_index];
    compare_sum    <= engine_result_sum[compare_index];

    compare_greater <= compare_energy > best_energy;
  end

  // synthesis translate_off
  // Check that every compared result is the one its result_valid marked
  logic [EPG-1:0][87:0] result_marked;
  logic [1:0]           compare_picked;

  always @(posedge clk_pool) begin
    for (int e = 0; e < EPG; e++)
      if (engine_result_valid[e])
        result_marked[e] <= {engine_result_energy[e], engine_result_lane[e], engine_result_sum[e]};
    compare_picked <= compare_index;
    if (checks_on && !rst_pool && compare_valid
        && {compare_energy, compare_lane, compare_sum} != result_marked[compare_picked])
      $error("acq_group %0d: engine %0d result changed before its compare at %0t", GROUP, compare_picked, $time);
  end
  // synthesis translate_on

  // Clear at the search start, which never meets a comparison. The clear has
  // priority so that it maps onto the flip-flop reset.
  always_ff @(posedge clk_pool)
    if (search_start) begin
      best_valid      <= 1'b0;
      best_energy     <= '0;
      best_bin        <= '0;
      best_lag        <= '0;
      energy_sum      <= '0;
      passes_compared <= '0;
    end else if (compare_valid) begin
      if (!best_valid || compare_greater) begin
        best_valid  <= 1'b1;
        best_energy <= compare_energy;
        best_bin    <= compare_bin;
        best_lag    <= {compare_group, ~compare_lane};
      end
      energy_sum      <= energy_sum + 59'(compare_sum);
      passes_compared <= passes_compared + 15'd1;
    end

  always_comb begin
    result.track       = held.track;
    result.generation  = held.generation;
    result.status      = status;
    result.ring_status = load_status;
    result.block_frame = held.block_frame;
    result.best_energy = best_energy;
    result.best_bin    = best_bin;
    result.best_lag    = best_lag;
    result.energy_sum  = 64'(energy_sum);
    result.cells       = {passes_compared, 4'd0};
  end

endmodule
