// Per-slot gain and requantizer

module requantizer (
    input  logic               adc_clk,
    input  logic               rst_adc,
    input  logic signed [19:0] in_re,
    input  logic signed [19:0] in_im,
    input  logic [5:0]         in_label,
    input  logic [2:0]         in_sequence,

    input  logic               clk_ctl,
    input  logic               rst_ctl,
    input  logic               gain_we,
    input  logic [5:0]         gain_slot,
    input  logic [15:0]        gain_value,

    output logic [15:0]        out_iq,
    output logic [5:0]         out_label,
    output logic [2:0]         out_sequence
);

  localparam int LATENCY = 5;

  // Gain table on ctl
  // Writes land here at once. Whole copies of the table then go to the bank
  // of the gain RAM that the adc side is not reading, and the banks swap at
  // a frame boundary, so the RAM is never read and written at one address and
  // every frame takes all of its gains from one copy.
  (* ram_style = "distributed" *) logic [15:0] gain_table [64];

  initial
    for (int slot_index = 0; slot_index < 64; slot_index++)
      gain_table[slot_index] = '0;

  always_ff @(posedge clk_ctl)
    if (gain_we)
      gain_table[gain_slot] <= gain_value;

  // Copy the table slot by slot
  // A write during a copy starts it again from slot 0, so a copy that
  // reaches slot 63 holds the table as it stood after the last write. A
  // reset of either domain can lose a word in flight, so it calls for a new
  // copy.
  logic       copy_rst;
  logic       copy_wanted;
  logic       copying;
  logic [5:0] copy_slot;
  logic       copy_ready;

  paired_reset copy_reset (
      .clk_a      (clk_ctl),
      .rst_a      (rst_ctl),
      .joint_rst_a(copy_rst),
      .clk_b      (adc_clk),
      .rst_b      (rst_adc),
      /* verilator lint_off PINCONNECTEMPTY */
      .joint_rst_b()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  always_ff @(posedge clk_ctl)
    if (copy_rst) begin
      copy_wanted <= 1'b1;
      copying     <= 1'b0;
    end else if (copying) begin
      if (gain_we) begin
        copy_slot <= '0;
      end else if (copy_ready) begin
        copy_slot <= copy_slot + 1'b1;
        if (copy_slot == 6'd63)
          copying <= 1'b0;
      end
    end else if (copy_wanted || gain_we) begin
      copy_wanted <= 1'b0;
      copying     <= 1'b1;
      copy_slot   <= '0;
    end

  logic        word_valid;
  logic        word_ready;
  logic [5:0]  word_slot;
  logic [15:0] word_gain;

  handshake_cdc #(
      .WIDTH(22)
  ) gain_crossing (
      .src_clk  (clk_ctl),
      .src_rst  (rst_ctl),
      .src_valid(copying),
      .src_ready(copy_ready),
      .src_data ({copy_slot, gain_table[copy_slot]}),
      .dst_clk  (adc_clk),
      .dst_rst  (rst_adc),
      .dst_valid(word_valid),
      .dst_ready(word_ready),
      .dst_data ({word_slot, word_gain})
  );

  // Fill the idle bank and swap after label 63
  // The bank in use has no reset, so the gains survive a reset of the adc
  // domain. A copy whose slots did not arrive in order from slot 0 is not
  // swapped in.
  logic       read_bank;
  logic       swap_pending;
  logic       copy_intact;
  logic       word_intact;
  logic [5:0] slot_expected;
  logic       frame_end;

  initial read_bank = 1'b0;

  assign word_ready  = !swap_pending;
  assign word_intact = word_slot == 6'd0 || (copy_intact && word_slot == slot_expected);
  assign frame_end   = in_label == 6'd63;

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      swap_pending <= 1'b0;
      copy_intact  <= 1'b0;
    end else begin
      if (word_valid && word_ready) begin
        copy_intact   <= word_intact;
        slot_expected <= word_slot + 1'b1;
        if (word_intact && word_slot == 6'd63)
          swap_pending <= 1'b1;
      end
      if (swap_pending && frame_end)
        swap_pending <= 1'b0;
    end

  always_ff @(posedge adc_clk)
    if (!rst_adc && swap_pending && frame_end)
      read_bank <= !read_bank;

  // Gain of the slot, label is the bit-reversed slot
  logic [5:0]  slot;
  logic [15:0] gain_read;

  always_comb
    for (int bit_index = 0; bit_index < 6; bit_index++)
      slot[bit_index] = in_label[5 - bit_index];

  simple_dual_port_ram #(
      .WIDTH     (16),
      .DEPTH_LOG2(7),
      .INIT_ZERO (1'b1),
      .RAM_STYLE ("block")
  ) gains (
      .wr_clk (adc_clk),
      .wr_en  (word_valid && word_ready),
      .wr_addr({!read_bank, word_slot}),
      .wr_data(word_gain),
      .rd_clk (adc_clk),
      .rd_en  (1'b1),
      .rd_addr({read_bank, slot}),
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
