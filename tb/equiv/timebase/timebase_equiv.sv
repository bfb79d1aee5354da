// Time base equivalence wrapper

module timebase_equiv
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
    parameter longint      NOMINAL_SAMPLES   = 64'd100_000_000,
    parameter longint      NOMINAL_CYCLES    = 64'd62_500_000
) (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        rst_unlocked,
    input  logic        ref_10m,
    input  logic        adc_divided,
    input  logic        rst_adc,
    input  logic        anchor_valid,
    input  logic [47:0] anchor_index,
    input  logic        anchor_rising,
    input  logic        anchor_falling,
    input  logic [6:0]  anchor_tap,
    input  logic [6:0]  pps_tap,
    input  logic        pps_tap_write,
    input  logic [31:0] second_set,
    input  logic        second_set_write,
    input  logic        adc_reset_request,

    output logic [7:0]  mismatch,
    output logic        reference_hold,
    output logic        reference_release,
    output logic        reference_second,
    output logic [25:0] reference_offset,
    output logic        reference_trim,
  output logic        late_start,
  output logic        load_shifted,
  output logic        reset_in_reload,
  output logic        fresh_release
);

  // Ports of one design, in a fixed order
  typedef struct packed {
    logic         anchor_ready;
    logic         adc_hold;
    logic [47:0]  index_load;
    logic         valid_from_valid;
    logic [41:0]  valid_from_frame;
    logic         second_valid;
    logic [25:0]  second_offset;
    logic [31:0]  second_cycles;
    time_anchor_t time_anchor;
    logic [31:0]  time_seconds;
    logic [31:0]  time_ticks;
    logic         adc_clock_present;
    logic         reference_present;
    logic         pps_present;
    logic [15:0]  pps_phase;
    logic [31:0]  oscillator_trim;
    logic [31:0]  gap_count;
  } ports_t;

  ports_t fresh;
  ports_t reference;
  logic [16:0] copy_offset;

  assign reference.second_offset = 26'(copy_offset);

  timebase #(
      .PPS_WINDOW_CYCLES(PPS_WINDOW_CYCLES),
      .PPS_MARGIN_CYCLES(PPS_MARGIN_CYCLES),
      .SILENCE_CYCLES   (SILENCE_CYCLES),
      .RETURN_CYCLES    (RETURN_CYCLES),
      .SETTLING_FRAMES  (SETTLING_FRAMES),
      .WINDOW_BITS      (WINDOW_BITS),
      .GATE_CYCLES      (GATE_CYCLES),
      .SECOND_EDGES     (SECOND_EDGES),
      .NOMINAL_SAMPLES  (48'(NOMINAL_SAMPLES)),
      .NOMINAL_CYCLES   (32'(NOMINAL_CYCLES))
  ) fresh_design (
      .clk_ctl          (clk_ctl),
      .rst_ctl          (rst_ctl),
      .rst_unlocked     (rst_unlocked),
      .ref_10m          (ref_10m),
      .adc_divided      (adc_divided),
      .rst_adc          (rst_adc),
      .anchor_valid     (anchor_valid),
      .anchor_ready     (fresh.anchor_ready),
      .anchor_index     (anchor_index),
      .anchor_rising    (anchor_rising),
      .anchor_falling   (anchor_falling),
      .anchor_tap       (anchor_tap),
      .pps_tap          (pps_tap),
      .pps_tap_write    (pps_tap_write),
      .second_set       (second_set),
      .second_set_write (second_set_write),
      .adc_reset_request(adc_reset_request),
      .adc_hold         (fresh.adc_hold),
      .index_load       (fresh.index_load),
      .valid_from_valid (fresh.valid_from_valid),
      .valid_from_frame (fresh.valid_from_frame),
      .second_valid     (fresh.second_valid),
      .second_offset    (fresh.second_offset),
      .second_cycles    (fresh.second_cycles),
      .time_anchor      (fresh.time_anchor),
      .time_seconds     (fresh.time_seconds),
      .time_ticks       (fresh.time_ticks),
      .adc_clock_present(fresh.adc_clock_present),
      .reference_present(fresh.reference_present),
      .pps_present      (fresh.pps_present),
      .pps_phase        (fresh.pps_phase),
      .oscillator_trim  (fresh.oscillator_trim),
      .gap_count        (fresh.gap_count)
  );

  timebase_reference #(
      .PPS_WINDOW_CYCLES(PPS_WINDOW_CYCLES),
      .PPS_MARGIN_CYCLES(PPS_MARGIN_CYCLES),
      .SILENCE_CYCLES   (SILENCE_CYCLES),
      .RETURN_CYCLES    (RETURN_CYCLES),
      .SETTLING_FRAMES  (SETTLING_FRAMES),
      .GATE_CYCLES      (GATE_CYCLES),
      .SECOND_EDGES     (SECOND_EDGES),
      .NOMINAL_SAMPLES  (48'(NOMINAL_SAMPLES)),
      .NOMINAL_CYCLES   (32'(NOMINAL_CYCLES))
  ) reference_design (
      .clk_ctl          (clk_ctl),
      .rst_ctl          (rst_ctl),
      .rst_unlocked     (rst_unlocked),
      .ref_10m          (ref_10m),
      .adc_divided      (adc_divided),
      .rst_adc          (rst_adc),
      .anchor_valid     (anchor_valid),
      .anchor_ready     (reference.anchor_ready),
      .anchor_index     (anchor_index),
      .anchor_rising    (anchor_rising),
      .anchor_falling   (anchor_falling),
      .anchor_tap       (anchor_tap),
      .pps_tap          (pps_tap),
      .pps_tap_write    (pps_tap_write),
      .second_set       (second_set),
      .second_set_write (second_set_write),
      .adc_reset_request(adc_reset_request),
      .adc_hold         (reference.adc_hold),
      .index_load       (reference.index_load),
      .valid_from_valid (reference.valid_from_valid),
      .valid_from_frame (reference.valid_from_frame),
      .second_valid     (reference.second_valid),
      .second_offset    (copy_offset),
      .second_cycles    (reference.second_cycles),
      .time_anchor      (reference.time_anchor),
      .time_seconds     (reference.time_seconds),
      .time_ticks       (reference.time_ticks),
      .adc_clock_present(reference.adc_clock_present),
      .reference_present(reference.reference_present),
      .pps_present      (reference.pps_present),
      .pps_phase        (reference.pps_phase),
      .oscillator_trim  (reference.oscillator_trim),
      .gap_count        (reference.gap_count)
  );

  // Follow the intended differences from the reference copy
  // After a synthetic anchor the new design counts its ticks from the start
  // of the second it marks, where the copy starts at one margin. And an
  // anchor during the reload arithmetic moves the copy's reference point but
  // not the new design's. The new design also counts the samples up to a stop
  // and takes its ratio from a window, so the value of index_load is checked
  // by the unit testbench against the ADC clock, and here only its cycles.
  logic        late_second;
  logic [63:0] late_cycles;
  logic [31:0] expected_ticks;
  logic [47:0] index_shift;
  logic [47:0] fresh_load_before;
  logic [47:0] copy_load_before;

  always_ff @(posedge clk_ctl)
    if (rst_ctl || reference_design.accept) begin
      late_second <= 1'b0;
    end else if (reference_design.synthesize) begin
      late_second <= 1'b1;
      late_cycles <= 64'(reference_design.stamp_step) - 64'(reference_design.second_cycles);
    end else begin
      late_cycles <= late_cycles + 1'b1;
    end

  assign expected_ticks = late_second ? 32'((late_cycles * 8 + 2) / 5) : reference.time_ticks;

  // Hold the point from the copy's latch of the elapsed count to its index
  // write, and follow how far the new design's point is from the copy's.
  logic        holding;
  logic [47:0] point_shift;

  assign holding = (reference_design.gap_step == 3'd2 && reference_design.hold_count == 8'd15)
                || reference_design.gap_step == 3'd3 || reference_design.gap_step == 3'd4;

  always_ff @(posedge clk_ctl)
    if (rst_unlocked)
      point_shift <= '0;
    else if (reference_design.gap_step == 3'd5 && !rst_ctl)
      point_shift <= index_shift;
    else if ((anchor_valid || reference_design.synthesize) && !rst_ctl)
      point_shift <= !holding ? '0
                   : point_shift + reference_design.reference_index
                     - (anchor_valid ? anchor_index : reference_design.synthetic_index);

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      index_shift <= '0;
    else if (reference_design.gap_step == 3'd4 && reference_design.step_count > 7'd76)
      index_shift <= point_shift;

  always_ff @(posedge clk_ctl) begin
    fresh_load_before <= fresh.index_load;
    copy_load_before  <= reference.index_load;
  end

  // Leave the reload out of the comparison after a ctl reset meets one
  // The copy drops a hold or reload at a ctl reset, where the new design
  // finishes it. From such a reset, the hold, the release, index_load, the
  // gap count and the unanchored flag are not compared until both designs
  // run with no hold and agree on the last two again, or a ctl reset finds
  // them both running.
  logic diverged;
  logic both_running;

  assign both_running = fresh_design.gap_step == 3'd0 && reference_design.gap_step == 3'd0
                     && !fresh.adc_hold && !reference.adc_hold;

  always_ff @(posedge clk_ctl)
    if (rst_ctl && !diverged)
      diverged <= fresh_design.gap_step != 3'd0 || reference_design.gap_step != 3'd0;
    else if (both_running && (rst_ctl || fresh.gap_count == reference.gap_count
                              && fresh.time_anchor.flags.unanchored == reference.time_anchor.flags.unanchored))
      diverged <= 1'b0;

  initial diverged = 1'b0;

  // Announce only the last synthetic second of a run, one cycle late
  // The new design waits until the count from the second's start is below
  // one second plus the margin, and sends that count modulo the second,
  // where the copy announces every synthetic anchor with its raw lateness.
  logic        copy_overdue;
  logic        copy_unannounced;
  logic        expected_second;
  logic [63:0] copy_count;
  logic [25:0] expected_offset;

  assign copy_overdue = !reference_design.stamp_excess[48] && reference_design.excess_over_margin;
  assign copy_count   = 64'(reference_design.stamp_step);

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      copy_unannounced <= 1'b0;
      expected_second  <= 1'b0;
    end else begin
      expected_second <= reference_design.accept || copy_unannounced && !reference_design.synthesize && !copy_overdue;
      if (reference_design.accept)
        copy_unannounced <= 1'b0;
      else if (reference_design.synthesize)
        copy_unannounced <= 1'b1;
      else if (!copy_overdue)
        copy_unannounced <= 1'b0;
    end

  always_ff @(posedge clk_ctl)
    if (reference_design.accept)
      expected_offset <= '0;
    else
      expected_offset <= 26'(copy_count >= 64'(reference_design.second_cycles)
                             ? copy_count - 64'(reference_design.second_cycles) : copy_count);

  // Compare every port in every cycle
  // The frame and the offset are compared only with their valid, because
  // they are not reset and are undefined until first written. index_load
  // must change in the cycles in which the copy's changes, and the frame must
  // follow from it.
  time_anchor_t fresh_anchor;
  time_anchor_t copy_anchor;

  always_comb begin
    fresh_anchor = fresh.time_anchor;
    copy_anchor  = reference.time_anchor;
    if (diverged) begin
      fresh_anchor.flags.unanchored = 1'b0;
      copy_anchor.flags.unanchored  = 1'b0;
    end
  end

  assign mismatch[0] = fresh.anchor_ready != reference.anchor_ready
                    || !diverged && fresh.adc_hold != reference.adc_hold
                    || !diverged && fresh.valid_from_valid != reference.valid_from_valid
                    || fresh.second_valid != expected_second;
  // The copy clears index_load at a ctl reset, the new design only when the
  // PLL loses lock.
  logic copy_load_changed;

  assign copy_load_changed = reference.index_load != copy_load_before
                          && !(rst_ctl && !rst_unlocked && reference.index_load == '0);

  assign mismatch[1] = !diverged && (fresh.index_load != fresh_load_before) != copy_load_changed;
  assign mismatch[2] = (diverged ? fresh.valid_from_valid : reference.valid_from_valid)
                    && fresh.valid_from_frame != fresh.index_load[47:6]
                       + (fresh.index_load[5:0] != '0 ? 42'(SETTLING_FRAMES + 1) : 42'(SETTLING_FRAMES));
  assign mismatch[3] = expected_second && fresh.second_offset != expected_offset;
  assign mismatch[4] = fresh.second_cycles != reference.second_cycles
                    || fresh.oscillator_trim != reference.oscillator_trim;
  assign mismatch[5] = fresh_anchor != copy_anchor
                    || fresh.time_seconds != reference.time_seconds
                    || fresh.time_ticks != expected_ticks;
  assign mismatch[6] = fresh.adc_clock_present != reference.adc_clock_present
                    || fresh.reference_present != reference.reference_present
                    || fresh.pps_present != reference.pps_present
                    || fresh.pps_phase != reference.pps_phase;
  assign mismatch[7] = !diverged && fresh.gap_count != reference.gap_count;

  // Events that the driver counts for coverage
  assign reference_hold    = reference.adc_hold;
  assign reference_release = reference.valid_from_valid;
  assign reference_second  = reference.second_valid;
  assign reference_offset  = reference.second_offset;
  assign reference_trim    = reference.reference_present;
  assign late_start        = reference_design.synthesize && 64'(reference_design.stamp_step) - 64'(reference_design.second_cycles)
                                                         != 64'(PPS_MARGIN_CYCLES);
  assign load_shifted      = index_shift != '0;
  assign reset_in_reload   = diverged;
  assign fresh_release     = fresh.valid_from_valid;

endmodule
