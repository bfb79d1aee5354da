// Per-slot power meter

module power_meter #(
    parameter int FRAMES_LOG2 = 16
) (
    input  logic               adc_clk,
    input  logic               rst_adc,
    input  logic signed [19:0] in_re,
    input  logic signed [19:0] in_im,
    input  logic [5:0]         in_label,
    input  logic               in_frame_ok,
    input  logic               in_frame_aligned,

    input  logic               start_valid,
    output logic               start_ready,

    output logic               result_valid,
    input  logic               result_ready,
    output logic [5:0]         result_slot,
    output logic [46:0]        result_power
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    SUMMING,
    READOUT
  } state_e;

  state_e                 state;
  logic [FRAMES_LOG2-1:0] frames_left;
  logic                   first_frame;
  logic                   take;

  assign start_ready = !rst_adc && state == IDLE;

  // Square the scaled components
  // The scaled component and square registers are the multipliers' own.
  logic signed [13:0] coarse_re;
  logic signed [13:0] coarse_im;
  logic [35:0]        product_re;
  logic [35:0]        product_im;
  logic [27:0]        square_re;
  logic [27:0]        square_im;
  logic [28:0]        energy;

  assign coarse_re = 14'(in_re >>> 6);
  assign coarse_im = 14'(in_im >>> 6);

  registered_multiplier square_re_multiplier (
      .clk     (adc_clk),
      .signed_a(1'b1),
      .signed_b(1'b1),
      .a       (18'(coarse_re)),
      .b       (18'(coarse_re)),
      .p       (product_re)
  );

  registered_multiplier square_im_multiplier (
      .clk     (adc_clk),
      .signed_a(1'b1),
      .signed_b(1'b1),
      .a       (18'(coarse_im)),
      .b       (18'(coarse_im)),
      .p       (product_im)
  );

  assign square_re = product_re[27:0];
  assign square_im = product_im[27:0];

  logic unused;
  assign unused = ^{product_re[35:28], product_im[35:28]};

  always_ff @(posedge adc_clk)
    energy <= 29'(square_re) + 29'(square_im);

  // Pick the samples to sum
  always_comb begin
    take = 1'b0;
    if (state == ARMED)
      take = in_label == 6'd0 && in_frame_ok && in_frame_aligned;
    else if (state == SUMMING)
      take = in_frame_ok;
  end

  // Delay the controls to the energy
  logic [5:0] label_pipe [3];
  logic [2:0] take_pipe;
  logic [2:0] first_pipe;

  always_ff @(posedge adc_clk) begin
    label_pipe[0] <= in_label;
    label_pipe[1] <= label_pipe[0];
    label_pipe[2] <= label_pipe[1];
    take_pipe     <= {take_pipe[1:0], take && !rst_adc};
    first_pipe    <= {first_pipe[1:0], state == ARMED || first_frame};
  end

  // Accumulate in RAM, read two cycles ahead of the write
  logic [46:0] stored;
  logic [46:0] updated;
  logic [5:0]  update_label;
  logic        update_write;
  logic [5:0]  read_address;
  logic [5:0]  readout_slot;
  logic [5:0]  readout_label;

  always_comb
    for (int bit_index = 0; bit_index < 6; bit_index++)
      readout_label[bit_index] = readout_slot[5 - bit_index];

  assign read_address = state == READOUT && !take_pipe[1] ? readout_label : label_pipe[1];

  simple_dual_port_ram #(
      .WIDTH     (47),
      .DEPTH_LOG2(6)
  ) sums (
      .wr_clk (adc_clk),
      .wr_en  (update_write),
      .wr_addr(update_label),
      .wr_data(updated),
      .rd_clk (adc_clk),
      .rd_en  (1'b1),
      .rd_addr(read_address),
      .rd_data(stored)
  );

  // Offer the sum straight from the read register
  // In the readout no sum is written and the read address stays on the
  // offered slot until it is taken, so the register holds the sum.
  assign result_power = stored;
  assign result_slot  = readout_slot;

  always_ff @(posedge adc_clk) begin
    update_write <= take_pipe[2];
    update_label <= label_pipe[2];
    updated      <= (first_pipe[2] ? 47'd0 : stored) + 47'(energy);
  end

  // Sequence the calibration
  logic readout_wait;

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      state        <= IDLE;
      first_frame  <= 1'b0;
      readout_wait <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start_valid)
            state <= ARMED;

        ARMED:
          if (take) begin
            state       <= SUMMING;
            first_frame <= 1'b1;
            frames_left <= '1;
          end

        // Restart on the next aligned frame if the stream breaks
        SUMMING:
          if (!in_frame_ok) begin
            state       <= ARMED;
            first_frame <= 1'b0;
          end else if (in_label == 6'd63) begin
            first_frame <= 1'b0;
            frames_left <= frames_left - 1'b1;
            if (frames_left == 0) begin
              state        <= READOUT;
              readout_slot <= '0;
              readout_wait <= 1'b1;
            end
          end

        READOUT:
          if (readout_wait) begin
            readout_wait <= take_pipe != 3'd0 || update_write;
          end else if (!result_valid) begin
            result_valid <= 1'b1;
          end else if (result_ready) begin
            result_valid <= 1'b0;
            readout_slot <= readout_slot + 1'b1;
            readout_wait <= 1'b1;
            if (readout_slot == 6'd63)
              state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

endmodule
