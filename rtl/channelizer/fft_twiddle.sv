// Twiddle multiplier between radix-2^2 stages

module fft_twiddle #(
    parameter int IN_WIDTH    = 15,
    parameter int OUT_WIDTH   = 16,
    parameter int INDEX_BITS  = 4
) (
    input  logic                        adc_clk,
    input  logic signed [IN_WIDTH-1:0]  in_re,
    input  logic signed [IN_WIDTH-1:0]  in_im,
    input  logic [5:0]                  in_label,
    input  logic [2:0]                  in_sequence,

    // twiddle table, W64^address one cycle after the address
    output logic [5:0]                  table_address,
    input  logic [31:0]                 table_word,

    output logic signed [OUT_WIDTH-1:0] out_re,
    output logic signed [OUT_WIDTH-1:0] out_im,
    output logic [5:0]                  out_label,
    output logic [2:0]                  out_sequence
);

  localparam int LATENCY = 4;
  localparam int PRODUCT_WIDTH = IN_WIDTH + 16;

  // Exponent n3 (k1 + 2 k2) of the stage, in steps of W64
  logic [INDEX_BITS+1:0] position;
  logic [INDEX_BITS+1:0] exponent;

  assign position = (INDEX_BITS+2)'(in_label[INDEX_BITS-1:0]);
  assign exponent = (in_label[INDEX_BITS+1] ? position : '0) + (in_label[INDEX_BITS] ? position << 1 : '0);
  assign table_address = 6'(exponent << (6 - 2 - INDEX_BITS));

  // Align the data with the table word
  logic signed [IN_WIDTH-1:0] data_re;
  logic signed [IN_WIDTH-1:0] data_im;

  always_ff @(posedge adc_clk) begin
    data_re <= in_re;
    data_im <= in_im;
  end

  // Multiply, with the second data register and the twiddle register in the
  // multiplier inputs and the product register in its output. Yosys does not
  // pack registers into MULT18X18D, so the primitive is placed by hand for
  // synthesis.
  logic signed [17:0] factor_data [4];
  logic signed [17:0] factor_twiddle [4];
  logic signed [35:0] product [4];

  assign factor_data[0]    = 18'(data_re);
  assign factor_twiddle[0] = 18'($signed(table_word[31:16]));
  assign factor_data[1]    = 18'(data_im);
  assign factor_twiddle[1] = 18'($signed(table_word[15:0]));
  assign factor_data[2]    = 18'(data_re);
  assign factor_twiddle[2] = 18'($signed(table_word[15:0]));
  assign factor_data[3]    = 18'(data_im);
  assign factor_twiddle[3] = 18'($signed(table_word[31:16]));

  for (genvar k = 0; k < 4; k++) begin : multiplier
`ifdef SYNTHESIS
    logic signed [17:0] a;
    logic signed [17:0] b;
    logic signed [35:0] p;

    assign a = factor_data[k];
    assign b = factor_twiddle[k];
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
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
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
    logic signed [17:0] input_a;
    logic signed [17:0] input_b;

    always_ff @(posedge adc_clk) begin
      input_a    <= factor_data[k];
      input_b    <= factor_twiddle[k];
      product[k] <= input_a * input_b;
    end
`endif
  end

  logic signed [PRODUCT_WIDTH-1:0] re_wr;
  logic signed [PRODUCT_WIDTH-1:0] im_wi;
  logic signed [PRODUCT_WIDTH-1:0] re_wi;
  logic signed [PRODUCT_WIDTH-1:0] im_wr;

  assign re_wr = PRODUCT_WIDTH'(product[0]);
  assign im_wi = PRODUCT_WIDTH'(product[1]);
  assign re_wi = PRODUCT_WIDTH'(product[2]);
  assign im_wr = PRODUCT_WIDTH'(product[3]);

  // Combine and round once per component
  logic signed [PRODUCT_WIDTH:0] sum_re;
  logic signed [PRODUCT_WIDTH:0] sum_im;

  assign sum_re = (PRODUCT_WIDTH+1)'(re_wr) - (PRODUCT_WIDTH+1)'(im_wi) + (PRODUCT_WIDTH+1)'(8192);
  assign sum_im = (PRODUCT_WIDTH+1)'(re_wi) + (PRODUCT_WIDTH+1)'(im_wr) + (PRODUCT_WIDTH+1)'(8192);

  always_ff @(posedge adc_clk) begin
    out_re <= OUT_WIDTH'(sum_re >>> 14);
    out_im <= OUT_WIDTH'(sum_im >>> 14);
  end

  // Carry the label and frame sequence alongside
  logic [8:0] tag_pipe [LATENCY];

  always_ff @(posedge adc_clk) begin
    tag_pipe[0] <= {in_sequence, in_label};
    for (int stage = 1; stage < LATENCY; stage++)
      tag_pipe[stage] <= tag_pipe[stage-1];
  end

  assign {out_sequence, out_label} = tag_pipe[LATENCY-1];

endmodule
