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
  // multiplier inputs and the product register in its output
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
    registered_multiplier block (
        .clk     (adc_clk),
        .signed_a(1'b1),
        .signed_b(1'b1),
        .a       (factor_data[k]),
        .b       (factor_twiddle[k]),
        .p       (product[k])
    );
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
