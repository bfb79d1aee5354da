// Context store and scheduler

module scheduler
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import sched_pkg::*;
#(
    parameter int READY_MARGIN = 4
) (
    input  logic                  clk_ctl,
    input  logic                  rst_ctl,
    input  logic                  clk_pool,
    input  logic                  rst_pool,
    input  logic                  pool_phase,
    input  logic                  ctl_reset_early,

    // correlator pool, clk_pool
    output logic                  track_job_valid,
    input  logic                  track_job_ready,
    output track_job_t            track_job,
    input  logic                  track_beat_valid,
    output logic                  track_beat_ready,
    input  track_beat_t           track_beat,
    output logic                  acq_command_valid,
    input  logic                  acq_command_ready,
    output acq_command_t          acq_command,
    input  logic                  acq_result_valid,
    output logic                  acq_result_ready,
    input  acq_result_t           acq_result,
    input  logic                  pool_idle,
    output logic                  pool_job_abort,

    // ring write head, clk_pool
    input  logic [FRAME_BITS-1:0] ring_frame,

    // loop processor
    output logic                  result_valid,
    input  logic                  result_ready,
    output track_beat_t           result_beat,
    input  logic                  context_request_valid,
    output logic                  context_request_ready,
    input  logic [5:0]            context_request_track,
    output logic                  context_valid,
    output loop_context_t         context_data,
    input  logic                  writeback_valid,
    output logic                  writeback_ready,
    input  loop_writeback_t       writeback,

    // register file
    input  logic                  command_valid,
    output logic                  command_ready,
    input  track_command_t        command,
    output logic                  command_done_valid,
    output logic [7:0]            command_done_tag,
    output done_status_e          command_done_status,
    input  logic                  external_valid,
    input  logic [15:0]           external_address,
    output logic                  external_done,
    output logic [31:0]           external_data,
    input  logic [15:0]           detect_threshold,
    input  loop_config_t          loop_config,
    output logic [3:0]            acquisition_busy,

    // hand-off results for the acquisition record
    output logic                  handoff_record_valid,
    input  logic                  handoff_record_ready,
    output handoff_record_t       handoff_record,

    // status
    output logic [3:0]            generation,
    output logic [31:0]           dropped_results,
    output logic [31:0]           lost_dwells,
    output logic                  protocol_error,
    output logic                  queue_overflow
);

  //--------------------------------------------------------------------
  // Pool crossings
  //--------------------------------------------------------------------

  logic                  ctl_track_job_valid;
  track_job_t            ctl_track_job;
  logic                  track_job_in_ready;
  logic                  pool_track_job_valid;
  track_job_t            pool_track_job;

  logic                  ctl_acq_command_valid;
  acq_command_t          ctl_acq_command;
  logic                  pool_acq_command_valid;
  acq_command_t          pool_acq_command;

  logic                  job_queue_reset;
  logic                  track_queue_overflow;
  logic                  acq_queue_overflow;

  // See a ctl reset on the mid-cycle pool edge, as the crossings do
  // A pool reset sets the flag until the next mid-cycle edge, because at
  // power-up rst_pool can end before that edge, and the job queues and
  // engines would otherwise leave reset on an unknown value.
  logic                  ctl_reset_at_pool;
  logic                  ctl_reset_next;

  assign ctl_reset_next = pool_phase ? rst_ctl : ctl_reset_at_pool;

  always_ff @(posedge clk_pool)
    if (rst_pool)
      ctl_reset_at_pool <= 1'b1;
    else
      ctl_reset_at_pool <= ctl_reset_next;

  assign pool_job_abort  = ctl_reset_at_pool;
  assign job_queue_reset = rst_pool || ctl_reset_at_pool;

  ctl_to_pool #(
      .WIDTH       ($bits(track_job_t)),
      .CAPTURE_WORD(1'b0)
  ) track_job_crossing (
      .clk_ctl  (clk_ctl),
      .rst_ctl  (rst_ctl),
      .in_valid (ctl_track_job_valid),
      .in_ready (track_job_in_ready),
      .in_data  (ctl_track_job),
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .pool_phase(pool_phase),
      .out_valid(pool_track_job_valid),
      .out_data (pool_track_job)
  );

  // Queue jobs in the pool, because track_seq may refuse one for a few cycles
  // The queue's block RAM takes each job straight from the ctl launch register
  // on the mid-cycle edge, in place of a pool capture register.
  pool_job_queue #(
      .WIDTH     ($bits(track_job_t)),
      .DEPTH_LOG2(2)
  ) track_job_queue (
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .rst_queue(job_queue_reset),
      .rst_next (ctl_reset_next),
      .in_valid (pool_track_job_valid),
      .in_data  (pool_track_job),
      .out_valid(track_job_valid),
      .out_ready(track_job_ready),
      .out_data (track_job),
      .overflow (track_queue_overflow)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ctl_to_pool #(
      .WIDTH       ($bits(acq_command_t)),
      .CAPTURE_WORD(1'b0)
  ) acq_command_crossing (
      .clk_ctl  (clk_ctl),
      .rst_ctl  (rst_ctl),
      .in_valid (ctl_acq_command_valid),
      .in_ready (),
      .in_data  (ctl_acq_command),
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .pool_phase(pool_phase),
      .out_valid(pool_acq_command_valid),
      .out_data (pool_acq_command)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pool_job_queue #(
      .WIDTH     ($bits(acq_command_t)),
      .DEPTH_LOG2(2)
  ) acq_command_queue (
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .rst_queue(job_queue_reset),
      .rst_next (ctl_reset_next),
      .in_valid (pool_acq_command_valid),
      .in_data  (pool_acq_command),
      .out_valid(acq_command_valid),
      .out_ready(acq_command_ready),
      .out_data (acq_command),
      .overflow (acq_queue_overflow)
  );

  // Room levels back to the pool
  logic       beat_room;
  logic       acq_room;
  logic [1:0] room_at_pool;
  logic       room_launched;

  /* verilator lint_off PINCONNECTEMPTY */
  ctl_to_pool #(
      .WIDTH(2)
  ) room_crossing (
      .clk_ctl  (clk_ctl),
      .rst_ctl  (rst_ctl),
      .in_valid (1'b1),
      .in_ready (),
      .in_data  ({beat_room, acq_room}),
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .pool_phase(pool_phase),
      .out_valid(room_launched),
      .out_data (room_at_pool)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Results
  // The readies are high in the pool cycle that ends on the mid-cycle edge,
  // so the crossings take a word on that edge straight into their launch
  // registers. A requested ctl reset asserts just after a shared edge, when
  // ctl_reset_at_pool still holds the old value, so the readies are also
  // cleared by the pool's own copy of the request, which is high from the
  // mid-cycle edge before.
  logic results_open;

  assign results_open = !pool_phase && !ctl_reset_at_pool && !ctl_reset_early;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk_pool or posedge rst_pool)
    if (rst_pool) begin
      track_beat_ready <= 1'b0;
      acq_result_ready <= 1'b0;
    end else begin
      track_beat_ready <= results_open && room_at_pool[1];
      acq_result_ready <= results_open && room_at_pool[0];
    end
  /* verilator lint_on SYNCASYNCNET */

  // synthesis translate_off
  // Check the phase of the readies
  // They must rise on the shared edge and fall on the mid-cycle edge, because
  // the crossings launch only on the mid-cycle edge and a word taken on the
  // shared edge would be lost.
  always @(posedge clk_pool)
    if (!rst_pool && !pool_phase && (track_beat_ready || acq_result_ready))
      $error("scheduler: a result ready is high in the pool cycle before the shared edge at %0t", $time);
  // synthesis translate_on

  logic        ctl_beat_valid;
  track_beat_t ctl_beat;

  /* verilator lint_off PINCONNECTEMPTY */
  pool_to_ctl #(
      .WIDTH($bits(track_beat_t))
  ) beat_crossing (
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .pool_phase(pool_phase),
      .in_valid (track_beat_valid && track_beat_ready),
      .in_ready (),
      .in_data  (track_beat),
      .clk_ctl  (clk_ctl),
      .rst_ctl  (rst_ctl),
      .out_valid(ctl_beat_valid),
      .out_data (ctl_beat)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic        ctl_acq_arriving;
  logic        ctl_acq_valid;
  acq_result_t ctl_acq;

  /* verilator lint_off PINCONNECTEMPTY */
  pool_to_ctl #(
      .WIDTH       ($bits(acq_result_t)),
      .CAPTURE_WORD(1'b0)
  ) acq_result_crossing (
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .pool_phase(pool_phase),
      .in_valid (acq_result_valid && acq_result_ready),
      .in_ready (),
      .in_data  (acq_result),
      .clk_ctl  (clk_ctl),
      .rst_ctl  (rst_ctl),
      .out_valid(ctl_acq_arriving),
      .out_data (ctl_acq)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pool state and ring head, sent every ctl cycle
  logic                  status_valid;
  logic [FRAME_BITS+1:0] status_word;
  logic [FRAME_BITS-1:0] ctl_ring_frame;
  logic                  ctl_pool_idle;
  logic                  pool_in_reset;

  /* verilator lint_off PINCONNECTEMPTY */
  pool_to_ctl #(
      .WIDTH(FRAME_BITS + 2)
  ) status_crossing (
      .clk_pool (clk_pool),
      .rst_pool (rst_pool),
      .pool_phase(pool_phase),
      .in_valid (1'b1),
      .in_ready (),
      .in_data  ({track_queue_overflow || acq_queue_overflow, pool_idle, ring_frame}),
      .clk_ctl  (clk_ctl),
      .rst_ctl  (rst_ctl),
      .out_valid(status_valid),
      .out_data (status_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the last ring head through a ctl reset
  always_ff @(posedge clk_ctl)
    if (status_valid)
      ctl_ring_frame <= status_word[FRAME_BITS-1:0];

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      ctl_pool_idle <= 1'b0;
    else
      ctl_pool_idle <= status_valid && status_word[FRAME_BITS];

  // The job crossing refuses words exactly while it sees the pool in reset
  assign pool_in_reset = !rst_ctl && !track_job_in_ready;

  //--------------------------------------------------------------------
  // Acquisition results held for S0
  //--------------------------------------------------------------------

  // Four entries hold one result of every group
  // S0 looks only at the track and generation, so those stay in registers.
  // The rest is read from block RAM at the head and is needed first at S3,
  // at least three cycles after the head moved or was counted. The block RAM
  // output feeds only the hand-off's own block RAM, so it is not registered
  // again in fabric.
  (* ram_style = "block", no_rw_check *) acq_result_t acq_held [4];

  logic [5:0]  acq_tracks [4];
  logic [3:0]  acq_generations [4];
  acq_result_t acq_read_word;
  acq_result_t acq_head;
  logic [2:0]  acq_count;
  logic [1:0]  acq_read;
  logic [1:0]  acq_write;
  logic        acq_pop;

  // Take each result straight from the crossing's launch register
  // The entry is written and the write pointer moved a ctl cycle before the
  // entry is counted, so S0 sees it at the same cycle as before.
  always_ff @(posedge clk_ctl) begin
    if (ctl_acq_arriving) begin
      acq_held[acq_write]        <= ctl_acq;
      acq_tracks[acq_write]      <= ctl_acq.track;
      acq_generations[acq_write] <= ctl_acq.generation;
    end
    acq_read_word <= acq_held[acq_read];
  end

  always_ff @(posedge clk_ctl)
    ctl_acq_valid <= ctl_acq_arriving;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      acq_count <= '0;
      acq_read  <= '0;
      acq_write <= '0;
      acq_room  <= 1'b0;
    end else begin
      if (ctl_acq_arriving)
        acq_write <= acq_write + 2'd1;
      if (acq_pop)
        acq_read <= acq_read + 2'd1;
      acq_count <= acq_count + 3'(ctl_acq_valid) - 3'(acq_pop);
      acq_room  <= acq_count + 3'(ctl_acq_valid) <= 3'd1;
    end

  always_comb begin
    acq_head            = acq_read_word;
    acq_head.track      = acq_tracks[acq_read];
    acq_head.generation = acq_generations[acq_read];
  end

  //--------------------------------------------------------------------
  // Units
  //--------------------------------------------------------------------

  logic       head_valid;
  logic [2:0] head_slot;
  logic [5:0] head_track;
  logic [3:0] head_generation;
  logic       head_take;
  logic       deliver;
  logic       drop;
  logic [2:0] outcome_slot;
  logic       result_overflow;

  // Beats of the tracks under hand-off search go to its grid
  logic       handoff_beat;

  result_assembler #(
      .SLOTS_LOG2(3)
  ) results (
      .clk_ctl        (clk_ctl),
      .rst_ctl        (rst_ctl),
      .generation     (generation),
      .beat_valid     (ctl_beat_valid && !handoff_beat),
      .beat           (ctl_beat),
      .beat_room      (beat_room),
      .head_valid     (head_valid),
      .head_slot      (head_slot),
      .head_track     (head_track),
      .head_generation(head_generation),
      .head_take      (head_take),
      .deliver        (deliver),
      .drop           (drop),
      .outcome_slot   (outcome_slot),
      .result_valid   (result_valid),
      .result_ready   (result_ready),
      .result_beat    (result_beat),
      .overflow       (result_overflow)
  );

  logic             handoff_push;
  logic [5:0]       handoff_track;
  logic [7:0]       handoff_dwell;
  acq_result_t      handoff_result;
  logic             handoff_writeback_valid;
  logic             handoff_writeback_ready;
  writeback_entry_t handoff_writeback;
  logic             handoff_context_valid;
  logic             handoff_context_ready;
  logic [5:0]       handoff_context_track;
  logic             handoff_context_data_valid;
  track_context_t   lent_context;
  track_context_t   context_read_data;
  logic             handoff_overflow;
  logic             handoff_room;
  logic             handoff_issue_valid;
  track_job_t       handoff_issue_job;
  logic [3:0]       handoff_issue_generation;
  logic             handoff_issue_taken;
  logic             handoff_issue_dropped;
  logic             handoff_entry_wait;
  logic             handoff_done_valid;
  logic [5:0]       handoff_done_track;
  logic [3:0]       handoff_done_generation;
  logic             handoff_done_taken;

  handoff #(
      .READY_MARGIN(READY_MARGIN)
  ) search (
      .clk_ctl              (clk_ctl),
      .rst_ctl              (rst_ctl),
      .result_push          (handoff_push),
      .result_track         (handoff_track),
      .result_dwell         (handoff_dwell),
      .result               (handoff_result),
      .result_room          (handoff_room),
      .context_request_valid(handoff_context_valid),
      .context_request_ready(handoff_context_ready),
      .context_request_track(handoff_context_track),
      .context_valid        (handoff_context_data_valid),
      .context_data         (context_read_data),
      .issue_valid          (handoff_issue_valid),
      .issue_job            (handoff_issue_job),
      .issue_generation     (handoff_issue_generation),
      .issue_taken          (handoff_issue_taken),
      .issue_dropped        (handoff_issue_dropped),
      .entry_wait           (handoff_entry_wait),
      .done_valid           (handoff_done_valid),
      .done_track           (handoff_done_track),
      .done_generation      (handoff_done_generation),
      .done_taken           (handoff_done_taken),
      .beat_valid           (ctl_beat_valid),
      .beat                 (ctl_beat),
      .beat_claimed         (handoff_beat),
      .writeback_valid      (handoff_writeback_valid),
      .writeback_ready      (handoff_writeback_ready),
      .writeback            (handoff_writeback),
      .record_valid         (handoff_record_valid),
      .record_ready         (handoff_record_ready),
      .record               (handoff_record),
      .ring_frame           (ctl_ring_frame),
      .detect_threshold     (detect_threshold),
      .generation           (generation),
      .overflow             (handoff_overflow)
  );

  scheduler_pipeline #(
      .READY_MARGIN(READY_MARGIN)
  ) pipeline (
      .clk_ctl                   (clk_ctl),
      .rst_ctl                   (rst_ctl),
      .pool_in_reset             (pool_in_reset),
      .pool_idle                 (ctl_pool_idle),
      .ring_frame                (ctl_ring_frame),
      .track_job_valid           (ctl_track_job_valid),
      .track_job                 (ctl_track_job),
      .acq_command_valid         (ctl_acq_command_valid),
      .acq_command               (ctl_acq_command),
      .result_head_valid         (head_valid),
      .result_head_slot          (head_slot),
      .result_head_track         (head_track),
      .result_head_generation    (head_generation),
      .result_head_take          (head_take),
      .result_deliver            (deliver),
      .result_drop               (drop),
      .result_outcome_slot       (outcome_slot),
      .acq_result_valid          (acq_count != '0),
      .acq_result                (acq_head),
      .acq_result_pop            (acq_pop),
      .handoff_push              (handoff_push),
      .handoff_track             (handoff_track),
      .handoff_dwell             (handoff_dwell),
      .handoff_result            (handoff_result),
      .handoff_room              (handoff_room),
      .handoff_issue_valid       (handoff_issue_valid),
      .handoff_issue_job         (handoff_issue_job),
      .handoff_issue_generation  (handoff_issue_generation),
      .handoff_issue_taken       (handoff_issue_taken),
      .handoff_issue_dropped     (handoff_issue_dropped),
      .handoff_entry_wait        (handoff_entry_wait),
      .handoff_done_valid        (handoff_done_valid),
      .handoff_done_track        (handoff_done_track),
      .handoff_done_generation   (handoff_done_generation),
      .handoff_done_taken        (handoff_done_taken),
      .handoff_writeback_valid   (handoff_writeback_valid),
      .handoff_writeback_ready   (handoff_writeback_ready),
      .handoff_writeback         (handoff_writeback),
      .handoff_context_valid     (handoff_context_valid),
      .handoff_context_ready     (handoff_context_ready),
      .handoff_context_track     (handoff_context_track),
      .handoff_context_data_valid(handoff_context_data_valid),
      .loop_context_valid        (context_request_valid),
      .loop_context_ready        (context_request_ready),
      .loop_context_track        (context_request_track),
      .loop_context_data_valid   (context_valid),
      .loop_context_data         (context_data),
      .loop_writeback_valid      (writeback_valid),
      .loop_writeback_ready      (writeback_ready),
      .loop_writeback            (writeback),
      .lent_context              (lent_context),
      .context_read_data         (context_read_data),
      .command_valid             (command_valid),
      .command_ready             (command_ready),
      .command                   (command),
      .command_done_valid        (command_done_valid),
      .command_done_tag          (command_done_tag),
      .command_done_status       (command_done_status),
      .external_valid            (external_valid),
      .external_address          (external_address),
      .external_done             (external_done),
      .external_data             (external_data),
      .acquisition_busy          (acquisition_busy),
      .generation                (generation),
      .dropped_results           (dropped_results),
      .lost_dwells               (lost_dwells),
      .protocol_error            (protocol_error)
  );

  // Sticky queue errors, seen in ctl
  logic pool_overflow_at_ctl;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      pool_overflow_at_ctl <= 1'b0;
    else
      pool_overflow_at_ctl <= pool_overflow_at_ctl || status_valid && status_word[FRAME_BITS+1];

  assign queue_overflow = result_overflow || handoff_overflow || pool_overflow_at_ctl;

  logic unused;
  assign unused = ^{room_launched, lent_context, loop_config};

endmodule
