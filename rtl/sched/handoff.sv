// Fine hand-off search

module handoff
  import corridor_pkg::*;
  import sched_pkg::*;
#(
    parameter int          EPOCHS_MAX   = 1024,
    parameter int          READY_MARGIN = 4,
    parameter logic [7:0]  PROMPT_LANE  = 8'd8
) (
    input  logic                  clk_ctl,
    input  logic                  rst_ctl,

    // accepted acquisition results, one per acquisition job
    input  logic                  result_push,
    input  logic [5:0]            result_track,
    input  logic [7:0]            result_dwell,
    input  acq_result_t           result,
    output logic                  result_room,

    // lent context
    output logic                  context_request_valid,
    input  logic                  context_request_ready,
    output logic [5:0]            context_request_track,
    input  logic                  context_valid,
    input  track_context_t        context_data,

    // hand-off dwells through the pipeline
    output logic                  issue_valid,
    output track_job_t            issue_job,
    output logic [3:0]            issue_generation,
    input  logic                  issue_taken,
    input  logic                  issue_dropped,
    input  logic                  entry_wait,
    output logic                  done_valid,
    output logic [5:0]            done_track,
    output logic [3:0]            done_generation,
    input  logic                  done_taken,

    // beats from the pool, and whether they belong to a search
    input  logic                  beat_valid,
    input  track_beat_t           beat,
    output logic                  beat_claimed,

    // write-back to the pipeline
    output logic                  writeback_valid,
    input  logic                  writeback_ready,
    output writeback_entry_t      writeback,

    // acquisition result record of the hand-off
    output logic                  record_valid,
    input  logic                  record_ready,
    output handoff_record_t       record,

    input  logic [FRAME_BITS-1:0] ring_frame,
    input  logic [15:0]           detect_threshold,
    input  logic [3:0]            generation,

    output logic                  overflow
);

  typedef struct packed {
    logic [5:0]  track;
    logic [7:0]  dwell;
    acq_result_t result;
  } pending_t;

  typedef enum logic [5:0] {
    H_IDLE,
    H_CONTEXT,
    H_ENERGY,
    H_NOISE,
    H_DECIDE,
    A_RATE,
    A_EPOCH,
    A_PERIOD,
    A_BINS,
    A_THRESHOLD,
    D_WAIT,
    D_FREQUENCY,
    D_ISSUE,
    D_BEATS,
    S_SCAN,
    S_BEST,
    S_SUM,
    S_DECIDE,
    T_RATE,
    T_FREQUENCY,
    T_EPOCH,
    T_LENGTH,
    H_CUT,
    H_SEND,
    H_RETURN,
    H_WAIT,
    H_LOAD,
    H_RESUME,
    H_PARK,
    R_PHASE,
    R_SHIFT,
    R_SUM,
    R_DIVIDE,
    F_DIVIDE,
    F_ROUND,
    E_FIRST,
    E_STEP
  } handoff_step_e;

  // Code rate 2^32 * 2 * 0.5115 MHz * (1 + f / 2.2 GHz) / 1.5625 MHz, with
  // f = (125 m + pc 2^16 1.5625e6 / 2^48) Hz, is round((N0 + 11625 m 2^30 +
  // 36328125 pc) / RATE_DIVISOR)
  localparam logic [67:0] RATE_BASE    = 68'd219687577190400000000;
  localparam logic [31:0] PHASE_SCALE  = 32'd36328125;
  localparam logic [31:0] BIN_SCALE    = 32'd11625;
  localparam logic [36:0] RATE_DIVISOR = 37'd78125000000;

  // Fine bins from the block age a: ceil(1/2 + 4 a / 1.5625e6)
  localparam logic [67:0] AGE_OFFSET  = 68'd2343749;
  localparam logic [36:0] AGE_DIVISOR = 37'd1562500;

  // Searches, each from an accepted result to its write-back
  typedef enum logic [2:0] {
    SEARCH_FREE,
    SEARCH_NEW,
    SEARCH_RING,
    SEARCH_BEATS,
    SEARCH_ENTRY,
    SEARCH_HELD
  } search_state_e;

  localparam int SEARCHES = 4;

  search_state_e         search_state [SEARCHES];
  logic [3:0]            search_generation [SEARCHES];
  logic [5:0]            search_track [SEARCHES];
  logic [4:0]            search_bin [SEARCHES];
  logic                  search_first [SEARCHES];
  logic [FRAME_BITS-1:0] search_wake [SEARCHES];
  logic                  search_ended [SEARCHES];
  logic [SEARCHES-1:0]   release_pending;
  logic                  search_ok [SEARCHES];
  logic [1:0]            active;
  logic [1:0]            next_active;
  pending_t              current;
  logic                  release_search;

  handoff_step_e  step;
  handoff_step_e  return_step;
  track_context_t lent;
  logic [3:0]     held_generation;

  assign release_search = step == H_WAIT && !writeback_valid && !record_valid && !release_pending[active];

  // Working values of a search put aside
  typedef struct packed {
    handoff_step_e         resume;
    logic [3:0]            generation;
    logic [31:0]           predict_frequency;
    logic [5:0]            slot;
    logic [5:0]            code;
    logic [31:0]           code_rate;
    logic [FRAME_BITS-1:0] handoff_frame;
    logic [FRAME_BITS-1:0] period_frame;
    logic [1:0]            period;
    logic [4:0]            bin;
    logic [3:0][12:0]      period_samples;
    logic [3:0][31:0]      period_phases;
    logic [3:0]            half_count;
    logic [4:0]            bin_count;
    logic [15:0]           threshold;
  } saved_t;

  saved_t        saved;
  saved_t        save_data;
  handoff_step_e save_resume;
  search_state_e parked_state;

  // Keep the saved values in block RAM as 72-bit words, 16 addresses per search
  // The words are written one a cycle while the search is parked, and read
  // back into saved_image when it resumes. A search is never parked and
  // resumed at once, so the port order does not matter.
  localparam int WORD_BITS  = 72;
  localparam int SAVE_WORDS = ($bits(saved_t) + WORD_BITS - 1) / WORD_BITS;

  (* ram_style = "block", no_rw_check *) logic [WORD_BITS-1:0] saved_words [SEARCHES * 16];

  logic [SAVE_WORDS*WORD_BITS-1:0]    save_image;
  logic [SAVE_WORDS*WORD_BITS-1:0]    saved_image;
  logic [SAVE_WORDS-1:0][WORD_BITS-1:0] save_image_words;
  logic [3:0]                         save_word;
  logic [WORD_BITS-1:0]               saved_word_read;

  assign save_image       = (SAVE_WORDS * WORD_BITS)'(save_data);
  assign save_image_words = save_image;
  assign saved            = saved_t'(saved_image[$bits(saved_t)-1:0]);

  always_ff @(posedge clk_ctl) begin
    if (step == H_PARK)
      saved_words[{active, save_word}] <= save_image_words[save_word];
    saved_word_read <= saved_words[{active, save_word}];
  end

  // Shift the words in as they are read, word 0 ending at the bottom
  always_ff @(posedge clk_ctl)
    if (step == H_LOAD && save_word != 4'd0)
      saved_image <= {saved_word_read, saved_image[SAVE_WORDS*WORD_BITS-1:WORD_BITS]};

  // Keep each accepted result in its search
  logic       free_found;
  logic [1:0] free_search;

  always_comb begin
    free_found  = 1'b0;
    free_search = '0;
    for (int k = SEARCHES - 1; k >= 0; k--)
      if (search_state[k] == SEARCH_FREE) begin
        free_found  = 1'b1;
        free_search = 2'(k);
      end
  end

  assign result_room = free_found;

  // Keep the accepted results in block RAM, read on the edge that picks the search
  // A search is written only while free, so its word never changes while it
  // is the active one.
  (* ram_style = "block", no_rw_check *) pending_t accepted [SEARCHES];

  always_ff @(posedge clk_ctl) begin
    if (result_push)
      accepted[free_search] <= {result_track, result_dwell, result};
    current <= accepted[next_active];
  end

  // Compare one search's wake frame with the ring head each cycle
  // A search waiting for the ring is woken up to five cycles late, which
  // only moves its dwell's issue. The flag of the active search is cleared
  // while it parks, because its wake frame has just changed.
  logic [1:0]          probe;
  logic [SEARCHES-1:0] ring_due;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      probe    <= '0;
      ring_due <= '0;
    end else begin
      probe           <= probe + 2'd1;
      ring_due[probe] <= $signed(ring_frame - search_wake[probe]) >= 0;
      if (step == H_PARK)
        ring_due[active] <= 1'b0;
    end

  // Find a search to resume or start
  // Take up a search put aside for a job-table entry last, so that it never
  // holds the controller away from a search that can go on.
  logic       wake_found;
  logic [1:0] wake_search;
  logic       new_found;
  logic [1:0] new_search;
  logic       entry_found;
  logic [1:0] entry_search;
  logic       resume_found;
  logic [1:0] resume_search;

  always_comb begin
    wake_found   = 1'b0;
    wake_search  = '0;
    new_found    = 1'b0;
    new_search   = '0;
    entry_found  = 1'b0;
    entry_search = '0;
    for (int k = SEARCHES - 1; k >= 0; k--) begin
      if ((search_state[k] == SEARCH_RING
           && (ring_due[k] || search_generation[k] != generation))
          || (search_state[k] == SEARCH_BEATS && (search_ended[k] || search_generation[k] != generation))) begin
        wake_found  = 1'b1;
        wake_search = 2'(k);
      end
      if (search_state[k] == SEARCH_NEW) begin
        new_found  = 1'b1;
        new_search = 2'(k);
      end
      if (search_state[k] == SEARCH_ENTRY) begin
        entry_found  = 1'b1;
        entry_search = 2'(k);
      end
    end
  end

  assign resume_found  = wake_found || (!new_found && entry_found);
  assign resume_search = wake_found ? wake_search : entry_search;

  always_comb begin
    next_active = active;
    if (step == H_IDLE)
      if (resume_found)
        next_active = resume_search;
      else if (new_found)
        next_active = new_search;
  end

  // Offer the job-table release of one ended dwell at a time
  // The grid posts the release when it has taken the dwell's last beat, so
  // the entry is freed while the controller serves another search.
  logic       pending_found;
  logic [1:0] pending_next;
  logic [1:0] done_search;

  always_comb begin
    pending_found = 1'b0;
    pending_next  = '0;
    for (int k = SEARCHES - 1; k >= 0; k--)
      if (release_pending[k]) begin
        pending_found = 1'b1;
        pending_next  = 2'(k);
      end
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      done_valid  <= 1'b0;
      done_search <= '0;
    end else if (done_valid) begin
      if (done_taken)
        done_valid <= 1'b0;
    end else if (pending_found) begin
      done_valid  <= 1'b1;
      done_search <= pending_next;
    end

  assign done_track      = search_track[done_search];
  assign done_generation = search_generation[done_search];

  // Serial multiplier, 32 steps
  // Add into the upper half and shift right, so that the adder is only as
  // wide as the multiplicand and the multiplier shares the product register.
  logic        multiply_start;
  logic        multiply_busy;
  logic [63:0] operand_a;
  logic [31:0] operand_b;
  logic [63:0] multiplicand;
  logic [95:0] product;
  logic [64:0] partial_sum;
  logic [5:0]  multiply_count;
  logic        multiply_idle;
  logic [66:0] energy_product;
  logic        product_covered;

  assign multiply_idle   = !multiply_busy && !multiply_start;
  assign partial_sum     = {1'b0, product[95:32]} + (product[0] ? {1'b0, multiplicand} : 65'd0);
  assign product_covered = 96'({energy_product, 8'd0}) >= product;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      multiply_busy <= 1'b0;
    end else if (multiply_start) begin
      multiply_busy  <= 1'b1;
      multiplicand   <= operand_a;
      product        <= {64'd0, operand_b};
      multiply_count <= 6'd32;
    end else if (multiply_busy) begin
      product        <= {partial_sum, product[31:1]};
      multiply_count <= multiply_count - 6'd1;
      if (multiply_count == 6'd1)
        multiply_busy <= 1'b0;
    end

  // Serial divider
  logic        divide_start;
  logic [67:0] dividend;
  logic [36:0] divisor;
  logic        divide_busy;
  logic        divide_done;
  logic [67:0] quotient;
  logic [36:0] remainder;

  serial_divider #(
      .DIVIDEND_BITS(68),
      .DIVISOR_BITS (37)
  ) divider (
      .clk      (clk_ctl),
      .rst      (rst_ctl),
      .start    (divide_start),
      .dividend (dividend),
      .divisor  (divisor),
      .busy     (divide_busy),
      .done     (divide_done),
      .quotient (quotient),
      .remainder(remainder)
  );

  // Dwell length of the propagated code
  logic        length_start;
  logic [10:0] length_half_chip;
  logic [31:0] length_phase;
  logic [31:0] length_rate;
  logic        length_busy;
  logic        length_done;
  logic [12:0] length_samples;
  logic [31:0] length_phase_after;

  dwell_length length (
      .clk_ctl    (clk_ctl),
      .rst_ctl    (rst_ctl),
      .start      (length_start),
      .half_chip  (length_half_chip),
      .code_phase (length_phase),
      .code_rate  (length_rate),
      .busy       (length_busy),
      .done       (length_done),
      .samples    (length_samples),
      .phase_after(length_phase_after)
  );

  // Energy grid
  logic [SEARCHES-1:0] dwell_end;
  logic [SEARCHES-1:0] dwell_ok;
  logic                beat_hit;
  logic [1:0]          beat_search;
  logic        scan_start;
  logic        scan_done;
  logic [36:0] best_energy;
  logic [4:0]  best_bin;
  logic [3:0]  best_lane;
  logic [45:0] energy_sum;
  logic [4:0]  bin;
  logic [1:0]  period;
  logic [4:0]  bin_count;

  // Claim the beats of every track under search
  always_comb begin
    beat_hit    = 1'b0;
    beat_search = '0;
    for (int k = SEARCHES - 1; k >= 0; k--)
      if (search_state[k] != SEARCH_FREE && search_track[k] == beat.track) begin
        beat_hit    = 1'b1;
        beat_search = 2'(k);
      end
  end

  assign beat_claimed = beat_valid && beat_hit;

  handoff_grid #(
      .SEARCHES(SEARCHES)
  ) grid (
      .clk_ctl     (clk_ctl),
      .rst_ctl     (rst_ctl),
      .beat_valid  (beat_claimed),
      .beat_search (beat_search),
      .beat        (beat),
      .generation  (search_generation),
      .bin         (search_bin),
      .first_period(search_first),
      .dwell_end   (dwell_end),
      .dwell_ok    (dwell_ok),
      .scan_start  (scan_start),
      .scan_search (active),
      .scan_bins   (bin_count),
      .scan_done   (scan_done),
      .best_energy (best_energy),
      .best_bin    (best_bin),
      .best_lane   (best_lane),
      .energy_sum  (energy_sum)
  );

  // Thresholds by fine bin count
  logic [3:0]  half_count;
  logic [15:0] table_threshold;

  handoff_threshold thresholds (
      .half_count(half_count),
      .threshold (table_threshold)
  );

  // Working values
  logic                  found;
  logic                  confirmed;
  logic                  cut;
  logic                  frame_chosen;
  logic signed [9:0]     bin_word;
  logic [31:0]           rate_word;
  logic [47:0]           frequency_word;
  logic [31:0]           code_rate;
  logic [FRAME_BITS-1:0] handoff_frame;
  logic [FRAME_BITS-1:0] period_frame;
  logic [3:0][12:0]      period_samples;
  logic [3:0][31:0]      period_phases;
  logic [15:0]           threshold;
  logic [9:0]            cells;
  logic signed [7:0]     fine_bin;
  logic [10:0]           lag;
  logic [FRAME_BITS-1:0] epoch_frame;
  logic [31:0]           epoch_phase;
  logic [31:0]           epoch_rate;
  logic [10:0]           epoch_half_chip;
  logic [11:0]           epoch_count;
  logic [11:0]           epoch_limit;
  logic                  epoch_found;
  logic [12:0]           track_samples;
  logic [31:0]           track_frames;
  logic [67:0]           rate_sum;
  logic [67:0]           phase_term;

  logic signed [FRAME_BITS-1:0] epoch_lead;
  logic [FRAME_BITS-1:0]        period_ready;
  logic signed [FRAME_BITS-1:0] period_lead;
  logic [FRAME_BITS-1:0]        block_age;

  assign epoch_lead  = $signed(epoch_frame - ring_frame);
  assign period_ready = period_frame + FRAME_BITS'(14'(period_samples[period]) + 14'(READY_MARGIN));
  assign period_lead  = $signed(ring_frame - period_ready);
  assign block_age   = handoff_frame - current.result.block_frame;
  assign cells       = {bin_count, 4'd0} + 10'd0;

  // Half-chip index at block sample 0 of a lane, eight ahead of the prompt
  function automatic logic [10:0] wrap_half_chip(input logic signed [12:0] value);
    if (value < 0)
      return 11'(value + 13'sd2046);
    else if (value >= 13'sd2046)
      return 11'(value - 13'sd2046);
    return 11'(value);
  endfunction

  // Round the fine-bin frequency as the model's double arithmetic does
  // The exact word is pc 2^16 + m 2^46 / 3125. The model first rounds it to
  // a double, so a fraction just below one half rounds up once the word is
  // large enough that the double keeps fewer than 12 fraction bits.
  logic [49:0]        frequency_floor;
  logic [11:0]        frequency_fraction;
  logic [49:0]        magnitude;
  logic [7:0]         fraction_limit;
  logic [12:0]        fraction_gap;
  logic               round_up;
  logic [43:0]        bin_quotient;

  assign bin_quotient = quotient[43:0];

  always_comb begin
    // floor division of m 2^46 by 3125
    // Form -q as ~q + 1 and -q - 1 as ~q, so that one adder serves both signs
    frequency_floor = {{2{lent.predict_frequency[31]}}, lent.predict_frequency, 16'd0}
                      + (bin_word[9] ? ~50'(bin_quotient) : 50'(bin_quotient))
                      + 50'(bin_word[9] && remainder[11:0] == '0);
    if (!bin_word[9] || remainder[11:0] == '0)
      frequency_fraction = remainder[11:0];
    else
      frequency_fraction = 12'd3125 - remainder[11:0];

    magnitude = frequency_floor[49] ? ~frequency_floor : frequency_floor;
    if (magnitude[48])
      fraction_limit = 8'd195;
    else if (magnitude[47])
      fraction_limit = 8'd97;
    else if (magnitude[46])
      fraction_limit = 8'd48;
    else if (magnitude[45])
      fraction_limit = 8'd24;
    else if (magnitude[44])
      fraction_limit = 8'd12;
    else if (magnitude[43])
      fraction_limit = 8'd6;
    else if (magnitude[42])
      fraction_limit = 8'd3;
    else if (magnitude[41])
      fraction_limit = 8'd1;
    else
      fraction_limit = 8'd0;

    fraction_gap = 13'd3125 - {frequency_fraction, 1'b0};
    if (frequency_fraction == '0)
      round_up = 1'b0;
    else if (fraction_gap[12])
      round_up = 1'b1;
    else
      round_up = fraction_gap <= 13'(fraction_limit);
  end

  // Magnitude of the bin word and of the predict
  logic [9:0]  bin_magnitude;
  logic [31:0] predict_magnitude;

  assign bin_magnitude     = bin_word[9] ? 10'(-bin_word) : 10'(bin_word);
  assign predict_magnitude = lent.predict_frequency[31] ? -lent.predict_frequency : lent.predict_frequency;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      step                  <= H_IDLE;
      active                <= '0;
      save_word             <= '0;
      for (int k = 0; k < SEARCHES; k++)
        search_state[k] <= SEARCH_FREE;
      context_request_valid <= 1'b0;
      writeback_valid       <= 1'b0;
      record_valid          <= 1'b0;
      issue_valid           <= 1'b0;
      release_pending       <= '0;
      multiply_start        <= 1'b0;
      divide_start          <= 1'b0;
      length_start          <= 1'b0;
      scan_start            <= 1'b0;
      overflow              <= 1'b0;
    end else begin
      multiply_start <= 1'b0;
      divide_start   <= 1'b0;
      length_start   <= 1'b0;
      scan_start     <= 1'b0;


      // Take each accepted result into a free search
      if (result_push) begin
        if (!free_found)
          overflow <= 1'b1;
        search_state[free_search]      <= SEARCH_NEW;
        search_track[free_search]      <= result_track;
        search_generation[free_search] <= generation;
        search_ended[free_search]      <= 1'b0;
      end

      // Note each search's dwell end and post the release of its entry
      if (done_valid && done_taken)
        release_pending[done_search] <= 1'b0;
      for (int k = 0; k < SEARCHES; k++)
        if (dwell_end[k]) begin
          search_ended[k]    <= 1'b1;
          search_ok[k]       <= dwell_ok[k];
          release_pending[k] <= 1'b1;
        end

      if (context_request_valid && context_request_ready)
        context_request_valid <= 1'b0;

      case (step)
        // Resume a search whose wait is over, else start a new one
        H_IDLE:
          if (resume_found) begin
            active                      <= resume_search;
            search_state[resume_search] <= SEARCH_HELD;
            save_word                   <= '0;
            step                        <= H_LOAD;
          end else if (new_found) begin
            active                   <= new_search;
            search_state[new_search] <= SEARCH_HELD;
            held_generation          <= search_generation[new_search];
            context_request_valid    <= 1'b1;
            context_request_track    <= search_track[new_search];
            confirmed                <= 1'b0;
            cut                      <= 1'b0;
            frame_chosen             <= 1'b0;
            step                     <= H_CONTEXT;
          end

        // Read the saved words back, one a cycle behind its address
        H_LOAD: begin
          save_word <= save_word + 4'd1;
          if (save_word == 4'(SAVE_WORDS)) begin
            save_word <= '0;
            step      <= H_RESUME;
          end
        end

        H_RESUME: begin
          held_generation        <= saved.generation;
          lent.predict_frequency <= saved.predict_frequency;
          lent.slot              <= saved.slot;
          lent.code              <= saved.code;
          code_rate              <= saved.code_rate;
          handoff_frame          <= saved.handoff_frame;
          period_frame           <= saved.period_frame;
          period                 <= saved.period;
          bin                    <= saved.bin;
          period_samples         <= saved.period_samples;
          period_phases          <= saved.period_phases;
          half_count             <= saved.half_count;
          bin_count              <= saved.bin_count;
          threshold              <= saved.threshold;
          confirmed              <= 1'b0;
          cut                    <= 1'b0;
          frame_chosen           <= 1'b1;
          found                  <= 1'b1;
          if (saved.generation != generation)
            step <= H_CUT;
          else
            step <= saved.resume;
        end

        // Put the search aside until its wait is over
        H_PARK: begin
          save_word <= save_word + 4'd1;
          if (save_word == 4'(SAVE_WORDS - 1)) begin
            save_word            <= '0;
            search_state[active] <= parked_state;
            step                 <= H_IDLE;
          end
        end

        // Borrow the context, then form best_energy * cells
        H_CONTEXT:
          if (context_valid) begin
            lent           <= context_data;
            operand_a      <= 64'(current.result.best_energy);
            operand_b      <= 32'(current.result.cells);
            multiply_start <= 1'b1;
            step           <= H_ENERGY;
          end

        // Form T * energy_sum
        H_ENERGY:
          if (multiply_idle) begin
            energy_product <= 67'(product);
            operand_a      <= current.result.energy_sum;
            operand_b      <= 32'(detect_threshold);
            multiply_start <= 1'b1;
            step           <= H_NOISE;
          end

        // Apply best_energy * cells * 256 >= T * energy_sum
        H_NOISE:
          if (multiply_idle) begin
            found <= current.result.status == JOB_DONE && current.result.ring_status == RING_OK
                     && product_covered;
            step  <= H_DECIDE;
          end

        // Search around the reported bin, or restart from a new block
        H_DECIDE:
          if (found) begin
            bin_word    <= 10'(current.result.best_bin) <<< 1;
            return_step <= A_RATE;
            step        <= R_PHASE;
          end else
            step <= H_SEND;

        // First engine epoch at or after the ring head
        A_RATE: begin
          code_rate       <= rate_word;
          epoch_rate      <= rate_word;
          epoch_half_chip <= wrap_half_chip(13'(current.result.best_lag) + 13'(PROMPT_LANE));
          epoch_limit     <= 12'(EPOCHS_MAX);
          return_step     <= A_EPOCH;
          step            <= E_FIRST;
        end

        // Lengths and phases of the four periods
        A_EPOCH:
          if (!epoch_found)
            step <= H_CUT;
          else begin
            handoff_frame    <= epoch_frame;
            period_frame     <= epoch_frame;
            frame_chosen     <= 1'b1;
            period_phases[0] <= epoch_phase;
            period           <= 2'd0;
            length_start     <= 1'b1;
            length_half_chip <= '0;
            length_phase     <= epoch_phase;
            length_rate      <= code_rate;
            step             <= A_PERIOD;
          end

        A_PERIOD:
          if (length_done) begin
            period_samples[period] <= length_samples;
            if (period == 2'd3) begin
              period   <= 2'd0;
              dividend <= 68'(45'({block_age, 2'd0}) + 45'(AGE_OFFSET));
              divisor  <= AGE_DIVISOR;
              divide_start <= 1'b1;
              step     <= A_BINS;
            end else begin
              period_phases[period + 2'd1] <= length_phase_after;
              period       <= period + 2'd1;
              length_start <= 1'b1;
              length_phase <= length_phase_after;
            end
          end

        // Fine bin count and its threshold
        A_BINS:
          if (divide_done) begin
            half_count <= quotient > 68'd15 ? 4'd15 : quotient[3:0];
            bin_count  <= quotient > 68'd15 ? 5'd31 : {quotient[3:0], 1'b1};
            bin        <= '0;
            step       <= A_THRESHOLD;
          end

        A_THRESHOLD: begin
          threshold <= table_threshold;
          step      <= D_WAIT;
        end

        // Wait until the period is in the ring, then form the bin's frequency
        D_WAIT:
          if (generation != held_generation)
            step <= H_CUT;
          else if (period_lead >= 0) begin
            bin_word    <= (10'(current.result.best_bin) <<< 1) + 10'(bin) - 10'(half_count);
            return_step <= D_FREQUENCY;
            step        <= F_DIVIDE;
          end else begin
            search_wake[active] <= period_ready;
            save_resume         <= D_WAIT;
            parked_state        <= SEARCH_RING;
            step                <= H_PARK;
          end

        D_FREQUENCY: begin
          search_bin[active]   <= bin;
          search_first[active] <= period == 2'd0;
          search_ended[active] <= 1'b0;
          issue_valid          <= 1'b1;
          step                 <= D_ISSUE;
        end

        // Wait for the beats with the search put aside
        D_ISSUE:
          if (issue_taken) begin
            issue_valid  <= 1'b0;
            save_resume  <= D_BEATS;
            parked_state <= SEARCH_BEATS;
            step         <= H_PARK;
          end else if (issue_dropped || generation != held_generation) begin
            issue_valid <= 1'b0;
            step        <= H_CUT;
          end else if (entry_wait && (wake_found || new_found)) begin
            issue_valid  <= 1'b0;
            save_resume  <= D_WAIT;
            parked_state <= SEARCH_ENTRY;
            step         <= H_PARK;
          end

        // Go on once the dwell's job-table entry is free
        D_BEATS:
          if (generation != held_generation)
            step <= H_CUT;
          else if (search_ended[active] && !release_pending[active]) begin
            if (!search_ok[active])
              step <= H_CUT;
            else if (bin == bin_count - 5'd1) begin
              bin <= '0;
              if (period == 2'd3) begin
                scan_start <= 1'b1;
                step       <= S_SCAN;
              end else begin
                period_frame <= period_frame + FRAME_BITS'(period_samples[period]);
                period       <= period + 2'd1;
                step         <= D_WAIT;
              end
            end else begin
              bin  <= bin + 5'd1;
              step <= D_WAIT;
            end
          end

        // Best cell against the sum, best_energy * cells * 256 >= T * energy_sum
        S_SCAN:
          if (scan_done) begin
            operand_a      <= 64'(best_energy);
            operand_b      <= 32'(cells);
            multiply_start <= 1'b1;
            step           <= S_BEST;
          end

        S_BEST:
          if (multiply_idle) begin
            energy_product <= 67'(product);
            operand_a      <= 64'(energy_sum);
            operand_b      <= 32'(threshold);
            multiply_start <= 1'b1;
            step           <= S_SUM;
          end

        S_SUM:
          if (multiply_idle) begin
            confirmed <= product_covered;
            fine_bin  <= 8'(best_bin) - 8'(half_count);
            lag       <= wrap_half_chip(13'(current.result.best_lag) + 13'(PROMPT_LANE) - 13'(best_lane));
            step      <= S_DECIDE;
          end

        S_DECIDE:
          if (confirmed) begin
            bin_word    <= (10'(current.result.best_bin) <<< 1) + 10'(fine_bin);
            return_step <= T_RATE;
            step        <= R_PHASE;
          end else
            step <= H_SEND;

        // Code rate and frequency of the best bin
        T_RATE: begin
          code_rate   <= rate_word;
          return_step <= T_FREQUENCY;
          step        <= F_DIVIDE;
        end

        // First epoch of the new code at or after the ring head
        T_FREQUENCY: begin
          epoch_rate      <= code_rate;
          epoch_half_chip <= wrap_half_chip(13'(lag) + 13'(PROMPT_LANE));
          epoch_limit     <= 12'(EPOCHS_MAX) + 12'd1023;
          return_step     <= T_EPOCH;
          step            <= E_FIRST;
        end

        T_EPOCH:
          if (!epoch_found)
            step <= H_CUT;
          else begin
            track_frames     <= 32'(epoch_frame - handoff_frame);
            length_start     <= 1'b1;
            length_half_chip <= '0;
            length_phase     <= epoch_phase;
            length_rate      <= code_rate;
            step             <= T_LENGTH;
          end

        T_LENGTH:
          if (length_done) begin
            track_samples <= length_samples;
            step          <= H_SEND;
          end

        // A reset or a refused dwell cuts the search short
        H_CUT: begin
          cut       <= 1'b1;
          confirmed <= 1'b0;
          step      <= H_SEND;
        end

        // Borrow the context again, then send the record and the write-back
        // The write-back starts a new block unless the search was confirmed.
        H_SEND: begin
          context_request_valid <= 1'b1;
          context_request_track <= current.track;
          if (!confirmed)
            epoch_frame <= {ring_frame[FRAME_BITS-1:1] + (FRAME_BITS - 1)'(1), 1'b0};
          step <= H_RETURN;
        end

        H_RETURN:
          if (context_valid) begin
            lent            <= context_data;
            writeback_valid <= 1'b1;
            record_valid    <= found;
            step            <= H_WAIT;
          end

        // Keep the search until both have been taken
        H_WAIT:
          if (release_search) begin
            search_state[active] <= SEARCH_FREE;
            step                 <= H_IDLE;
          end

        // Subroutine: code rate of bin word m, into rate_word
        R_PHASE: begin
          operand_a      <= 64'(predict_magnitude);
          operand_b      <= PHASE_SCALE;
          multiply_start <= 1'b1;
          step           <= R_SHIFT;
        end

        R_SHIFT:
          if (multiply_idle) begin
            phase_term     <= RATE_BASE + (lent.predict_frequency[31] ? ~68'(product) : 68'(product))
                              + 68'(lent.predict_frequency[31]);
            operand_a      <= 64'(bin_magnitude);
            operand_b      <= BIN_SCALE;
            multiply_start <= 1'b1;
            step           <= R_SUM;
          end

        R_SUM:
          if (multiply_idle) begin
            rate_sum <= phase_term + (bin_word[9] ? ~(68'(product) << 30) : (68'(product) << 30)) + 68'(bin_word[9]);
            step     <= R_DIVIDE;
          end

        R_DIVIDE:
          if (!divide_start && !divide_busy && !divide_done) begin
            dividend     <= rate_sum;
            divisor      <= RATE_DIVISOR;
            divide_start <= 1'b1;
          end else if (divide_done) begin
            rate_word <= quotient[31:0] + 32'({remainder, 1'b0} >= {1'b0, RATE_DIVISOR});
            step      <= return_step;
          end

        // Subroutine: carrier word of bin word m, into frequency_word
        F_DIVIDE: begin
          dividend     <= 68'(bin_magnitude) << 46;
          divisor      <= 37'd3125;
          divide_start <= 1'b1;
          step         <= F_ROUND;
        end

        F_ROUND:
          if (divide_done) begin
            frequency_word <= frequency_floor[47:0] + 48'(round_up);
            step           <= return_step;
          end

        // Subroutine: first engine epoch at or after the ring head
        E_FIRST: begin
          length_start     <= 1'b1;
          length_half_chip <= epoch_half_chip;
          length_phase     <= '0;
          length_rate      <= epoch_rate;
          epoch_frame      <= current.result.block_frame;
          epoch_count      <= '0;
          step             <= E_STEP;
        end

        E_STEP:
          if (length_done) begin
            epoch_frame <= epoch_frame + FRAME_BITS'(length_samples);
            epoch_phase <= length_phase_after;
          end else if (!length_busy && !length_start) begin
            if (epoch_lead >= 0 || epoch_count == epoch_limit) begin
              epoch_found <= epoch_lead >= 0;
              step        <= return_step;
            end else begin
              length_start     <= 1'b1;
              length_half_chip <= '0;
              length_phase     <= epoch_phase;
              length_rate      <= epoch_rate;
              epoch_count      <= epoch_count + 12'd1;
            end
          end

        default: step <= H_IDLE;
      endcase

      if (writeback_valid && writeback_ready)
        writeback_valid <= 1'b0;
      if (record_valid && record_ready)
        record_valid <= 1'b0;
    end

  // Values kept while a search waits
  always_comb begin
    save_data                   = '0;
    save_data.resume            = save_resume;
    save_data.generation        = held_generation;
    save_data.predict_frequency = lent.predict_frequency;
    save_data.slot              = lent.slot;
    save_data.code              = lent.code;
    save_data.code_rate         = code_rate;
    save_data.handoff_frame     = handoff_frame;
    save_data.period_frame      = period_frame;
    save_data.period            = period;
    save_data.bin               = bin;
    save_data.period_samples    = period_samples;
    save_data.period_phases     = period_phases;
    save_data.half_count        = half_count;
    save_data.bin_count         = bin_count;
    save_data.threshold         = threshold;
  end

  // Dwell of the current period and bin
  always_comb begin
    issue_job                       = '0;
    issue_job.track                 = current.track;
    issue_job.slot                  = lent.slot;
    issue_job.frame                 = period_frame;
    issue_job.samples               = period_samples[period];
    issue_job.all_lanes             = 1'b1;
    issue_job.job.code              = lent.code;
    issue_job.job.code_phase        = period_phases[period];
    issue_job.job.code_rate         = code_rate;
    issue_job.job.carrier_frequency = frequency_word;
    issue_job.job.dumps             = 3'd1;
  end

  assign issue_generation = held_generation;

  // Write-back, held while valid
  always_comb begin
    writeback              = '0;
    writeback.track        = current.track;
    writeback.dwell        = current.dwell;
    writeback.lost         = !confirmed;
    writeback.fields       = lent;
    writeback.fields.frame = epoch_frame;
    writeback.mode         = MODE_ACQUIRE;
    if (confirmed) begin
      writeback.mode                     = MODE_TRACK;
      writeback.fields.samples           = track_samples;
      writeback.fields.code_phase        = epoch_phase;
      writeback.fields.code_rate         = code_rate;
      writeback.fields.carrier_phase     = '0;
      writeback.fields.carrier_frequency = frequency_word;
      writeback.fields.predict_frequency = frequency_word[47:16];
      writeback.fields.predict_code_rate = code_rate;
      writeback.fields.dwell             = '0;
      writeback.fields.start             = 1'b1;
    end
  end

  // Record of codes 4 and 5, zero beyond the frame when cut short
  always_comb begin
    record           = '0;
    record.track     = current.track;
    record.slot      = lent.slot;
    record.code      = lent.code;
    record.confirmed = confirmed;
    record.frame     = frame_chosen ? handoff_frame : '0;
    if (!cut) begin
      record.best_energy = 40'(best_energy);
      record.fine_bin    = fine_bin;
      record.lag         = lag;
      record.energy_sum  = 64'(energy_sum);
      record.cells       = 19'(cells);
      record.threshold   = threshold;
      if (confirmed)
        record.frames = track_frames;
    end
  end

  logic unused;
  assign unused = ^{current.result.generation, product[95:67], quotient[67:44], remainder[36:12], divide_busy,
                    magnitude[49], magnitude[40:0]};

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl && result_push && !free_found)
      $error("handoff: no free search for an accepted result at %0t", $time);
  // synthesis translate_on

endmodule
