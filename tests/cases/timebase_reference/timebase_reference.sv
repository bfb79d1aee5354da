// Reference copy of the time base at commit 769ce58, for the equivalence check only

module timebase_reference
  import loop_pkg::*;
#(
    parameter int          PPS_WINDOW_CYCLES = 62_562_500,
    parameter int          PPS_MARGIN_CYCLES = 62_500,
    parameter int          SILENCE_CYCLES    = 7,
    parameter int          RETURN_CYCLES     = 4096,
    parameter int          SETTLING_FRAMES   = 8,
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
    output logic [16:0]   second_offset,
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

  // Compare against the small constants on their own bits only
  // A wide compare with a constant maps to a full-width carry chain, so the
  // bits above the constant are tested for zero in LUTs instead.
  localparam int SAMPLE_SPAN_BITS = SAMPLE_SPAN >= 48'(2**30) ? 48 : $clog2(int'(SAMPLE_SPAN) + 1);
  localparam int CYCLE_SPAN_BITS  = CYCLE_SPAN >= 48'(2**30) ? 48 : $clog2(int'(CYCLE_SPAN) + 1);
  localparam int MARGIN_BITS      = $clog2(PPS_MARGIN_CYCLES + 1);
  localparam int HEARD_BITS       = $clog2(PPS_WINDOW_CYCLES + 2);
  localparam logic [HEARD_BITS-1:0] HEARD_LIMIT = HEARD_BITS'(PPS_WINDOW_CYCLES + 1);

  logic        trim_valid;
  logic [31:0] anchor_cycles;

  // Reference and adc clock monitors

  reference_monitor_reference #(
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
      .oscillator_trim(oscillator_trim)
  );

  logic        divided;
  logic        divided_before;
  logic        adc_in_reset;
  logic [12:0] silence;
  logic [12:0] steady;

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
      else if (silence != 13'h1FFF)
        silence <= silence + 1'b1;

      if (silence >= 13'(SILENCE_CYCLES)) begin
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
  logic [47:0] samples_per_second;
  logic        heard_any;
  logic        pps_lost;
  logic        accept;
  logic        synthesize;
  logic [47:0] index_step;
  logic [47:0] stamp_step;
  logic [48:0] stamp_excess;
  logic [HEARD_BITS-1:0] since_heard;
  logic [47:0] sample_offset;
  logic [47:0] cycle_offset;
  logic        sample_in_window;
  logic        cycle_in_window;
  logic        excess_over_margin;
  logic [47:0] synthetic_index;
  logic        same_second;
  logic [2:0]  tick_phase;

  assign anchor_ready    = !rst_ctl;
  assign accept          = anchor_valid && !tap_not_set && anchor_tap == pps_tap;
  assign index_step      = anchor_index - latest_index;
  assign same_second     = have_anchor && index_step < (samples_per_second >> 1);
  assign synthetic_index = latest_index + samples_per_second;

  // Count cycles since the last edge heard and since the latest anchor
  // The anchor count wraps at 48 bits, so it equals the stamp difference of a
  // free-running cycle count, which the time base does not keep. The count
  // since the last edge stops one past the window, which is all it is
  // compared with.
  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      since_heard <= '0;
    else if (anchor_valid)
      since_heard <= HEARD_BITS'(1);
    else if (since_heard != HEARD_LIMIT)
      since_heard <= since_heard + 1'b1;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      stamp_step <= '0;
    else if (accept)
      stamp_step <= 48'd1;
    else if (synthesize)
      stamp_step <= stamp_excess[47:0] + 1'b1;
    else
      stamp_step <= stamp_step + 1'b1;

  // Declare PPS lost one window after the last edge heard
  assign pps_lost = !heard_any || since_heard == HEARD_LIMIT;

  // Synthesize an anchor one margin after a missed second
  assign stamp_excess = {1'b0, stamp_step} - {17'd0, second_cycles};
  assign excess_over_margin = stamp_excess[47:MARGIN_BITS] != '0
                           || stamp_excess[MARGIN_BITS-1:0] >= MARGIN_BITS'(PPS_MARGIN_CYCLES);
  assign synthesize   = have_anchor && pps_lost && !accept && !stamp_excess[48] && excess_over_margin;

  // Test the measured second against its window
  assign sample_offset    = index_step - SAMPLE_LOW;
  assign cycle_offset     = stamp_step - CYCLE_LOW;
  assign sample_in_window = (SAMPLE_SPAN_BITS == 48 || sample_offset >> SAMPLE_SPAN_BITS == '0)
                         && sample_offset[SAMPLE_SPAN_BITS-1:0] < SAMPLE_SPAN[SAMPLE_SPAN_BITS-1:0];
  assign cycle_in_window  = (CYCLE_SPAN_BITS == 48 || cycle_offset >> CYCLE_SPAN_BITS == '0)
                         && cycle_offset[CYCLE_SPAN_BITS-1:0] < CYCLE_SPAN[CYCLE_SPAN_BITS-1:0];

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
      pending_second     <= '0;
      pending_set        <= 1'b0;
      samples_per_second <= NOMINAL_SAMPLES;
      anchor_cycles      <= NOMINAL_CYCLES;
      second_valid       <= 1'b0;
      second_offset      <= '0;
      pps_phase          <= '0;
      time_ticks         <= '0;
      tick_phase         <= '0;
    end else begin
      second_valid <= 1'b0;

      if (pps_tap_write)
        tap_not_set <= 1'b0;

      if (second_set_write) begin
        pending_second <= second_set;
        pending_set    <= 1'b1;
      end

      // Any adc reset or gap leaves the index unanchored
      if (adc_in_reset || adc_hold)
        unanchored <= 1'b1;

      // Advance the tick count of the current second, 1.6 ticks a cycle
      tick_phase <= tick_phase == 3'd4 ? 3'd0 : tick_phase + 1'b1;
      time_ticks <= time_ticks + (tick_phase[0] ? 32'd1 : 32'd2);

      if (anchor_valid) begin
        heard_any <= 1'b1;
        pps_phase <= {1'b0, anchor_tap, 6'd0, anchor_falling, anchor_rising};
      end

      if (accept) begin
        // Measure the second from two real anchors in a row
        if (have_anchor && latest_real && !same_second) begin
          if (SAMPLE_TOLERANCE != 48'd0 && sample_in_window)
            samples_per_second <= index_step;
          if (CYCLE_TOLERANCE != 32'd0 && cycle_in_window)
            anchor_cycles <= stamp_step[31:0];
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
        if (!adc_in_reset && !adc_hold)
          unanchored <= 1'b0;
        second_valid  <= 1'b1;
        second_offset <= '0;
        time_ticks    <= '0;
        tick_phase    <= '0;
      end else if (synthesize) begin
        // Extrapolate one second from the last anchors
        previous_index  <= latest_index;
        previous_second <= latest_second;
        latest_index    <= synthetic_index;
        latest_second   <= latest_second + 1'b1;
        latest_real     <= 1'b0;
        second_valid    <= 1'b1;
        second_offset   <= stamp_excess[16:0];
        time_ticks      <= 32'(PPS_MARGIN_CYCLES * 8 / 5);
        tick_phase      <= '0;
      end
    end

  // Take the second from the 10 MHz once it has been measured
  assign second_cycles = trim_valid ? oscillator_trim : anchor_cycles;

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

  gap_step_e   gap_step;
  logic [47:0] reference_index;
  logic [47:0] since_reference;
  logic [7:0]  release_wait;
  logic [6:0]  step_count;
  logic [47:0] addend;
  logic [95:0] product;
  logic [48:0] partial_sum;
  logic [31:0] divisor;
  logic [32:0] remainder;
  logic [33:0] shifted;
  logic [33:0] trial;
  logic [47:0] quotient;
  logic [6:0]  dividend_bit;
  logic [7:0]  hold_count;

  // Keep the latest point where the index is known
  // Every anchor heard counts, with or without a set tap, because its index is
  // real even if its sampling phase may be one sample off. The point survives
  // a requested ctl reset, during which clk_ctl runs and the index runs on,
  // and restarts only when the PLL loses lock and the cycle count is lost.
  always_ff @(posedge clk_ctl)
    if (rst_unlocked) begin
      reference_index <= '0;
      since_reference <= '0;
    end else if (gap_step == G_RELEASE && !rst_ctl) begin
      reference_index <= index_load;
      since_reference <= 48'd1;
    end else if (anchor_valid && !rst_ctl) begin
      reference_index <= anchor_index;
      since_reference <= 48'd1;
    end else if (synthesize && !rst_ctl) begin
      reference_index <= synthetic_index;
      since_reference <= stamp_excess[47:0] + 1'b1;
    end else begin
      since_reference <= since_reference + 1'b1;
    end

  // Multiply with the multiplier below the product, then divide
  // The division reads the dividend a bit at a time from the product and
  // keeps only the 48 quotient bits that the index needs.
  assign partial_sum = product[0] ? {1'b0, product[95:48]} + {1'b0, addend} : {1'b0, product[95:48]};
  assign shifted     = {remainder, product[dividend_bit]};
  assign trial       = shifted - {2'b0, divisor};

  // Hold the adc domain, wait for a steady clock, then load the index
  // The release time is fixed before the arithmetic starts, so the loaded
  // index belongs to the cycle in which the hold is dropped.
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      gap_step         <= G_RUN;
      adc_hold         <= 1'b0;
      index_load       <= '0;
      valid_from_valid <= 1'b0;
      valid_from_frame <= '0;
      gap_count        <= '0;
      hold_count       <= '0;
    end else begin
      valid_from_valid <= 1'b0;
      release_wait     <= release_wait - 1'b1;
      case (gap_step)
        G_RUN:
          if (silence >= 13'(SILENCE_CYCLES)) begin
            adc_hold  <= 1'b1;
            gap_count <= gap_count + 1'b1;
            gap_step  <= G_HOLD;
          end else if (adc_reset_request) begin
            adc_hold   <= 1'b1;
            hold_count <= '0;
            gap_step   <= G_RETURN;
          end

        G_HOLD: begin
          hold_count <= '0;
          if (adc_clock_present)
            gap_step <= G_RETURN;
        end

        // Fix the release time and scale the elapsed cycles by the samples per second
        G_RETURN: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == 8'd15) begin
            release_wait <= 8'd199;
            addend       <= since_reference + 48'd200;
            product      <= {48'd0, samples_per_second};
            step_count   <= '0;
            gap_step     <= G_MULTIPLY;
          end
        end

        G_MULTIPLY: begin
          step_count <= step_count + 1'b1;
          product    <= {partial_sum, product[47:1]};
          if (step_count == 7'd47) begin
            step_count <= '0;
            gap_step   <= G_DIVIDE;
          end
        end

        // Divide by the cycles per second taken in the first cycle
        G_DIVIDE: begin
          step_count <= step_count + 1'b1;
          if (step_count == 7'd0) begin
            remainder    <= '0;
            divisor      <= second_cycles;
            dividend_bit <= 7'd75;
          end else if (step_count <= 7'd76) begin
            quotient     <= {quotient[46:0], !trial[33]};
            remainder    <= trial[33] ? shifted[32:0] : trial[32:0];
            dividend_bit <= dividend_bit - 1'b1;
          end else begin
            index_load <= reference_index + quotient;
            gap_step   <= G_RELEASE;
          end
        end

        G_RELEASE:
          if (release_wait == 8'd0) begin
            adc_hold         <= 1'b0;
            valid_from_valid <= 1'b1;
            valid_from_frame <= index_load[47:6] + (index_load[5:0] != '0 ? 42'(SETTLING_FRAMES + 1)
                                                                            : 42'(SETTLING_FRAMES));
            gap_step         <= G_RUN;
          end

        default: gap_step <= G_RUN;
      endcase
    end

endmodule
