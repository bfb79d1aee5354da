// Loop processor

module loop_processor
  import corridor_pkg::*;
  import loop_pkg::*;
#(
    parameter logic [47:0] EPOCH_INDEX_OFFSET = 48'd0,
    parameter int          UPDATE_CYCLES_MAX  = 1000
) (
    input  logic                clk_ctl,
    input  logic                rst_ctl,

    // tracking results from the scheduler
    input  logic                result_valid,
    output logic                result_ready,
    input  track_beat_t         result_beat,

    // context lent by the context store
    output logic                context_request_valid,
    input  logic                context_request_ready,
    output logic [5:0]          context_request_track,
    input  logic                context_valid,
    input  loop_context_t       context_data,

    // updated context back to the store
    output logic                writeback_valid,
    input  logic                writeback_ready,
    output loop_writeback_t     writeback,

    // records to the network, 32-bit words, first byte on top
    output logic                measurement_valid,
    input  logic                measurement_ready,
    output logic [31:0]         measurement_data,
    output logic                measurement_last,
    output logic                telemetry_valid,
    input  logic                telemetry_ready,
    output logic [31:0]         telemetry_data,
    output logic                telemetry_last,

    input  loop_config_t        loop_config,
    input  time_anchor_t        time_anchor,

    output logic [15:0]         largest_update,
    output logic [6:0]          queue_level
);

  localparam int STATE_WORDS = 6;
  localparam int WORD_BITS   = 72;

  typedef enum logic [3:0] {
    L_IDLE,
    L_HEAD,
    L_LOAD,
    L_CONTEXT,
    L_MULTIPLY,
    L_DIVIDE,
    L_FILTER,
    L_AID,
    L_LOG,
    L_DECIDE,
    L_RECORD,
    L_WRITE,
    L_STORE,
    L_FINISH
  } loop_step_e;

  // Reduce a lane sum, given without its low byte, to 18 bits
  // Test the limits on the top bits, which keeps the two compares off
  // carry chains.
  function automatic logic signed [17:0] reduce(input logic [23:0] scaled);
    logic above, below;
    above = !scaled[23] && scaled[22:17] != '0;
    below = scaled[23] && !(scaled[22:17] == '1 && scaled[16:0] != '0);
    if (above)
      return 18'sd131071;
    else if (below)
      return -18'sd131071;
    else
      return scaled[17:0];
  endfunction

  // Result queue

  logic                   queue_write;
  logic [8:0]             queue_write_address;
  logic [WORD_BITS-1:0]   queue_write_data;
  logic [8:0]             queue_read_address;
  logic [WORD_BITS-1:0]   queue_read_data;
  logic [5:0]             write_entry;
  logic [5:0]             read_entry;
  logic                   entry_taken;
  logic [1:0]             tail_words;
  track_beat_t            held_beat;

  // Leave a read and a write of one address undefined
  // The entry being written is never the one being read, because the
  // writer fills a free entry and the reader takes only whole ones, so a
  // colliding read is never used. Yosys would otherwise add a bypass of the
  // whole word.
  simple_dual_port_ram #(
      .WIDTH      (WORD_BITS),
      .DEPTH_LOG2 (9),
      .NO_RW_CHECK(1'b1),
      .RAM_STYLE  ("block")
  ) queue_ram (
      .wr_clk (clk_ctl),
      .wr_en  (queue_write),
      .wr_addr(queue_write_address),
      .wr_data(queue_write_data),
      .rd_clk (clk_ctl),
      .rd_en  (1'b1),
      .rd_addr(queue_read_address),
      .rd_data(queue_read_data)
  );

  // Accept beats while an entry is free
  // The last beat also carries the engine end state, which takes three more
  // words, so the input pauses for three cycles after it.
  assign result_ready = !rst_ctl && queue_level != 7'd64 && tail_words == 2'd0;

  always_comb begin
    queue_write         = 1'b0;
    queue_write_address = {write_entry, 3'd0};
    queue_write_data    = '0;
    if (tail_words != 2'd0) begin
      queue_write = 1'b1;
      case (tail_words)
        2'd3: begin
          queue_write_address = {write_entry, 3'd5};
          queue_write_data    = {held_beat.end_carrier_phase, held_beat.end_code_phase, 8'd0};
        end
        2'd2: begin
          queue_write_address = {write_entry, 3'd6};
          queue_write_data    = {held_beat.end_carrier_frequency, held_beat.samples,
                                 held_beat.status, held_beat.ring_status, 7'd0};
        end
        default: begin
          queue_write_address = {write_entry, 3'd7};
          queue_write_data    = {held_beat.track, held_beat.generation, 62'd0};
        end
      endcase
    end else if (result_valid && result_ready) begin
      queue_write = 1'b1;
      case (result_beat.lane)
        4'd0:    queue_write_address = {write_entry, 3'd0};
        4'd7:    queue_write_address = {write_entry, 3'd1};
        4'd8:    queue_write_address = {write_entry, 3'd2};
        4'd9:    queue_write_address = {write_entry, 3'd3};
        4'd15:   queue_write_address = {write_entry, 3'd4};
        default: queue_write = 1'b0;
      endcase
      queue_write_data = {8'd0, result_beat.sum_i, result_beat.sum_q};
    end
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      tail_words  <= 2'd0;
      write_entry <= '0;
    end else if (tail_words != 2'd0) begin
      tail_words <= tail_words - 1'b1;
      if (tail_words == 2'd1)
        write_entry <= write_entry + 1'b1;
    end else if (result_valid && result_ready && result_beat.last) begin
      tail_words <= 2'd3;
      held_beat  <= result_beat;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      queue_level <= '0;
    else
      queue_level <= queue_level + 7'(tail_words == 2'd1) - 7'(entry_taken);

  // Loop state memory

  logic                 state_write;
  logic [8:0]           state_write_address;
  logic [WORD_BITS-1:0] state_write_data;
  logic [8:0]           state_read_address;
  logic [WORD_BITS-1:0] state_read_data;

  // Leave a read and a write of one address undefined
  // The state is written only in the store step, where the words shifted
  // in from the read are never used, because the next update loads all six
  // words again.
  simple_dual_port_ram #(
      .WIDTH      (WORD_BITS),
      .DEPTH_LOG2 (9),
      .NO_RW_CHECK(1'b1),
      .RAM_STYLE  ("block")
  ) state_ram (
      .wr_clk (clk_ctl),
      .wr_en  (state_write),
      .wr_addr(state_write_address),
      .wr_data(state_write_data),
      .rd_clk (clk_ctl),
      .rd_en  (1'b1),
      .rd_addr(state_read_address),
      .rd_data(state_read_data)
  );

  // Update sequencer

  loop_step_e     step;
  logic [3:0]     count;
  logic [15:0]    cycles;

  // one result
  logic [5:0]                  track;
  logic [3:0]                  generation;
  logic                        lost;
  logic signed [17:0]          ie, qe, ip, qp, il, ql;
  logic signed [17:0]          held_q, square_operand;
  logic [2:0]                  load_word;
  logic [31:0]                 prompt_i, prompt_q;
  logic [31:0]                 end_phase;
  logic [31:0]                 end_code_phase;
  logic [47:0]                 end_frequency;
  logic [12:0]                 samples;
  loop_context_t               track_context;
  logic                        context_held;
  loop_state_t                 state;
  logic [STATE_WORDS*WORD_BITS-1:0] state_bits;
  logic [STATE_WORDS*WORD_BITS-1:0] state_shifted;
  logic signed [17:0]          read_i, read_q;

  // products
  logic signed [17:0] multiply_a, multiply_b;
  logic signed [35:0] product;
  logic [3:0]         multiply_tag, product_tag;
  logic               multiply_issue, product_valid;
  logic [35:0]        ip_square, qp_square;
  logic [35:0]        noise;
  logic [35:0]        power;
  logic signed [36:0] cross_sum, dot_sum;
  logic signed [31:0] aid_sum;

  // quotients
  logic [2:0]         division;
  logic               divide_start;
  logic [37:0]        numerator;
  logic [37:0]        divisor;
  logic               divide_negative;
  logic               divider_busy, divider_done;
  logic [29:0]        quotient;
  logic [31:0]        signed_quotient;
  logic signed [15:0] phase_error, frequency_error, code_error;
  logic signed [31:0] lock_term;

  // filters and estimates
  logic [47:0]        next_frequency;
  logic [31:0]        next_phase;
  logic [31:0]        next_code_rate;
  logic signed [32:0] frequency_offset;
  logic [35:0]        log_argument;
  logic [35:0]        log_input;
  logic               log_start;
  logic               log_normalized;
  logic               log_valid;
  logic [5:0]         log_exponent;
  logic [7:0]         log_mantissa;
  logic [7:0]         log_value;
  logic [14:0]        log_signal;
  logic signed [15:0] log_difference;
  logic               carrier_lock, code_lock;
  logic [2:0]         next_state;
  logic               writeback_bit_sync;
  logic [15:0]        writeback_cn0;
  logic               measurement_due;
  logic               telemetry_due;
  logic [41:0]        next_frame;
  logic [47:0]        epoch_index;

  logic [47:0]        frequency_from_phase;
  logic [47:0]        frequency_from_fll;
  logic [31:0]        phase_correction;
  logic [31:0]        code_correction;
  logic [5:0]         shift_count;
  logic               shifts_done;

  // Read addresses
  // The head word holds the track, so it is read first and the state words
  // of that track follow. The prompt lane is read first and the early lane
  // between the two noise lanes, so that the six squares can be issued on
  // consecutive cycles straight from the queue output.
  always_comb
    case (count[2:0])
      3'd0:    load_word = 3'd2;
      3'd1:    load_word = 3'd1;
      3'd2:    load_word = 3'd0;
      default: load_word = count[2:0];
    endcase

  always_comb begin
    queue_read_address = {read_entry, 3'd7};
    state_read_address = {track, 3'd0};
    if (step == L_LOAD) begin
      queue_read_address = {read_entry, load_word};
      state_read_address = {track, count[2:0]};
    end
  end

  assign context_request_track = track;

  assign read_i = reduce(queue_read_data[63:40]);
  assign read_q = reduce(queue_read_data[31:8]);

  // Square I as it is read and Q one cycle later
  always_ff @(posedge clk_ctl)
    held_q <= read_q;

  assign square_operand = multiply_tag[0] ? held_q : read_i;

  assign shifts_done = shift_count >= loop_config.k_freq && shift_count >= loop_config.k_fll
                    && shift_count >= loop_config.k_phase && shift_count >= loop_config.k_code;

  // Find the leading one of the log argument a bit a cycle
  // The argument shifts up until its top bit is set, counting the exponent
  // down from 35, so an argument of 0 or 1 ends with exponent 0 and mantissa 0.
  always_ff @(posedge clk_ctl) begin
    if (log_start) begin
      log_argument <= log_input;
      log_exponent <= 6'd35;
    end else if (!log_normalized) begin
      log_argument <= log_argument << 1;
      log_exponent <= log_exponent - 6'd1;
    end
    log_valid <= log_normalized && !log_start;
  end

  assign log_normalized = log_argument[35] || log_exponent == 6'd0;
  assign log_mantissa   = log_argument[34:27];

  log2_table log_table (
      .clk     (clk_ctl),
      .mantissa(log_mantissa),
      .value   (log_value)
  );

  // Shared multiplier
  // The operand and product registers are the multiplier's own, so the tag
  // and valid keep pace with them in two fabric stages.
  logic [3:0] factor_tag;
  logic       factor_valid;

  registered_multiplier shared_multiplier (
      .clk     (clk_ctl),
      .signed_a(1'b1),
      .signed_b(1'b1),
      .a       (multiply_a),
      .b       (multiply_b),
      .p       (product)
  );

  always_ff @(posedge clk_ctl) begin
    factor_tag    <= multiply_tag;
    factor_valid  <= multiply_issue && !rst_ctl;
    product_tag   <= factor_tag;
    product_valid <= factor_valid && !rst_ctl;
  end

  // Division passes
  // Each division takes its two operands through registered magnitudes, a
  // sum and a difference, so that one adder chain serves all of them. The
  // envelope passes use the same chain to add the early and late magnitudes.
  localparam logic [2:0] PASS_PHASE     = 3'd0;
  localparam logic [2:0] PASS_FREQUENCY = 3'd1;
  localparam logic [2:0] PASS_EARLY     = 3'd2;
  localparam logic [2:0] PASS_LATE      = 3'd3;
  localparam logic [2:0] PASS_CODE      = 3'd4;
  localparam logic [2:0] PASS_LOCK      = 3'd5;

  logic signed [37:0] operand_x, operand_y;
  logic [36:0]        magnitude_x, magnitude_y;
  logic               negative_x, negative_y;
  logic [37:0]        operand_sum;
  logic signed [37:0] operand_difference;
  logic [37:0]        difference_magnitude;
  logic               envelope_pass;
  logic [19:0]        early_envelope, late_envelope;

  assign envelope_pass        = division == PASS_EARLY || division == PASS_LATE;
  assign difference_magnitude = operand_difference[37] ? 38'(-operand_difference) : operand_difference;

  // Select the operands of the pass
  // Every source holds still through the division steps, so the selection
  // needs no register of its own and the magnitudes settle a cycle ahead of
  // their first use.
  always_comb
    case (division)
      PASS_PHASE:     begin operand_x = 38'(ip);        operand_y = 38'(qp); end
      PASS_FREQUENCY: begin operand_x = 38'(dot_sum);   operand_y = 38'(cross_sum); end
      PASS_EARLY:     begin operand_x = 38'(ie);        operand_y = 38'(qe); end
      PASS_LATE:      begin operand_x = 38'(il);        operand_y = 38'(ql); end
      PASS_CODE:      begin operand_x = {18'd0, early_envelope}; operand_y = {18'd0, late_envelope}; end
      default:        begin operand_x = {2'd0, ip_square}; operand_y = {2'd0, qp_square}; end
    endcase

  always_ff @(posedge clk_ctl) begin
    negative_x         <= operand_x[37];
    negative_y         <= operand_y[37];
    magnitude_x        <= operand_x[37] ? 37'(-operand_x) : 37'(operand_x);
    magnitude_y        <= operand_y[37] ? 37'(-operand_y) : 37'(operand_y);
    operand_sum        <= 38'(({1'b0, magnitude_x, 1'b1} + {1'b0, magnitude_y, !envelope_pass}) >> 1);
    operand_difference <= $signed({1'b0, magnitude_x}) - $signed({1'b0, magnitude_y});
  end

  assign divisor = operand_sum;

  always_comb
    case (division)
      PASS_PHASE, PASS_FREQUENCY: begin
        numerator       = 38'(magnitude_y);
        divide_negative = negative_x ^ negative_y;
      end
      default: begin
        numerator       = difference_magnitude;
        divide_negative = operand_difference[37];
      end
    endcase

  // Divide a bit a cycle from the numerator itself
  // Every numerator is below its divisor, so the quotient bits above the
  // scale shift are zero and the division starts with the numerator as its
  // remainder. It then takes 14 steps, or 30 for the lock term, instead of
  // shifting a 64-bit dividend through. The operands hold still until done.
  logic [37:0] remainder;
  logic [38:0] doubled;
  logic [38:0] trial;
  logic [4:0]  remaining;

  assign doubled = {remainder, 1'b0};
  assign trial   = doubled - {1'b0, divisor};

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      divider_busy <= 1'b0;
      divider_done <= 1'b0;
    end else begin
      divider_done <= 1'b0;
      if (divide_start)
        divider_busy <= 1'b1;
      else if (divider_busy && remaining == 5'd1) begin
        divider_busy <= 1'b0;
        divider_done <= 1'b1;
      end
    end

  always_ff @(posedge clk_ctl)
    if (divide_start) begin
      remainder <= numerator;
      quotient  <= '0;
      remaining <= division == PASS_LOCK ? 5'd30 : 5'd14;
    end else if (divider_busy) begin
      remainder <= trial[38] ? doubled[37:0] : trial[37:0];
      quotient  <= {quotient[28:0], !trial[38]};
      remaining <= remaining - 1'b1;
    end

  // Apply the sign once for every pass
  assign signed_quotient = divide_negative ? -{2'd0, quotient} : {2'd0, quotient};

  // Operands of the multiplier by tag
  logic signed [16:0] offset_high;
  logic [16:0]        offset_low;

  assign offset_high = frequency_offset[32:16];
  assign offset_low  = {1'b0, frequency_offset[15:0]};

  always_comb begin
    multiply_a = '0;
    multiply_b = '0;
    case (multiply_tag)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5:
             begin multiply_a = square_operand;    multiply_b = square_operand; end
      4'd6:  begin multiply_a = state.previous_ip; multiply_b = qp; end
      4'd7:  begin multiply_a = -state.previous_qp; multiply_b = ip; end
      4'd8:  begin multiply_a = state.previous_ip; multiply_b = ip; end
      4'd9:  begin multiply_a = state.previous_qp; multiply_b = qp; end
      4'd10: begin multiply_a = {1'b0, offset_low};  multiply_b = {1'b0, loop_config.aid[16:0]}; end
      4'd11: begin multiply_a = {1'b0, offset_low};  multiply_b = {3'd0, loop_config.aid[31:17]}; end
      4'd12: begin multiply_a = {offset_high[16], offset_high}; multiply_b = {1'b0, loop_config.aid[16:0]}; end
      4'd13: begin multiply_a = {offset_high[16], offset_high}; multiply_b = {3'd0, loop_config.aid[31:17]}; end
      4'd14: begin multiply_a = 18'(log_difference); multiply_b = 18'sd771; end
      default: ;
    endcase
  end

  // Place each partial product of the aiding term
  // The aiding sum drops 16 bits below each of its two upper partial products,
  // as in long multiplication, so the accumulator needs only the width of the
  // noise sum. Every dropped bit lies below the final shift by 32, and the
  // floor of each step gives the same integer as the floor of the full sum.
  logic signed [37:0] product_term;
  logic signed [37:0] accumulator_base;
  logic               sum_start;
  logic               sum_shift;
  logic signed [37:0] accumulator;

  assign sum_shift        = product_tag == 4'd11 || product_tag == 4'd13;
  assign product_term     = sum_shift ? 38'(product) <<< 1 : 38'(product);
  assign accumulator_base = sum_shift ? accumulator >>> 16 : accumulator;

  assign sum_start = product_tag == 4'd0 || product_tag == 4'd2 || product_tag == 4'd6
                  || product_tag == 4'd8 || product_tag == 4'd10;

  // Collect products
  // One accumulator forms the power, noise, cross, dot and aiding sums in
  // turn. The cross sum subtracts by negating its multiplier operand, which
  // reduce keeps within 131071. A sum is copied out as the next one starts,
  // and the dot and aiding sums are read from the accumulator itself, because
  // the aiding sum starts only after the divisions.
  always_ff @(posedge clk_ctl)
    if (product_valid) begin
      if (product_tag == 4'd0)
        ip_square <= product[35:0];
      if (product_tag == 4'd1)
        qp_square <= product[35:0];

      if (product_tag != 4'd14)
        accumulator <= (sum_start ? 38'sd0 : accumulator_base) + product_term;

      if (product_tag == 4'd2)
        power <= accumulator[35:0];
      if (product_tag == 4'd6)
        noise <= accumulator[36:1];
      if (product_tag == 4'd8)
        cross_sum <= 37'(accumulator);
    end

  assign dot_sum = 37'(accumulator);
  assign aid_sum = 32'(accumulator);

  // Averages, lock and C/N0 after the products
  logic signed [36:0] signal_step, noise_step;
  logic signed [32:0] lock_step;
  logic signed [26:0] cn0_sum;


  // Register the average steps ahead of their use
  // The operands settle at least two cycles before the averages are updated,
  // so the steps run freely and keep the subtractions off the update path.
  always_ff @(posedge clk_ctl) begin
    signal_step <= ($signed({1'b0, power}) - $signed({1'b0, state.signal_average})) >>> 4;
    noise_step  <= ($signed({1'b0, noise}) - $signed({1'b0, state.noise_average})) >>> 4;
    lock_step   <= ($signed({lock_term[31], lock_term}) - $signed({state.lock[31], state.lock})) >>> 4;
  end

  // Divide by 256 toward zero and add 6909 in one sum
  // A negative product takes 255 first, which rounds it up, and 6909 goes in
  // below the shift as 6909 x 256. The C/N0 product is read straight from the
  // multiplier, which repeats it for as long as its tag and operand stay.
  assign cn0_sum = 27'((35'(product) + {27'd6909, {8{product[35]}}}) >> 8);

  logic signed [26:0] cn0_held;

  always_ff @(posedge clk_ctl)
    cn0_held <= cn0_sum;

  // Signal above noise, from one subtraction
  logic [36:0] average_gap;
  logic        signal_above;

  assign average_gap  = {1'b0, state.signal_average} - {1'b0, state.noise_average};
  assign signal_above = !average_gap[36] && average_gap[35:0] != 36'd0;

  // Take the signal gap, then the noise average
  assign log_start = step == L_AID && (count == 4'd1 || (count == 4'd5 && log_valid));
  assign log_input = count == 4'd1 ? (signal_above ? average_gap[35:0] : 36'd0) : state.noise_average;

  // Soft value of a bit pair
  logic signed [18:0] pair_sum;
  logic signed [12:0] pair_shifted;
  logic signed [7:0]  soft_value;

  assign pair_sum     = 19'(state.pair_ip) + 19'(ip);
  assign pair_shifted = 13'(pair_sum >>> 6);

  // Clip to 127 on the top bits, as in reduce
  logic soft_above, soft_below;

  assign soft_above = !pair_shifted[12] && pair_shifted[11:7] != '0;
  assign soft_below = pair_shifted[12] && !(pair_shifted[11:7] == '1 && pair_shifted[6:0] != '0);

  // Bit sync rule on the counts after this dwell
  logic [7:0] even_count, odd_count, larger_count, smaller_count;
  logic       transition;
  logic       dwell_odd;
  logic       odd_larger;
  logic       sync_reached;
  logic       cn0_pass;

  assign dwell_odd     = track_context.dwell[0];
  assign transition    = state.has_previous && (ip[17] != state.previous_ip[17]);
  assign larger_count  = odd_larger ? odd_count : even_count;
  assign smaller_count = odd_larger ? even_count : odd_count;

  // Settle the decision inputs in registers
  // Their operands are fixed long before the decision step, so the
  // registers run freely and take the counts and compares off the
  // enable paths of the loop state.
  always_ff @(posedge clk_ctl) begin
    soft_value   <= soft_above ? 8'sd127 : soft_below ? -8'sd127 : pair_shifted[7:0];
    even_count   <= state.transitions_even + 8'(transition && !dwell_odd && state.transitions_even != 8'd255);
    odd_count    <= state.transitions_odd + 8'(transition && dwell_odd && state.transitions_odd != 8'd255);
    odd_larger   <= odd_count > even_count;
    sync_reached <= larger_count >= 8'd16 && {smaller_count, 3'd0} <= 11'(larger_count);
    cn0_pass     <= state.cn0 >= loop_config.cn0_threshold;
  end

  sample_time_t epoch_time;

  // Record buffers
  // The records go a word a cycle into block RAM and drain from there while
  // the next update runs. The RAM output is registered, so each buffer is
  // read at the count it will have in the next cycle.
  logic [15:0][31:0] measurement_bits;
  logic [5:0][31:0]  telemetry_bits;
  logic [3:0]        measurement_count;
  logic [2:0]        telemetry_count;
  logic [3:0]        measurement_next;
  logic [2:0]        telemetry_next;
  logic              records_drained;
  logic              record_close;
  measurement_record_t measurement;
  telemetry_record_t   telemetry;

  assign measurement_bits = measurement;
  assign telemetry_bits   = telemetry;

  // Leave a read and a write of one address undefined
  // A buffer is written only once it has drained, and its read is repeated
  // every cycle, so a read that meets a write is never used. The buffers
  // stay in distributed RAM because block RAM is nearly all taken.
  (* ram_style = "distributed", no_rw_check *) logic [31:0] measurement_memory [16];
  (* ram_style = "distributed", no_rw_check *) logic [31:0] telemetry_memory [8];

  // Count the record words next to the buffers
  // The write takes its own copy of the sequencer's count, which is zero on
  // entry to the write step and steps with it, so the 512-bit word select
  // does not load the sequencer's count.
  logic [3:0] record_word;

  always_ff @(posedge clk_ctl)
    record_word <= step == L_WRITE ? record_word + 1'b1 : 4'd0;

  always_ff @(posedge clk_ctl) begin
    if (step == L_WRITE) begin
      measurement_memory[record_word] <= measurement_bits[4'd15 - record_word];
      if (record_word < 4'd6)
        telemetry_memory[record_word[2:0]] <= telemetry_bits[3'd5 - record_word[2:0]];
    end
    measurement_data <= measurement_memory[measurement_next];
    telemetry_data   <= telemetry_memory[telemetry_next];
  end

  // Step the drain counts, restarting them when a record is released
  always_comb begin
    measurement_next = measurement_count + 4'(measurement_valid && measurement_ready);
    telemetry_next   = telemetry_count + 3'(telemetry_valid && telemetry_ready);
    if (record_close && !lost && measurement_due)
      measurement_next = '0;
    if (record_close && !lost && telemetry_due)
      telemetry_next = '0;
  end

  always_ff @(posedge clk_ctl) begin
    measurement_count <= measurement_next;
    telemetry_count   <= telemetry_next;
  end

  assign measurement_last = measurement_count == 4'd15;
  assign telemetry_last   = telemetry_count == 3'd5;

  assign records_drained = !measurement_valid && !telemetry_valid;
  assign record_close    = (step == L_RECORD && records_drained && (lost || !(measurement_due || telemetry_due)))
                        || (step == L_WRITE && count == 4'd15);

  assign entry_taken = step == L_LOAD && count == 4'd7;

  logic state_clear;

  assign state_clear = step == L_CONTEXT && context_held && track_context.start;

  // Register a copy of the shift enable for every state word
  // The state shifts in load steps 1 to 6 and in the six store steps. One
  // enable for all 430 flip-flops was among the most congested nets, so
  // each word takes its own copy, and keep stops Yosys from merging them.
  // A copy can still shift in the first cycle of a ctl reset, which is as
  // harmless as the clear below.
  logic                   shift_next;
  logic [STATE_WORDS-1:0] state_shift;

  assign shift_next = !rst_ctl && ((step == L_LOAD && count <= 4'(STATE_WORDS - 1)) || record_close
                                   || (step == L_STORE && count < 4'(STATE_WORDS - 1)));

  for (genvar word = 0; word < STATE_WORDS; word++) begin : g_shift
    (* keep *) always_ff @(posedge clk_ctl)
      state_shift[word] <= shift_next;
  end

  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      step                  <= L_IDLE;
      count                 <= '0;
      cycles                <= '0;
      largest_update        <= '0;
      read_entry            <= '0;
      context_request_valid <= 1'b0;
      context_held          <= 1'b0;
      writeback_valid       <= 1'b0;
      measurement_valid     <= 1'b0;
      telemetry_valid       <= 1'b0;
      multiply_issue        <= 1'b0;
      multiply_tag          <= '0;
      divide_start          <= 1'b0;
      division              <= '0;
    end else begin
      divide_start   <= 1'b0;
      multiply_issue <= 1'b0;

      if (step != L_IDLE)
        cycles <= cycles + 1'b1;

      // Catch the lent context whenever it arrives
      if (context_request_valid && context_request_ready)
        context_request_valid <= 1'b0;
      if (context_valid && !context_held) begin
        track_context      <= context_data;
        context_held <= 1'b1;
      end

      // Drain records a word at a time
      if (measurement_valid && measurement_ready && measurement_last)
        measurement_valid <= 1'b0;
      if (telemetry_valid && telemetry_ready && telemetry_last)
        telemetry_valid <= 1'b0;

      case (step)
        L_IDLE:
          if (queue_level != 7'd0) begin
            step   <= L_HEAD;
            count  <= '0;
            cycles <= 16'd1;
          end

        // Head word of the entry
        L_HEAD: begin
          count <= count + 1'b1;
          if (count == 4'd1) begin
            track                 <= queue_read_data[71:66];
            generation            <= queue_read_data[65:62];
            context_request_valid <= 1'b1;
            context_held          <= 1'b0;
            step                  <= L_LOAD;
            count                 <= '0;
          end
        end

        // Lane words, end state and loop state
        L_LOAD: begin
          count <= count + 1'b1;
          if (count <= 4'd5) begin
            multiply_tag   <= count;
            multiply_issue <= 1'b1;
          end
          case (count)
            4'd1: begin
              prompt_i <= queue_read_data[63:32];
              prompt_q <= queue_read_data[31:0];
              ip       <= read_i;
              qp       <= read_q;
            end
            4'd2: begin ie  <= read_i; qe  <= read_q; end
            4'd4: begin il  <= read_i; ql  <= read_q; end
            4'd6: begin end_phase <= queue_read_data[71:40]; end_code_phase <= queue_read_data[39:8]; end
            4'd7: begin
              end_frequency <= queue_read_data[71:24];
              samples       <= queue_read_data[23:11];
              lost          <= queue_read_data[10:9] != JOB_DONE || queue_read_data[8:7] != RING_OK;
            end
            default: ;
          endcase
          if (count == 4'd7) begin
            read_entry <= read_entry + 1'b1;
            step       <= L_CONTEXT;
          end
        end

        // Wait for the context, then start from the saved or the initial state
        L_CONTEXT:
          if (context_held) begin
            next_frame <= track_context.frame + 42'(samples);
            if (lost) begin
              step <= L_RECORD;
            end else begin
              step           <= L_MULTIPLY;
              multiply_tag   <= 4'd6;
              multiply_issue <= 1'b1;
            end
          end

        // Cross and dot products
        L_MULTIPLY: begin
          if (multiply_tag < 4'd9) begin
            multiply_tag   <= multiply_tag + 1'b1;
            multiply_issue <= 1'b1;
          end
          if (product_valid && product_tag == 4'd9) begin
            step     <= L_DIVIDE;
            division <= PASS_PHASE;
            count    <= '0;
          end
        end

        // Phase, frequency and code errors and the lock term
        L_DIVIDE: begin
          if (count < 4'd4)
            count <= count + 1'b1;

          if (count == 4'd3 && envelope_pass) begin
            if (division == PASS_EARLY)
              early_envelope <= operand_sum[19:0];
            else
              late_envelope <= operand_sum[19:0];
            division <= division + 1'b1;
            count    <= '0;
          end else if (count == 4'd3) begin
            divide_start <= 1'b1;
          end

          if (divider_done) begin
            case (division)
              PASS_PHASE:     phase_error     <= signed_quotient[15:0];
              PASS_FREQUENCY: frequency_error <= signed_quotient[15:0];
              PASS_CODE:      code_error      <= signed_quotient[15:0];
              default:        lock_term       <= signed_quotient;
            endcase
            division <= division + 1'b1;
            count    <= '0;
            if (division == PASS_LOCK)
              step <= L_FILTER;
          end
        end

        // Carrier loop, then the aiding product
        // Shift the errors by their gains a bit a cycle to avoid four barrel shifters
        L_FILTER: begin
          count <= 4'd1;
          if (count == 4'd0) begin
            frequency_from_phase <= 48'($signed(phase_error));
            frequency_from_fll   <= 48'($signed(frequency_error));
            phase_correction     <= 32'($signed(phase_error));
            code_correction      <= 32'($signed(code_error));
            shift_count          <= '0;
          end else if (!shifts_done) begin
            if (shift_count < loop_config.k_freq)
              frequency_from_phase <= frequency_from_phase << 1;
            if (shift_count < loop_config.k_fll)
              frequency_from_fll <= frequency_from_fll << 1;
            if (shift_count < loop_config.k_phase)
              phase_correction <= phase_correction << 1;
            if (shift_count < loop_config.k_code)
              code_correction <= code_correction << 1;
            shift_count <= shift_count + 1'b1;
          end else begin
            next_frequency <= end_frequency + frequency_from_phase + frequency_from_fll;
            next_phase     <= end_phase + phase_correction;
            epoch_index    <= {next_frame, 6'd0} + EPOCH_INDEX_OFFSET;
            step           <= L_AID;
            count          <= '0;
          end
        end

        L_AID: begin
          if (count < 4'd5)
            count <= count + 1'b1;
          if (count == 4'd0) begin
            frequency_offset <= $signed({next_frequency[47], next_frequency[47:16]})
                              - $signed({track_context.predict_frequency[31], track_context.predict_frequency});
            if (state.has_previous) begin
              state.signal_average <= 36'($signed({1'b0, state.signal_average}) + signal_step);
              state.noise_average  <= 36'($signed({1'b0, state.noise_average}) + noise_step);
              state.lock           <= 32'($signed({state.lock[31], state.lock}) + lock_step);
            end else begin
              state.signal_average <= power;
              state.noise_average  <= noise;
              state.lock           <= lock_term;
            end
          end
          if (count >= 4'd1 && count <= 4'd4) begin
            multiply_tag   <= 4'd9 + 4'(count);
            multiply_issue <= 1'b1;
          end
          if (count == 4'd5 && log_valid) begin
            log_signal <= 15'({log_exponent, 8'd0}) + 15'(log_value);
            count      <= 4'd6;
          end
          if (count == 4'd6 && log_valid) begin
            log_difference <= $signed({1'b0, log_signal}) - $signed({1'b0, 15'({log_exponent, 8'd0})})
                            - $signed({8'd0, log_value});
            step  <= L_LOG;
            count <= '0;
          end
        end

        // C/N0 product
        L_LOG: begin
          count <= count + 1'b1;
          if (count == 4'd0) begin
            multiply_tag   <= 4'd14;
            multiply_issue <= 1'b1;
          end
          if (count == 4'd5) begin
            next_code_rate <= track_context.predict_code_rate + aid_sum + code_correction;
            if (!signal_above || cn0_held < 0)
              state.cn0 <= '0;
            else
              state.cn0 <= 16'(cn0_held);
          end
          if (count == 4'd6)
            step <= L_DECIDE;
        end

        // Locks, bit sync and soft bits
        L_DECIDE: begin
          epoch_time <= sample_time(epoch_index, time_anchor.index, time_anchor.second,
                                    time_anchor.previous_index, time_anchor.previous_second);

          carrier_lock <= $signed(state.lock) > $signed(loop_config.lock_threshold);
          code_lock    <= cn0_pass;
          next_state   <= STATE_TRACKING;
          if (cn0_pass)
            state.low_count <= '0;
          else if (state.low_count == 6'd49) begin
            state.low_count <= 6'd50;
            next_state      <= STATE_NARROW;
          end else if (state.low_count == 6'd50)
            next_state <= STATE_NARROW;
          else
            state.low_count <= state.low_count + 1'b1;

          state.has_previous <= 1'b1;
          state.previous_ip  <= ip;
          state.previous_qp  <= qp;

          telemetry_due <= 1'b0;
          if (!cn0_pass) begin
            state.transitions_even <= '0;
            state.transitions_odd  <= '0;
            state.bit_sync         <= 1'b0;
            state.pair_open        <= 1'b0;
            state.soft_count       <= '0;
            state.soft_lost        <= 1'b0;
          end else begin
            state.transitions_even <= even_count;
            state.transitions_odd  <= odd_count;
            if (state.bit_sync || sync_reached) begin
              if (!state.bit_sync) begin
                state.bit_sync   <= 1'b1;
                state.bit_parity <= odd_larger;
                state.bit_number <= '0;
                state.soft_count <= '0;
                state.soft_lost  <= 1'b0;
              end
              if (dwell_odd == (state.bit_sync ? state.bit_parity : odd_larger)) begin
                state.pair_open  <= 1'b1;
                state.pair_ip    <= ip;
                state.pair_frame <= track_context.frame;
              end else if (state.pair_open && state.bit_sync) begin
                state.pair_open  <= 1'b0;
                state.soft_values       <= {state.soft_values[55:0], soft_value};
                state.soft_count <= state.soft_count + 1'b1;
                state.bit_number <= state.bit_number + 1'b1;
                if (state.soft_count == 3'd0) begin
                  state.soft_first_bit   <= state.bit_number;
                  state.soft_first_frame <= state.pair_frame;
                end
                telemetry_due <= state.soft_count == 3'd7;
              end
            end
          end
          step <= L_RECORD;
        end

        // Copy the due records into their buffers once the last ones have drained
        L_RECORD:
          if (records_drained && !lost && (measurement_due || telemetry_due)) begin
            step  <= L_WRITE;
            count <= '0;
          end

        L_WRITE:
          count <= count + 1'b1;

        L_STORE: begin
          count <= count + 1'b1;
          if (count == 4'(STATE_WORDS - 1))
            step <= L_FINISH;
        end

        L_FINISH:
          if (!writeback_valid || writeback_ready) begin
            writeback_valid <= 1'b0;
            step            <= L_IDLE;
            if (cycles > largest_update)
              largest_update <= cycles;
          end

        default: step <= L_IDLE;
      endcase

      // Write-back and record release
      if (record_close) begin
        writeback_valid    <= 1'b1;
        writeback_bit_sync <= !lost && state.bit_sync;
        writeback_cn0      <= state.cn0;

        if (lost) begin
          state.pair_open         <= 1'b0;
          state.soft_lost         <= state.soft_count != 3'd0;
          state.lost_since_record <= 1'b1;
        end else if (measurement_due) begin
          measurement_valid       <= loop_config.measurements_enable;
          state.lost_since_record <= 1'b0;
        end

        if (!lost && telemetry_due) begin
          telemetry_valid  <= loop_config.telemetry_enable;
          state.soft_count <= '0;
          state.soft_lost  <= 1'b0;
        end

        if (!lost)
          state.measure_count <= measurement_due ? 15'd0 : state.measure_count + 1'b1;

        step  <= L_STORE;
        count <= '0;
      end

      if (writeback_valid && writeback_ready)
        writeback_valid <= 1'b0;
    end

    // Shift the state a word at a time, each word on its own enable
    for (int word = 0; word < STATE_WORDS - 1; word++)
      if (state_shift[word])
        state[word*WORD_BITS +: WORD_BITS] <= state_shifted[word*WORD_BITS +: WORD_BITS];
    if (state_shift[STATE_WORDS-1])
      state[$bits(state)-1:(STATE_WORDS-1)*WORD_BITS] <= state_shifted[$bits(state)-1:(STATE_WORDS-1)*WORD_BITS];

    // Clear a started track's state ahead of the reset hold
    // The clear then maps onto the flip-flops' LSR. It can act during a ctl
    // reset, which is harmless because every update loads all six state
    // words before it reads the state.
    if (state_clear)
      state <= '0;
  end

  // Write-back from the update registers
  // Every source below holds still from the record step until the write-back
  // is taken, because the next update starts only after it. The state is
  // shifted out during that time, so its two fields are copied.
  always_comb begin
    writeback                   = '0;
    writeback.track             = track;
    writeback.generation        = generation;
    writeback.updated           = !lost;
    writeback.state             = lost ? STATE_NARROW : next_state;
    writeback.dwell             = track_context.dwell + 1'b1;
    writeback.frame             = next_frame;
    writeback.carrier_phase     = next_phase;
    writeback.carrier_frequency = next_frequency;
    writeback.code_phase        = end_code_phase;
    writeback.code_rate         = next_code_rate;
    writeback.carrier_lock      = !lost && carrier_lock;
    writeback.code_lock         = !lost && code_lock;
    writeback.bit_sync          = writeback_bit_sync;
    writeback.cn0               = writeback_cn0;
  end

  // Move the state through its top word
  // Loading and storing shift the same way, first word first, so the state
  // needs no word multiplexer.
  assign state_bits          = state;
  assign state_shifted       = {state_bits[(STATE_WORDS-1)*WORD_BITS-1:0], state_read_data};
  assign state_write         = step == L_STORE;
  assign state_write_address = {track, count[2:0]};
  assign state_write_data    = state_bits[STATE_WORDS*WORD_BITS-1 -: WORD_BITS];

  // Measurement due on this dwell
  assign measurement_due = loop_config.measurement_rate != 15'd0
                         && 16'(state.measure_count) + 16'd1 >= 16'(loop_config.measurement_rate);

  // Record contents

  always_comb begin
    measurement                   = '0;
    measurement.track             = {2'd0, track};
    measurement.slot              = {2'd0, track_context.slot};
    measurement.code              = {2'd0, track_context.code};
    measurement.state             = {5'd0, next_state};
    measurement.flags             = {3'd0, 1'b0, state.lost_since_record, state.bit_sync,
                                     state.cn0 >= loop_config.cn0_threshold,
                                     $signed(state.lock) > $signed(loop_config.lock_threshold),
                                     3'd0, time_anchor.flags};
    measurement.cn0               = state.cn0;
    measurement.index             = {16'd0, epoch_index};
    measurement.seconds           = epoch_time.second;
    measurement.ticks             = epoch_time.ticks;
    measurement.dwell             = track_context.dwell;
    measurement.half_chip         = 16'(HALF_CHIPS - 8);
    measurement.code_phase        = end_code_phase;
    measurement.carrier_phase     = next_phase;
    measurement.carrier_frequency = next_frequency[47:16];
    measurement.carrier_rate      = track_context.carrier_rate;
    measurement.code_rate         = next_code_rate;
    measurement.prompt_i          = prompt_i;
    measurement.prompt_q          = prompt_q;
    measurement.lock              = state.lock;

    telemetry            = '0;
    telemetry.track      = {2'd0, track};
    telemetry.slot       = {2'd0, track_context.slot};
    telemetry.code       = {2'd0, track_context.code};
    telemetry.flags      = {5'd0, state.soft_lost, time_anchor.flags.unanchored, state.bit_sync};
    telemetry.first_bit  = state.soft_first_bit;
    telemetry.index      = {16'd0, {state.soft_first_frame, 6'd0} + EPOCH_INDEX_OFFSET};
    telemetry.soft_values       = state.soft_values;
  end

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl && step != L_IDLE && cycles > 16'(UPDATE_CYCLES_MAX))
      $error("loop update of track %0d took more than %0d cycles", track, UPDATE_CYCLES_MAX);
  // synthesis translate_on

  logic unused;
  assign unused = ^held_beat;

endmodule
