// Channelizer

module channelizer #(
    parameter        COEFF_FILE   = "rtl/channelizer/pfb_coeff.hex",
    parameter        TWIDDLE_FILE = "rtl/channelizer/twiddle.hex",
    parameter int    POWER_FRAMES_LOG2 = 16
) (
    input  logic               adc_clk,
    input  logic               rst_adc,
    input  logic               in_valid,
    input  logic signed [11:0] in_i,
    input  logic signed [11:0] in_q,
    input  logic [47:0]        in_index,
    output logic               out_valid,
    output corridor_pkg::slot_sample_t out,

    input  logic               clk_ctl,
    input  logic               rst_ctl,
    input  logic               gain_we,
    input  logic [5:0]         gain_slot,
    input  logic [15:0]        gain_value,
    input  logic               cal_valid,
    output logic               cal_ready,
    output logic               power_valid,
    input  logic               power_ready,
    output logic [5:0]         power_slot,
    output logic [46:0]        power_value,
    output logic               applied_gain_we,
    output logic [5:0]         applied_gain_slot,
    output logic [15:0]        applied_gain_value
);

  // Register the input, predicting the index across missing samples
  logic [47:0]        index;
  logic               sample_valid;
  logic               regular;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      index        <= '0;
      sample_valid <= 1'b0;
      regular      <= 1'b0;
    end else begin
      index        <= in_valid ? in_index : index + 1'b1;
      sample_valid <= in_valid;
      regular      <= in_valid && sample_valid && in_index == index + 1'b1;
    end

  always_ff @(posedge adc_clk) begin
    sample_i <= in_valid ? in_i : '0;
    sample_q <= in_valid ? in_q : '0;
  end

  // Track whole frames
  // A frame is good when its 64 samples arrived in order, and its output is
  // valid once it and the seven frames before it are good and consecutive.
  logic [5:0] label;
  logic [2:0] frame_sequence;
  logic       frame_started;
  logic       frame_continues;
  logic [3:0] good_frames;
  logic [3:0] good_next;

  assign label          = index[5:0];
  assign frame_sequence = index[8:6];

  always_comb
    if (!(frame_started && regular))
      good_next = 4'd0;
    else if (!(frame_continues && regular))
      good_next = 4'd1;
    else if (good_frames == 4'd8)
      good_next = 4'd8;
    else
      good_next = good_frames + 4'd1;

  // Frame tags, one per frame in flight
  logic                                tag_ok [8];
  logic [corridor_pkg::FRAME_BITS-1:0] tag_frame [8];

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      frame_started   <= 1'b0;
      frame_continues <= 1'b0;
      good_frames     <= '0;
      for (int entry = 0; entry < 8; entry++)
        tag_ok[entry] <= 1'b0;
    end else begin
      if (label == 6'd0) begin
        frame_started   <= sample_valid;
        frame_continues <= regular;
      end else begin
        frame_started   <= frame_started && regular;
        frame_continues <= frame_continues && regular;
      end
      if (label == 6'd63) begin
        good_frames               <= good_next;
        tag_ok[frame_sequence]    <= good_next == 4'd8;
        tag_frame[frame_sequence] <= index[47:6];
      end
    end

  // Filter bank
  logic signed [12:0] filtered_i;
  logic signed [12:0] filtered_q;
  logic [5:0]         filtered_label;
  logic [2:0]         filtered_sequence;

  pfb #(
      .TABLE_FILE(COEFF_FILE)
  ) filter_bank (
      .adc_clk     (adc_clk),
      .in_i        (sample_i),
      .in_q        (sample_q),
      .in_label    (label),
      .in_sequence (frame_sequence),
      .out_i       (filtered_i),
      .out_q       (filtered_q),
      .out_label   (filtered_label),
      .out_sequence(filtered_sequence)
  );

  // FFT
  logic signed [19:0] spectrum_re;
  logic signed [19:0] spectrum_im;
  logic [5:0]         spectrum_label;
  logic [2:0]         spectrum_sequence;

  fft64 #(
      .TABLE_FILE(TWIDDLE_FILE)
  ) transform (
      .adc_clk     (adc_clk),
      .in_re       (filtered_i),
      .in_im       (filtered_q),
      .in_label    (filtered_label),
      .in_sequence (filtered_sequence),
      .out_re      (spectrum_re),
      .out_im      (spectrum_im),
      .out_label   (spectrum_label),
      .out_sequence(spectrum_sequence)
  );

  // Power meter, one cycle behind the FFT with its frame tag
  logic signed [19:0] metered_re;
  logic signed [19:0] metered_im;
  logic [5:0]         metered_label;
  logic               metered_ok;
  logic               metered_aligned;

  always_ff @(posedge adc_clk) begin
    metered_re      <= spectrum_re;
    metered_im      <= spectrum_im;
    metered_label   <= spectrum_label;
    metered_ok      <= tag_ok[spectrum_sequence];
    metered_aligned <= tag_frame[spectrum_sequence][5:0] == 6'd0;
  end

  logic        start_valid;
  logic        start_ready;
  logic        result_valid;
  logic        result_ready;
  logic [5:0]  result_slot;
  logic [46:0] result_power;
  logic        measured_valid;
  logic        measured_ready;
  logic [5:0]  measured_slot;
  logic [46:0] measured_power;

  handshake_cdc #(
      .WIDTH(1)
  ) calibration_command (
      .src_clk  (clk_ctl),
      .src_rst  (rst_ctl),
      .src_valid(cal_valid),
      .src_ready(cal_ready),
      .src_data (1'b1),
      .dst_clk  (adc_clk),
      .dst_rst  (rst_adc),
      .dst_valid(start_valid),
      .dst_ready(start_ready),
      /* verilator lint_off PINCONNECTEMPTY */
      .dst_data ()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  power_meter #(
      .FRAMES_LOG2(POWER_FRAMES_LOG2)
  ) meter (
      .adc_clk         (adc_clk),
      .rst_adc         (rst_adc),
      .in_re           (metered_re),
      .in_im           (metered_im),
      .in_label        (metered_label),
      .in_frame_ok     (metered_ok),
      .in_frame_aligned(metered_aligned),
      .start_valid     (start_valid),
      .start_ready     (start_ready),
      .result_valid    (result_valid),
      .result_ready    (result_ready),
      .result_slot     (result_slot),
      .result_power    (result_power)
  );

  handshake_cdc #(
      .WIDTH(53)
  ) power_result (
      .src_clk  (adc_clk),
      .src_rst  (rst_adc),
      .src_valid(result_valid),
      .src_ready(result_ready),
      .src_data ({result_slot, result_power}),
      .dst_clk  (clk_ctl),
      .dst_rst  (rst_ctl),
      .dst_valid(measured_valid),
      .dst_ready(measured_ready),
      .dst_data ({measured_slot, measured_power})
  );

  // Set each slot gain from its power, then pass the power on to ctl
  logic        computed_we;
  logic [5:0]  computed_slot;
  logic [15:0] computed_value;

  gain_calculator #(
      .FRAMES_LOG2(POWER_FRAMES_LOG2)
  ) gain_setting (
      .clk_ctl   (clk_ctl),
      .rst_ctl   (rst_ctl),
      .in_valid  (measured_valid),
      .in_ready  (measured_ready),
      .in_slot   (measured_slot),
      .in_power  (measured_power),
      .out_valid (power_valid),
      .out_ready (power_ready),
      .out_slot  (power_slot),
      .out_power (power_value),
      .gain_we   (computed_we),
      .gain_slot (computed_slot),
      .gain_value(computed_value),
      .gain_busy (gain_we)
  );

  // Gain and requantizer
  logic [15:0] requantized;
  logic [5:0]  requantized_label;
  logic [2:0]  requantized_sequence;

  // Report every gain write to the gain registers
  assign applied_gain_we    = (gain_we || computed_we) && !rst_ctl;
  assign applied_gain_slot  = gain_we ? gain_slot : computed_slot;
  assign applied_gain_value = gain_we ? gain_value : computed_value;

  requantizer scale (
      .adc_clk     (adc_clk),
      .rst_adc     (rst_adc),
      .in_re       (spectrum_re),
      .in_im       (spectrum_im),
      .in_label    (spectrum_label),
      .in_sequence (spectrum_sequence),
      .clk_ctl     (clk_ctl),
      .rst_ctl     (rst_ctl),
      .gain_we     (applied_gain_we),
      .gain_slot   (applied_gain_slot),
      .gain_value  (applied_gain_value),
      .out_iq      (requantized),
      .out_label   (requantized_label),
      .out_sequence(requantized_sequence)
  );

  // Slot order
  logic [15:0] ordered;
  logic [5:0]  ordered_slot;
  logic [2:0]  ordered_sequence;

  slot_reorder reorder (
      .adc_clk     (adc_clk),
      .in_iq       (requantized),
      .in_label    (requantized_label),
      .in_sequence (requantized_sequence),
      .out_iq      (ordered),
      .out_slot    (ordered_slot),
      .out_sequence(ordered_sequence)
  );

  // Output register
  // Slot s of frame t is registered here 156 + s clock edges after the input
  // register took sample 64t.
  always_ff @(posedge adc_clk) begin
    out_valid <= !rst_adc && tag_ok[ordered_sequence];
    out.frame <= tag_frame[ordered_sequence];
    out.slot  <= ordered_slot;
    out.iq    <= ordered;
  end

  // synthesis translate_off
  // Refuse an index jump of other than a multiple of 512 samples while frames
  // are still in the pipeline, because those frames would leave with the
  // index of a frame after the jump. The last of them leaves 156 cycles after
  // its last sample.
  localparam int FLUSH_CYCLES = 160;

  int idle_cycles;

  always @(posedge adc_clk)
    if (rst_adc) begin
      idle_cycles <= FLUSH_CYCLES;
    end else if (in_valid) begin
      if (in_index[8:0] != 9'(index + 1'b1) && idle_cycles < FLUSH_CYCLES)
        $error("channelizer: index jump from %h to %h after %0d idle cycles at %0t", index, in_index,
               idle_cycles, $time);
      idle_cycles <= 0;
    end else if (idle_cycles < FLUSH_CYCLES) begin
      idle_cycles <= idle_cycles + 1;
    end
  // synthesis translate_on

endmodule
