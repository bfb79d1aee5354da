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
  // registers are the multiplier inputs and the parts its outputs. Yosys
  // does not pack registers into MULT18X18D, so the primitive is placed by
  // hand for synthesis.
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

`ifdef SYNTHESIS
    logic [17:0] a;
    logic [17:0] b;
    logic [35:0] p;

    assign a = factor_sample[k];
    assign b = factor_gain[k];
    assign product[k] = p;

    MULT18X18D #(
        .REG_INPUTA_CLK   ("CLK0"),
        .REG_INPUTB_CLK   ("CLK0"),
        .REG_PIPELINE_CLK ("NONE"),
        .REG_OUTPUT_CLK   ("CLK0"),
        .GSR              ("DISABLED")
    ) block (
        .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]),
        .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]),
        .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
        .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]),
        .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]),
        .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
        .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0),
        .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
        .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
        .SIGNEDA(factor_signed[k]), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(adc_clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
        .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
        .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
        .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]),
        .P6(p[6]), .P7(p[7]), .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]),
        .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
        .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]),
        .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]),
        .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
    );
`else
    logic signed [18:0] input_a;
    logic signed [18:0] input_b;
    logic signed [35:0] full;

    // Extend each operand by its own sign mode, as the multiplier does
    always_ff @(posedge adc_clk) begin
      input_a    <= factor_signed[k] ? 19'($signed(factor_sample[k])) : 19'(factor_sample[k]);
      input_b    <= 19'(factor_gain[k]);
      product[k] <= full;
    end

    assign full = input_a * input_b;
`endif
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
