// Correlator pool

module correlator_pool
  import corridor_pkg::*;
#(
    parameter string G1_FILE       = "rtl/pool/gold_g1.hex",
    parameter string G2_FILE       = "rtl/pool/gold_g2.hex",
    parameter string CARRIER_FILE  = "rtl/pool/carrier.hex",
    parameter bit    MIXER_IN_LUTS = 1'b0,
    localparam int   SOURCES       = ACQ_GROUPS + 1,
    localparam int   DESTINATIONS  = ACQ_GROUPS + 2 * TRACK_ENGINES
) (
    input  logic                                     clk_pool,
    input  logic                                     rst_pool,

    // acquisition commands and results
    input  logic                                     acq_command_valid,
    output logic                                     acq_command_ready,
    input  acq_command_t                             acq_command,
    output logic                                     acq_result_valid,
    input  logic                                     acq_result_ready,
    output acq_result_t                              acq_result,

    // tracking jobs and beats
    input  logic                                     track_job_valid,
    output logic                                     track_job_ready,
    input  track_job_t                               track_job,
    output logic                                     track_beat_valid,
    input  logic                                     track_beat_ready,
    output track_beat_t                              track_beat,

    // ring requests, acquisition groups then tracking
    output logic          [SOURCES-1:0]              ring_valid,
    input  logic          [SOURCES-1:0]              ring_ready,
    output ring_request_t [SOURCES-1:0]              ring_request,
    input  logic          [DESTINATIONS-1:0]         ring_done_valid,
    input  ring_done_t    [DESTINATIONS-1:0]         ring_done,

    // staging read ports
    output logic          [ACQ_GROUPS-1:0][13:0]     acq_address,
    input  logic          [ACQ_GROUPS-1:0][15:0]     acq_sample,
    output logic          [TRACK_ENGINES-1:0]        track_bank,
    output logic          [TRACK_ENGINES-1:0][11:0]  track_address,
    input  logic          [TRACK_ENGINES-1:0][15:0]  track_sample,

    // sticky errors
    output logic          [ENGINES-1:0]              engine_overrun,
    output logic                                     beat_overflow
);

  localparam int EPG         = ENGINES_PER_GROUP;
  localparam int ACQ_ENGINES = ACQ_GROUPS * EPG;

  // Register levels from a staging address to the engine port, all three in
  // the staging buffers. The sample goes straight into the engine's input
  // register, and the stream flags take their last level beside the engine.
  localparam int STAGING_LATENCY = 3;
  localparam int FEED_LATENCY    = STAGING_LATENCY;

  // A final dump reaches the control two cycles after its sample enters the
  // engine and is registered once there
  localparam int FINAL_LATENCY   = FEED_LATENCY + 3;

  logic         [ENGINES-1:0]       job_valid;
  logic         [ENGINES-1:0]       job_ready;
  engine_job_t                      job [ENGINES];
  logic         [ENGINES-1:0]       job_armed;
  logic         [ENGINES-1:0]       job_final;

  // Acquisition engines use only the pass result and tracking engines only
  // the beats, and synthesis removes the other outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         [ENGINES-1:0]       beat_valid;
  engine_beat_t [ENGINES-1:0]       beat;
  logic         [ENGINES-1:0]       beat_final;
  logic         [ENGINES-1:0]       result_valid;
  logic         [ENGINES-1:0][39:0] result_energy;
  logic         [ENGINES-1:0][3:0]  result_lane;
  logic         [ENGINES-1:0][43:0] result_sum;
  logic         [ENGINES-1:0][12:0] end_samples;
  logic         [ENGINES-1:0][31:0] end_carrier_phase;
  logic         [ENGINES-1:0][47:0] end_carrier_frequency;
  logic         [ENGINES-1:0][31:0] end_code_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Acquisition

  logic        [ACQ_GROUPS-1:0] acq_stream_valid;
  logic        [ACQ_GROUPS-1:0] acq_stream_start;
  engine_job_t                  acq_job [ACQ_ENGINES];

  acq_ctrl #(
      .STAGING_LATENCY (STAGING_LATENCY)
  ) acquisition (
      .clk_pool             (clk_pool),
      .rst_pool             (rst_pool),
      .command_valid        (acq_command_valid),
      .command_ready        (acq_command_ready),
      .command              (acq_command),
      .result_valid         (acq_result_valid),
      .result_ready         (acq_result_ready),
      .result               (acq_result),
      .ring_valid           (ring_valid[ACQ_GROUPS-1:0]),
      .ring_ready           (ring_ready[ACQ_GROUPS-1:0]),
      .ring_request         (ring_request[ACQ_GROUPS-1:0]),
      .ring_done_valid      (ring_done_valid[ACQ_GROUPS-1:0]),
      .ring_done            (ring_done[ACQ_GROUPS-1:0]),
      .buffer_address       (acq_address),
      .stream_valid         (acq_stream_valid),
      .stream_start         (acq_stream_start),
      .job_valid            (job_valid[ACQ_ENGINES-1:0]),
      .job_ready            (job_ready[ACQ_ENGINES-1:0]),
      .job                  (acq_job),
      .job_armed            (job_armed[ACQ_ENGINES-1:0]),
      .job_final            (job_final[ACQ_ENGINES-1:0]),
      .engine_result_valid  (result_valid[ACQ_ENGINES-1:0]),
      .engine_result_energy (result_energy[ACQ_ENGINES-1:0]),
      .engine_result_lane   (result_lane[ACQ_ENGINES-1:0]),
      .engine_result_sum    (result_sum[ACQ_ENGINES-1:0])
  );

  // ---------------------------------------------------------------------------
  // Tracking

  logic        [TRACK_ENGINES-1:0]       track_stream_valid;
  logic        [TRACK_ENGINES-1:0]       track_stream_start;
  engine_job_t                           track_engine_job;

  track_seq #(
      .STAGING_LATENCY (STAGING_LATENCY),
      .FINAL_LATENCY   (FINAL_LATENCY)
  ) tracking (
      .clk_pool          (clk_pool),
      .rst_pool          (rst_pool),
      .job_valid         (track_job_valid),
      .job_ready         (track_job_ready),
      .job               (track_job),
      .beat_valid        (track_beat_valid),
      .beat_ready        (track_beat_ready),
      .beat              (track_beat),
      .ring_valid        (ring_valid[ACQ_GROUPS]),
      .ring_ready        (ring_ready[ACQ_GROUPS]),
      .ring_request      (ring_request[ACQ_GROUPS]),
      .ring_done_valid   (ring_done_valid[DESTINATIONS-1:ACQ_GROUPS]),
      .ring_done         (ring_done[DESTINATIONS-1:ACQ_GROUPS]),
      .buffer_bank       (track_bank),
      .buffer_address    (track_address),
      .stream_valid      (track_stream_valid),
      .stream_start      (track_stream_start),
      .engine_job_valid  (job_valid[ENGINES-1:ACQ_ENGINES]),
      .engine_job_ready  (job_ready[ENGINES-1:ACQ_ENGINES]),
      .engine_job        (track_engine_job),
      .engine_job_armed  (job_armed[ENGINES-1:ACQ_ENGINES]),
      .engine_job_final  (job_final[ENGINES-1:ACQ_ENGINES]),
      .engine_beat_valid (beat_valid[ENGINES-1:ACQ_ENGINES]),
      .engine_beat       (beat[ENGINES-1:ACQ_ENGINES]),
      .engine_end_samples           (end_samples[ENGINES-1:ACQ_ENGINES]),
      .engine_end_carrier_phase     (end_carrier_phase[ENGINES-1:ACQ_ENGINES]),
      .engine_end_carrier_frequency (end_carrier_frequency[ENGINES-1:ACQ_ENGINES]),
      .engine_end_code_phase        (end_code_phase[ENGINES-1:ACQ_ENGINES]),
      .beat_overflow     (beat_overflow)
  );

  // ---------------------------------------------------------------------------
  // Engines

  // Every control signal and sample crosses the die between two flip-flops.
  // The registers below are the engine end, and their partners sit in the
  // staging buffers, acq_ctrl and track_seq. Samples and job words go
  // straight into registers inside the engine, s0_iq and the shadow job, with
  // no logic before them. The shadow loads on the registered job_valid while
  // the sending register still holds the job.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic        source_valid;
    logic        source_start;
    logic        feed_job_valid;
    logic        feed_valid;
    logic        feed_start;
    logic [15:0] source_sample;
    logic        engine_job_ready;
    logic        engine_job_armed;
    logic        ready_held;
    logic        armed_held;

    if (e < ACQ_ENGINES) begin : g_source
      assign source_valid  = acq_stream_valid[e / EPG];
      assign source_start  = acq_stream_start[e / EPG];
      assign source_sample = acq_sample[e / EPG];
      assign job[e]        = acq_job[e];
    end else begin : g_source
      assign source_valid  = track_stream_valid[e - ACQ_ENGINES];
      assign source_start  = track_stream_start[e - ACQ_ENGINES];
      assign source_sample = track_sample[e - ACQ_ENGINES];
      assign job[e]        = track_engine_job;
    end

    always_ff @(posedge clk_pool)
      if (rst_pool) begin
        feed_job_valid <= 1'b0;
        feed_valid     <= 1'b0;
        feed_start     <= 1'b0;
        ready_held     <= 1'b0;
        armed_held     <= 1'b0;
      end else begin
        feed_job_valid <= job_valid[e];
        feed_valid     <= source_valid;
        feed_start     <= source_start;
        ready_held     <= engine_job_ready;
        armed_held     <= engine_job_armed;
      end

    assign job_ready[e] = ready_held;
    assign job_armed[e] = armed_held;

    engine #(
        .G1_FILE       (G1_FILE),
        .G2_FILE       (G2_FILE),
        .CARRIER_FILE  (CARRIER_FILE),
        .MIXER_IN_LUTS (MIXER_IN_LUTS)
    ) unit (
        .clk_pool      (clk_pool),
        .rst_pool      (rst_pool),
        .job_valid     (feed_job_valid),
        .job_ready     (engine_job_ready),
        .job           (job[e]),
        .job_armed     (engine_job_armed),
        .sample_valid  (feed_valid),
        .sample_start  (feed_start),
        .sample_iq     (source_sample),
        .job_final     (job_final[e]),
        .beat_valid    (beat_valid[e]),
        .beat          (beat[e]),
        .beat_final    (beat_final[e]),
        .result_valid  (result_valid[e]),
        .result_energy (result_energy[e]),
        .result_lane   (result_lane[e]),
        .result_sum    (result_sum[e]),
        .end_samples           (end_samples[e]),
        .end_carrier_phase     (end_carrier_phase[e]),
        .end_carrier_frequency (end_carrier_frequency[e]),
        .end_code_phase        (end_code_phase[e]),
        .overrun       (engine_overrun[e])
    );

    // synthesis translate_off
    // The engine ignores a job that arrives outside its idle state
    always @(posedge clk_pool)
      if (!rst_pool && feed_job_valid && !engine_job_ready)
        $error("correlator_pool: job for engine %0d dropped, the engine was busy at %0t", e, $time);
    // synthesis translate_on
  end

endmodule
