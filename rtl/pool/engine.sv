// Correlator engine

module engine
  import corridor_pkg::*;
#(
    parameter string G1_FILE       = "rtl/pool/gold_g1.hex",
    parameter string G2_FILE       = "rtl/pool/gold_g2.hex",
    parameter string CARRIER_FILE  = "rtl/pool/carrier.hex",
    parameter bit    MIXER_IN_LUTS = 1'b0
) (
    input  logic         clk_pool,
    input  logic         rst_pool,

    input  logic         job_valid,
    output logic         job_ready,
    input  engine_job_t  job,
    output logic         job_armed,

    input  logic         sample_valid,
    input  logic         sample_start,
    input  logic [15:0]  sample_iq,

    output logic         job_final,

    output logic         beat_valid,
    output engine_beat_t beat,
    output logic         beat_final,

    output logic         result_valid,
    output logic [39:0]  result_energy,
    output logic [3:0]   result_lane,
    output logic [43:0]  result_sum,

    output logic [12:0]  end_samples,
    output logic [31:0]  end_carrier_phase,
    output logic [47:0]  end_carrier_frequency,
    output logic [31:0]  end_code_phase,

    output logic         overrun
);

  localparam logic [10:0] LAST_HALF_CHIP = 11'(HALF_CHIPS - 1);

  // A dump of at most 4,096 samples of |y| <= 7,874 fits 26 bits signed
  localparam int SUM_BITS = 26;

  // Inputs of at most 127 and table values of at most 31 keep |y| below 2^13
  localparam int Y_BITS = 14;

  // Code and carrier tables
  (* ram_style = "block" *) logic code_table [2048];
  logic [15:0] carrier_table [64];

  initial begin
    $readmemh(G1_FILE, code_table, 0, 1022);
    $readmemh(G2_FILE, code_table, 1024, 2046);
    $readmemh(CARRIER_FILE, carrier_table);
  end

  // ---------------------------------------------------------------------------
  // Shadow job and code priming

  typedef enum logic [2:0] {
    PRIME_IDLE,
    PRIME_SETUP,
    PRIME_OFFSET,
    PRIME_READ,
    PRIME_FILL,
    PRIME_ARMED
  } prime_state_e;

  prime_state_e prime_state;
  engine_job_t  shadow;
  logic [3:0]   prime_count;
  logic [9:0]   g1_chip;
  logic [9:0]   g2_chip;
  logic [1:0]   table_read;
  logic         g1_bit;
  logic         g2_bit;
  logic         g1_late;
  logic         g2_late;
  logic [10:1]  shadow_g1;
  logic [10:1]  shadow_g2;
  logic [15:0]  shadow_code;
  logic         fill_odd;
  logic         take;

  assign job_ready = prime_state == PRIME_IDLE && !rst_pool;
  assign job_armed = prime_state == PRIME_ARMED;
  assign take      = sample_valid && sample_start && job_armed;

  function automatic logic [9:0] next_chip(logic [9:0] chip);
    return chip == 10'd1022 ? 10'd0 : chip + 10'd1;
  endfunction

  function automatic logic [10:1] g1_step(logic [10:1] state);
    return {state[9:1], state[3] ^ state[10]};
  endfunction

  function automatic logic [10:1] g2_step(logic [10:1] state);
    return {state[9:1], state[2] ^ state[3] ^ state[6] ^ state[8] ^ state[9] ^ state[10]};
  endfunction

  // Reduce the G2 chip modulo 1,023 by choosing between two sums formed side
  // by side, since a compare and subtract after the adder does not fit the
  // cycle
  logic [9:0]  g2_first;
  logic [10:0] g2_after;

  assign g2_first = g1_chip + {shadow.code, 4'b0001};
  assign g2_after = {1'b0, g1_chip} + {1'b0, shadow.code, 4'b0010};

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      prime_state <= PRIME_IDLE;
      table_read  <= '0;
    end else begin
      table_read <= {table_read[0], 1'b0};
      if (table_read[1]) begin
        shadow_g1 <= {shadow_g1[9:1], g1_late};
        shadow_g2 <= {shadow_g2[9:1], g2_late};
      end

      case (prime_state)
        PRIME_IDLE:
          if (job_valid) begin
            shadow      <= job;
            prime_state <= PRIME_SETUP;
          end

        // Find the first chip of the sixteen lanes and its G2 chip
        // The chip is (half_chip - 15) / 2 modulo 1,023, formed as half_chip / 2
        // less 8 or 9 with the low bit as carry, in one adder
        PRIME_SETUP: begin
          g1_chip     <= 10'(({shadow.half_chip[10:1], shadow.half_chip[0]}
                              + {shadow.half_chip < 11'd15 ? 10'h3F7 : 10'h3F8, shadow.half_chip[0]}) >> 1);
          fill_odd    <= !shadow.half_chip[0];
          prime_state <= PRIME_OFFSET;
        end

        PRIME_OFFSET: begin
          g2_chip     <= g2_after[10] ? g2_after[9:0] : g2_first;
          prime_count <= '0;
          prime_state <= PRIME_READ;
        end

        // Read ten chips of each sequence into the register states
        PRIME_READ: begin
          if (prime_count < 4'd10) begin
            table_read[0] <= 1'b1;
            g1_chip    <= next_chip(g1_chip);
            g2_chip    <= next_chip(g2_chip);
          end
          prime_count <= prime_count + 4'd1;
          if (prime_count == 4'd11) begin
            prime_count <= '0;
            prime_state <= PRIME_FILL;
          end
        end

        // Step through the sixteen lane half-chips
        PRIME_FILL: begin
          shadow_code <= {shadow_code[14:0], shadow_g1[10] ^ shadow_g2[10]};
          if (fill_odd) begin
            shadow_g1 <= g1_step(shadow_g1);
            shadow_g2 <= g2_step(shadow_g2);
          end
          fill_odd    <= !fill_odd;
          prime_count <= prime_count + 4'd1;
          if (prime_count == 4'd15)
            prime_state <= PRIME_ARMED;
        end

        default:
          if (take)
            prime_state <= PRIME_IDLE;
      endcase
    end

  // Register the table output again because the block RAM output is slow
  always_ff @(posedge clk_pool) begin
    g1_bit  <= code_table[{1'b0, g1_chip}];
    g2_bit  <= code_table[{1'b1, g2_chip}];
    g1_late <= g1_bit;
    g2_late <= g2_bit;
  end

  // ---------------------------------------------------------------------------
  // Stage 0: numerically controlled oscillators

  logic                s0_valid;
  logic                s0_start;
  logic [15:0]         s0_iq;

  logic                active;
  logic                waiting;
  logic [2:0]          remaining;
  logic                acquisition;
  logic                first_dump;
  logic [31:0]         theta;
  logic [47:0]         frequency;
  logic [31:0]         rate;
  logic [31:0]         code_rate;
  logic [10:0]         half_chip;
  logic                half_chip_last;
  logic [10:1]         g1_state;
  logic [10:1]         g2_state;

  // Count from 1 so that the final dump sample is included without an adder
  logic [12:0]         processed;

  // psi is held one step ahead with its carry, so that the epoch decode
  // starts from a register instead of the end of a 32-bit carry chain
  logic                carry;
  logic [31:0]         psi_next;
  logic [32:0]         psi_first;
  logic [32:0]         psi_step;
  logic [31:0]         theta_next;
  logic [47:0]         frequency_next;
  logic                accept;
  logic                epoch;
  logic                gate;
  logic                dump;
  logic                final_dump;
  logic                code_shift;

  // Reset only the dump chain, the readout and the state machines. The other
  // stage flags reach only the datapath, and they settle within five cycles
  // of a reset because active stays low until a job has primed.
  always_ff @(posedge clk_pool) begin
    s0_valid <= sample_valid;
    s0_start <= sample_valid && sample_start;
    s0_iq    <= sample_iq;
  end

  assign psi_first      = {1'b0, shadow.code_phase} + {1'b0, shadow.code_rate};
  assign theta_next     = theta + frequency[47:16];
  assign frequency_next = frequency + {{16{rate[31]}}, rate};
  assign accept     = s0_valid && active;
  assign epoch      = accept && carry && half_chip_last;
  assign gate       = accept && !waiting;
  assign dump       = epoch && !waiting;
  assign final_dump = dump && remaining == 3'd1;
  assign code_shift = accept && carry && !take;

  // Load the shadow on a start sample, otherwise advance
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      active <= 1'b0;
    end else if (sample_valid && sample_start) begin
      active <= job_armed;
    end else if (final_dump) begin
      active <= 1'b0;
    end

  always_ff @(posedge clk_pool)
    if (take) begin
      waiting        <= shadow.wait_epoch;
      remaining      <= shadow.dumps;
      acquisition    <= shadow.acquisition;
      first_dump     <= 1'b1;
      processed      <= 13'd1;
      theta          <= shadow.carrier_phase;
      frequency      <= shadow.carrier_frequency;
      rate           <= shadow.carrier_rate;
      code_rate      <= shadow.code_rate;
      half_chip      <= shadow.half_chip;
      half_chip_last <= shadow.half_chip == LAST_HALF_CHIP;
      g1_state       <= shadow_g1;
      g2_state       <= shadow_g2;
    end else if (accept) begin
      processed <= processed + 13'd1;
      theta     <= theta_next;
      frequency <= frequency_next;
      if (epoch)
        waiting <= 1'b0;
      if (dump) begin
        remaining  <= remaining - 3'd1;
        first_dump <= 1'b0;
      end
      if (carry) begin
        half_chip      <= half_chip_last ? 11'd0 : half_chip + 11'd1;
        half_chip_last <= half_chip == LAST_HALF_CHIP - 11'd1;
        if (!half_chip[0]) begin
          g1_state <= g1_step(g1_state);
          g2_state <= g2_step(g2_state);
        end
      end
    end

  // Load psi on a take, otherwise advance it by the code rate
  carry_fold #(
      .WIDTH (33),
      .FORM  ("load")
  ) psi_adder (
      .control (take),
      .augend  ({1'b0, psi_next}),
      .addend  ({1'b0, code_rate}),
      .load    (psi_first),
      .sum     (psi_step)
  );

  always_ff @(posedge clk_pool)
    if (take || accept)
      {carry, psi_next} <= psi_step;

  // Keep the state after the final sample, since a take in the next cycle
  // can overwrite the NCO before its advance lands
  always_ff @(posedge clk_pool)
    if (final_dump) begin
      end_samples           <= processed;
      end_carrier_phase     <= theta_next;
      end_carrier_frequency <= frequency_next;
      end_code_phase        <= psi_next;
    end

  // ---------------------------------------------------------------------------
  // Stage 1: carrier table

  logic                s1_start;
  logic                s1_gate;
  logic                s1_epoch;
  logic                s1_dump;
  logic                s1_final;
  logic                s1_first;
  logic                s1_acquisition;
  logic                s1_load;
  logic                s1_shift;
  logic                s1_chip;

  // Table words hold {COS, SIN} as 8-bit values, and six bits carry +-31
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]         carrier_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [5:0]   carrier_cos;
  logic signed [5:0]   carrier_sin;
  (* keep *)
  logic [5:0]          carrier_index;

  initial carrier_index = '0;

  // Read the table from a copy of the top of theta into the multiplier's B
  // input registers. Yosys takes an address register without a power-up
  // value into the table's read port, which puts the table behind the phase
  // adder, so the copy has one. Nothing reads it before the first start.
  always_ff @(posedge clk_pool)
    if (take)
      carrier_index <= shadow.carrier_phase[31:26];
    else if (accept)
      carrier_index <= theta_next[31:26];

  assign carrier_word = carrier_table[carrier_index];
  assign carrier_cos  = carrier_word[13:8];
  assign carrier_sin  = carrier_word[5:0];

  always_ff @(posedge clk_pool)
    if (rst_pool)
      s1_dump <= 1'b0;
    else
      s1_dump <= dump;

  always_ff @(posedge clk_pool) begin
    s1_gate        <= gate;
    s1_epoch       <= epoch;
    s1_load        <= take;
    s1_shift       <= code_shift;
    s1_start       <= s0_start;
    s1_final       <= final_dump;
    s1_first       <= first_dump;
    s1_acquisition <= acquisition;
    s1_chip        <= g1_state[10] ^ g2_state[10];
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: mixer

  // Split a product into three pair sums so that it takes two short adds
  function automatic logic [2:0][13:0] pair_sums(logic signed [7:0] sample, logic signed [5:0] weight);
    logic signed [5:0][13:0] part;
    for (int k = 0; k < 6; k++)
      part[k] = weight[k] ? 14'(sample) <<< k : 14'sd0;
    return {part[4] - part[5], part[2] + part[3], part[0] + part[1]};
  endfunction

  logic                m_start;
  logic                m_gate;
  logic                m_epoch;
  logic                m_dump;
  logic                m_final;
  logic                m_first;
  logic                m_acquisition;
  logic                m_load;
  logic                m_shift;
  logic                m_chip;

  logic                s2_start;
  logic                s2_gate;
  logic                s2_epoch;
  logic                s2_dump;
  logic                s2_final;
  logic                s2_first;
  logic                s2_acquisition;
  logic                s2_load;
  logic                s2_shift;
  logic                s2_chip;
  logic signed [13:0]  product_ic;
  logic signed [13:0]  product_qs;
  logic signed [13:0]  product_qc;
  logic signed [13:0]  product_is;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      m_dump  <= 1'b0;
      s2_dump <= 1'b0;
    end else begin
      m_dump  <= s1_dump;
      s2_dump <= m_dump;
    end

  always_ff @(posedge clk_pool) begin
    m_gate         <= s1_gate;
    m_epoch        <= s1_epoch;
    m_load         <= s1_load;
    m_shift        <= s1_shift;
    s2_gate        <= m_gate;
    s2_epoch       <= m_epoch;
    s2_load        <= m_load;
    s2_shift       <= m_shift;
    m_start        <= s1_start;
    m_final        <= s1_final;
    m_first        <= s1_first;
    m_acquisition  <= s1_acquisition;
    m_chip         <= s1_chip;
    s2_start       <= m_start;
    s2_final       <= m_final;
    s2_first       <= m_first;
    s2_acquisition <= m_acquisition;
    s2_chip        <= m_chip;
  end

  // Products with the multiplier's own input, pipeline and output registers:
  // four for the mixer, whose input registers stand in for stage 1, and two
  // for the energy squares
  localparam int PRODUCTS = 6;

  logic signed [17:0] product_a [PRODUCTS];
  logic signed [17:0] product_b [PRODUCTS];
  logic signed [35:0] product_p [PRODUCTS];

  for (genvar k = 0; k < PRODUCTS; k++) begin : g_product
`ifdef SYNTHESIS
    MULT18X18D #(
        .REG_INPUTA_CLK   ("CLK0"),
        .REG_INPUTB_CLK   ("CLK0"),
        .REG_PIPELINE_CLK ("CLK0"),
        .REG_OUTPUT_CLK   ("CLK0"),
        .GSR              ("DISABLED")
    ) multiplier (
        .A0(product_a[k][0]), .A1(product_a[k][1]), .A2(product_a[k][2]), .A3(product_a[k][3]), .A4(product_a[k][4]), .A5(product_a[k][5]),
        .A6(product_a[k][6]), .A7(product_a[k][7]), .A8(product_a[k][8]), .A9(product_a[k][9]), .A10(product_a[k][10]), .A11(product_a[k][11]),
        .A12(product_a[k][12]), .A13(product_a[k][13]), .A14(product_a[k][14]), .A15(product_a[k][15]), .A16(product_a[k][16]), .A17(product_a[k][17]),
        .B0(product_b[k][0]), .B1(product_b[k][1]), .B2(product_b[k][2]), .B3(product_b[k][3]), .B4(product_b[k][4]), .B5(product_b[k][5]),
        .B6(product_b[k][6]), .B7(product_b[k][7]), .B8(product_b[k][8]), .B9(product_b[k][9]), .B10(product_b[k][10]), .B11(product_b[k][11]),
        .B12(product_b[k][12]), .B13(product_b[k][13]), .B14(product_b[k][14]), .B15(product_b[k][15]), .B16(product_b[k][16]), .B17(product_b[k][17]),
        .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0),
        .C6(1'b0), .C7(1'b0), .C8(1'b0), .C9(1'b0), .C10(1'b0), .C11(1'b0),
        .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
        .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clk_pool), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
        .CE0(1'b1), .CE1(1'b0), .CE2(1'b0), .CE3(1'b0),
        .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
        .P0(product_p[k][0]), .P1(product_p[k][1]), .P2(product_p[k][2]), .P3(product_p[k][3]), .P4(product_p[k][4]), .P5(product_p[k][5]),
        .P6(product_p[k][6]), .P7(product_p[k][7]), .P8(product_p[k][8]), .P9(product_p[k][9]), .P10(product_p[k][10]), .P11(product_p[k][11]),
        .P12(product_p[k][12]), .P13(product_p[k][13]), .P14(product_p[k][14]), .P15(product_p[k][15]), .P16(product_p[k][16]), .P17(product_p[k][17]),
        .P18(product_p[k][18]), .P19(product_p[k][19]), .P20(product_p[k][20]), .P21(product_p[k][21]), .P22(product_p[k][22]), .P23(product_p[k][23]),
        .P24(product_p[k][24]), .P25(product_p[k][25]), .P26(product_p[k][26]), .P27(product_p[k][27]), .P28(product_p[k][28]), .P29(product_p[k][29]),
        .P30(product_p[k][30]), .P31(product_p[k][31]), .P32(product_p[k][32]), .P33(product_p[k][33]), .P34(product_p[k][34]), .P35(product_p[k][35])
    );
`else
    logic signed [17:0] input_a;
    logic signed [17:0] input_b;
    logic signed [35:0] pipeline;

    always_ff @(posedge clk_pool) begin
      input_a      <= product_a[k];
      input_b      <= product_b[k];
      pipeline     <= input_a * input_b;
      product_p[k] <= pipeline;
    end
`endif
  end

  generate
    if (MIXER_IN_LUTS) begin : g_mixer_luts
      logic signed [7:0] s1_i;
      logic signed [7:0] s1_q;
      logic signed [5:0] s1_cos;
      logic signed [5:0] s1_sin;
      logic [2:0][13:0]  pairs_ic;
      logic [2:0][13:0]  pairs_qs;
      logic [2:0][13:0]  pairs_qc;
      logic [2:0][13:0]  pairs_is;

      always_ff @(posedge clk_pool) begin
        s1_i       <= s0_iq[15:8];
        s1_q       <= s0_iq[7:0];
        s1_cos     <= carrier_cos;
        s1_sin     <= carrier_sin;
        pairs_ic   <= pair_sums(s1_i, s1_cos);
        pairs_qs   <= pair_sums(s1_q, s1_sin);
        pairs_qc   <= pair_sums(s1_q, s1_cos);
        pairs_is   <= pair_sums(s1_i, s1_sin);
        product_ic <= pairs_ic[0] + pairs_ic[1] + pairs_ic[2];
        product_qs <= pairs_qs[0] + pairs_qs[1] + pairs_qs[2];
        product_qc <= pairs_qc[0] + pairs_qc[1] + pairs_qc[2];
        product_is <= pairs_is[0] + pairs_is[1] + pairs_is[2];
      end

      for (genvar k = 0; k < 4; k++) begin : g_idle
        assign product_a[k] = '0;
        assign product_b[k] = '0;
      end
    end else begin : g_mixer_dsp
      assign product_a[0] = 18'($signed(s0_iq[15:8]));
      assign product_b[0] = 18'(carrier_cos);
      assign product_a[1] = 18'($signed(s0_iq[7:0]));
      assign product_b[1] = 18'(carrier_sin);
      assign product_a[2] = 18'($signed(s0_iq[7:0]));
      assign product_b[2] = 18'(carrier_cos);
      assign product_a[3] = 18'($signed(s0_iq[15:8]));
      assign product_b[3] = 18'(carrier_sin);

      assign product_ic = 14'(product_p[0]);
      assign product_qs = 14'(product_p[1]);
      assign product_qc = 14'(product_p[2]);
      assign product_is = 14'(product_p[3]);
    end
  endgenerate

  logic                s3_start;
  logic                s3_gate;
  logic                s3_epoch;
  logic                s3_dump;
  logic                s3_final;
  logic                s3_first;
  logic                s3_acquisition;
  logic                s3_load;
  logic                s3_shift;
  logic                s3_chip;
  logic signed [Y_BITS-1:0] s3_mixed_i;
  logic signed [Y_BITS-1:0] s3_mixed_q;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      s3_dump <= 1'b0;
    else
      s3_dump <= s2_dump;

  always_ff @(posedge clk_pool) begin
    s3_gate        <= s2_gate;
    s3_epoch       <= s2_epoch;
    s3_load        <= s2_load;
    s3_shift       <= s2_shift;
    s3_start       <= s2_start;
    s3_final       <= s2_final;
    s3_first       <= s2_first;
    s3_acquisition <= s2_acquisition;
    s3_chip        <= s2_chip;
    s3_mixed_i     <= Y_BITS'(product_ic + product_qs);
    s3_mixed_q     <= Y_BITS'(product_qc - product_is);
  end

  // ---------------------------------------------------------------------------
  // Lane code

  // The lane code register runs four cycles behind the NCO, in step with the
  // mixer output. It reloads from the shadow four cycles after the take, and
  // the shadow code cannot change that soon because priming a new job takes
  // longer.
  logic [LANES-1:0]    lane_code;

  always_ff @(posedge clk_pool)
    if (s3_load)
      lane_code <= shadow_code;
    else if (s3_shift)
      lane_code <= {lane_code[LANES-2:0], s3_chip};

  // ---------------------------------------------------------------------------
  // Stage 4: first sample and dump controls

  logic                lane_start;
  logic                s4_gate;
  logic                s4_epoch;
  logic                s4_dump;
  logic                s4_final;
  logic                s4_first;
  logic                s4_acquisition;
  logic                capture;
  logic signed [Y_BITS-1:0] first_i;
  logic signed [Y_BITS-1:0] first_q;

  // The sample now in stage 3 is the first of a period. The start flag
  // already includes the sample's valid flag.
  assign lane_start = s3_start || s4_epoch;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      s4_dump <= 1'b0;
      capture <= 1'b0;
    end else begin
      s4_dump <= s3_dump;
      capture <= s4_dump;
    end

  always_ff @(posedge clk_pool) begin
    s4_gate        <= s3_gate;
    s4_epoch       <= s3_epoch;
    s4_final       <= s3_final;
    s4_first       <= s3_first;
    s4_acquisition <= s3_acquisition;
  end

  // Hold the first sample aside, zero when it is gated off
  always_ff @(posedge clk_pool)
    if (lane_start) begin
      first_i <= s3_gate ? s3_mixed_i : '0;
      first_q <= s3_gate ? s3_mixed_q : '0;
    end

  // ---------------------------------------------------------------------------
  // Lanes

  // Lane j sees the mixer output j cycles late, so the lanes restart one per
  // cycle after a dump and each is read straight from its accumulator in its
  // restart cycle. Each lane adds only the samples whose chip is 1, and the
  // shared sum takes every sample, so A[j] = S - 2 B[j]. The first sample of a
  // period is held aside, which lets the restart use the flip-flop reset.
  // A[j] is formed modulo 2^26, so B[j] needs only its low 25 bits.
  localparam int LANE_BITS = SUM_BITS - 1;
  localparam int GROUPS    = LANES / 4;

  logic signed [Y_BITS-1:0] delay_i [LANES];
  logic signed [Y_BITS-1:0] delay_q [LANES];
  logic [LANES-1:0]         restart;
  logic [LANES-1:0]         lane_chip;
  logic [LANES-1:0]         enable;
  logic [LANES-1:0]         first_chip;
  logic [3:0]               enable_address;
  logic [SUM_BITS-1:0]      total_i;
  logic [SUM_BITS-1:0]      total_q;
  logic [LANE_BITS-1:0]     chip_sum_i [LANES];
  logic [LANE_BITS-1:0]     chip_sum_q [LANES];

  always_ff @(posedge clk_pool) begin
    delay_i[0] <= s3_mixed_i;
    delay_q[0] <= s3_mixed_q;
    for (int j = 1; j < LANES; j++) begin
      delay_i[j] <= delay_i[j-1];
      delay_q[j] <= delay_q[j-1];
    end
  end

  always_ff @(posedge clk_pool)
    restart <= {restart[LANES-2:0], lane_start};

  always_ff @(posedge clk_pool)
    if (restart[0]) begin
      total_i <= '0;
      total_q <= '0;
    end else if (s4_gate) begin
      total_i <= total_i + SUM_BITS'(delay_i[0]);
      total_q <= total_q + SUM_BITS'(delay_q[0]);
    end

  // Lane enables
  // Lane j needs its gated chip j + 1 cycles late. Within a group of four
  // lanes, lane 4g + r is first delayed r cycles in flip-flops, and the group
  // then shares one delay of 4g + 1 cycles, which is a flip-flop for group 0
  // and a 16 x 4 distributed RAM for the others. The RAM is written every
  // cycle and read 4g + 1 words behind the write address.
  assign lane_chip = {LANES{s3_gate}} & lane_code;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      enable_address <= '0;
    else
      enable_address <= enable_address + 4'd1;

  for (genvar g = 0; g < GROUPS; g++) begin : g_enable
    logic [3:0] skewed;

    for (genvar r = 0; r < 4; r++) begin : g_skew
      if (r == 0) begin : g_direct
        assign skewed[r] = lane_chip[4*g];
      end else begin : g_chain
        logic [r-1:0] late;

        always_ff @(posedge clk_pool) begin
          late[0] <= lane_chip[4*g + r];
          for (int k = 1; k < r; k++)
            late[k] <= late[k-1];
        end

        assign skewed[r] = late[r-1];
      end
    end

    if (g == 0) begin : g_register
      always_ff @(posedge clk_pool)
        enable[3:0] <= skewed;
    end else begin : g_ram
      logic [3:0] line [16];

      always_ff @(posedge clk_pool)
        line[enable_address] <= skewed;

      assign enable[4*g +: 4] = line[enable_address - 4'(4*g + 1)];
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    always_ff @(posedge clk_pool)
      if (restart[j]) begin
        chip_sum_i[j] <= '0;
        chip_sum_q[j] <= '0;
      end else if (enable[j]) begin
        chip_sum_i[j] <= chip_sum_i[j] + LANE_BITS'(delay_i[j]);
        chip_sum_q[j] <= chip_sum_q[j] + LANE_BITS'(delay_q[j]);
      end

    // Keep the chip of the first sample until the lane is read out. The
    // enable in the restart cycle is that chip, or zero when the first
    // sample is gated off and held as zero.
    always_ff @(posedge clk_pool)
      if (restart[j])
        first_chip[j] <= enable[j];
  end

  // ---------------------------------------------------------------------------
  // Dump capture

  logic [SUM_BITS-1:0]      hold_total_i;
  logic [SUM_BITS-1:0]      hold_total_q;
  logic signed [Y_BITS-1:0] hold_first_i;
  logic signed [Y_BITS-1:0] hold_first_q;
  logic                     hold_final;
  logic                     hold_first_dump;
  logic                     hold_acquisition;

  // Take the first sample in the cycle before it is replaced
  always_ff @(posedge clk_pool)
    if (s4_dump) begin
      hold_first_i     <= first_i;
      hold_first_q     <= first_q;
      hold_final       <= s4_final;
      hold_first_dump  <= s4_first;
      hold_acquisition <= s4_acquisition;
    end

  // The shared sum has taken the epoch sample one cycle later
  always_ff @(posedge clk_pool)
    if (capture) begin
      hold_total_i <= total_i;
      hold_total_q <= total_q;
    end

  // ---------------------------------------------------------------------------
  // Readout, one lane per cycle

  logic                read_busy;
  logic [3:0]          read_lane;
  logic [LANE_BITS-1:0] picked_i;
  logic [LANE_BITS-1:0] picked_q;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      read_busy <= 1'b0;
      read_lane <= '0;
    end else if (s4_dump) begin
      read_busy <= 1'b1;
      read_lane <= '0;
    end else begin
      if (read_busy) begin
        read_lane <= read_lane + 4'd1;
        if (read_lane == 4'd15)
          read_busy <= 1'b0;
      end
    end

  // Pick the lane with a one-hot AND-OR per bit, zero while idle
  logic [LANES-1:0][LANE_BITS-1:0] lanes_i;
  logic [LANES-1:0][LANE_BITS-1:0] lanes_q;

  for (genvar j = 0; j < LANES; j++) begin : g_read
    assign lanes_i[j] = chip_sum_i[j];
    assign lanes_q[j] = chip_sum_q[j];
  end

  lane_mux #(
      .WIDTH (LANE_BITS)
  ) read_i (
      .lanes  (lanes_i),
      .select (read_lane),
      .enable (read_busy),
      .picked (picked_i)
  );

  lane_mux #(
      .WIDTH (LANE_BITS)
  ) read_q (
      .lanes  (lanes_q),
      .select (read_lane),
      .enable (read_busy),
      .picked (picked_q)
  );

  // R1: take the lane and its first chip in its restart cycle
  logic                 r1_valid;
  logic                 r1_minus;
  logic [LANE_BITS-1:0] r1_chip_i;
  logic [LANE_BITS-1:0] r1_chip_q;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      r1_valid <= 1'b0;
    else
      r1_valid <= read_busy;

  always_ff @(posedge clk_pool) begin
    r1_minus  <= first_chip[read_lane];
    r1_chip_i <= picked_i;
    r1_chip_q <= picked_q;
  end

  // R2: shared sum less twice the chip sum, with the first sample added or
  // subtracted by the lane's chip. The second adder inverts the first sample
  // and takes the carry in its own chain.
  logic                r2_valid;
  logic [SUM_BITS-1:0] r2_sum_i;
  logic [SUM_BITS-1:0] r2_sum_q;
  logic [SUM_BITS-1:0] r2_part_i;
  logic [SUM_BITS-1:0] r2_part_q;
  logic [SUM_BITS-1:0] r2_next_i;
  logic [SUM_BITS-1:0] r2_next_q;

  assign r2_part_i = hold_total_i - {r1_chip_i, 1'b0};
  assign r2_part_q = hold_total_q - {r1_chip_q, 1'b0};

  carry_fold #(
      .WIDTH (SUM_BITS),
      .FORM  ("negate")
  ) first_i_adder (
      .control (r1_minus),
      .augend  (r2_part_i),
      .addend  (SUM_BITS'(hold_first_i)),
      .load    ('0),
      .sum     (r2_next_i)
  );

  carry_fold #(
      .WIDTH (SUM_BITS),
      .FORM  ("negate")
  ) first_q_adder (
      .control (r1_minus),
      .augend  (r2_part_q),
      .addend  (SUM_BITS'(hold_first_q)),
      .load    ('0),
      .sum     (r2_next_q)
  );

  always_ff @(posedge clk_pool)
    if (rst_pool)
      r2_valid <= 1'b0;
    else
      r2_valid <= r1_valid;

  always_ff @(posedge clk_pool) begin
    r2_sum_i <= r2_next_i;
    r2_sum_q <= r2_next_q;
  end

  // R3: sum beat, and the saturated sums in the multiplier input registers
  logic                r3_valid;
  logic [3:0]          r3_lane;
  logic                r3_acquisition;
  logic                r3_final;
  logic                r3_first;
  logic [SUM_BITS-1:0] r3_sum_i;
  logic [SUM_BITS-1:0] r3_sum_q;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      r3_valid <= 1'b0;
    else
      r3_valid <= r2_valid;

  // Take the dump flags from the hold registers, which the next dump can
  // replace no earlier than the cycle after lane 15 leaves R2. Count the
  // lanes here, since every readout is 16 lanes long.
  always_ff @(posedge clk_pool) begin
    r3_lane        <= r3_valid ? r3_lane + 4'd1 : 4'd0;
    r3_acquisition <= hold_acquisition;
    r3_final       <= hold_final;
    r3_first       <= hold_first_dump;
    r3_sum_i       <= r2_sum_i;
    r3_sum_q       <= r2_sum_q;
  end

  // Saturate for the energy
  // Clamp to +-131071 from the top bits instead of with two comparators. The
  // zero test of the low 17 bits runs on a carry chain, which is shorter than
  // a LUT tree on this path into the multiplier.
  function automatic logic signed [17:0] saturate_18(logic [SUM_BITS-7:0] shifted);
    logic        high;
    logic        low;
    logic [17:0] carry_out;
    logic        nonzero;
    carry_out = {1'b0, shifted[16:0]} + 18'h1FFFF;
    nonzero   = 1'(carry_out >> 17);
    high    = !shifted[SUM_BITS-7] && shifted[SUM_BITS-8:17] != '0;
    low     = shifted[SUM_BITS-7] && (shifted[SUM_BITS-8:17] != '1 || !nonzero);
    if (high)
      return 18'sd131071;
    if (low)
      return -18'sd131071;
    return 18'(shifted);
  endfunction

  logic                r4_valid;
  logic                r4_final;
  logic                r4_first;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      r4_valid <= 1'b0;
    else
      r4_valid <= r3_valid && r3_acquisition;

  always_ff @(posedge clk_pool) begin
    r4_final <= r3_final;
    r4_first <= r3_first;
  end

  // The multiplier input registers hold the saturated sums as stage 3, and
  // its pipeline and output registers are stages 4 and 5. Tracking engines
  // read only r3_sum, and acquisition engines only these, so each keeps one
  // register level after R2.
  assign product_a[4] = saturate_18(r2_sum_i[SUM_BITS-1:6]);
  assign product_b[4] = saturate_18(r2_sum_i[SUM_BITS-1:6]);
  assign product_a[5] = saturate_18(r2_sum_q[SUM_BITS-1:6]);
  assign product_b[5] = saturate_18(r2_sum_q[SUM_BITS-1:6]);

  // R5 and R6: squares and their sum
  logic                r5_valid;
  logic                r5_final;
  logic                r5_first;
  logic                r6_valid;
  logic [3:0]          r6_lane;
  logic                r6_final;
  logic                r6_first;
  logic [34:0]         r6_power;
  logic [39:0]         energy_table [LANES];
  logic [39:0]         energy_next;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      r5_valid <= 1'b0;
      r6_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
      r6_valid <= r5_valid;
    end

  always_ff @(posedge clk_pool) begin
    r5_final    <= r4_final;
    r5_first    <= r4_first;
    r6_lane     <= r6_valid ? r6_lane + 4'd1 : 4'd0;
    r6_final    <= r5_final;
    r6_first    <= r5_first;
    r6_power    <= 35'(product_p[4]) + 35'(product_p[5]);
  end

  // Add the power to the lane energy in the distributed RAM, from zero on
  // the first dump
  carry_fold #(
      .WIDTH (40),
      .FORM  ("clear")
  ) energy_adder (
      .control (r6_first),
      .augend  (energy_table[r6_lane]),
      .addend  (40'(r6_power)),
      .load    ('0),
      .sum     (energy_next)
  );

  always_ff @(posedge clk_pool)
    if (r6_valid)
      energy_table[r6_lane] <= energy_next;

  // ---------------------------------------------------------------------------
  // Beats and pass result

  logic                energy_beat;
  logic                sum_beat;

  assign energy_beat = r6_valid && r6_final;
  assign sum_beat    = r3_valid && !r3_acquisition;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      beat_valid <= 1'b0;
    else
      beat_valid <= sum_beat || energy_beat;

  always_ff @(posedge clk_pool) begin
    beat.lane   <= energy_beat ? r6_lane : r3_lane;
    beat.last   <= energy_beat ? r6_lane == 4'd15 : r3_final && r3_lane == 4'd15;
    beat_final  <= energy_beat || r3_final;
    beat.sum_i  <= energy_beat ? '0 : 32'($signed(r3_sum_i));
    beat.sum_q  <= energy_beat ? '0 : 32'($signed(r3_sum_q));
    beat.energy <= energy_beat ? energy_next : '0;
  end

  // Keep the lowest lane on a tie
  logic                peak_valid;
  logic [39:0]         peak_energy;
  logic [3:0]          peak_lane;
  logic [43:0]         energy_total;
  logic                peak_greater;

  carry_compare #(
      .WIDTH (40)
  ) peak_compare (
      .left    (beat.energy),
      .right   (peak_energy),
      .greater (peak_greater)
  );

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      peak_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      peak_valid   <= energy_beat;
      result_valid <= peak_valid && beat.lane == 4'd15;
    end

  always_ff @(posedge clk_pool)
    if (peak_valid && (beat.lane == 4'd0 || peak_greater)) begin
      peak_energy <= beat.energy;
      peak_lane   <= beat.lane;
    end

  // Clear the total with the lane 0 energy beat, one cycle ahead of its
  // first addition, so that the clear uses the flip-flop reset. The previous
  // result is still held past the final dump, as the acquisition group needs.
  always_ff @(posedge clk_pool)
    if (energy_beat && r6_lane == 4'd0)
      energy_total <= '0;
    else if (peak_valid)
      energy_total <= energy_total + 44'(beat.energy);

  always_comb begin
    result_energy = peak_energy;
    result_lane   = peak_lane;
    result_sum    = energy_total;
  end

  // ---------------------------------------------------------------------------
  // Status

  // The readout window is the 18 cycles after a dump, which the busy flag
  // and the first two readout stages cover between them
  logic                window;

  assign window = read_busy || r1_valid || r2_valid;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      job_final <= 1'b0;
      overrun   <= 1'b0;
    end else begin
      job_final <= final_dump;
      if (s4_dump && window)
        overrun <= 1'b1;
    end

  // synthesis translate_off
  logic [LANES-1:0] code_at_take;
  logic [2:0]       take_age;

  always @(posedge clk_pool)
    if (rst_pool) begin
      take_age <= '0;
    end else if (take) begin
      code_at_take <= shadow_code;
      take_age     <= 3'd4;
    end else if (take_age != '0) begin
      take_age <= take_age - 3'd1;
      if (shadow_code != code_at_take)
        $error("engine: shadow code changed %0d cycles after a take at %0t", 5 - take_age, $time);
    end

  always @(posedge clk_pool)
    if (!rst_pool && s4_dump && window)
      $error("engine: dump at %0t while the previous dump is still read out", $time);
  // synthesis translate_on

endmodule
