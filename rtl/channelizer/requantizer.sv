// Per-slot gain and requantizer

module requantizer (
    input  logic               adc_clk,
    input  logic signed [19:0] in_re,
    input  logic signed [19:0] in_im,
    input  logic [5:0]         in_label,
    input  logic [2:0]         in_sequence,

    input  logic               clk_ctl,
    input  logic               gain_we,
    input  logic [5:0]         gain_slot,
    input  logic [15:0]        gain_value,

    output logic [15:0]        out_iq,
    output logic [5:0]         out_label,
    output logic [2:0]         out_sequence
);

  localparam int LATENCY = 5;

  // Gain of the slot, label is the bit-reversed slot
  logic [5:0]  slot;
  logic [15:0] gain_read;

  always_comb
    for (int bit_index = 0; bit_index < 6; bit_index++)
      slot[bit_index] = in_label[5 - bit_index];

  simple_dual_port_ram #(
      .WIDTH     (16),
      .DEPTH_LOG2(6),
      .RAM_STYLE ("block")
  ) gains (
      .wr_clk (clk_ctl),
      .wr_en  (gain_we),
      .wr_addr(gain_slot),
      .wr_data(gain_value),
      .rd_clk (adc_clk),
      .rd_en  (1'b1),
      .rd_addr(slot),
      .rd_data(gain_read)
  );

  // Align the sample with its gain
  logic signed [19:0] delayed_re;
  logic signed [19:0] delayed_im;

  always_ff @(posedge adc_clk) begin
    delayed_re <= in_re;
    delayed_im <= in_im;
  end

  // Multiply in two parts, so that each fits one 18x18 multiplier
  // and the sum of the parts gets its own cycle. The sample and gain
  // registers are the multiplier inputs and the parts its outputs.
  logic [17:0]        factor_sample [4];
  logic [17:0]        factor_gain [4];
  logic [3:0]         factor_signed;
  logic [35:0]        product [4];
  logic signed [33:0] high_re;
  logic signed [33:0] high_im;
  logic [18:0]        low_re;
  logic [18:0]        low_im;

  assign factor_sample[0] = 18'($signed(delayed_re[19:3]));
  assign factor_sample[1] = 18'($signed(delayed_im[19:3]));
  assign factor_sample[2] = 18'(delayed_re[2:0]);
  assign factor_sample[3] = 18'(delayed_im[2:0]);
  assign factor_signed    = 4'b0011;

  for (genvar k = 0; k < 4; k++) begin : multiplier
    assign factor_gain[k] = 18'(gain_read);

    registered_multiplier block (
        .clk     (adc_clk),
        .signed_a(factor_signed[k]),
        .signed_b(1'b0),
        .a       (factor_sample[k]),
        .b       (factor_gain[k]),
        .p       (product[k])
    );
  end

  assign high_re = 34'(product[0]);
  assign high_im = 34'(product[1]);
  assign low_re  = 19'(product[2]);
  assign low_im  = 19'(product[3]);

  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;

  always_ff @(posedge adc_clk) begin
    sum_re <= (38'(high_re) <<< 3) + 38'(low_re) + 38'sd524288;
    sum_im <= (38'(high_im) <<< 3) + 38'(low_im) + 38'sd524288;
  end

  // Round and saturate to 8 bits
  function automatic logic [7:0] saturate(input logic signed [37:0] value);
    logic signed [17:0] rounded;
    rounded = 18'(value >>> 20);
    if (rounded > 18'sd127)
      return 8'sd127;
    else if (rounded < -18'sd127)
      return -8'sd127;
    else
      return 8'(rounded);
  endfunction

  always_ff @(posedge adc_clk)
    out_iq <= {saturate(sum_re), saturate(sum_im)};

  // Carry the label and frame sequence alongside
  logic [8:0] tag_pipe [LATENCY];

  always_ff @(posedge adc_clk) begin
    tag_pipe[0] <= {in_sequence, in_label};
    for (int stage = 1; stage < LATENCY; stage++)
      tag_pipe[stage] <= tag_pipe[stage-1];
  end

  assign {out_sequence, out_label} = tag_pipe[LATENCY-1];

endmodule
