// Time base

module timebase
  import loop_pkg::*;
#(
    parameter int          PPS_WINDOW_CYCLES = 62_562_500,
    parameter int          PPS_MARGIN_CYCLES = 62_500,
    parameter int          SILENCE_CYCLES    = 7,
    parameter int          RETURN_CYCLES     = 4096,
    parameter int          SETTLING_FRAMES   = 8,
    parameter int          WINDOW_BITS       = 26,
    parameter int          GATE_CYCLES       = 62_500,
    parameter int          SECOND_EDGES      = 10_000_000,
    parameter logic [47:0] NOMINAL_SAMPLES   = 48'd100_000_000,
    parameter logic [31:0] NOMINAL_CYCLES    = 32'd62_500_000
) (
    input  logic          clk_ctl,
    input  logic          rst_ctl,
    input  logic          rst_unlocked,

    // station reference, ADC clock copy and adc reset, all asynchronous
    input  logic          ref_10m,
    input  logic          adc_divided,
    input  logic          rst_adc,

    // PPS anchors from the capture unit
    input  logic          anchor_valid,
    output logic          anchor_ready,
    input  logic [47:0]   anchor_index,
    input  logic          anchor_rising,
    input  logic          anchor_falling,
    input  logic [6:0]    anchor_tap,
    input  logic          anchor_tap_steady,

    // registers
    input  logic [6:0]    pps_tap,
    input  logic          pps_tap_write,
    input  logic [31:0]   second_set,
    input  logic          second_set_write,
    input  logic          adc_reset_request,

    // adc domain hold and index reload
    output logic          adc_hold,
    output logic [47:0]   index_load,
    output logic          valid_from_valid,
    output logic [41:0]   valid_from_frame,

    // PPS out timing for clk_pool
    output logic          second_valid,
    output logic [25:0]   second_offset,
    output logic [31:0]   second_cycles,

    // time and flags
    output time_anchor_t  time_anchor,
    output logic [31:0]   time_seconds,
    output logic [31:0]   time_ticks,
    output logic          adc_clock_present,
    output logic          reference_present,
    output logic          pps_present,
    output logic [15:0]   pps_phase,
    output logic [31:0]   oscillator_trim,
    output logic [31:0]   gap_count
);

  typedef enum logic [2:0] {
    G_RUN,
    G_HOLD,
    G_RETURN,
    G_MULTIPLY,
    G_DIVIDE,
    G_FINISH,
    G_RELEASE
  } gap_step_e;

  // Accept a measured second within about 120 ppm of nominal
  localparam logic [47:0] SAMPLE_TOLERANCE = NOMINAL_SAMPLES >> 13;
  localparam logic [31:0] CYCLE_TOLERANCE  = NOMINAL_CYCLES >> 13;

  // Test each window with one subtraction, open at both ends
  localparam logic [47:0] SAMPLE_LOW  = NOMINAL_SAMPLES - SAMPLE_TOLERANCE + 48'd1;
  localparam logic [47:0] SAMPLE_SPAN = 2 * SAMPLE_TOLERANCE - 48'd1;
  localparam logic [47:0] CYCLE_LOW   = 48'(NOMINAL_CYCLES - CYCLE_TOLERANCE) + 48'd1;
  localparam logic [47:0] CYCLE_SPAN  = 48'(2 * CYCLE_TOLERANCE) - 48'd1;

  // Hold each measured second in the bits of its window
  localparam int SAMPLE_BITS = $clog2(NOMINAL_SAMPLES + SAMPLE_TOLERANCE + 48'd1);
  localparam int CYCLE_BITS  = $clog2(48'(NOMINAL_CYCLES) + 48'(CYCLE_TOLERANCE) + 48'd1);
  localparam int GROUP_BITS  = CYCLE_BITS - 2;

  // Compare against the small constants on their own bits only
  // A wide compare with a constant maps to a full-width carry chain, so the
  // bits above the constant are tested for zero in LUTs instead.
  localparam int SAMPLE_SPAN_BITS = SAMPLE_SPAN >= 48'(2**30) ? 48 : $clog2(int'(SAMPLE_SPAN) + 1);
  localparam int CYCLE_SPAN_BITS  = CYCLE_SPAN >= 48'(2**30) ? 48 : $clog2(int'(CYCLE_SPAN) + 1);
  localparam int EXCESS_BITS      = $clog2(PPS_MARGIN_CYCLES + 2);
  localparam int SILENCE_BITS     = $clog2(SILENCE_CYCLES + 1);
  localparam int HEARD_BITS       = $clog2(PPS_WINDOW_CYCLES + 2);
  localparam int OFFSET_BITS      = $clog2(48'(NOMINAL_CYCLES) + 48'(CYCLE_TOLERANCE) + 48'(PPS_MARGIN_CYCLES) + 48'd1);
  localparam logic [HEARD_BITS-1:0] HEARD_LIMIT = HEARD_BITS'(PPS_WINDOW_CYCLES + 1);

  logic        trim_valid;
  logic [23:0] trim_groups;
  logic [2:0]  trim_phase;
  logic [CYCLE_BITS-1:0] anchor_cycles;
  logic [GROUP_BITS-1:0] anchor_groups;
  logic [2:0]  anchor_phase;

  // Reference and adc clock monitors

  reference_monitor #(
      .GATE_CYCLES   (GATE_CYCLES),
      .GATE_EDGES    (GATE_CYCLES * 4 / 25),
      .EDGE_TOLERANCE(GATE_CYCLES * 4 / 2500),
      .SECOND_EDGES  (SECOND_EDGES)
  ) reference_check (
      .clk_ctl        (clk_ctl),
      .rst_ctl        (rst_ctl),
      .ref_10m        (ref_10m),
      .present        (reference_present),
      .trim_valid     (trim_valid),
      .oscillator_trim(oscillator_trim),
      .trim_groups    (trim_groups),
      .trim_phase     (trim_phase)
  );

  logic                    divided;
  logic                    divided_before;
  logic                    adc_in_reset;
  logic [SILENCE_BITS-1:0] silence;
  logic                    silent;
  logic [12:0]             steady;

  sync_bit divided_sync (
      .clk(clk_ctl),
      .d  (adc_divided),
      .q  (divided)
  );

  sync_bit adc_reset_sync (
      .clk(clk_ctl),
      .d  (rst_adc),
      .q  (adc_in_reset)
  );

  // Time the gaps between toggles of the divided clock
  // While the clock runs, the synchronized toggle changes at least every
  // 7 cycles, with a cycle of synchronizer resolution at either end, and a
  // longer silence is a stop. The gap starts on the silence itself, because
  // a stop too short to time still loses samples. The silence count stops at
  // its limit, which is all it is compared with.
  assign silent = silence == SILENCE_BITS'(SILENCE_CYCLES);

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      divided_before    <= 1'b0;
      silence           <= '0;
      steady            <= '0;
      adc_clock_present <= 1'b0;
    end else begin
      divided_before <= divided;
      if (divided != divided_before)
        silence <= '0;
      else if (!silent)
        silence <= silence + 1'b1;

      if (silent) begin
        adc_clock_present <= 1'b0;
        steady            <= '0;
      end else if (steady != 13'(RETURN_CYCLES)) begin
        steady <= steady + 1'b1;
      end else begin
        adc_clock_present <= 1'b1;
      end
    end

  // Anchors

  logic [47:0] latest_index;
  logic [31:0] latest_second;
  logic [47:0] previous_index;
  logic [31:0] previous_second;
  logic        tap_not_set;
  logic        have_anchor;
  logic        unanchored;
  logic        latest_real;
  logic [31:0] pending_second;
  logic        pending_set;
  logic [SAMPLE_BITS-1:0] samples_per_second;
  logic        heard_any;
  logic        pps_lost;
  logic        accept;
  logic        synthesize;
  logic [47:0] index_step;
  logic [47:0] stamp_step;
  logic [48:0] stamp_next;
  logic [49:0] excess_next;
  logic [HEARD_BITS-1:0] since_heard;
  logic [47:0] sample_offset;
  logic [47:0] cycle_offset;
  logic        sample_in_window;
  logic        cycle_in_window;
  logic        excess_over_margin;
  logic [47:0] synthetic_index;
  logic        same_second;
  logic [28:0] tick_groups;
  logic [2:0]  tick_phase;
  logic [23:0] second_groups;
  logic [2:0]  second_phase;
  logic [28:0] groups_addend;
  logic        groups_carry;
  logic        overdue;
  logic        unannounced;
  logic [OFFSET_BITS:0] offset_less_second;

  assign anchor_ready    = !rst_ctl;
  assign accept          = anchor_valid && !tap_not_set && anchor_tap_steady && anchor_tap == pps_tap;
  assign index_step      = anchor_index - latest_index;
  assign same_second     = have_anchor && index_step[47:SAMPLE_BITS-1] == '0
                        && index_step[SAMPLE_BITS-2:0] < samples_per_second[SAMPLE_BITS-1:1];
  assign synthetic_index = latest_index + 48'(samples_per_second);

  // Count cycles since the last edge heard and since the latest anchor
  // The anchor count wraps at 48 bits, so it equals the stamp difference of a
  // free-running cycle count, which the time base does not keep. The count
  // since the last edge stops one past the window, which is all it is
  // compared with. Neither count is reset, because each is read only after
  // the anchor that loads it.
  always_ff @(posedge clk_ctl)
    if (anchor_valid)
      since_heard <= HEARD_BITS'(1);
    else if (since_heard != HEARD_LIMIT)
      since_heard <= since_heard + 1'b1;

  always_ff @(posedge clk_ctl)
    if (accept)
      stamp_step <= 48'd1;
    else if (synthesize)
      stamp_step <= excess_next[47:0];
    else
      stamp_step <= stamp_next[47:0];

  // Declare PPS lost one window after the last edge heard
  assign pps_lost = !heard_any || since_heard == HEARD_LIMIT;

  // Synthesize an anchor one margin after a missed second
  // The excess is taken one cycle ahead from the incremented count, so the
  // same difference is the reload value of both counts.
  assign stamp_next         = {1'b0, stamp_step} + 49'd1;
  assign excess_next        = {1'b0, stamp_next} - 50'(second_cycles);
  assign excess_over_margin = excess_next[48:EXCESS_BITS] != '0
                           || excess_next[EXCESS_BITS-1:0] >= EXCESS_BITS'(PPS_MARGIN_CYCLES + 1);
  assign overdue    = !excess_next[49] && excess_over_margin;
  assign synthesize = have_anchor && pps_lost && !accept && overdue;

  // Test the measured second against its window
  assign sample_offset    = index_step - SAMPLE_LOW;
  assign cycle_offset     = stamp_step - CYCLE_LOW;
  assign sample_in_window = (SAMPLE_SPAN_BITS == 48 || sample_offset >> SAMPLE_SPAN_BITS == '0)
                         && sample_offset[SAMPLE_SPAN_BITS-1:0] < SAMPLE_SPAN[SAMPLE_SPAN_BITS-1:0];
  assign cycle_in_window  = (CYCLE_SPAN_BITS == 48 || cycle_offset >> CYCLE_SPAN_BITS == '0)
                         && cycle_offset[CYCLE_SPAN_BITS-1:0] < CYCLE_SPAN[CYCLE_SPAN_BITS-1:0];

  // Advance the current time, or move it to the start of a synthetic second
  // The ticks are counted as groups of five cycles (eight ticks) and the
  // cycle within the group, so a synthetic anchor takes the ticks of one
  // second off with a single subtraction and keeps the count exact however
  // late the anchor is made.
  assign groups_addend = synthesize ? ~29'(second_groups) : '0;
  assign groups_carry  = synthesize ? tick_phase >= second_phase : tick_phase == 3'd4;

  always_comb
    case (tick_phase)
      3'd1:    time_ticks = {tick_groups, 3'd2};
      3'd2:    time_ticks = {tick_groups, 3'd3};
      3'd3:    time_ticks = {tick_groups, 3'd5};
      3'd4:    time_ticks = {tick_groups, 3'd6};
      default: time_ticks = {tick_groups, 3'd0};
    endcase

  // Keep the anchors, flags and current time
  // The anchors keep their reset, because records show them before the first
  // anchor is taken.
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      tap_not_set        <= 1'b1;
      have_anchor        <= 1'b0;
      heard_any          <= 1'b0;
      unanchored         <= 1'b1;
      latest_index       <= '0;
      latest_second      <= '0;
      previous_index     <= '0;
      previous_second    <= '0;
      latest_real        <= 1'b0;
      pending_set        <= 1'b0;
      samples_per_second <= SAMPLE_BITS'(NOMINAL_SAMPLES);
      anchor_cycles      <= CYCLE_BITS'(NOMINAL_CYCLES);
      anchor_groups      <= GROUP_BITS'((NOMINAL_CYCLES - 1) / 5);
      anchor_phase       <= 3'((NOMINAL_CYCLES - 1) % 5);
      second_valid       <= 1'b0;
      unannounced        <= 1'b0;
      pps_phase          <= '0;
      tick_groups        <= '0;
      tick_phase         <= '0;
    end else begin
      second_valid <= 1'b0;

      if (pps_tap_write)
        tap_not_set <= 1'b0;

      if (second_set_write)
        pending_set <= 1'b1;

      // Any adc reset or gap leaves the index unanchored
      if (adc_in_reset || adc_hold)
        unanchored <= 1'b1;

      tick_groups <= tick_groups + groups_addend + 29'(groups_carry);
      tick_phase  <= tick_phase == 3'd4 ? 3'd0 : tick_phase + 1'b1;

      if (anchor_valid) begin
        heard_any <= 1'b1;
        pps_phase <= {!anchor_tap_steady, anchor_tap, 6'd0, anchor_falling, anchor_rising};
      end

      if (accept) begin
        // Measure the second from two real anchors in a row
        if (have_anchor && latest_real && !same_second) begin
          if (SAMPLE_TOLERANCE != 48'd0 && sample_in_window)
            samples_per_second <= index_step[SAMPLE_BITS-1:0];
          if (CYCLE_TOLERANCE != 32'd0 && cycle_in_window) begin
            anchor_cycles <= stamp_step[CYCLE_BITS-1:0];
            anchor_groups <= tick_groups[GROUP_BITS-1:0];
            anchor_phase  <= tick_phase;
          end
        end

        // A late edge after holdover replaces the synthetic anchor of its own second
        if (!same_second) begin
          previous_index  <= latest_index;
          previous_second <= latest_second;
          latest_second   <= pending_set ? pending_second
                           : have_anchor ? latest_second + 1'b1 : 32'd0;
        end else if (pending_set) begin
          latest_second <= pending_second;
        end
        latest_index <= anchor_index;
        latest_real  <= 1'b1;
        have_anchor  <= 1'b1;
        pending_set  <= 1'b0;
        unannounced  <= 1'b0;
        if (!adc_in_reset && !adc_hold)
          unanchored <= 1'b0;
        second_valid <= 1'b1;
        tick_groups  <= '0;
        tick_phase   <= '0;
      end else if (synthesize) begin
        // Extrapolate one second from the last anchors
        previous_index  <= latest_index;
        previous_second <= latest_second;
        latest_index    <= synthetic_index;
        latest_second   <= latest_second + 1'b1;
        latest_real     <= 1'b0;
        unannounced     <= 1'b1;
        tick_phase      <= tick_phase >= second_phase ? tick_phase - second_phase
                                                      : tick_phase + 3'd5 - second_phase;
      end else if (unannounced && !overdue) begin
        second_valid <= 1'b1;
        unannounced  <= 1'b0;
      end
    end

  // Announce a synthetic second once the anchors have caught up
  // A run of synthetic anchors, one a cycle, follows a PPS loss after refused
  // edges. Only the last is announced, in the cycle after it, when the count
  // since its start is below one second plus the margin. The offset is that
  // count modulo the second, so pps_out keeps its place even when the anchor
  // comes after the next second has started.
  assign offset_less_second = {1'b0, stamp_step[OFFSET_BITS-1:0]} - {1'b0, second_cycles[OFFSET_BITS-1:0]};

  if (OFFSET_BITS > 26) begin : offset_width_check
    $error("second_offset needs %0d bits", OFFSET_BITS);
  end

  // Load the second number and the announcement offset
  // Each is read only behind its own flag or valid, so neither is reset.
  always_ff @(posedge clk_ctl) begin
    if (second_set_write)
      pending_second <= second_set;

    if (accept)
      second_offset <= '0;
    else if (unannounced)
      second_offset <= !offset_less_second[OFFSET_BITS] ? 26'(offset_less_second[OFFSET_BITS-1:0])
                                                         : 26'(stamp_step[OFFSET_BITS-1:0]);
  end

  // Take the second from the 10 MHz once it has been measured
  assign second_cycles = trim_valid ? oscillator_trim : 32'(anchor_cycles);
  assign second_groups = trim_valid ? trim_groups : 24'(anchor_groups);
  assign second_phase  = trim_valid ? trim_phase : anchor_phase;

  assign time_seconds = latest_second;
  assign pps_present  = !pps_lost;

  // Anchors and flags of every record
  assign time_anchor.index                 = latest_index;
  assign time_anchor.second                = latest_second;
  assign time_anchor.previous_index        = previous_index;
  assign time_anchor.previous_second       = previous_second;
  assign time_anchor.flags.pps_tap_not_set = tap_not_set;
  assign time_anchor.flags.unanchored      = unanchored;
  assign time_anchor.flags.pps_lost        = pps_lost;
  assign time_anchor.flags.reference_lost  = !reference_present;
  assign time_anchor.flags.holdover        = have_anchor && (pps_lost || !reference_present);

  // ADC clock gaps and the index reload

  // Reload schedule in cycles from the start of the reload
  // The phases are those of the reload as first built, so that index_load and
  // the release keep their cycles.
  localparam int LATCH_PHASE    = 15;
  localparam int MULTIPLY_FIRST = 16;
  localparam int MULTIPLY_LAST  = 63;
  localparam int DIVISOR_PHASE  = 64;
  localparam int PRODUCT_BITS   = 48 + SAMPLE_BITS;
  localparam int DIVIDE_LAST    = DIVISOR_PHASE + PRODUCT_BITS;
  localparam int INDEX_PHASE    = 141;
  localparam int RELEASE_PHASE  = 215;
  localparam logic [47:0] RELEASE_LEAD = 48'(RELEASE_PHASE - LATCH_PHASE);

  // Keep a remainder one bit wider than the divisor, as the first reload did
  localparam int REMAINDER_BITS = 33;
  localparam int WORK_BITS      = REMAINDER_BITS + PRODUCT_BITS;
  localparam int ADDER_BITS     = REMAINDER_BITS + 1;

  gap_step_e   gap_step;
  logic [7:0]  phase;
  logic        latching;
  logic        computing;
  logic        multiplying;
  logic        dividing;
  logic        releasing;
  logic [47:0] reference_index;
  logic [47:0] since_reference;
  logic [31:0] operand;
  logic [WORK_BITS-1:0] work;
  logic        lead_bit;
  logic        lead_carry;
  logic        multiplier_bit;
  logic [ADDER_BITS-1:0] adder_a;
  logic [ADDER_BITS-1:0] adder_b;
  logic [ADDER_BITS-1:0] adder_sum;
  logic        negative;
  logic        divided_last;
  logic        toggled;
  logic        counting;
  logic [44:0] toggles;
  logic        toggles_counted;
  logic [2:0]  since_toggle;
  logic [2:0]  toggle_lead;
  logic [47:0] elapsed;
  logic [WINDOW_BITS-1:0] window_cycle;
  logic [WINDOW_BITS-3:0] window_toggles;
  logic [WINDOW_BITS:0]   window_samples;
  logic        window_clean;
  logic        window_valid;
  logic        use_window;
  logic [WINDOW_BITS-1:0] run_cycle;
  logic [WINDOW_BITS-3:0] run_toggles;
  logic [WINDOW_BITS-1:0] run_cycles;
  logic        run_usable;
  logic        use_run;

  assign latching    = gap_step == G_RETURN && phase == 8'(LATCH_PHASE);
  assign computing   = latching || gap_step == G_MULTIPLY || gap_step == G_DIVIDE || gap_step == G_FINISH;
  assign multiplying = gap_step == G_MULTIPLY;
  assign dividing    = gap_step == G_DIVIDE && phase != 8'(DIVISOR_PHASE);
  assign releasing   = gap_step == G_RELEASE;

  // Watch the divided clock for the index count
  // Each change of the divided clock is eight samples. The watch takes no
  // reset, so the end of a PLL lock reset finds the last change like any
  // other reference point does.
  assign toggled  = divided != divided_last;
  assign counting = gap_step == G_RUN;

  initial begin
    divided_last = 1'b0;
    since_toggle = 3'd7;
  end

  always_ff @(posedge clk_ctl) begin
    divided_last <= divided;
    if (toggled)
      since_toggle <= 3'd1;
    else if (since_toggle != 3'd7)
      since_toggle <= since_toggle + 1'b1;
  end

  // Keep the latest point where the index is known
  // Every anchor heard counts, with or without a set tap, because its index is
  // real even if its sampling phase may be one sample off. The point survives
  // a requested ctl reset, during which clk_ctl runs and the index runs on,
  // and restarts only when the PLL loses lock and the cycle count is lost.
  // From the point on, the changes of the divided clock count the samples
  // until the run ends, and since_reference counts the cycles after the last
  // change, so the reload extrapolates only over the gap itself. A synthetic
  // anchor is itself an extrapolation, so it does not move the point. The
  // counted samples join the point at the latch, and from there to index_load
  // the point is held, because the arithmetic adds it to a count taken from
  // it. The release replaces it right after, so an anchor in between is not
  // needed. A release inside a ctl reset still moves the point, because the
  // reload runs on through that reset.
  always_ff @(posedge clk_ctl)
    if (rst_unlocked) begin
      reference_index <= '0;
      since_reference <= '0;
      toggles         <= '0;
      toggles_counted <= 1'b0;
      toggle_lead     <= toggled ? 3'd0 : since_toggle;
    end else if (releasing) begin
      reference_index <= index_load;
      since_reference <= 48'd1;
      toggles         <= '0;
      toggles_counted <= 1'b0;
      toggle_lead     <= toggled ? 3'd0 : since_toggle;
    end else if (computing) begin
      since_reference <= since_reference + 1'b1;
      if (latching) begin
        reference_index <= reference_index + {toggles, 3'd0};
        toggles         <= '0;
      end
    end else if (anchor_valid && !rst_ctl) begin
      reference_index <= anchor_index;
      since_reference <= 48'd1;
      toggles         <= '0;
      toggles_counted <= 1'b0;
      toggle_lead     <= toggled ? 3'd0 : since_toggle;
    end else if (counting && toggled) begin
      since_reference <= 48'd1;
      toggles         <= toggles + 1'b1;
      toggles_counted <= 1'b1;
    end else begin
      since_reference <= since_reference + 1'b1;
    end

  // Measure the ADC clock against clk_ctl over windows of 2^WINDOW_BITS cycles
  // Only a window in which the clock ran throughout, with no hold and no ctl
  // reset, is kept, and the last one kept stays until the PLL loses lock, so
  // a gap does not cost the measurement that its reload needs.
  always_ff @(posedge clk_ctl)
    if (rst_unlocked) begin
      window_cycle   <= '0;
      window_toggles <= '0;
      window_clean   <= 1'b1;
      window_valid   <= 1'b0;
    end else begin
      window_cycle <= window_cycle + 1'b1;
      if (window_cycle == '1) begin
        window_toggles <= '0;
        window_clean   <= 1'b1;
        if (window_clean && counting && !silent && !rst_ctl) begin
          window_samples <= {window_toggles + (WINDOW_BITS-2)'(toggled), 3'd0};
          window_valid   <= 1'b1;
        end
      end else begin
        window_toggles <= window_toggles + (WINDOW_BITS-2)'(toggled);
        if (!counting || silent || rst_ctl)
          window_clean <= 1'b0;
      end
    end

  // Count the changes since the lock or the latest release
  // Without a clean window a reload takes its ratio from the changes counted
  // since the PLL locked or the hold before was released, up to the last
  // change before the stop, if they span at least a sixteenth of a window,
  // where one change is within 1.2 ppm. A hold keeps the count and its
  // release restarts it. The count stops once it spans a whole window, so it
  // never wraps, and is still used after that.
  always_ff @(posedge clk_ctl)
    if (rst_unlocked || releasing) begin
      run_cycle   <= '0;
      run_toggles <= '0;
      run_cycles  <= '0;
    end else if (run_cycle != '1) begin
      run_cycle <= run_cycle + 1'b1;
      if (counting && toggled) begin
        run_toggles <= run_toggles + 1'b1;
        run_cycles  <= run_cycle;
      end
    end

  assign run_usable = run_cycles[WINDOW_BITS-1:WINDOW_BITS-4] != '0;

  if (WINDOW_BITS + 1 > SAMPLE_BITS) begin : window_width_check
    $error("the window's samples need %0d bits, the multiply takes %0d", WINDOW_BITS + 1, SAMPLE_BITS);
  end

  // Start the span at the change before the point once a change is counted
  // The first counted change closes eight samples that began at the change
  // before the point, so the cycles from that change to the point come off.
  assign elapsed = since_reference - (toggles_counted ? 48'(toggle_lead) : 48'd0);

  // Share one adder between the multiply and the divide
  // The multiply adds the samples of the ratio (per window, since the lock or
  // release, or per second) under the extrapolated cycles plus the release
  // lead, whose bits are summed serially as they are shifted out. The divide
  // then shifts the product into the remainder above it, by the ratio's
  // cycles, and keeps the low 48 quotient bits at the bottom.
  assign lead_bit       = RELEASE_LEAD[6'(phase - 8'(MULTIPLY_FIRST))];
  assign multiplier_bit = work[0] ^ lead_bit ^ lead_carry;
  assign adder_a        = dividing ? work[WORK_BITS-1:PRODUCT_BITS-1] : ADDER_BITS'(work[PRODUCT_BITS-1:48]);
  assign adder_b        = dividing ? ~ADDER_BITS'(operand) : multiplier_bit ? ADDER_BITS'(operand) : '0;
  assign adder_sum      = adder_a + adder_b + ADDER_BITS'(dividing);
  assign negative       = adder_sum[ADDER_BITS-1];

  // Run the multiply and divide
  // Nothing here is reset, because the reload loads every register at its
  // latch phase before reading it.
  always_ff @(posedge clk_ctl) begin
    phase <= gap_step == G_RUN || gap_step == G_HOLD ? 8'd0 : phase + 1'b1;

    if (latching) begin
      operand    <= window_valid ? 32'(window_samples)
                  : run_usable ? 32'({run_toggles, 3'd0}) : 32'(samples_per_second);
      use_window <= window_valid;
      use_run    <= run_usable;
      work       <= WORK_BITS'(elapsed);
      lead_carry <= 1'b0;
    end else if (gap_step == G_DIVIDE && phase == 8'(DIVISOR_PHASE)) begin
      operand <= use_window ? 32'(1) << WINDOW_BITS : use_run ? 32'(run_cycles) : second_cycles;
    end

    if (multiplying) begin
      lead_carry                  <= (work[0] & lead_bit) | (work[0] & lead_carry) | (lead_bit & lead_carry);
      work[PRODUCT_BITS-1:47]     <= adder_sum[SAMPLE_BITS:0];
      work[46:0]                  <= work[47:1];
    end else if (dividing) begin
      work <= {negative ? work[WORK_BITS-2:PRODUCT_BITS-1] : adder_sum[REMAINDER_BITS-1:0],
               work[PRODUCT_BITS-2:0], !negative};
    end
  end

  // Hold the adc domain, wait for a steady clock, then load the index
  // The release time is fixed before the arithmetic starts, so the loaded
  // index belongs to the cycle in which the hold is dropped. Only a loss of
  // PLL lock resets the hold and the reload. A ctl reset in a hold must still
  // end in its reload, because the capture unit reports that it is waiting
  // and would otherwise be sent the index of the last configuration.
  always_ff @(posedge clk_ctl)
    if (rst_unlocked) begin
      gap_step         <= G_RUN;
      adc_hold         <= 1'b0;
      index_load       <= '0;
      valid_from_valid <= 1'b0;
    end else begin
      valid_from_valid <= 1'b0;
      case (gap_step)
        G_RUN:
          if (silent) begin
            adc_hold <= 1'b1;
            gap_step <= G_HOLD;
          end else if (adc_reset_request) begin
            adc_hold <= 1'b1;
            gap_step <= G_RETURN;
          end

        G_HOLD:
          if (adc_clock_present)
            gap_step <= G_RETURN;

        G_RETURN:
          if (phase == 8'(LATCH_PHASE))
            gap_step <= G_MULTIPLY;

        G_MULTIPLY:
          if (phase == 8'(MULTIPLY_LAST))
            gap_step <= G_DIVIDE;

        G_DIVIDE:
          if (phase == 8'(DIVIDE_LAST))
            gap_step <= G_FINISH;

        G_FINISH:
          if (phase == 8'(INDEX_PHASE)) begin
            index_load <= reference_index + work[47:0];
            gap_step   <= G_RELEASE;
          end

        G_RELEASE:
          if (phase == 8'(RELEASE_PHASE)) begin
            adc_hold         <= 1'b0;
            valid_from_valid <= 1'b1;
            gap_step         <= G_RUN;
          end

        default: gap_step <= G_RUN;
      endcase
    end

  // Count the gaps seen since the ctl reset
  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      gap_count <= '0;
    else if (gap_step == G_RUN && silent)
      gap_count <= gap_count + 1'b1;

  // Give the ring its first valid frame at the release
  always_ff @(posedge clk_ctl)
    if (gap_step == G_RELEASE && phase == 8'(RELEASE_PHASE))
      valid_from_frame <= index_load[47:6] + (index_load[5:0] != '0 ? 42'(SETTLING_FRAMES + 1)
                                                                     : 42'(SETTLING_FRAMES));

endmodule
