// Polyphase filter bank front end

module pfb #(
    parameter TABLE_FILE = "rtl/channelizer/pfb_coeff.hex"
) (
    input  logic               adc_clk,
    input  logic signed [11:0] in_i,
    input  logic signed [11:0] in_q,
    input  logic [5:0]         in_label,
    input  logic [2:0]         in_sequence,

    output logic signed [12:0] out_i,
    output logic signed [12:0] out_q,
    output logic [5:0]         out_label,
    output logic [2:0]         out_sequence
);

  localparam int TAPS = 8;
  localparam int LATENCY = 8;

  // Register the input next to the memories
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [5:0]         label;

  always_ff @(posedge adc_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    label    <= in_label;
  end

  // Branch history, one word of the seven older frames per branch
  // A read meets the write of its own branch only when the label repeats,
  // which takes an adc reset or an index jump. The frame of that cycle is
  // never good, and the six words kept from the read leave the branch before
  // the eighth good frame after it, the first to leave as valid. The
  // collision is therefore left undefined, which saves Yosys's bypass of the
  // whole word.
  logic [7*24-1:0] history_read;
  logic [7*24-1:0] history_write;
  logic [5:0]      write_label;
  logic [23:0]     sample_delayed;

  simple_dual_port_ram #(
      .WIDTH      (7 * 24),
      .DEPTH_LOG2 (6),
      .NO_RW_CHECK(1'b1),
      .RAM_STYLE  ("block")
  ) history (
      .wr_clk (adc_clk),
      .wr_en  (1'b1),
      .wr_addr(write_label),
      .wr_data(history_write),
      .rd_clk (adc_clk),
      .rd_en  (1'b1),
      .rd_addr(label),
      .rd_data(history_read)
  );

  // Shift the new sample into the branch history
  always_ff @(posedge adc_clk) begin
    write_label    <= label;
    sample_delayed <= {sample_i, sample_q};
  end

  assign history_write = {history_read[6*24-1:0], sample_delayed};

  // Coefficients, c[k][p] at address 64k + p
  (* ram_style = "block" *) logic signed [15:0] coefficients [TAPS * 64];

  initial $readmemh(TABLE_FILE, coefficients);

  // Give each read port its own register
  // A register in an unpacked array becomes a memory of its own in Yosys,
  // which then finds no output register to take into the block RAM.
  logic signed [15:0] coefficient_read [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : coefficient_port
    logic signed [15:0] value;

    always_ff @(posedge adc_clk)
      value <= coefficients[{3'(k), label}];

    assign coefficient_read[k] = value;
  end

  // Multiply, with the tap and coefficient registers in the multiplier inputs
  // and the product register in its output
  logic signed [17:0] factor_tap [2 * TAPS];
  logic signed [17:0] factor_coefficient [2 * TAPS];
  logic signed [35:0] product [2 * TAPS];
  logic signed [27:0] product_i [TAPS];
  logic signed [27:0] product_q [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : tap_select
    if (k == 0) begin : newest
      assign factor_tap[2*k]   = 18'($signed(sample_delayed[23:12]));
      assign factor_tap[2*k+1] = 18'($signed(sample_delayed[11:0]));
    end else begin : older
      assign factor_tap[2*k]   = 18'($signed(history_read[(k-1)*24+12 +: 12]));
      assign factor_tap[2*k+1] = 18'($signed(history_read[(k-1)*24 +: 12]));
    end
    assign factor_coefficient[2*k]   = 18'(coefficient_read[k]);
    assign factor_coefficient[2*k+1] = 18'(coefficient_read[k]);
    assign product_i[k] = 28'(product[2*k]);
    assign product_q[k] = 28'(product[2*k+1]);
  end

  for (genvar k = 0; k < 2 * TAPS; k++) begin : multiplier
    registered_multiplier block (
        .clk     (adc_clk),
        .signed_a(1'b1),
        .signed_b(1'b1),
        .a       (factor_tap[k]),
        .b       (factor_coefficient[k]),
        .p       (product[k])
    );
  end

  // Sum the taps in three levels
  logic signed [28:0] pair_i [4];
  logic signed [28:0] pair_q [4];
  logic signed [29:0] quad_i [2];
  logic signed [29:0] quad_q [2];
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;

  always_ff @(posedge adc_clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_i[k] <= 29'(product_i[2*k]) + 29'(product_i[2*k+1]);
      pair_q[k] <= 29'(product_q[2*k]) + 29'(product_q[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      quad_i[k] <= 30'(pair_i[2*k]) + 30'(pair_i[2*k+1]);
      quad_q[k] <= 30'(pair_q[2*k]) + 30'(pair_q[2*k+1]);
    end
    sum_i <= 31'(quad_i[0]) + 31'(quad_i[1]);
    sum_q <= 31'(quad_q[0]) + 31'(quad_q[1]);
  end

  // Round and saturate to 13 bits
  function automatic logic signed [12:0] round_saturate(input logic signed [30:0] value);
    logic signed [17:0] rounded;
    rounded = 18'((32'(value) + 32'sd8192) >>> 14);
    if (rounded > 18'sd4095)
      return 13'sd4095;
    else if (rounded < -18'sd4095)
      return -13'sd4095;
    else
      return 13'(rounded);
  endfunction

  always_ff @(posedge adc_clk) begin
    out_i <= round_saturate(sum_i);
    out_q <= round_saturate(sum_q);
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
