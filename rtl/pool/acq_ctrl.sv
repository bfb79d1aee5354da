// Acquisition controller

module acq_ctrl
  import corridor_pkg::*;
#(
    parameter  int STAGING_LATENCY = 3,
    localparam int ACQ_ENGINES     = ACQ_GROUPS * ENGINES_PER_GROUP
) (
    input  logic                                      clk_pool,
    input  logic                                      rst_pool,

    input  logic                                      command_valid,
    output logic                                      command_ready,
    input  acq_command_t                              command,

    output logic                                      result_valid,
    input  logic                                      result_ready,
    output acq_result_t                               result,

    output logic          [ACQ_GROUPS-1:0]            ring_valid,
    input  logic          [ACQ_GROUPS-1:0]            ring_ready,
    output ring_request_t [ACQ_GROUPS-1:0]            ring_request,
    input  logic          [ACQ_GROUPS-1:0]            ring_done_valid,
    input  ring_done_t    [ACQ_GROUPS-1:0]            ring_done,

    output logic          [ACQ_GROUPS-1:0][13:0]      buffer_address,
    output logic          [ACQ_GROUPS-1:0]            stream_valid,
    output logic          [ACQ_GROUPS-1:0]            stream_start,

    output logic          [ACQ_ENGINES-1:0]           job_valid,
    input  logic          [ACQ_ENGINES-1:0]           job_ready,
    output engine_job_t                               job [ACQ_ENGINES],
    input  logic          [ACQ_ENGINES-1:0]           job_armed,
    input  logic          [ACQ_ENGINES-1:0]           job_final,
    input  logic          [ACQ_ENGINES-1:0]           engine_result_valid,
    input  logic          [ACQ_ENGINES-1:0][39:0]     engine_result_energy,
    input  logic          [ACQ_ENGINES-1:0][3:0]      engine_result_lane,
    input  logic          [ACQ_ENGINES-1:0][43:0]     engine_result_sum
);

  // synthesis translate_off
  // Arm the simulation checks at the first reset, because the registers
  // they watch hold no defined state before it
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk_pool)
    if (rst_pool)
      checks_on <= 1'b1;
  // synthesis translate_on

  localparam int EPG = ENGINES_PER_GROUP;

  localparam logic [13:0] LAST_ADDRESS = 14'd16381;

  // fw(b) = floor((b 2^32 + 3125) / 6250) is stepped from bin -128 with its
  // remainder, since 2^32 = 687,194 x 6,250 + 4,796.
  localparam logic [31:0] WORD_FIRST = 32'd4207006366;
  localparam logic [12:0] REST_FIRST = 13'd1737;
  localparam logic [31:0] WORD_STEP  = 32'd687194;
  localparam logic [12:0] REST_STEP  = 13'd4796;
  localparam logic [12:0] REST_WRAP  = 13'd6250;

  logic        [ACQ_GROUPS-1:0] group_command_valid;
  logic        [ACQ_GROUPS-1:0] group_command_ready;
  logic        [ACQ_GROUPS-1:0] group_result_valid;
  logic        [ACQ_GROUPS-1:0] group_result_ready;
  acq_result_t [ACQ_GROUPS-1:0] group_result;

  logic              [ACQ_GROUPS-1:0]       planner_request;
  logic              [ACQ_GROUPS-1:0]       planner_hold;
  logic              [ACQ_GROUPS-1:0][10:0] planner_distance;
  logic signed       [7:0]                  planner_bin [ACQ_GROUPS];
  logic              [ACQ_GROUPS-1:0][31:0] planner_code_rate;
  logic              [ACQ_GROUPS-1:0][31:0] planner_offset;
  logic              [ACQ_GROUPS-1:0]       planner_odd;
  logic              [ACQ_GROUPS-1:0]       planner_done;
  logic              [31:0]                 planner_step;
  logic              [31:0]                 planner_code_phase;
  logic              [31:0]                 planner_carrier_phase;
  logic              [13:0]                 planner_address;
  logic                                     planner_skip;

  // Load the command from the port straight into the lowest idle group. The
  // port's valid is registered first, and ready is a flip-flop that answers
  // the cycle after the load, so the sender still holds the word when the
  // group takes it. Ready stays low in reset and in the first cycle after it.
  logic command_seen;
  logic command_taken;

  assign command_taken = |group_command_valid;

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      command_seen  <= 1'b0;
      command_ready <= 1'b0;
    end else begin
      command_seen  <= command_valid && !command_ready && !command_taken;
      command_ready <= command_taken;
    end

  always_comb begin
    group_command_valid = '0;
    for (int g = ACQ_GROUPS - 1; g >= 0; g--)
      if (group_command_ready[g]) begin
        group_command_valid    = '0;
        group_command_valid[g] = command_seen;
      end
  end

  // synthesis translate_off
  // Check that the sender holds its word until the pool takes it
  logic         command_waiting;
  acq_command_t command_offered;

  always @(posedge clk_pool) begin
    command_waiting <= checks_on && !rst_pool && command_valid && !command_ready;
    command_offered <= command;
    if (checks_on && !rst_pool && command_waiting && command_valid && command != command_offered)
      $error("acq_ctrl: command changed while it waited at %0t", $time);
  end
  // synthesis translate_on

  // Return results lowest group first through an output register. The group
  // is picked a cycle ahead, and the pick pauses for a cycle after each
  // result it takes, while the group that gave it leaves its result state.
  logic                          pick_valid;
  logic [$clog2(ACQ_GROUPS)-1:0] pick_group;
  logic                          take_result;

  assign take_result = pick_valid && (!result_valid || result_ready);

  always_comb
    for (int g = 0; g < ACQ_GROUPS; g++)
      group_result_ready[g] = take_result && pick_group == g[$clog2(ACQ_GROUPS)-1:0];

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      pick_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      pick_valid <= |group_result_valid && !take_result;
      if (take_result)
        result_valid <= 1'b1;
      else if (result_ready)
        result_valid <= 1'b0;
    end

  always_ff @(posedge clk_pool) begin
    for (int g = ACQ_GROUPS - 1; g >= 0; g--)
      if (group_result_valid[g])
        pick_group <= $clog2(ACQ_GROUPS)'(g);
    if (take_result)
      result <= group_result[pick_group];
  end

  for (genvar g = 0; g < ACQ_GROUPS; g++) begin : g_group
    engine_job_t group_job [EPG];

    acq_group #(
        .GROUP           (2'(g)),
        .STAGING_LATENCY (STAGING_LATENCY)
    ) group (
        .clk_pool             (clk_pool),
        .rst_pool             (rst_pool),
        .command_valid        (group_command_valid[g]),
        .command_ready        (group_command_ready[g]),
        .command              (command),
        .result_valid         (group_result_valid[g]),
        .result_ready         (group_result_ready[g]),
        .result               (group_result[g]),
        .ring_valid           (ring_valid[g]),
        .ring_ready           (ring_ready[g]),
        .ring_request         (ring_request[g]),
        .ring_done_valid      (ring_done_valid[g]),
        .ring_done            (ring_done[g]),
        .buffer_address       (buffer_address[g]),
        .stream_valid         (stream_valid[g]),
        .stream_start         (stream_start[g]),
        .job_valid            (job_valid[EPG*g +: EPG]),
        .job_ready            (job_ready[EPG*g +: EPG]),
        .job                  (group_job),
        .job_armed            (job_armed[EPG*g +: EPG]),
        .job_final            (job_final[EPG*g +: EPG]),
        .engine_result_valid  (engine_result_valid[EPG*g +: EPG]),
        .engine_result_energy (engine_result_energy[EPG*g +: EPG]),
        .engine_result_lane   (engine_result_lane[EPG*g +: EPG]),
        .engine_result_sum    (engine_result_sum[EPG*g +: EPG]),
        .planner_request      (planner_request[g]),
        .planner_hold         (planner_hold[g]),
        .planner_distance     (planner_distance[g]),
        .planner_bin          (planner_bin[g]),
        .planner_code_rate    (planner_code_rate[g]),
        .planner_offset       (planner_offset[g]),
        .planner_odd          (planner_odd[g]),
        .planner_done         (planner_done[g]),
        .planner_step         (planner_step),
        .planner_code_phase   (planner_code_phase),
        .planner_carrier_phase(planner_carrier_phase),
        .planner_address      (planner_address),
        .planner_skip         (planner_skip)
    );

    for (genvar e = 0; e < EPG; e++) begin : g_job
      assign job[EPG*g + e] = group_job[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Pass planner, shared by the groups

  // A group asks for the entry state of its next pass while the one before
  // streams, so one planner of about 240 cycles per pass serves all four.
  // The planner then holds its outputs until the group has loaded them into
  // its engines, so the groups keep no copy.
  typedef enum logic [2:0] {
    PLANNER_IDLE,
    PLANNER_START,
    PLANNER_BIN,
    PLANNER_DIVIDE,
    PLANNER_MULTIPLY,
    PLANNER_HOLD
  } planner_state_e;

  planner_state_e    planner_state;
  logic [1:0]        granted;
  logic [7:0]        bin_steps;
  logic              bin_more;
  logic [31:0]       code_rate;
  logic [31:0]       offset;
  logic              odd;
  logic [31:0]       bin_word;
  logic [12:0]       bin_rest;
  logic [13:0]       rest_less;
  logic [31:0]       remainder;
  logic [32:0]       remainder_less;
  logic [14:0]       quotient;
  logic [14:0]       first_address;
  logic [13:0]       multiplier;
  logic [31:0]       multiplicand;
  logic [3:0]        count;
  logic [1:0]        request_first;

  always_comb begin
    request_first = '0;
    for (int g = ACQ_GROUPS - 1; g >= 0; g--)
      if (planner_request[g])
        request_first = 2'(g);
  end

  // The dividend K 2^32 - 1 has 32 low bits of ones, so q = (K 2^32 - 1) / fc
  // gives n = q + 1 = ceil(K 2^32 / fc) and psi = fc - 1 - r = fc + ~r. Its
  // top 29 bits enter as one step, and quotient[14] marks n above 2^14.
  assign rest_less      = {1'b0, bin_rest} - {1'b0, REST_WRAP - REST_STEP};
  assign remainder_less = {remainder, 1'b1} - {1'b0, code_rate};
  assign first_address  = {1'b0, quotient[13:0]} + {13'd0, odd, !odd};

  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      planner_state <= PLANNER_IDLE;
      planner_done  <= '0;
    end else begin
      planner_done <= '0;
      case (planner_state)
        PLANNER_IDLE:
          if (|planner_request)
            planner_state <= PLANNER_START;

        PLANNER_START:
          planner_state <= PLANNER_BIN;

        PLANNER_BIN:
          if (!bin_more)
            planner_state <= PLANNER_DIVIDE;

        PLANNER_DIVIDE:
          if (count == 4'd14)
            planner_state <= PLANNER_MULTIPLY;

        PLANNER_MULTIPLY:
          if (count == 4'd14) begin
            planner_done[granted] <= 1'b1;
            planner_state         <= PLANNER_HOLD;
          end

        default:
          if (!planner_hold[granted])
            planner_state <= PLANNER_IDLE;
      endcase
    end

  // Planner datapath, without reset
  always_ff @(posedge clk_pool)
    case (planner_state)
      PLANNER_IDLE: begin
        granted    <= request_first;
        bin_steps  <= {!planner_bin[request_first][7], planner_bin[request_first][6:0]};
        code_rate  <= planner_code_rate[request_first];
        offset     <= planner_offset[request_first];
        odd        <= planner_odd[request_first];
        remainder  <= {4'd0, planner_distance[request_first], 17'h1ffff};
        quotient   <= '0;
        bin_word   <= WORD_FIRST;
        bin_rest   <= REST_FIRST;
        count      <= '0;
      end

      PLANNER_START:
        bin_more <= bin_steps != '0;

      // Step the bin word up from bin -128 to the bin, then divide
      PLANNER_BIN:
        if (bin_more) begin
          bin_steps <= bin_steps - 8'd1;
          bin_more  <= bin_steps != 8'd1;
          bin_word <= bin_word + WORD_STEP + 32'(!rest_less[13]);
          bin_rest <= rest_less[13] ? bin_rest + REST_STEP : rest_less[12:0];
        end else begin
          planner_step <= bin_word + offset;
        end

      PLANNER_DIVIDE: begin
        if (!remainder_less[32]) begin
          remainder <= remainder_less[31:0];
          quotient  <= {quotient[13:0], 1'b1};
        end else begin
          remainder <= {remainder[30:0], 1'b1};
          quotient  <= {quotient[13:0], 1'b0};
        end
        count <= count == 4'd14 ? 4'd0 : count + 4'd1;
      end

      // Advance theta by (q + 1) F[47:16], one bit of q per cycle
      PLANNER_MULTIPLY: begin
        if (count == 4'd0) begin
          planner_code_phase    <= code_rate + ~remainder;
          planner_carrier_phase <= planner_step;
          multiplier            <= quotient[13:0];
          multiplicand          <= planner_step;
          planner_address       <= first_address[13:0];
          planner_skip          <= quotient[14] || first_address > {1'b0, LAST_ADDRESS};
        end else begin
          if (multiplier[0])
            planner_carrier_phase <= planner_carrier_phase + multiplicand;
          multiplier   <= multiplier >> 1;
          multiplicand <= multiplicand << 1;
        end
        count <= count + 4'd1;
      end

      default: ;
    endcase

endmodule
