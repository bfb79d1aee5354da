// ADC capture, sample index, PPS anchors and raw snapshots

module adc_capture #(
    // test pattern words, over-range bit on top, which the ADC must match
    parameter logic [12:0] PATTERN_I       = 13'h0A5A,
    parameter logic [12:0] PATTERN_Q       = 13'h15A5,
    parameter int          PATTERN_WAIT    = 256,
    parameter int          SETTLE_CYCLES   = 6,
    parameter int          SAMPLES_PER_TAP = 32,
    parameter int          HALF_EYE        = 78,
    parameter int          MIN_EYE         = 40
) (
    // ADC pins after the LVDS input buffers
    input  logic        adc_clk,
    input  logic        rst_adc,
    input  logic [11:0] adc_d,
    input  logic        adc_or,
    input  logic        pps_in,

    // sample stream
    output logic        sample_valid,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q,
    output logic [1:0]  over_range,
    output logic [47:0] sample_index,
    output logic        capture_running,

    // ctl side
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        tap_valid,
    output logic        tap_ready,
    input  logic [3:0]  tap_pair,
    input  logic [6:0]  tap_value,
    input  logic        deskew_valid,
    output logic        deskew_ready,
    input  logic [1:0]  deskew_command,
    output logic        result_valid,
    input  logic        result_ready,
    output logic [3:0]  result_pair,
    output logic [6:0]  result_low,
    output logic [6:0]  result_high,
    output logic [6:0]  result_tap,
    output logic        result_found,
    output logic        holding,
    input  logic        index_valid,
    output logic        index_ready,
    input  logic [47:0] index_value,
    input  logic        arm_valid,
    output logic        arm_ready,
    input  logic        arm_on_pps,
    output logic        snap_busy,
    output logic        anchor_valid,
    input  logic        anchor_ready,
    output logic [47:0] anchor_index,
    output logic        anchor_falling,
    output logic [3:0]  anchor_samples,
    output logic [6:0]  anchor_tap,
    output logic        anchor_tap_steady,
    output logic        anchor_overrun,

    // snapshot readout on clk_pool
    input  logic        clk_pool,
    input  logic        rst_pool,
    output logic        snap_done_valid,
    input  logic        snap_done_ready,
    output logic [47:0] snap_first_index,
    input  logic        snap_read_enable,
    input  logic [10:0] snap_read_address,
    output logic [31:0] snap_read_data,
    input  logic        snap_release_valid,
    output logic        snap_release_ready
);

  localparam int PAIRS = 14;
  localparam int DATA_PAIRS = 13;
  localparam int OR_PAIR = 12;
  localparam int PPS_PAIR = 13;
  localparam int LAST_TAP = 127;

  // Input delays and DDR registers
  // Pairs 0 to 11 carry data bits, pair 12 the over-range bit and pair 13 the
  // PPS input.
  logic [PAIRS-1:0] pins;
  logic [PAIRS-1:0] delayed;
  logic [PAIRS-1:0] rise_sample;
  logic [PAIRS-1:0] fall_sample;
  logic [PAIRS-1:0] delay_loadn;
  logic [PAIRS-1:0] delay_move;
  logic [PAIRS-1:0] delay_direction;

  assign pins = {pps_in, adc_or, adc_d};

  for (genvar pair = 0; pair < PAIRS; pair++) begin : lane
    DELAYF #(
        .DEL_MODE ("USER_DEFINED"),
        .DEL_VALUE(0)
    ) delay (
        .A        (pins[pair]),
        .LOADN    (delay_loadn[pair]),
        .MOVE     (delay_move[pair]),
        .DIRECTION(delay_direction[pair]),
        .Z        (delayed[pair]),
        /* verilator lint_off PINCONNECTEMPTY */
        .CFLAG    ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX1F ddr (
        .D   (delayed[pair]),
        .SCLK(adc_clk),
        .RST (1'b0),
        .Q0  (rise_sample[pair]),
        .Q1  (fall_sample[pair])
    );
  end

  // Receive tap settings from ctl
  // The port is reset only at configuration, so a word that adc_control has
  // sent and counted as the tap in use reaches its line across a ctl reset.
  logic       tap_pending;
  logic       tap_accept;
  logic [3:0] tap_pair_adc;
  logic [6:0] tap_value_adc;

  handshake_cdc #(
      .WIDTH(11)
  ) tap_crossing (
      .src_clk  (clk_ctl),
      .src_rst  (1'b0),
      .src_valid(tap_valid),
      .src_ready(tap_ready),
      .src_data ({tap_pair, tap_value}),
      .dst_clk  (adc_clk),
      .dst_rst  (1'b0),
      .dst_valid(tap_pending),
      .dst_ready(tap_accept),
      .dst_data ({tap_pair_adc, tap_value_adc})
  );

  // Step the selected delay line to its tap
  // A data line is stepped from the tap that it has to the written one, down
  // or up, without a reload, because its samples stay valid and a write
  // inside the eye must pass only taps inside it. The PPS line is reloaded
  // with LOADN low for two cycles and stepped up, and its anchors are marked
  // unsteady meanwhile. Each MOVE pulse is one cycle high and one cycle low.
  // The stepper and its port take no reset, so the taps survive an ADC clock
  // gap and a load that a reset interrupts runs on to its tap, with no write
  // needed again. A tap write waits while the deskew sweep owns the lines.
  typedef enum logic [2:0] {
    TAP_IDLE,
    TAP_LOAD,
    TAP_AIM,
    TAP_PLAN,
    TAP_STEP
  } tap_state_e;

  tap_state_e tap_state;
  logic [3:0] tap_target;
  logic [6:0] tap_goal;
  logic [6:0] tap_from;
  logic [7:0] tap_steps;
  logic       tap_down;
  logic       tap_load_wait;
  logic       tap_move_high;
  logic [6:0] line_tap [DATA_PAIRS];
  logic [DATA_PAIRS-1:0] move_before;

  initial begin
    tap_state     = TAP_IDLE;
    tap_target    = '0;
    tap_steps     = '0;
    tap_down      = 1'b0;
    tap_load_wait = 1'b0;
    tap_move_high = 1'b0;
    for (int pair = 0; pair < DATA_PAIRS; pair++)
      line_tap[pair] = '0;
    move_before = '0;
  end

  always_ff @(posedge adc_clk)
    case (tap_state)
      TAP_IDLE:
        if (tap_pending && tap_accept) begin
          tap_state     <= tap_pair_adc == 4'(PPS_PAIR) ? TAP_LOAD : TAP_AIM;
          tap_target    <= tap_pair_adc;
          tap_goal      <= tap_value_adc;
          tap_steps     <= {1'b0, tap_value_adc};
          tap_down      <= 1'b0;
          tap_load_wait <= 1'b1;
        end

      TAP_LOAD:
        if (tap_load_wait)
          tap_load_wait <= 1'b0;
        else
          tap_state <= TAP_STEP;

      // Read the line's tap, then count the steps to the goal
      TAP_AIM: begin
        tap_from  <= tap_target < 4'(DATA_PAIRS) ? line_tap[tap_target] : tap_goal;
        tap_state <= TAP_PLAN;
      end

      TAP_PLAN: begin
        tap_down  <= tap_goal < tap_from;
        tap_steps <= tap_goal < tap_from ? {1'b0, tap_from - tap_goal} : {1'b0, tap_goal - tap_from};
        tap_state <= TAP_STEP;
      end

      TAP_STEP:
        if (tap_move_high) begin
          tap_move_high <= 1'b0;
          tap_steps     <= tap_steps - 1'b1;
        end else if (tap_steps == 0) begin
          tap_state <= TAP_IDLE;
        end else begin
          tap_move_high <= 1'b1;
        end

      default:
        tap_state <= TAP_IDLE;
    endcase

  // Count the tap of each data line
  // The count follows the LOADN, MOVE and DIRECTION that the line receives,
  // from the stepper and the sweep alike. It moves on each rising edge of
  // MOVE and stops at the ends of the range, as the line does.
  logic [DATA_PAIRS-1:0] line_step;

  always_comb
    for (int pair = 0; pair < DATA_PAIRS; pair++)
      line_step[pair] = delay_move[pair] && !move_before[pair]
                     && line_tap[pair] != (delay_direction[pair] ? 7'd0 : 7'(LAST_TAP));

  always_ff @(posedge adc_clk) begin
    move_before <= delay_move[DATA_PAIRS-1:0];
    for (int pair = 0; pair < DATA_PAIRS; pair++)
      if (!delay_loadn[pair])
        line_tap[pair] <= '0;
      else if (line_step[pair])
        line_tap[pair] <= line_tap[pair] + {{6{delay_direction[pair]}}, 1'b1};
  end

  // Track the tap of the PPS delay line
  // A load of the PPS pair reloads the line at tap 0 and steps it up, so the
  // line is steady again only after the last step, and only once every
  // sample that judges an edge has passed it. Like the stepper, these
  // registers take no reset.
  logic [6:0] pps_tap_in_use;
  logic       pps_tap_loading;
  logic [2:0] pps_tap_settled;

  initial begin
    pps_tap_in_use  = '0;
    pps_tap_loading = 1'b0;
    pps_tap_settled = 3'd7;
  end

  always_ff @(posedge adc_clk) begin
    if (tap_pending && tap_accept && tap_pair_adc == 4'(PPS_PAIR)) begin
      pps_tap_in_use  <= tap_value_adc;
      pps_tap_loading <= 1'b1;
    end else if (tap_state == TAP_STEP && !tap_move_high && tap_steps == 0 && tap_target == 4'(PPS_PAIR)) begin
      pps_tap_loading <= 1'b0;
    end

    if (pps_tap_loading)
      pps_tap_settled <= '0;
    else if (pps_tap_settled != 3'd7)
      pps_tap_settled <= pps_tap_settled + 1'b1;
  end

  // Receive the index of the next sample from ctl
  logic        index_pending;
  logic [47:0] index_load;

  handshake_cdc #(
      .WIDTH(48)
  ) index_crossing (
      .src_clk  (clk_ctl),
      .src_rst  (rst_ctl),
      .src_valid(index_valid),
      .src_ready(index_ready),
      .src_data (index_value),
      .dst_clk  (adc_clk),
      .dst_rst  (rst_adc),
      .dst_valid(index_pending),
      .dst_ready(1'b1),
      .dst_data (index_load)
  );

  // Register the DDR outputs once in the fabric
  logic [11:0] raw_i;
  logic [11:0] raw_q;
  logic [1:0]  raw_or;
  logic [1:0]  pps_now;
  logic [1:0]  pps_before;

  always_ff @(posedge adc_clk) begin
    raw_i      <= rise_sample[11:0];
    raw_q      <= fall_sample[11:0];
    raw_or     <= {rise_sample[OR_PAIR], fall_sample[OR_PAIR]};
    pps_now    <= {rise_sample[PPS_PAIR], fall_sample[PPS_PAIR]};
    pps_before <= pps_now;
  end

  // Deskew hold, set by the trainer below
  logic hold;

  // Number the samples
  // A word on the pins at rising edge n of adc_clk leaves this register after
  // edge n + 3: one edge in the IDDRX1F, one to its outputs and two in the
  // fabric. The PPS samples take the same path, so an anchor names the sample
  // taken at the same clock edge.
  logic        running;

  assign capture_running = running;
  logic [47:0] next_index;

  // Hold the samples after a reset until no data load runs or waits
  // A data line that is still being stepped samples off its eye. A PPS load
  // does not keep the hold, and the hold ends at an index of 64 mod 128, as
  // the training hold does.
  logic resume_hold;
  logic data_load_open;

  initial resume_hold = 1'b0;

  assign data_load_open = (tap_state != TAP_IDLE && tap_target != 4'(PPS_PAIR))
                       || (tap_pending && tap_pair_adc != 4'(PPS_PAIR));

  always_ff @(posedge adc_clk)
    if (rst_adc)
      resume_hold <= data_load_open;
    else if (resume_hold && !data_load_open && (!running || next_index[6:0] == 7'h3F))
      resume_hold <= 1'b0;

  // Keep the over-range flags low between valid samples, because the test
  // pattern held during a training carries a flag bit.
  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      running      <= 1'b0;
      sample_valid <= 1'b0;
      over_range   <= '0;
    end else begin
      if (index_pending)
        running <= 1'b1;
      sample_valid <= running && !index_pending && !hold && !resume_hold;
      over_range   <= running && !index_pending && !hold && !resume_hold ? raw_or : 2'b00;
    end

  // Load the index and the samples without a reset, because sample_valid
  // qualifies them and running stays low until an index has been loaded.
  always_ff @(posedge adc_clk) begin
    if (index_pending)
      next_index <= index_load;
    else if (running)
      next_index <= next_index + 1'b1;
    sample_index <= next_index;
    sample_i     <= raw_i;
    sample_q     <= raw_q;
  end

  // Deskew commands from ctl
  localparam logic [1:0] COMMAND_HOLD   = 2'd1;
  localparam logic [1:0] COMMAND_SWEEP  = 2'd2;
  localparam logic [1:0] COMMAND_RESUME = 2'd3;

  logic       deskew_pending;
  logic [1:0] deskew_command_adc;

  handshake_cdc #(
      .WIDTH(2)
  ) deskew_crossing (
      .src_clk  (clk_ctl),
      .src_rst  (rst_ctl),
      .src_valid(deskew_valid),
      .src_ready(deskew_ready),
      .src_data (deskew_command),
      .dst_clk  (adc_clk),
      .dst_rst  (rst_adc),
      .dst_valid(deskew_pending),
      .dst_ready(1'b1),
      .dst_data (deskew_command_adc)
  );

  // Deskew sweep
  // Every data pair is stepped through all 128 taps together. At each tap
  // the rising and falling samples of SAMPLES_PER_TAP cycles are compared
  // with the test pattern, and the longest run of clean taps of each pair is
  // kept. The pairs are then reported one by one and every pair with an eye
  // is reloaded and stepped to its centre.
  typedef enum logic [3:0] {
    TRAIN_IDLE,
    TRAIN_HOLD,
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_CHECK,
    TRAIN_RECORD,
    TRAIN_MOVE,
    TRAIN_REPORT,
    TRAIN_SET_LOAD,
    TRAIN_SET_STEP,
    TRAIN_RELEASE
  } train_state_e;

  train_state_e             train_state;
  logic                     hold_wanted;
  logic [8:0]               train_wait;
  logic [5:0]               sample_count;
  logic [7:0]               sweep_tap;
  logic                     train_move_high;
  logic                     train_load_wait;
  logic [3:0]               report_pair;
  logic                     result_send;
  logic                     result_accept;
  logic [DATA_PAIRS-1:0]    pattern_error;
  logic [6:0]               centre [DATA_PAIRS];
  logic [DATA_PAIRS-1:0]    eye_found;
  logic [DATA_PAIRS-1:0]    mismatch;

  assign tap_accept = tap_state == TAP_IDLE
                   && (train_state == TRAIN_IDLE || train_state == TRAIN_HOLD || train_state == TRAIN_RELEASE);

  assign mismatch = ({raw_or[1], raw_i} ^ PATTERN_I) | ({raw_or[0], raw_q} ^ PATTERN_Q);

  // Pick the centre of the reported pair's run
  // A run that reaches an end of the range shows only one edge, so the
  // centre is put HALF_EYE taps from the edge that it does show.
  logic [6:0] report_low;
  logic [7:0] report_length;
  logic [6:0] report_high;
  logic [7:0] report_sum;
  logic [6:0] report_centre;
  logic       report_found;
  logic [25:0] report_word;

  // Track each pair's runs one pair per cycle
  // The runs live in distributed RAM, so the record step of a tap walks the
  // pairs during the move, settle and check of the next tap. The errors and
  // the tap are copied at the record step, because the check clears them.
  typedef struct packed {
    logic       in_run;
    logic [6:0] run_start;
    logic [6:0] best_low;
    logic [7:0] best_length;
  } pair_run_t;

  pair_run_t             pair_runs [16];
  pair_run_t             run_read;
  pair_run_t             run_next;
  logic                  pass_busy;
  logic                  pass_start;
  logic [3:0]            pass_pair;
  logic [7:0]            pass_tap;
  logic [DATA_PAIRS-1:0] pass_error;
  logic                  pass_pair_error;
  logic [7:0]            pass_length;

  assign pass_start = train_state == TRAIN_RECORD && !pass_busy;
  assign run_read   = pair_runs[pass_busy ? pass_pair : report_pair];

  // Start from no run at tap 0, in place of clearing the RAM
  always_comb begin
    pass_pair_error = pass_error[pass_pair];
    run_next        = run_read;
    if (pass_tap == '0) begin
      run_next.in_run      = 1'b0;
      run_next.best_low    = '0;
      run_next.best_length = '0;
    end
    pass_length = pass_tap - {1'b0, run_next.run_start};

    if (!pass_pair_error && !pass_tap[7] && !run_next.in_run) begin
      run_next.in_run    = 1'b1;
      run_next.run_start = pass_tap[6:0];
    end else if ((pass_pair_error || pass_tap[7]) && run_next.in_run) begin
      run_next.in_run = 1'b0;
      if (pass_length > run_next.best_length) begin
        run_next.best_low    = run_next.run_start;
        run_next.best_length = pass_length;
      end
    end
  end

  always_ff @(posedge adc_clk)
    if (pass_busy)
      pair_runs[pass_pair] <= run_next;

  always_ff @(posedge adc_clk)
    if (rst_adc || deskew_pending) begin
      pass_busy <= 1'b0;
    end else if (pass_start) begin
      pass_busy  <= 1'b1;
      pass_pair  <= '0;
      pass_tap   <= sweep_tap;
      pass_error <= pattern_error;
    end else if (pass_busy) begin
      pass_pair <= pass_pair + 1'b1;
      if (pass_pair == 4'(DATA_PAIRS - 1))
        pass_busy <= 1'b0;
    end

  assign report_low    = run_read.best_low;
  assign report_length = run_read.best_length;
  assign report_high   = 7'(report_low + report_length - 8'd1);
  assign report_sum    = {1'b0, report_low} + {1'b0, report_high};
  assign report_found  = report_length >= 8'(MIN_EYE);

  always_comb
    if (report_low == 7'd0 && report_high != 7'(LAST_TAP))
      report_centre = report_high > 7'(HALF_EYE) ? 7'(report_high - 7'(HALF_EYE)) : 7'd0;
    else if (report_low != 7'd0 && report_high == 7'(LAST_TAP))
      report_centre = report_low < 7'(LAST_TAP - HALF_EYE) ? 7'(report_low + 7'(HALF_EYE)) : 7'(LAST_TAP);
    else
      report_centre = 7'(report_sum >> 1);

  // Read the pair's run while the crossing takes the word
  // The RAM is read at report_pair for as long as result_send is high, so the
  // word is steady without a register of its own.
  assign report_word = {report_found, report_centre, report_found ? report_high : 7'd0,
                        report_found ? report_low : 7'd0, report_pair};

  // Keep the hold across an adc reset
  // The ADC may still send its pattern after a reset that cuts a training
  // short, so the samples stay held until a new training resumes them.
  initial begin
    hold_wanted = 1'b0;
    hold        = 1'b0;
  end

  assign holding = hold;

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      train_state     <= hold_wanted ? TRAIN_HOLD : TRAIN_IDLE;
      train_move_high <= 1'b0;
      result_send     <= 1'b0;
    end else begin
      case (train_state)
        TRAIN_IDLE, TRAIN_HOLD: ;

        // Return every data pair to tap 0
        TRAIN_LOAD: begin
          train_load_wait <= 1'b0;
          if (!train_load_wait) begin
            sweep_tap   <= '0;
            train_state <= TRAIN_SETTLE;
          end
        end

        // Let the new delay reach the fabric registers
        TRAIN_SETTLE: begin
          train_wait    <= train_wait - 1'b1;
          sample_count  <= '0;
          pattern_error <= '0;
          if (train_wait == '0)
            train_state <= TRAIN_CHECK;
        end

        // Compare the samples of this tap with the pattern
        TRAIN_CHECK: begin
          sample_count  <= sample_count + 1'b1;
          pattern_error <= pattern_error | mismatch;
          if (sample_count == 6'(SAMPLES_PER_TAP - 1))
            train_state <= TRAIN_RECORD;
        end

        // Hand the tap's errors to the pair pass
        // Tap 128 stands for the end of the range, where every run closes. It
        // follows tap 127 at once, so it waits for that tap's pass.
        TRAIN_RECORD:
          if (pass_start) begin
            if (sweep_tap[7]) begin
              report_pair <= '0;
              train_state <= TRAIN_REPORT;
            end else if (sweep_tap == 8'(LAST_TAP)) begin
              sweep_tap <= sweep_tap + 1'b1;
            end else begin
              train_state <= TRAIN_MOVE;
            end
          end

        // Step every data pair up by one tap
        TRAIN_MOVE:
          if (!train_move_high) begin
            train_move_high <= 1'b1;
          end else begin
            train_move_high <= 1'b0;
            sweep_tap       <= sweep_tap + 1'b1;
            train_wait      <= 9'(SETTLE_CYCLES - 1);
            train_state     <= TRAIN_SETTLE;
          end

        // Send each pair's run and centre to ctl
        TRAIN_REPORT:
          if (!result_send && !pass_busy) begin
            result_send            <= 1'b1;
            centre[report_pair]    <= report_centre;
            eye_found[report_pair] <= report_found;
          end else if (result_send && result_accept) begin
            result_send <= 1'b0;
            report_pair <= report_pair + 1'b1;
            if (report_pair == 4'(DATA_PAIRS - 1)) begin
              train_load_wait <= 1'b1;
              train_state     <= TRAIN_SET_LOAD;
            end
          end

        // Reload the pairs with an eye and step them to their centres
        TRAIN_SET_LOAD: begin
          train_load_wait <= 1'b0;
          sweep_tap       <= '0;
          if (!train_load_wait)
            train_state <= TRAIN_SET_STEP;
        end

        TRAIN_SET_STEP:
          if (!train_move_high) begin
            train_move_high <= 1'b1;
          end else begin
            train_move_high <= 1'b0;
            sweep_tap       <= sweep_tap + 1'b1;
            if (sweep_tap == 8'(LAST_TAP - 1))
              train_state <= TRAIN_HOLD;
          end

        // Wait for the ADC to leave its test pattern and for any tap write
        TRAIN_RELEASE: begin
          if (train_wait != '0)
            train_wait <= train_wait - 1'b1;
          else if (tap_state == TAP_IDLE && !tap_pending) begin
            hold_wanted <= 1'b0;
            train_state <= TRAIN_IDLE;
          end
        end

        default:
          train_state <= TRAIN_IDLE;
      endcase

      // Take a command in any state, so that a new hold restarts a training
      // cut short by a ctl reset.
      if (deskew_pending) begin
        result_send     <= 1'b0;
        train_move_high <= 1'b0;
        case (deskew_command_adc)
          COMMAND_HOLD: begin
            hold_wanted <= 1'b1;
            train_state <= TRAIN_HOLD;
          end
          COMMAND_SWEEP: begin
            hold_wanted     <= 1'b1;
            train_load_wait <= 1'b1;
            train_wait      <= 9'(PATTERN_WAIT - 1);
            train_state     <= TRAIN_LOAD;
          end
          COMMAND_RESUME: begin
            train_wait  <= 9'(PATTERN_WAIT - 1);
            train_state <= TRAIN_RELEASE;
          end
          default: ;
        endcase
      end
    end

  // Hold the sample stream on frame pair boundaries
  // The last sample before a hold ends an odd frame and the first after it
  // starts one, so that ring_pack is never left with an unpaired frame.
  always_ff @(posedge adc_clk)
    if (!hold && hold_wanted && (rst_adc || !running || next_index[6:0] == 7'h7F))
      hold <= 1'b1;
    else if (hold && !hold_wanted && !rst_adc && (!running || next_index[6:0] == 7'h3F))
      hold <= 1'b0;

  handshake_cdc #(
      .WIDTH(26)
  ) result_crossing (
      .src_clk  (adc_clk),
      .src_rst  (rst_adc),
      .src_valid(result_send),
      .src_ready(result_accept),
      .src_data (report_word),
      .dst_clk  (clk_ctl),
      .dst_rst  (rst_ctl),
      .dst_valid(result_valid),
      .dst_ready(result_ready),
      .dst_data ({result_found, result_tap, result_high, result_low, result_pair})
  );

  // Drive the delay lines from the tap writes and the sweep
  initial begin
    delay_loadn     = '1;
    delay_move      = '0;
    delay_direction = '0;
  end

  always_ff @(posedge adc_clk)
    for (int pair = 0; pair < PAIRS; pair++) begin
      delay_loadn[pair]     <= !(tap_state == TAP_LOAD && tap_target == 4'(pair));
      delay_move[pair]      <= tap_move_high && tap_target == 4'(pair);
      delay_direction[pair] <= tap_down && tap_state == TAP_STEP && tap_target == 4'(pair);
      if (pair < DATA_PAIRS) begin
        if (train_state == TRAIN_LOAD || (train_state == TRAIN_SET_LOAD && eye_found[pair]))
          delay_loadn[pair] <= 1'b0;
        if ((train_state == TRAIN_MOVE && train_move_high)
            || (train_state == TRAIN_SET_STEP && train_move_high && eye_found[pair]
                && sweep_tap < {1'b0, centre[pair]}))
          delay_move[pair] <= 1'b1;
      end
    end

  // Find PPS rising edges
  // The edge is placed at this cycle when the falling-edge sample before it
  // was low and either sample of this cycle is high. anchor_falling says that
  // only the falling-edge sample saw it.
  logic        pps_edge;
  logic        pps_edge_falling;
  logic [47:0] edge_index;
  logic [3:0]  edge_samples;

  assign pps_edge         = !pps_before[0] && pps_now != 2'b00;
  assign pps_edge_falling = pps_now == 2'b01;

  logic        anchor_send;
  logic        anchor_accept;
  logic        anchor_missed;
  logic        edge_seen;
  logic        edge_falling;
  logic [47:0] anchor_index_held;
  logic        anchor_falling_held;
  logic [3:0]  anchor_samples_held;
  logic [6:0]  anchor_tap_held;
  logic        anchor_steady_held;
  logic        anchor_missed_held;
  logic [6:0]  edge_tap;
  logic        edge_steady;

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      edge_seen     <= 1'b0;
      anchor_send   <= 1'b0;
      anchor_missed <= 1'b0;
    end else begin
      edge_seen <= running && !index_pending && pps_edge;
      if (running && !index_pending && pps_edge) begin
        edge_index   <= next_index;
        edge_falling <= pps_edge_falling;
        edge_samples <= {pps_before, pps_now};
        edge_tap     <= pps_tap_in_use;
        edge_steady  <= !pps_tap_loading && pps_tap_settled == 3'd7;
      end

      if (anchor_send && anchor_accept)
        anchor_send <= 1'b0;

      // Drop a new anchor while ctl still holds the one before, and say so
      if (edge_seen) begin
        if (anchor_send && !anchor_accept) begin
          anchor_missed <= 1'b1;
        end else begin
          anchor_send         <= 1'b1;
          anchor_index_held   <= edge_index;
          anchor_falling_held <= edge_falling;
          anchor_samples_held <= edge_samples;
          anchor_tap_held     <= edge_tap;
          anchor_steady_held  <= edge_steady;
          anchor_missed_held  <= anchor_missed;
          anchor_missed       <= 1'b0;
        end
      end
    end

  handshake_cdc #(
      .WIDTH(62)
  ) anchor_crossing (
      .src_clk  (adc_clk),
      .src_rst  (rst_adc),
      .src_valid(anchor_send),
      .src_ready(anchor_accept),
      .src_data ({anchor_missed_held, anchor_steady_held, anchor_tap_held, anchor_samples_held, anchor_falling_held,
                  anchor_index_held}),
      .dst_clk  (clk_ctl),
      .dst_rst  (rst_ctl),
      .dst_valid(anchor_valid),
      .dst_ready(anchor_ready),
      .dst_data ({anchor_overrun, anchor_tap_steady, anchor_tap, anchor_samples, anchor_falling, anchor_index})
  );

  // Snapshot commands
  logic arm_pending;
  logic arm_accept;
  logic arm_pps_adc;

  handshake_cdc #(
      .WIDTH(1)
  ) arm_crossing (
      .src_clk  (clk_ctl),
      .src_rst  (rst_ctl),
      .src_valid(arm_valid),
      .src_ready(arm_ready),
      .src_data (arm_on_pps),
      .dst_clk  (adc_clk),
      .dst_rst  (rst_adc),
      .dst_valid(arm_pending),
      .dst_ready(arm_accept),
      .dst_data (arm_pps_adc)
  );

  logic release_pending;
  logic done_send;
  logic done_accept;

  handshake_cdc #(
      .WIDTH(1)
  ) release_crossing (
      .src_clk  (clk_pool),
      .src_rst  (rst_pool),
      .src_valid(snap_release_valid),
      .src_ready(snap_release_ready),
      .src_data (1'b1),
      .dst_clk  (adc_clk),
      .dst_rst  (rst_adc),
      .dst_valid(release_pending),
      .dst_ready(1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .dst_data ()
      /* verilator lint_on PINCONNECTEMPTY */
  );

  // See pool resets in adc_clk
  // The done crossing is reset at once with rst_pool and released well after
  // this synchronizer clears, so a done offered again here cannot be lost.
  logic pool_in_reset;

  sync_bit pool_reset_sync (
      .clk(adc_clk),
      .d  (rst_pool),
      .q  (pool_in_reset)
  );

  // Fill the snapshot buffer
  // A snapshot armed for PPS starts with the anchor sample, which leaves the
  // output register together with edge_seen. The buffer is written again only
  // after the pool side has released it, and a pool reset offers a held
  // snapshot again, so the packetizer restarts it from part 0.
  typedef enum logic [2:0] {
    SNAP_IDLE,
    SNAP_ARMED,
    SNAP_WRITE,
    SNAP_DONE,
    SNAP_HELD
  } snap_state_e;

  snap_state_e snap_state;
  logic        snap_wait_pps;
  logic [10:0] snap_address;
  logic [47:0] snap_first;
  logic        snap_start;
  logic        snap_write;

  assign arm_accept = snap_state == SNAP_IDLE;
  assign snap_start = snap_state == SNAP_ARMED && sample_valid && (edge_seen || !snap_wait_pps);
  assign snap_write = snap_start || (snap_state == SNAP_WRITE && sample_valid);

  always_ff @(posedge adc_clk)
    if (rst_adc) begin
      snap_state    <= SNAP_IDLE;
      snap_wait_pps <= 1'b0;
      snap_address  <= '0;
      done_send     <= 1'b0;
    end else begin
      case (snap_state)
        SNAP_IDLE:
          if (arm_pending) begin
            snap_state    <= SNAP_ARMED;
            snap_wait_pps <= arm_pps_adc;
          end

        SNAP_ARMED:
          if (snap_start) begin
            snap_state   <= SNAP_WRITE;
            snap_address <= 11'd1;
            snap_first   <= sample_index;
          end

        // Start again if an index load breaks the run
        SNAP_WRITE:
          if (!sample_valid) begin
            snap_state <= SNAP_ARMED;
          end else if (snap_address == 11'd2047) begin
            snap_state <= SNAP_DONE;
            done_send  <= 1'b1;
          end else begin
            snap_address <= snap_address + 1'b1;
          end

        SNAP_DONE:
          if (done_accept) begin
            snap_state <= SNAP_HELD;
            done_send  <= 1'b0;
          end

        SNAP_HELD:
          if (release_pending) begin
            snap_state <= SNAP_IDLE;
          end else if (pool_in_reset) begin
            snap_state <= SNAP_DONE;
            done_send  <= 1'b1;
          end

        default:
          snap_state <= SNAP_IDLE;
      endcase
    end

  // Register the busy state for its synchronizer in clk_ctl
  always_ff @(posedge adc_clk)
    snap_busy <= snap_state != SNAP_IDLE && !rst_adc;

  initial snap_busy = 1'b0;

  logic [25:0] snap_read_word;

  simple_dual_port_ram #(
      .WIDTH     (26),
      .DEPTH_LOG2(11)
  ) snapshot (
      .wr_clk (adc_clk),
      .wr_en  (snap_write),
      .wr_addr(snap_start ? 11'd0 : snap_address),
      .wr_data({over_range, sample_i, sample_q}),
      .rd_clk (clk_pool),
      .rd_en  (snap_read_enable),
      .rd_addr(snap_read_address),
      .rd_data(snap_read_word)
  );

  assign snap_read_data = {6'd0, snap_read_word};

  // Tell the pool side that the buffer is full
  handshake_cdc #(
      .WIDTH(48)
  ) done_crossing (
      .src_clk  (adc_clk),
      .src_rst  (rst_adc),
      .src_valid(done_send),
      .src_ready(done_accept),
      .src_data (snap_first),
      .dst_clk  (clk_pool),
      .dst_rst  (rst_pool),
      .dst_valid(snap_done_valid),
      .dst_ready(snap_done_ready),
      .dst_data (snap_first_index)
  );

endmodule
