// Telemetry demultiplexer and tracker top level

module corridor_top
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import net_pkg::*;
  import sched_pkg::*;
(
    // ADC data, over-range and clock (bank 6, LVDS)
    input  wire [11:0] adc_d_p,
    input  wire [11:0] adc_d_n,
    input  wire        adc_or_p,
    input  wire        adc_or_n,
    input  wire        adc_dco_p,
    input  wire        adc_dco_n,

    // ADC serial control (bank 6)
    output wire        adc_sclk,
    output wire        adc_csn,
    output wire        adc_mosi,
    input  wire        adc_miso,

    // RGMII and management (bank 7)
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        phy_mdc,
    inout  wire        phy_mdio,
    output wire        phy_reset_n,

    // SRAM bus A (banks 0 and 1)
    output wire        sram_a_clk,
    input  wire        sram_a_clk_fb,
    output wire [19:0] sram_a_addr,
    inout  wire [35:0] sram_a_dq,
    output wire        sram_a_adv_ld_n,
    output wire        sram_a_we_n,
    output wire        sram_a_cen_n,
    output wire        sram_a_ce_n,
    output wire        sram_a_oe_n,
    output wire [3:0]  sram_a_bw_n,

    // SRAM bus B (banks 2 and 3)
    output wire        sram_b_clk,
    input  wire        sram_b_clk_fb,
    output wire [19:0] sram_b_addr,
    inout  wire [35:0] sram_b_dq,
    output wire        sram_b_adv_ld_n,
    output wire        sram_b_we_n,
    output wire        sram_b_cen_n,
    output wire        sram_b_ce_n,
    output wire        sram_b_oe_n,
    output wire [3:0]  sram_b_bw_n,

    // Oscillator, station reference and PPS (banks 2 and 3)
    input  wire        osc_25m,
    input  wire        ref_10m,
    input  wire        pps_in,
    output wire        pps_out
);

  // Unused outputs of unit instances are left open on purpose
  /* verilator lint_off PINCONNECTEMPTY */


  // Clocks and resets
  logic clk_pool;
  logic clk_ctl;
  logic clk_sram;
  logic clk_rx;
  logic pll_locked;
  logic rst_pool;
  logic rst_pool_ring_a;
  logic rst_pool_ring_b;
  logic rst_pool_net;
  logic rst_pool_pps;
  logic rst_pool_control;
  logic rst_ctl;
  logic rst_adc;
  logic rst_rx;
  logic pool_phase;
  logic ctl_reset_early;
  logic adc_clk;
  logic pool_reset_request;
  logic ctl_reset_request;
  logic adc_reset_register;
  logic adc_hold;
  logic adc_reset_request;

  assign adc_clk = adc_dco_p;

  // Hold the adc domain in reset during a clock gap or on request
  always_ff @(posedge clk_ctl)
    adc_reset_request <= adc_hold || adc_reset_register;

  clock_reset clocks (
      .osc_25m           (osc_25m),
      .adc_clk           (adc_clk),
      .rgmii_rxc         (rgmii_rxc),
      .clk_pool          (clk_pool),
      .clk_ctl           (clk_ctl),
      .clk_sram          (clk_sram),
      .clk_rx            (clk_rx),
      .pll_locked        (pll_locked),
      .pool_reset_request(pool_reset_request),
      .ctl_reset_request (ctl_reset_request),
      .adc_reset_request (adc_reset_request),
      .rst_pool          (rst_pool),
      .rst_pool_local    ({rst_pool_control, rst_pool_pps, rst_pool_net, rst_pool_ring_b, rst_pool_ring_a}),
      .rst_ctl           (rst_ctl),
      .rst_adc           (rst_adc),
      .rst_rx            (rst_rx),
      .pool_phase        (pool_phase),
      .ctl_reset_early   (ctl_reset_early)
  );

  // ADC capture
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [1:0]  over_range;
  logic [47:0] sample_index;
  logic        capture_running;
  logic        tap_valid;
  logic        tap_ready;
  logic [3:0]  tap_pair;
  logic [6:0]  tap_value;
  logic        deskew_valid;
  logic        deskew_ready;
  logic [1:0]  deskew_command;
  logic        deskew_result_valid;
  logic        deskew_result_ready;
  logic [3:0]  deskew_result_pair;
  logic [6:0]  deskew_result_low;
  logic [6:0]  deskew_result_high;
  logic [6:0]  deskew_result_tap;
  logic        deskew_result_found;
  logic        capture_holding;
  logic        index_valid;
  logic        index_ready;
  logic [47:0] index_value;
  logic        arm_valid;
  logic        arm_ready;
  logic        arm_on_pps;
  logic        snapshot_capture_adc;
  logic        anchor_valid;
  logic        anchor_ready;
  logic [47:0] anchor_index;
  logic        anchor_falling;
  logic [3:0]  anchor_samples;
  logic [6:0]  anchor_tap;
  logic        anchor_tap_steady;
  logic        anchor_overrun;
  logic        snap_done_valid;
  logic        snap_done_ready;
  logic [47:0] snap_first_index;
  logic        snap_read_enable;
  logic [10:0] snap_read_address;
  logic [31:0] snap_read_data;
  logic        snap_release_valid;
  logic        snap_release_ready;

  adc_capture capture (
      .adc_clk           (adc_clk),
      .rst_adc           (rst_adc),
      .adc_d             (adc_d_p),
      .adc_or            (adc_or_p),
      .pps_in            (pps_in),
      .sample_valid      (sample_valid),
      .sample_i          (sample_i),
      .sample_q          (sample_q),
      .over_range        (over_range),
      .sample_index      (sample_index),
      .capture_running   (capture_running),
      .clk_ctl           (clk_ctl),
      .rst_ctl           (rst_ctl),
      .tap_valid         (tap_valid),
      .tap_ready         (tap_ready),
      .tap_pair          (tap_pair),
      .tap_value         (tap_value),
      .deskew_valid      (deskew_valid),
      .deskew_ready      (deskew_ready),
      .deskew_command    (deskew_command),
      .result_valid      (deskew_result_valid),
      .result_ready      (deskew_result_ready),
      .result_pair       (deskew_result_pair),
      .result_low        (deskew_result_low),
      .result_high       (deskew_result_high),
      .result_tap        (deskew_result_tap),
      .result_found      (deskew_result_found),
      .holding           (capture_holding),
      .index_valid       (index_valid),
      .index_ready       (index_ready),
      .index_value       (index_value),
      .arm_valid         (arm_valid),
      .arm_ready         (arm_ready),
      .arm_on_pps        (arm_on_pps),
      .snap_busy         (snapshot_capture_adc),
      .anchor_valid      (anchor_valid),
      .anchor_ready      (anchor_ready),
      .anchor_index      (anchor_index),
      .anchor_falling    (anchor_falling),
      .anchor_samples    (anchor_samples),
      .anchor_tap        (anchor_tap),
      .anchor_tap_steady (anchor_tap_steady),
      .anchor_overrun    (anchor_overrun),
      .clk_pool          (clk_pool),
      .rst_pool          (rst_pool),
      .snap_done_valid   (snap_done_valid),
      .snap_done_ready   (snap_done_ready),
      .snap_first_index  (snap_first_index),
      .snap_read_enable  (snap_read_enable),
      .snap_read_address (snap_read_address),
      .snap_read_data    (snap_read_data),
      .snap_release_valid(snap_release_valid),
      .snap_release_ready(snap_release_ready)
  );

  // Channelizer
  logic         slot_valid_adc;
  slot_sample_t slot_adc;
  logic         gain_write;
  logic [5:0]   gain_slot;
  logic [15:0]  gain_value;
  logic         calibrate;
  logic         cal_ready;
  logic         cal_pending;
  logic         power_valid;
  logic [5:0]   power_slot;
  logic [46:0]  power_value;
  logic [15:0]  calibrations_done;
  logic         cal_running;
  logic         applied_gain_write;
  logic [5:0]   applied_gain_slot;
  logic [15:0]  applied_gain_value;

  channelizer chan (
      .adc_clk    (adc_clk),
      .rst_adc    (rst_adc),
      .in_valid   (sample_valid),
      .in_i       (sample_i),
      .in_q       (sample_q),
      .in_index   (sample_index),
      .out_valid  (slot_valid_adc),
      .out        (slot_adc),
      .clk_ctl    (clk_ctl),
      .rst_ctl    (rst_ctl),
      .gain_we    (gain_write),
      .gain_slot  (gain_slot),
      .gain_value (gain_value),
      .cal_valid  (cal_pending),
      .cal_ready  (cal_ready),
      .power_valid(power_valid),
      .power_ready(1'b1),
      .power_slot (power_slot),
      .power_value(power_value),
      .applied_gain_we   (applied_gain_write),
      .applied_gain_slot (applied_gain_slot),
      .applied_gain_value(applied_gain_value)
  );

  // Track one calibration at a time
  // A calibration ends with the power sum of slot 63, after every gain is set,
  // and an adc-domain reset abandons it.
  logic adc_reset_at_ctl;

  always_ff @(posedge clk_ctl)
    if (rst_ctl || adc_reset_at_ctl) begin
      cal_pending <= 1'b0;
      cal_running <= 1'b0;
    end else begin
      if (calibrate && !cal_running)
        cal_pending <= 1'b1;
      if (cal_pending && cal_ready) begin
        cal_pending <= 1'b0;
        cal_running <= 1'b1;
      end
      if (power_valid && power_slot == 6'd63 && cal_running)
        cal_running <= 1'b0;
    end

  // Count completed calibrations
  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      calibrations_done <= '0;
    else if (power_valid && power_slot == 6'd63 && cal_running)
      calibrations_done <= calibrations_done + 1'b1;

  // Slot stream to the pool domain
  logic         slot_fifo_ready;
  logic         slot_valid;
  logic         slot_ready;
  slot_sample_t slot_sample;

  async_fifo #(
      .WIDTH     ($bits(slot_sample_t)),
      .DEPTH_LOG2(5)
  ) slot_fifo (
      .wr_clk  (adc_clk),
      .wr_rst  (rst_adc),
      .wr_valid(slot_valid_adc),
      .wr_ready(slot_fifo_ready),
      .wr_data (slot_adc),
      .rd_clk  (clk_pool),
      .rd_rst  (rst_pool),
      .rd_valid(slot_valid),
      .rd_ready(slot_ready),
      .rd_data (slot_sample)
  );

  // Ring packing and controllers
  logic                  write_a_valid;
  logic                  write_b_valid;
  logic [5:0]            write_slot;
  logic [FRAME_BITS-2:0] write_pair;
  logic [35:0]           write_word;
  logic                  half_dropped;
  logic [FRAME_BITS-1:0] ring_frame;

  ring_pack pack (
      .clk_pool     (clk_pool),
      .rst_pool     (rst_pool),
      .slot_valid   (slot_valid),
      .slot_ready   (slot_ready),
      .slot_sample  (slot_sample),
      .write_a_valid(write_a_valid),
      .write_b_valid(write_b_valid),
      .write_slot   (write_slot),
      .write_pair   (write_pair),
      .write_word   (write_word),
      .half_dropped (half_dropped)
  );

  // Keep the newest frame accepted into the ring
  always_ff @(posedge clk_pool)
    if (rst_pool)
      ring_frame <= '0;
    else if (slot_valid && slot_ready)
      ring_frame <= slot_sample.frame;

  logic                  valid_from_ctl;
  logic [FRAME_BITS-1:0] valid_from_frame_ctl;
  logic                  invalidate_valid;
  logic [FRAME_BITS-1:0] invalidate_frame;

  // Take the valid-from frame into clk_pool, 2:1 in place
  // Both words leave time base flops, and the valid is one ctl cycle long, so
  // the mid-cycle pool edge takes each one once and no launch copy is kept.
  logic valid_from_captured;

  always_ff @(posedge clk_pool)
    if (pool_phase) begin
      valid_from_captured <= valid_from_ctl && !rst_pool;
      invalidate_frame    <= valid_from_frame_ctl;
    end

  initial valid_from_captured = 1'b0;

  assign invalidate_valid = valid_from_captured && !pool_phase && !rst_pool;

  localparam int SOURCES      = ACQ_GROUPS + 1;
  localparam int DESTINATIONS = ACQ_GROUPS + 2 * TRACK_ENGINES;

  logic                              ring_a_valid;
  logic                              ring_a_ready;
  ring_request_t                     ring_a_request;
  logic                              ring_a_done_valid;
  ring_done_t                        ring_a_done;
  logic                              ring_b_valid;
  logic                              ring_b_ready;
  ring_request_t                     ring_b_request;
  logic                              ring_b_done_valid;
  ring_done_t                        ring_b_done;
  logic                              stage_a_valid;
  stage_write_t                      stage_a;
  logic                              stage_b_valid;
  stage_write_t                      stage_b;
  logic                              overflow_a;
  logic                              overflow_b;
  logic                              feedback_a;
  logic                              feedback_b;
  logic [3:0][6:0]                   dq_tap_a;
  logic [3:0][6:0]                   dq_tap_b;
  logic                              rst_engines;

  ring_ctrl ring_a (
      .clk_pool              (clk_pool),
      .rst_pool              (rst_pool_ring_a),
      .clk_sram              (clk_sram),
      .fetch_abort           (rst_engines),
      .write_valid           (write_a_valid),
      .write_slot            (write_slot),
      .write_pair            (write_pair),
      .write_word            (write_word),
      .invalidate_valid      (invalidate_valid),
      .invalidate_frame      (invalidate_frame),
      .request_valid         (ring_a_valid),
      .request_ready         (ring_a_ready),
      .request               (ring_a_request),
      .done_valid            (ring_a_done_valid),
      .done                  (ring_a_done),
      .stage_valid           (stage_a_valid),
      .stage                 (stage_a),
      .dq_delay_tap          ({4{7'd39}}),
      .dq_delay_tap_now      (dq_tap_a),
      .write_overflow        (overflow_a),
      .clock_feedback_present(feedback_a),
      .clock_feedback_sample (),
      .sram_clk              (sram_a_clk),
      .sram_clk_fb           (sram_a_clk_fb),
      .sram_addr             (sram_a_addr),
      .sram_dq               (sram_a_dq),
      .sram_adv_ld_n         (sram_a_adv_ld_n),
      .sram_we_n             (sram_a_we_n),
      .sram_cen_n            (sram_a_cen_n),
      .sram_ce_n             (sram_a_ce_n),
      .sram_oe_n             (sram_a_oe_n),
      .sram_bw_n             (sram_a_bw_n)
  );

  ring_ctrl ring_b (
      .clk_pool              (clk_pool),
      .rst_pool              (rst_pool_ring_b),
      .clk_sram              (clk_sram),
      .fetch_abort           (rst_engines),
      .write_valid           (write_b_valid),
      .write_slot            (write_slot),
      .write_pair            (write_pair),
      .write_word            (write_word),
      .invalidate_valid      (invalidate_valid),
      .invalidate_frame      (invalidate_frame),
      .request_valid         (ring_b_valid),
      .request_ready         (ring_b_ready),
      .request               (ring_b_request),
      .done_valid            (ring_b_done_valid),
      .done                  (ring_b_done),
      .stage_valid           (stage_b_valid),
      .stage                 (stage_b),
      .dq_delay_tap          ({4{7'd39}}),
      .dq_delay_tap_now      (dq_tap_b),
      .write_overflow        (overflow_b),
      .clock_feedback_present(feedback_b),
      .clock_feedback_sample (),
      .sram_clk              (sram_b_clk),
      .sram_clk_fb           (sram_b_clk_fb),
      .sram_addr             (sram_b_addr),
      .sram_dq               (sram_b_dq),
      .sram_adv_ld_n         (sram_b_adv_ld_n),
      .sram_we_n             (sram_b_we_n),
      .sram_cen_n            (sram_b_cen_n),
      .sram_ce_n             (sram_b_ce_n),
      .sram_oe_n             (sram_b_oe_n),
      .sram_bw_n             (sram_b_bw_n)
  );

  logic          [SOURCES-1:0]      source_valid;
  logic          [SOURCES-1:0]      source_ready;
  ring_request_t [SOURCES-1:0]      source_request;
  logic          [DESTINATIONS-1:0] done_valid;
  ring_done_t    [DESTINATIONS-1:0] done;

  ring_arbiter #(
      .SOURCES(SOURCES)
  ) arbiter (
      .clk_pool         (clk_pool),
      .rst_pool         (rst_pool),
      .fetch_abort      (rst_engines),
      .source_valid     (source_valid),
      .source_ready     (source_ready),
      .source_request   (source_request),
      .ring_a_valid     (ring_a_valid),
      .ring_a_ready     (ring_a_ready),
      .ring_a_request   (ring_a_request),
      .ring_a_done_valid(ring_a_done_valid),
      .ring_a_done      (ring_a_done),
      .ring_b_valid     (ring_b_valid),
      .ring_b_ready     (ring_b_ready),
      .ring_b_request   (ring_b_request),
      .ring_b_done_valid(ring_b_done_valid),
      .ring_b_done      (ring_b_done),
      .done_valid       (done_valid),
      .done             (done)
  );

  // Count refused ring requests per bus, 2:1 in place
  // The counters step only on the mid-cycle pool edge, by the refusals of the
  // two pool cycles since the last one, so clk_ctl reads them directly half a
  // ctl cycle later. A pool reset is applied on that edge too, so that clk_ctl
  // never reads a counter that changes on its own edge. A reset that only a
  // shared edge saw, as at power-up or after a PLL loss when rst_pool can end
  // before pool_phase runs, is kept in clear_pending for the next mid edge.
  logic        refusal_a;
  logic        refusal_b;
  logic        refusal_a_held;
  logic        refusal_b_held;
  logic        refusal_clear;
  logic [31:0] refusals_a_launch;
  logic [31:0] refusals_b_launch;

  assign refusal_a = ring_a_done_valid && ring_a_done.status != RING_OK;
  assign refusal_b = ring_b_done_valid && ring_b_done.status != RING_OK;

  initial begin
    refusal_a_held    = 1'b0;
    refusal_b_held    = 1'b0;
    refusal_clear     = 1'b1;
    refusals_a_launch = '0;
    refusals_b_launch = '0;
  end

  always_ff @(posedge clk_pool)
    if (!pool_phase) begin
      refusal_a_held <= refusal_a && !rst_pool;
      refusal_b_held <= refusal_b && !rst_pool;
      if (rst_pool)
        refusal_clear <= 1'b1;
    end else begin
      refusal_clear <= 1'b0;
      if (rst_pool) begin
        refusals_a_launch <= '0;
        refusals_b_launch <= '0;
      end else begin
        refusals_a_launch <= (refusal_clear ? 32'd0 : refusals_a_launch) + 32'(refusal_a_held)
                             + 32'(refusal_a);
        refusals_b_launch <= (refusal_clear ? 32'd0 : refusals_b_launch) + 32'(refusal_b_held)
                             + 32'(refusal_b);
      end
    end

  // synthesis translate_off
  // Check the counters against a count made on every pool edge
  // Before each shared edge a counter must hold every refusal since the last
  // pool edge that saw rst_pool, up to the last mid-cycle edge.
  logic [31:0] refusals_a_seen;
  logic [31:0] refusals_b_seen;
  logic        refusal_check_armed;

  initial refusal_check_armed = 1'b0;

  always @(posedge clk_pool) begin
    if (!pool_phase && refusal_check_armed
        && (refusals_a_launch !== refusals_a_seen || refusals_b_launch !== refusals_b_seen))
      $error("corridor_top: refusal counts %0d and %0d, expected %0d and %0d at %0t", refusals_a_launch,
             refusals_b_launch, refusals_a_seen, refusals_b_seen, $time);
    if (rst_pool) begin
      refusals_a_seen     <= '0;
      refusals_b_seen     <= '0;
      refusal_check_armed <= 1'b1;
    end else begin
      refusals_a_seen <= refusals_a_seen + 32'(refusal_a);
      refusals_b_seen <= refusals_b_seen + 32'(refusal_b);
    end
  end
  // synthesis translate_on

  // Staging buffers
  logic [ACQ_GROUPS-1:0][13:0]    acq_address;
  logic [ACQ_GROUPS-1:0][15:0]    acq_sample;
  logic [TRACK_ENGINES-1:0]       track_bank;
  logic [TRACK_ENGINES-1:0][11:0] track_address;
  logic [TRACK_ENGINES-1:0][15:0] track_sample;
  logic                           write_collision;

  staging buffers (
      .clk_pool       (clk_pool),
      .rst_pool       (rst_pool_control),
      .stage_a_valid  (stage_a_valid),
      .stage_a        (stage_a),
      .stage_b_valid  (stage_b_valid),
      .stage_b        (stage_b),
      .write_collision(write_collision),
      .acq_address    (acq_address),
      .acq_sample     (acq_sample),
      .track_bank     (track_bank),
      .track_address  (track_address),
      .track_sample   (track_sample)
  );

  // Correlator pool
  logic              acq_command_valid;
  logic              acq_command_ready;
  acq_command_t      acq_command;
  logic              acq_result_valid;
  logic              acq_result_ready;
  acq_result_t       acq_result;
  logic              track_job_valid;
  logic              track_job_ready;
  track_job_t        track_job;
  logic              track_beat_valid;
  logic              track_beat_ready;
  track_beat_t       track_beat;
  logic [ENGINES-1:0] engine_overrun;
  logic              beat_overflow;
  logic              pool_job_abort;
  logic              engine_reset_local;
  logic              pool_idle;

  // Drop every pool job after a ctl reset alone
  always_ff @(posedge clk_pool)
    engine_reset_local <= rst_pool_control || pool_job_abort;

  DCCA engine_reset_buffer (
      .CLKI(engine_reset_local),
      .CE  (1'b1),
      .CLKO(rst_engines)
  );

  // Report the pool idle until it takes a job after a reset
  always_ff @(posedge clk_pool)
    if (rst_engines)
      pool_idle <= 1'b1;
    else if ((track_job_valid && track_job_ready) || (acq_command_valid && acq_command_ready))
      pool_idle <= 1'b0;

  correlator_pool pool (
      .clk_pool         (clk_pool),
      .rst_pool         (rst_engines),
      .acq_command_valid(acq_command_valid),
      .acq_command_ready(acq_command_ready),
      .acq_command      (acq_command),
      .acq_result_valid (acq_result_valid),
      .acq_result_ready (acq_result_ready),
      .acq_result       (acq_result),
      .track_job_valid  (track_job_valid),
      .track_job_ready  (track_job_ready),
      .track_job        (track_job),
      .track_beat_valid (track_beat_valid),
      .track_beat_ready (track_beat_ready),
      .track_beat       (track_beat),
      .ring_valid       (source_valid),
      .ring_ready       (source_ready),
      .ring_request     (source_request),
      .ring_done_valid  (done_valid),
      .ring_done        (done),
      .acq_address      (acq_address),
      .acq_sample       (acq_sample),
      .track_bank       (track_bank),
      .track_address    (track_address),
      .track_sample     (track_sample),
      .engine_overrun   (engine_overrun),
      .beat_overflow    (beat_overflow)
  );

  // Scheduler and context store
  logic            result_valid;
  logic            result_ready;
  track_beat_t     result_beat;
  logic            context_request_valid;
  logic            context_request_ready;
  logic [5:0]      context_request_track;
  logic            context_valid;
  loop_context_t   context_data;
  logic            writeback_valid;
  logic            writeback_ready;
  loop_writeback_t writeback;
  logic            command_valid;
  logic            command_ready;
  track_command_t  command;
  logic            track_read_valid;
  logic [15:0]     track_read_address;
  logic            track_read_done;
  logic [31:0]     track_read_data;
  logic [15:0]     detect_threshold;
  loop_config_t    loop_config;
  logic [3:0]      acquisition_busy;
  logic [3:0]      generation;
  logic [31:0]     dropped_results;
  logic [31:0]     lost_dwells;
  logic            protocol_error;
  logic            queue_overflow;
  logic            handoff_record_valid;
  logic            handoff_record_ready;
  handoff_record_t handoff_record;

  scheduler sched (
      .clk_ctl              (clk_ctl),
      .rst_ctl              (rst_ctl),
      .clk_pool             (clk_pool),
      .rst_pool             (rst_pool_control),
      .pool_phase           (pool_phase),
      .ctl_reset_early      (ctl_reset_early),
      .track_job_valid      (track_job_valid),
      .track_job_ready      (track_job_ready),
      .track_job            (track_job),
      .track_beat_valid     (track_beat_valid),
      .track_beat_ready     (track_beat_ready),
      .track_beat           (track_beat),
      .acq_command_valid    (acq_command_valid),
      .acq_command_ready    (acq_command_ready),
      .acq_command          (acq_command),
      .acq_result_valid     (acq_result_valid),
      .acq_result_ready     (acq_result_ready),
      .acq_result           (acq_result),
      .pool_idle            (pool_idle),
      .pool_job_abort       (pool_job_abort),
      .ring_frame           (ring_frame),
      .result_valid         (result_valid),
      .result_ready         (result_ready),
      .result_beat          (result_beat),
      .context_request_valid(context_request_valid),
      .context_request_ready(context_request_ready),
      .context_request_track(context_request_track),
      .context_valid        (context_valid),
      .context_data         (context_data),
      .writeback_valid      (writeback_valid),
      .writeback_ready      (writeback_ready),
      .writeback            (writeback),
      .command_valid        (command_valid),
      .command_ready        (command_ready),
      .command              (command),
      .command_done_valid   (),
      .command_done_tag     (),
      .command_done_status  (),
      .external_valid       (track_read_valid),
      .external_address     (track_read_address),
      .external_done        (track_read_done),
      .external_data        (track_read_data),
      .detect_threshold     (detect_threshold),
      .loop_config          (loop_config),
      .acquisition_busy     (acquisition_busy),
      .handoff_record_valid (handoff_record_valid),
      .handoff_record_ready (handoff_record_ready),
      .handoff_record       (handoff_record),
      .generation           (generation),
      .dropped_results      (dropped_results),
      .lost_dwells          (lost_dwells),
      .protocol_error       (protocol_error),
      .queue_overflow       (queue_overflow)
  );

  // Loop processor
  logic         measurement_valid;
  logic         measurement_ready;
  logic [31:0]  measurement_data;
  logic         measurement_last;
  logic         telemetry_valid;
  logic         telemetry_ready;
  logic [31:0]  telemetry_data;
  logic         telemetry_last;
  time_anchor_t time_anchor;
  logic [15:0]  largest_update;

  loop_processor loops (
      .clk_ctl              (clk_ctl),
      .rst_ctl              (rst_ctl),
      .result_valid         (result_valid),
      .result_ready         (result_ready),
      .result_beat          (result_beat),
      .context_request_valid(context_request_valid),
      .context_request_ready(context_request_ready),
      .context_request_track(context_request_track),
      .context_valid        (context_valid),
      .context_data         (context_data),
      .writeback_valid      (writeback_valid),
      .writeback_ready      (writeback_ready),
      .writeback            (writeback),
      .measurement_valid    (measurement_valid),
      .measurement_ready    (measurement_ready),
      .measurement_data     (measurement_data),
      .measurement_last     (measurement_last),
      .telemetry_valid      (telemetry_valid),
      .telemetry_ready      (telemetry_ready),
      .telemetry_data       (telemetry_data),
      .telemetry_last       (telemetry_last),
      .loop_config          (loop_config),
      .time_anchor          (time_anchor),
      .largest_update       (largest_update),
      .queue_level          ()
  );

  // Record descriptors
  logic        measurement_record_valid;
  logic        measurement_record_ready;
  logic [31:0] measurement_record_data;
  logic        measurement_record_last;
  logic        telemetry_record_valid;
  logic        telemetry_record_ready;
  logic [31:0] telemetry_record_data;
  logic        telemetry_record_last;

  loop_record_framer #(
      .RECORD_TYPE(8'd1),
      .WORDS      (16)
  ) measurement_framer (
      .clk_ctl    (clk_ctl),
      .rst_ctl    (rst_ctl),
      .time_anchor(time_anchor),
      .in_valid   (measurement_valid),
      .in_ready   (measurement_ready),
      .in_data    (measurement_data),
      .in_last    (measurement_last),
      .out_valid  (measurement_record_valid),
      .out_ready  (measurement_record_ready),
      .out_data   (measurement_record_data),
      .out_last   (measurement_record_last)
  );

  loop_record_framer #(
      .RECORD_TYPE(8'd2),
      .WORDS      (6)
  ) telemetry_framer (
      .clk_ctl    (clk_ctl),
      .rst_ctl    (rst_ctl),
      .time_anchor(time_anchor),
      .in_valid   (telemetry_valid),
      .in_ready   (telemetry_ready),
      .in_data    (telemetry_data),
      .in_last    (telemetry_last),
      .out_valid  (telemetry_record_valid),
      .out_ready  (telemetry_record_ready),
      .out_data   (telemetry_record_data),
      .out_last   (telemetry_record_last)
  );

  // Time base and PPS out
  logic        adc_divided;
  logic [6:0]  pps_tap;
  logic        pps_tap_write;
  logic [31:0] second_set;
  logic        second_set_write;
  logic [47:0] index_load;
  logic        second_valid;
  logic [25:0] second_offset;
  logic [31:0] second_cycles;
  logic [31:0] time_seconds;
  logic [31:0] time_ticks;
  logic        adc_clock_present;
  logic        reference_present;
  logic        pps_present;
  logic [15:0] pps_phase;
  logic [31:0] oscillator_trim;
  logic [31:0] gap_count;

  adc_clock_divider adc_divider (
      .adc_clk(adc_clk),
      .divided(adc_divided)
  );

  // Restart the gap reference only on loss of PLL lock
  logic rst_unlocked;

  reset_sync unlocked_reset (
      .clk    (clk_ctl),
      .rst_in (!pll_locked),
      .rst_out(rst_unlocked)
  );

  timebase time_base (
      .clk_ctl          (clk_ctl),
      .rst_ctl          (rst_ctl),
      .rst_unlocked     (rst_unlocked),
      .ref_10m          (ref_10m),
      .adc_divided      (adc_divided),
      .rst_adc          (rst_adc),
      .anchor_valid     (anchor_valid),
      .anchor_ready     (anchor_ready),
      .anchor_index     (anchor_index),
      .anchor_rising    (anchor_samples[1]),
      .anchor_falling   (anchor_samples[0]),
      .anchor_tap       (anchor_tap),
      .anchor_tap_steady(anchor_tap_steady),
      .pps_tap          (pps_tap),
      .pps_tap_write    (pps_tap_write),
      .second_set       (second_set),
      .second_set_write (second_set_write),
      .adc_reset_request(adc_reset_register),
      .adc_hold         (adc_hold),
      .index_load       (index_load),
      .valid_from_valid (valid_from_ctl),
      .valid_from_frame (valid_from_frame_ctl),
      .second_valid     (second_valid),
      .second_offset    (second_offset),
      .second_cycles    (second_cycles),
      .time_anchor      (time_anchor),
      .time_seconds     (time_seconds),
      .time_ticks       (time_ticks),
      .adc_clock_present(adc_clock_present),
      .reference_present(reference_present),
      .pps_present      (pps_present),
      .pps_phase        (pps_phase),
      .oscillator_trim  (oscillator_trim),
      .gap_count        (gap_count)
  );

  pps_output pps_generator (
      .clk_ctl      (clk_ctl),
      .rst_ctl      (rst_ctl),
      .second_valid (second_valid),
      .second_offset(second_offset),
      .second_cycles(second_cycles),
      .clk_pool     (clk_pool),
      .rst_pool     (rst_pool_pps),
      .pool_phase   (pool_phase),
      .pps_out      (pps_out)
  );

  // Capture control, ADC serial port and register reads
  logic [6:0]  adc_tap [13];
  logic        adc_tap_write;
  logic [3:0]  adc_tap_index;
  logic [1:0]  snapshot_trigger;
  logic [31:0] snapshot_status;
  logic        adc_spi_write;
  logic [31:0] adc_spi_data;
  logic [31:0] spi_status;
  logic        spi_write;
  logic [23:0] spi_data;
  logic        deskew_request;
  logic [31:0] deskew_status;
  logic [31:0] deskew_pair [13];
  logic        external_valid;
  logic [15:0] external_address;
  logic        external_done;
  logic [31:0] external_data;
  logic [6:0]  tracks_tracking;

  adc_control capture_control (
      .clk_ctl        (clk_ctl),
      .rst_ctl        (rst_ctl),
      .adc_tap_write  (adc_tap_write),
      .adc_tap_index  (adc_tap_index),
      .adc_tap        (adc_tap),
      .pps_tap_write  (pps_tap_write),
      .pps_tap_value  (pps_tap),
      .tap_valid      (tap_valid),
      .tap_ready      (tap_ready),
      .tap_pair       (tap_pair),
      .tap_value      (tap_value),
      .deskew_request (deskew_request),
      .deskew_status  (deskew_status),
      .deskew_pair    (deskew_pair),
      .deskew_valid   (deskew_valid),
      .deskew_ready   (deskew_ready),
      .deskew_command (deskew_command),
      .result_valid   (deskew_result_valid),
      .result_ready   (deskew_result_ready),
      .result_pair    (deskew_result_pair),
      .result_low     (deskew_result_low),
      .result_high    (deskew_result_high),
      .result_tap     (deskew_result_tap),
      .result_found   (deskew_result_found),
      .capture_holding(capture_holding),
      .host_spi_write (adc_spi_write),
      .host_spi_data  (adc_spi_data[23:0]),
      .spi_write      (spi_write),
      .spi_data       (spi_data),
      .spi_busy       (spi_status[31]),
      .rst_adc        (rst_adc),
      .adc_in_reset   (adc_reset_at_ctl),
      .capture_running(capture_running),
      .index_load     (index_load),
      .index_valid    (index_valid),
      .index_ready    (index_ready),
      .index_value    (index_value)
  );

  adc_spi spi (
      .clk_ctl(clk_ctl),
      .rst_ctl(rst_ctl),
      .write  (spi_write),
      .data   (spi_data),
      .status (spi_status),
      .sclk   (adc_sclk),
      .csn    (adc_csn),
      .mosi   (adc_mosi),
      .miso   (adc_miso)
  );

  readback register_reads (
      .clk_ctl         (clk_ctl),
      .rst_ctl         (rst_ctl),
      .external_valid  (external_valid),
      .external_address(external_address),
      .external_done   (external_done),
      .external_data   (external_data),
      .gain_write      (applied_gain_write),
      .gain_slot       (applied_gain_slot),
      .gain_value      (applied_gain_value),
      .power_valid     (power_valid),
      .power_slot      (power_slot),
      .power_value     (power_value),
      .spi_status      (spi_status),
      .track_valid     (track_read_valid),
      .track_address   (track_read_address),
      .track_done      (track_read_done),
      .track_data      (track_read_data),
      .tracks_tracking (tracks_tracking)
  );

  // Snapshot arming
  // A snapshot is busy from its trigger until the pool releases its buffer.
  // arm_sent covers the arm in its crossing until the capture unit shows it
  // busy, and the capture unit's own state is ignored while the adc domain
  // is in reset, because that reset loses an armed or unfinished snapshot.
  logic        snapshot_busy;
  logic        snapshot_capturing;
  logic        snapshot_capture_seen;
  logic        snapshot_sending;
  logic        arm_sent;
  logic [15:0] snapshot_refused;

  sync_bit snapshot_capture_sync (.clk(clk_ctl), .d(snapshot_capture_adc), .q(snapshot_capture_seen));

  assign snapshot_capturing = snapshot_capture_seen && !adc_reset_at_ctl;
  assign snapshot_busy      = arm_valid || arm_sent || snapshot_capturing || snapshot_sending;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      arm_valid        <= 1'b0;
      arm_sent         <= 1'b0;
      arm_on_pps       <= 1'b0;
      snapshot_refused <= '0;
    end else begin
      if (arm_valid && arm_ready) begin
        arm_valid <= 1'b0;
        arm_sent  <= 1'b1;
      end else if (snapshot_capturing || adc_reset_at_ctl) begin
        arm_sent <= 1'b0;
      end
      if (snapshot_trigger != 2'b00) begin
        if (snapshot_busy)
          snapshot_refused <= snapshot_refused + 1'b1;
        else begin
          arm_valid  <= 1'b1;
          arm_on_pps <= snapshot_trigger[1] && !snapshot_trigger[0];
        end
      end
    end

  // Registers
  logic        response_sent;
  logic        ctl_reset_pending;
  logic        rx_reset_request;
  logic        mdio_command_valid;
  logic        mdio_command_ready;
  mdio_command_t mdio_command;
  logic        mdio_read_valid;
  logic [15:0] mdio_read_data;
  logic        phy_reset_request;
  logic        status_request;
  logic [10:0] status_flags;
  net_config_t net_config;
  logic        measurements_enable;
  logic        telemetry_enable;
  logic        reg_valid;
  logic        reg_ready;
  reg_request_t reg_request;
  logic        reg_done;
  logic [31:0] reg_read_data;

  register_file registers (
      .clk_ctl            (clk_ctl),
      .rst_ctl            (rst_ctl),
      .reg_valid          (reg_valid),
      .reg_ready          (reg_ready),
      .reg_request        (reg_request),
      .reg_done           (reg_done),
      .reg_read_data      (reg_read_data),
      .external_valid     (external_valid),
      .external_address   (external_address),
      .external_done      (external_done),
      .external_data      (external_data),
      .net_config         (net_config),
      .measurements_enable(measurements_enable),
      .telemetry_enable   (telemetry_enable),
      .pool_reset_request (pool_reset_request),
      .adc_reset_request  (adc_reset_register),
      .ctl_reset_request  (ctl_reset_request),
      .ctl_reset_pending  (ctl_reset_pending),
      .rx_reset_request   (rx_reset_request),
      .response_sent      (response_sent),
      .mdio_command_valid (mdio_command_valid),
      .mdio_command_ready (mdio_command_ready),
      .mdio_command       (mdio_command),
      .mdio_read_valid    (mdio_read_valid),
      .mdio_read_data     (mdio_read_data),
      .phy_reset_request  (phy_reset_request),
      .phy_reset_n        (phy_reset_n),
      .status_flags       (status_flags),
      .status_request     (status_request),
      .pps_tap            (pps_tap),
      .pps_tap_write      (pps_tap_write),
      .second_set         (second_set),
      .second_set_write   (second_set_write),
      .time_anchor        (time_anchor),
      .pps_phase          (pps_phase),
      .oscillator_trim    (oscillator_trim),
      .adc_tap            (adc_tap),
      .adc_tap_write      (adc_tap_write),
      .adc_tap_index      (adc_tap_index),
      .snapshot_trigger   (snapshot_trigger),
      .snapshot_status    (snapshot_status),
      .adc_spi_write      (adc_spi_write),
      .adc_spi_data       (adc_spi_data),
      .deskew_request     (deskew_request),
      .deskew_status      (deskew_status),
      .deskew_pair        (deskew_pair),
      .calibrate          (calibrate),
      .calibrate_status   ({calibrations_done, 15'd0, cal_running}),
      .gain_write         (gain_write),
      .gain_slot          (gain_slot),
      .gain_value         (gain_value),
      .detect_threshold   (detect_threshold),
      .acquisition_busy   (acquisition_busy),
      .loop_config        (loop_config),
      .command_valid      (command_valid),
      .command_ready      (command_ready),
      .command            (command)
  );

  // Health flags
  logic pll_locked_ctl;
  logic feedback_a_ctl;
  logic feedback_b_ctl;

  sync_bit lock_sync (.clk(clk_ctl), .d(pll_locked), .q(pll_locked_ctl));
  sync_bit feedback_a_sync (.clk(clk_ctl), .d(feedback_a), .q(feedback_a_ctl));
  sync_bit feedback_b_sync (.clk(clk_ctl), .d(feedback_b), .q(feedback_b_ctl));

  assign status_flags = {feedback_b_ctl, feedback_a_ctl, snapshot_busy, cal_running,
                         time_anchor.flags.pps_tap_not_set, time_anchor.flags.unanchored,
                         time_anchor.flags.holdover, pps_present, reference_present,
                         adc_clock_present, pll_locked_ctl};
  assign snapshot_status = {snapshot_refused, 15'd0, snapshot_busy};

  // Count the runs of slot words that the FIFO could not take
  // A run ends at the next word taken, so the words refused through a pool
  // reset count once.
  logic [3:0]  overflow_step;
  logic [31:0] fifo_overflows;

  gray_count_cdc #(
      .BITS(4)
  ) overflow_count (
      .src_clk  (adc_clk),
      .src_rst  (rst_adc),
      .src_hit  (slot_valid_adc && !slot_fifo_ready),
      .src_clear(slot_valid_adc && slot_fifo_ready),
      .dst_clk  (clk_ctl),
      .dst_step (overflow_step)
  );

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      fifo_overflows <= '0;
    else
      fifo_overflows <= fifo_overflows + 32'(overflow_step);

  // Count the runs of over-range samples
  // over_range is low while sample_valid is low, so a held training pattern
  // never counts.
  logic [1:0] over_range_step;

  gray_count_cdc #(
      .BITS(2)
  ) over_range_count (
      .src_clk  (adc_clk),
      .src_rst  (rst_adc),
      .src_hit  (over_range != 2'b00),
      .src_clear(sample_valid && over_range == 2'b00),
      .dst_clk  (clk_ctl),
      .dst_step (over_range_step)
  );

  // Keep the pool faults in clk_pool until a pool or ctl reset
  // rst_engines follows a ctl reset within two ctl cycles and lasts as long,
  // so the flag is clear again before clk_ctl leaves its reset.
  logic pool_fault;
  logic pool_fault_ctl;

  always_ff @(posedge clk_pool)
    if (rst_engines)
      pool_fault <= 1'b0;
    else if (overflow_a || overflow_b || half_dropped || write_collision
             || engine_overrun != '0 || beat_overflow)
      pool_fault <= 1'b1;

  sync_bit pool_fault_sync (.clk(clk_ctl), .d(pool_fault), .q(pool_fault_ctl));

  // Collect sticky faults in clk_ctl
  logic [7:0] faults;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      faults <= '0;
    else
      faults <= {2'd0, faults[5:2] | {anchor_valid && anchor_overrun, fifo_overflows != 0, queue_overflow,
                                      protocol_error},
                 pool_fault_ctl, faults[0] || over_range_step != '0};

  // Status records
  logic        status_valid;
  logic        status_ready;
  logic [31:0] status_data;
  logic        status_last;
  logic [7:0]  time_flags;

  assign time_flags = {3'd0, time_anchor.flags.pps_tap_not_set, time_anchor.flags.unanchored,
                       time_anchor.flags.pps_lost, time_anchor.flags.reference_lost,
                       time_anchor.flags.holdover};

  status_record status (
      .clk_ctl       (clk_ctl),
      .rst_ctl       (rst_ctl),
      .trigger       (status_request || second_valid),
      .time_flags    (time_flags),
      .time_seconds  (time_seconds),
      .time_ticks    (time_ticks),
      .health        ({21'd0, status_flags}),
      .anchor_index  (time_anchor.index),
      .anchor_second (time_anchor.second),
      .pps_phase     ({16'd0, pps_phase}),
      .tracks_tracking(tracks_tracking),
      .refusals_a    (refusals_a_launch),
      .refusals_b    (refusals_b_launch),
      .lost_dwells   (lost_dwells),
      .fifo_overflows(fifo_overflows),
      .largest_update({16'd0, largest_update}),
      .gap_count     (gap_count),
      .dropped       (dropped_results),
      .faults        ({20'd0, generation, faults}),
      .record_valid  (status_valid),
      .record_ready  (status_ready),
      .record_data   (status_data),
      .record_last   (status_last)
  );

  // Acquisition result records
  logic        acquisition_valid;
  logic        acquisition_ready;
  logic [31:0] acquisition_data;
  logic        acquisition_last;

  acq_record acquisition_records (
      .clk_pool        (clk_pool),
      .rst_pool        (rst_pool_control),
      .pool_phase      (pool_phase),
      .result_taken    (acq_result_valid && acq_result_ready),
      .result          (acq_result),
      .clk_ctl         (clk_ctl),
      .rst_ctl         (rst_ctl),
      .command_taken   (command_valid && command_ready),
      .command         (command),
      .detect_threshold(detect_threshold),
      .handoff_valid   (handoff_record_valid),
      .handoff_ready   (handoff_record_ready),
      .handoff         (handoff_record),
      .time_anchor     (time_anchor),
      .time_flags      (time_flags),
      .record_valid    (acquisition_valid),
      .record_ready    (acquisition_ready),
      .record_data     (acquisition_data),
      .record_last     (acquisition_last)
  );

  // Raw snapshot hand-over to the packetizer
  typedef enum logic [1:0] {
    RAW_IDLE,
    RAW_HELD,
    RAW_RELEASE
  } raw_state_e;

  raw_state_e  raw_state;
  logic        raw_done;
  logic [47:0] raw_index;
  logic [31:0] raw_seconds;
  logic [31:0] raw_ticks;
  logic [7:0]  raw_flags;
  logic [47:0] anchor_index_pool;
  logic [31:0] anchor_second_pool;
  logic [47:0] previous_index_pool;
  logic [31:0] previous_second_pool;
  logic [7:0]  time_flags_pool;
  sample_time_t raw_time;
  logic        snapshot_busy_pool;

  // Copy both anchors into clk_pool on every ctl cycle, 2:1 in place
  // A snapshot that starts just ahead of a PPS edge can end after that edge is
  // anchored, so its first index is timed from the previous anchor. The
  // anchors leave time base flops and are taken on the mid-cycle pool edge
  // without a launch copy. The copy is held through a ctl reset, as a
  // ctl_to_pool port would hold it.
  always_ff @(posedge clk_pool)
    if (pool_phase && !rst_ctl)
      {anchor_index_pool, anchor_second_pool, previous_index_pool, previous_second_pool, time_flags_pool}
          <= {time_anchor.index, time_anchor.second, time_anchor.previous_index,
              time_anchor.previous_second, time_flags};

  assign raw_time = sample_time(snap_first_index, anchor_index_pool, anchor_second_pool,
                                previous_index_pool, previous_second_pool);

  // Take each snapshot, send it and release the buffer
  // After a pool reset the capture unit offers a held snapshot again by itself.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      raw_state          <= RAW_IDLE;
      snap_release_valid <= 1'b0;
    end else
      case (raw_state)
        RAW_IDLE:
          if (snap_done_valid) begin
            raw_state   <= RAW_HELD;
            raw_index   <= snap_first_index;
            raw_seconds <= raw_time.second;
            raw_ticks   <= raw_time.ticks;
            raw_flags   <= time_flags_pool;
          end
        RAW_HELD:
          if (raw_done) begin
            raw_state          <= RAW_RELEASE;
            snap_release_valid <= 1'b1;
          end
        default:
          if (snap_release_ready) begin
            raw_state          <= RAW_IDLE;
            snap_release_valid <= 1'b0;
          end
      endcase

  assign snap_done_ready = raw_state == RAW_IDLE;

  // Register the busy flag so that it never glitches into the synchronizer
  always_ff @(posedge clk_pool)
    snapshot_busy_pool <= raw_state != RAW_IDLE;

  sync_bit snapshot_busy_sync (.clk(clk_ctl), .d(snapshot_busy_pool), .q(snapshot_sending));

  // Network
  network net (
      .clk_pool          (clk_pool),
      .rst_pool          (rst_pool_net),
      .pool_phase        (pool_phase),
      .clk_ctl           (clk_ctl),
      .rst_ctl           (rst_ctl),
      .rgmii_rxc         (clk_rx),
      .rst_rx            (rst_rx),
      .rgmii_rx_ctl      (rgmii_rx_ctl),
      .rgmii_rxd         (rgmii_rxd),
      .rgmii_txc         (rgmii_txc),
      .rgmii_tx_ctl      (rgmii_tx_ctl),
      .rgmii_txd         (rgmii_txd),
      .phy_mdc           (phy_mdc),
      .phy_mdio          (phy_mdio),
      .phy_reset_n       (phy_reset_n),
      .config_ctl        (net_config),
      .time_seconds      (time_seconds),
      .time_ticks        (time_ticks),
      .time_flags        (time_flags),
      .phy_reset_request (phy_reset_request),
      .rx_reset_request  (rx_reset_request),
      .mdio_command_valid(mdio_command_valid),
      .mdio_command_ready(mdio_command_ready),
      .mdio_command      (mdio_command),
      .mdio_read_valid   (mdio_read_valid),
      .mdio_read_data    (mdio_read_data),
      .reg_valid         (reg_valid),
      .reg_ready         (reg_ready),
      .reg_request       (reg_request),
      .reg_done          (reg_done),
      .reg_read_data     (reg_read_data),
      .ctl_reset_pending (ctl_reset_pending),
      .response_sent     (response_sent),
      .measurement_valid (measurement_record_valid),
      .measurement_ready (measurement_record_ready),
      .measurement_data  (measurement_record_data),
      .measurement_last  (measurement_record_last),
      .telemetry_valid   (telemetry_record_valid),
      .telemetry_ready   (telemetry_record_ready),
      .telemetry_data    (telemetry_record_data),
      .telemetry_last    (telemetry_record_last),
      .status_valid      (status_valid),
      .status_ready      (status_ready),
      .status_data       (status_data),
      .status_last       (status_last),
      .acquisition_valid (acquisition_valid),
      .acquisition_ready (acquisition_ready),
      .acquisition_data  (acquisition_data),
      .acquisition_last  (acquisition_last),
      .raw_ready         (raw_state == RAW_HELD),
      .raw_index         (raw_index),
      .raw_seconds       (raw_seconds),
      .raw_ticks         (raw_ticks),
      .raw_flags         (raw_flags),
      .raw_read          (snap_read_enable),
      .raw_address       (snap_read_address),
      .raw_data          (snap_read_data),
      .raw_done          (raw_done)
  );

  // The LVDS complements belong to the true pins' differential buffers, and
  // the live DQ taps, the anchor's edge detail and the enables carried again
  // in loop_config are left for debug
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_inputs = &{1'b0, adc_d_n, adc_or_n, adc_dco_n, dq_tap_a, dq_tap_b, anchor_falling,
                         anchor_samples[3:2], adc_spi_data[31:24], measurements_enable,
                         telemetry_enable};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
