// Scheduler pipeline

module scheduler_pipeline
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import sched_pkg::*;
#(
    parameter int READY_MARGIN = 4
) (
    input  logic                  clk_ctl,
    input  logic                  rst_ctl,

    // pool state seen in ctl
    input  logic                  pool_in_reset,
    input  logic                  pool_idle,
    input  logic [FRAME_BITS-1:0] ring_frame,

    // jobs to the pool crossings
    output logic                  track_job_valid,
    output track_job_t            track_job,
    output logic                  acq_command_valid,
    output acq_command_t          acq_command,

    // tracking results
    input  logic                  result_head_valid,
    input  logic [2:0]            result_head_slot,
    input  logic [5:0]            result_head_track,
    input  logic [3:0]            result_head_generation,
    output logic                  result_head_take,
    output logic                  result_deliver,
    output logic                  result_drop,
    output logic [2:0]            result_outcome_slot,

    // acquisition results
    input  logic                  acq_result_valid,
    input  acq_result_t           acq_result,
    output logic                  acq_result_pop,

    // accepted acquisition results to the hand-off
    output logic                  handoff_push,
    output logic [5:0]            handoff_track,
    output logic [7:0]            handoff_dwell,
    output acq_result_t           handoff_result,
    input  logic                  handoff_room,

    // hand-off dwells
    input  logic                  handoff_issue_valid,
    input  track_job_t            handoff_issue_job,
    input  logic [3:0]            handoff_issue_generation,
    output logic                  handoff_issue_taken,
    output logic                  handoff_issue_dropped,
    output logic                  handoff_entry_wait,
    input  logic                  handoff_done_valid,
    input  logic [5:0]            handoff_done_track,
    input  logic [3:0]            handoff_done_generation,
    output logic                  handoff_done_taken,

    // hand-off write-back and context
    input  logic                  handoff_writeback_valid,
    output logic                  handoff_writeback_ready,
    input  writeback_entry_t      handoff_writeback,
    input  logic                  handoff_context_valid,
    output logic                  handoff_context_ready,
    input  logic [5:0]            handoff_context_track,
    output logic                  handoff_context_data_valid,

    // loop processor
    input  logic                  loop_context_valid,
    output logic                  loop_context_ready,
    input  logic [5:0]            loop_context_track,
    output logic                  loop_context_data_valid,
    output loop_context_t         loop_context_data,
    input  logic                  loop_writeback_valid,
    output logic                  loop_writeback_ready,
    input  loop_writeback_t       loop_writeback,

    output track_context_t        lent_context,
    output track_context_t        context_read_data,

    // host commands
    input  logic                  command_valid,
    output logic                  command_ready,
    input  track_command_t        command,
    output logic                  command_done_valid,
    output logic [7:0]            command_done_tag,
    output done_status_e          command_done_status,

    // track registers
    input  logic                  external_valid,
    input  logic [15:0]           external_address,
    output logic                  external_done,
    output logic [31:0]           external_data,

    output logic [3:0]            acquisition_busy,
    output logic [3:0]            generation,
    output logic [31:0]           dropped_results,
    output logic [31:0]           lost_dwells,
    output logic                  protocol_error
);

  localparam logic [FRAME_BITS-1:0] BLOCK_FRAMES    = FRAME_BITS'(ACQ_BUFFER_SAMPLES);
  localparam logic [2:0]            STATE_IDLE      = 3'd0;
  localparam logic [2:0]            STATE_ACQUIRING = 3'd1;

  typedef struct packed {
    logic         valid;
    op_kind_e     kind;
    logic [5:0]   track;
    logic [2:0]   slot;
    logic [1:0]   job_slot;
    logic [3:0]   generation;
    logic [1:0]   command_index;
    track_entry_t entry;
    logic         apply;
    logic         start;
    logic         retask;
    logic         cancel;
    done_status_e status;
  } op_t;


  //--------------------------------------------------------------------
  // Tables
  //--------------------------------------------------------------------

  logic [TRACKS-1:0]     track_active;
  track_state_t          track_states [TRACKS];
  done_status_e          last_status [TRACKS];

  logic [TRACK_SLOTS-1:0]      track_slot_busy;
  logic [TRACK_SLOTS-1:0][5:0] track_slot_track;
  logic [TRACK_SLOTS-1:0][7:0] track_slot_dwell;
  logic [TRACK_SLOTS-1:0]      track_slot_handoff;
  logic [GROUP_SLOTS-1:0]      group_busy;
  logic [GROUP_SLOTS-1:0][5:0] group_track;
  logic [GROUP_SLOTS-1:0][7:0] group_dwell;

  op_t s1, s2, s3;
  op_t selected;
  op_t decided;

  logic s3_write;

  function automatic logic is_issue(input op_kind_e kind);
    return kind == OP_ISSUE || kind == OP_ACQ_ISSUE || kind == OP_HANDOFF_ISSUE;
  endfunction

  function automatic logic interlocked(input logic [5:0] track);
    return (s1.valid && s1.track == track) || (s2.valid && s2.track == track);
  endfunction


  // Reset generation
  // Configuration clears the generation, and every ctl or pool reset
  // advances it, so a job left in the pool never matches after a reset.
  logic ctl_reset_before;
  logic pool_reset_before;
  logic sweep_start;

  initial begin
    generation       = '0;
    ctl_reset_before = 1'b0;
  end

  assign sweep_start = pool_in_reset && !pool_reset_before && !rst_ctl;

  always_ff @(posedge clk_ctl) begin
    ctl_reset_before <= rst_ctl;
    if ((rst_ctl && !ctl_reset_before) || sweep_start)
      generation <= generation + 4'd1;
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      pool_reset_before <= 1'b0;
    else
      pool_reset_before <= pool_in_reset;

  // Hold issues after a ctl reset until the pool has dropped its jobs
  logic pool_ready_seen;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      pool_ready_seen <= 1'b0;
    else if (pool_idle && !pool_in_reset)
      pool_ready_seen <= 1'b1;

  //--------------------------------------------------------------------
  // Reclaim sweep
  //--------------------------------------------------------------------

  logic       sweep_active;
  logic [5:0] sweep_track;
  logic       sweep_select;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      sweep_active <= 1'b0;
      sweep_track  <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_track  <= '0;
    end else if (sweep_active && (sweep_select || !track_active[sweep_track])) begin
      sweep_track <= sweep_track + 6'd1;
      if (sweep_track == 6'(TRACKS - 1))
        sweep_active <= 1'b0;
    end

  //--------------------------------------------------------------------
  // Ready scanner
  //--------------------------------------------------------------------

  logic                  ready_write;
  logic [5:0]            ready_write_track;
  logic [FRAME_BITS:0]   ready_write_data;
  logic [5:0]            scan_track;
  logic [FRAME_BITS:0]   scan_word;

  // Leave a read of the track being written undefined
  // Every ready write is also an S3 write of that track, and the scan drops
  // a word whose track S3 writes on the edge that reads it.
  simple_dual_port_ram #(
      .WIDTH      (FRAME_BITS + 1),
      .DEPTH_LOG2 (6),
      .NO_RW_CHECK(1'b1),
      .RAM_STYLE  ("block")
  ) ready_ram (
      .wr_clk (clk_ctl),
      .wr_en  (ready_write),
      .wr_addr(ready_write_track),
      .wr_data(ready_write_data),
      .rd_clk (clk_ctl),
      .rd_en  (1'b1),
      .rd_addr(scan_track),
      .rd_data(scan_word)
  );

  // Follow each read through the block RAM and its output register
  // A word is stale if S3 wrote its track on the edge that read it or on any
  // edge since, so every stage drops a track that S3 writes.
  logic [5:0]                  scan_read_track;
  logic                        scan_read_valid;
  logic [5:0]                  scan_held_track;
  logic                        scan_held_valid;
  logic [FRAME_BITS:0]         scan_data;
  logic                        scan_ready;
  logic signed [FRAME_BITS-1:0] scan_lead;
  track_entry_t                scan_entry;
  logic                        scan_usable;
  logic                        scan_track_hit;
  logic                        scan_acq_hit;

  always_ff @(posedge clk_ctl)
    scan_data <= scan_word;

  assign scan_lead      = $signed(ring_frame - scan_data[FRAME_BITS-1:0]);
  assign scan_ready     = scan_data[FRAME_BITS] || scan_lead >= 0;
  assign scan_entry     = {track_active[scan_held_track], track_states[scan_held_track]};
  assign scan_usable    = scan_held_valid && !(s3_write && s3.track == scan_held_track) && scan_ready
                          && scan_entry.active && scan_entry.state.owner == OWNER_STORE;
  assign scan_track_hit = scan_usable && scan_entry.state.mode != MODE_ACQUIRE;
  assign scan_acq_hit   = scan_usable && scan_entry.state.mode == MODE_ACQUIRE;

  // Hold two tracking candidates and one acquisition candidate
  // The second tracking candidate keeps a track that becomes ready beside
  // another, so that its issue follows as soon as the first has left S3
  // instead of a whole scan later.
  logic       track_candidate_valid;
  logic [5:0] track_candidate;
  logic       track_spare_valid;
  logic [5:0] track_spare;
  logic       acq_candidate_valid;
  logic [5:0] acq_candidate;
  logic       take_track_candidate;
  logic       take_acq_candidate;
  logic       head_kept;
  logic       spare_kept;
  logic       track_found;

  assign head_kept   = track_candidate_valid && !take_track_candidate && !(s3_write && s3.track == track_candidate);
  assign spare_kept  = track_spare_valid && !(s3_write && s3.track == track_spare);
  assign track_found = scan_track_hit && !(track_candidate_valid && track_candidate == scan_held_track)
                       && !(track_spare_valid && track_spare == scan_held_track);

  always_ff @(posedge clk_ctl)
    if (rst_ctl || sweep_start) begin
      track_candidate_valid <= 1'b0;
      track_spare_valid     <= 1'b0;
    end else if (head_kept) begin
      if (!spare_kept && track_found) begin
        track_spare_valid <= 1'b1;
        track_spare       <= scan_held_track;
      end else begin
        track_spare_valid <= spare_kept;
      end
    end else if (spare_kept) begin
      track_candidate_valid <= 1'b1;
      track_candidate       <= track_spare;
      track_spare_valid     <= track_found;
      track_spare           <= scan_held_track;
    end else begin
      track_candidate_valid <= track_found;
      track_candidate       <= scan_held_track;
      track_spare_valid     <= 1'b0;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      scan_track            <= '0;
      scan_read_valid       <= 1'b0;
      scan_held_valid       <= 1'b0;
      acq_candidate_valid   <= 1'b0;
    end else begin
      scan_track      <= scan_track + 6'd1;
      scan_read_valid <= !(s3_write && s3.track == scan_track);
      scan_held_valid <= scan_read_valid && !(s3_write && s3.track == scan_read_track);

      if (take_acq_candidate || sweep_start || (s3_write && s3.track == acq_candidate))
        acq_candidate_valid <= 1'b0;
      else if (!acq_candidate_valid && scan_acq_hit) begin
        acq_candidate_valid <= 1'b1;
        acq_candidate       <= scan_held_track;
      end
    end

  always_ff @(posedge clk_ctl) begin
    scan_read_track <= scan_track;
    scan_held_track <= scan_read_track;
  end

  //--------------------------------------------------------------------
  // Host command queue
  //--------------------------------------------------------------------

  logic [3:0]     command_held;
  logic [3:0]     command_taken;
  logic [3:0]     command_parked;
  logic [3:0]     command_prepared;
  logic [7:0]     command_tags [4];
  logic [5:0]     command_tracks [4];
  track_command_t command_bodies [4];
  logic [12:0]    command_samples [4];

  // Keep the fields that only S3 uses in block RAM
  typedef struct packed {
    logic [5:0]        slot;
    logic [5:0]        code;
    logic [31:0]       carrier;
    logic [31:0]       carrier_rate;
    logic [31:0]       code_rate;
    logic signed [7:0] bin_first;
    logic signed [7:0] bin_last;
    logic [6:0]        group_first;
    logic [6:0]        group_last;
  } command_detail_t;

  (* ram_style = "block", no_rw_check *) command_detail_t command_details [4];

  command_detail_t s3_detail;
  logic [7:0]     next_tag;
  logic           command_pop;
  logic [1:0]     command_pop_index;
  logic           command_release;
  logic           command_push;
  logic [2:0]     command_count;

  // Retask dwell length, worked out on the write-back divider while the command waits
  logic        prepare_busy;
  logic        prepare_waiting;
  logic [1:0]  prepare_index;
  logic        prepare_start;
  logic        prepare_done;
  logic [12:0] prepare_samples;
  logic [31:0] prepare_rate;

  always_comb begin
    command_count = '0;
    for (int k = 0; k < 4; k++)
      command_count = command_count + 3'(command_held[k]);
  end

  assign command_ready = !rst_ctl && command_count != 3'd4 && !prepare_busy;
  assign command_push  = command_valid && command_ready;

  // Entries stay in place, and the tag gives their age
  logic       free_command_found;
  logic [1:0] free_command;

  always_comb begin
    free_command_found = 1'b0;
    free_command       = '0;
    for (int k = 3; k >= 0; k--)
      if (!command_held[k]) begin
        free_command_found = 1'b1;
        free_command       = 2'(k);
      end
  end

  // Keep the arrival order of the entries as a matrix
  // earlier[j][k] is set when entry j arrived before entry k. A push writes
  // the row and column of its entry, so bits of entries that have left are
  // never read.
  logic [3:0] earlier [4];

  always_ff @(posedge clk_ctl)
    if (command_push && free_command_found)
      for (int j = 0; j < 4; j++) begin
        earlier[j][free_command] <= command_held[j];
        earlier[free_command][j] <= 1'b0;
      end

  // Mark the oldest command of each track a cycle ahead
  // This keeps the order comparisons out of S0. A pushed entry starts
  // unmarked, so it never overtakes an older command of its track.
  logic [3:0] command_first;

  always_ff @(posedge clk_ctl)
    for (int k = 0; k < 4; k++) begin
      command_first[k] <= command_held[k] && !(command_push && free_command == 2'(k));
      for (int j = 0; j < 4; j++)
        if (j != k && command_held[j] && command_tracks[j] == command_tracks[k] && earlier[j][k])
          command_first[k] <= 1'b0;
    end

  // Park a command that found its track in flight until S3 writes that track
  // A command retried every four cycles would hold its track in S1 or S2 half
  // the time, and two of them can then keep a waiting hand-off dwell out of
  // S0 for good. Every change of owner is an S3 write, so the command is taken
  // up again in the cycle of that write, and its S1 reads the new entry.
  logic [3:0] command_unparked;

  // Pick any command whose track is free, since tracks may overtake each other
  logic       command_eligible;
  logic [1:0] command_pick;

  always_comb begin
    command_eligible = 1'b0;
    command_pick     = '0;
    for (int k = 3; k >= 0; k--)
      if (command_held[k] && command_first[k] && !command_taken[k] && command_prepared[k] && command_unparked[k]
          && !interlocked(command_tracks[k])) begin
        command_eligible = 1'b1;
        command_pick     = 2'(k);
      end
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      command_held   <= '0;
      command_taken  <= '0;
      command_parked <= '0;
      next_tag       <= '0;
      prepare_busy    <= 1'b0;
      prepare_waiting <= 1'b0;
    end else begin
      if (prepare_start)
        prepare_waiting <= 1'b0;

      if (selected.valid && selected.kind == OP_COMMAND)
        command_taken[selected.command_index] <= 1'b1;
      command_parked <= command_parked & ~command_unparked;
      if (command_release) begin
        command_taken[s3.command_index]  <= 1'b0;
        command_parked[s3.command_index] <= 1'b1;
      end
      if (command_pop)
        command_held[command_pop_index] <= 1'b0;
      if (prepare_done) begin
        command_prepared[prepare_index] <= 1'b1;
        command_samples[prepare_index]  <= prepare_samples;
        prepare_busy                     <= 1'b0;
      end

      if (command_push && free_command_found) begin
        command_held[free_command]     <= 1'b1;
        command_taken[free_command]    <= 1'b0;
        command_parked[free_command]   <= 1'b0;
        command_prepared[free_command] <= command.command != COMMAND_RETASK;
        command_tags[free_command]     <= next_tag;
        command_bodies[free_command]   <= command;
        command_details[free_command]  <= '{command.slot, command.code, command.carrier, command.carrier_rate,
                                            command.code_rate, command.bin_first, command.bin_last,
                                            command.group_first, command.group_last};
        command_tracks[free_command]   <= command.track;
        command_samples[free_command]  <= '0;
        next_tag                        <= next_tag + 8'd1;
        if (command.command == COMMAND_RETASK) begin
          prepare_busy    <= 1'b1;
          prepare_waiting <= 1'b1;
          prepare_index   <= free_command;
          prepare_rate    <= command.code_rate;
        end
      end
    end

  //--------------------------------------------------------------------
  // Loop processor write-backs
  //--------------------------------------------------------------------

  // Lent contexts in result order, to check each write-back
  logic [13:0] order_queue [TRACKS];
  logic [5:0]  order_read;
  logic [5:0]  order_write;
  logic [6:0]  order_count;
  logic        order_push;
  logic        order_pop;
  logic [7:0]  lent_dwell;

  typedef enum logic [2:0] {
    P_IDLE,
    P_LOST,
    P_LENGTH,
    P_READY
  } prepare_step_e;

  prepare_step_e    writeback_step;
  writeback_entry_t loop_entry;
  logic             loop_entry_taken;
  logic             length_start;
  logic [31:0]      length_phase;
  logic [31:0]      length_rate;
  logic             length_done;
  logic             length_busy;
  logic [12:0]      length_samples;
  logic [31:0]      length_phase_after;
  logic             divider_done;
  logic             divider_for_command;
  logic [12:0]      lost_samples;
  logic [47:0]      lost_rate;

  // Share one divider between write-backs and retasks
  // A retask takes it only while no write-back is in hand, and a write-back
  // then waits for the retask's length, about 14 cycles.
  assign prepare_start = prepare_waiting && !divider_for_command && !length_busy && writeback_step == P_IDLE
                         && !loop_writeback_valid;

  dwell_length divider (
      .clk_ctl    (clk_ctl),
      .rst_ctl    (rst_ctl),
      .start      (length_start || prepare_start),
      .half_chip  (11'd0),
      .code_phase (prepare_start ? 32'd0 : length_phase),
      .code_rate  (prepare_start ? prepare_rate : length_rate),
      .busy       (length_busy),
      .done       (divider_done),
      .samples    (length_samples),
      .phase_after(length_phase_after)
  );

  assign length_done     = divider_done && !divider_for_command;
  assign prepare_done    = divider_done && divider_for_command;
  assign prepare_samples = length_samples;

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      divider_for_command <= 1'b0;
    else if (prepare_start)
      divider_for_command <= 1'b1;
    else if (divider_done)
      divider_for_command <= 1'b0;

  // Take the loop processor's write-back first, then the hand-off's
  assign loop_writeback_ready    = !rst_ctl && writeback_step == P_IDLE && !divider_for_command;
  assign handoff_writeback_ready = !rst_ctl && writeback_step == P_IDLE && !loop_writeback_valid;

  // Keep a copy of the idle step for each field group of loop_entry
  // Each group then has a load select of its own, in place of one select that
  // reaches every bit of the entry and the divider operands. The copies are
  // set a cycle ahead from the next step and divider owner, and they are
  // kept, or synthesis merges them again.
  localparam int ENTRY_GROUPS = 5;

  logic                    step_idle_next;
  logic                    divider_free_next;
  logic [ENTRY_GROUPS-1:0] step_idle;
  logic [ENTRY_GROUPS-1:0] divider_free;
  logic [ENTRY_GROUPS-1:0] take_loop;
  logic [ENTRY_GROUPS-1:0] take_handoff;

  always_comb begin
    case (writeback_step)
      P_IDLE:   step_idle_next = !(loop_writeback_valid && loop_writeback_ready)
                                 && !(handoff_writeback_valid && handoff_writeback_ready);
      P_LOST,
      P_LENGTH: step_idle_next = 1'b0;
      P_READY:  step_idle_next = s3.valid && s3.kind == OP_WRITEBACK;
      default:  step_idle_next = 1'b1;
    endcase
    if (rst_ctl)
      step_idle_next = 1'b1;
    divider_free_next = rst_ctl || !prepare_start && (divider_done || !divider_for_command);
  end

  for (genvar k = 0; k < ENTRY_GROUPS; k++) begin : g_entry_group
    (* keep *)
    always_ff @(posedge clk_ctl) begin
      step_idle[k]    <= step_idle_next;
      divider_free[k] <= divider_free_next;
    end

    assign take_loop[k]    = loop_writeback_valid && !rst_ctl && step_idle[k] && divider_free[k];
    assign take_handoff[k] = handoff_writeback_valid && !rst_ctl && step_idle[k] && !loop_writeback_valid;
  end

  // Every dwell starts where the store's copy of the last one ended
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      writeback_step <= P_IDLE;
      length_start   <= 1'b0;
      lost_samples   <= '0;
    end else begin
      length_start <= 1'b0;
      case (writeback_step)
        P_IDLE:
          if (loop_writeback_valid && loop_writeback_ready) begin
            writeback_step <= loop_writeback.updated ? P_LENGTH : P_LOST;
            length_start   <= 1'b1;
            if (!loop_writeback.updated) begin
              lost_samples <= lent_context.samples;
              lost_rate    <= 48'(signed'(lent_context.carrier_rate));
            end
          end else if (handoff_writeback_valid && handoff_writeback_ready) begin
            writeback_step <= P_READY;
          end

        // Carry the code over the lost dwell
        P_LOST:
          if (length_done) begin
            length_start   <= 1'b1;
            writeback_step <= P_LENGTH;
          end

        P_LENGTH:
          if (length_done)
            writeback_step <= P_READY;

        P_READY:
          if (s3.valid && s3.kind == OP_WRITEBACK)
            writeback_step <= P_IDLE;

        default: writeback_step <= P_IDLE;
      endcase

      // Step the lost dwell's rate times length, one bit of the length a cycle
      if (lost_samples != '0) begin
        lost_samples <= lost_samples >> 1;
        lost_rate    <= lost_rate << 1;
      end
    end

  // Load the entry group by group, from the loop processor or the hand-off
  // A lost dwell keeps the lent code and carrier phase, the divider then
  // carries the code phase over it and gives the next dwell's length, and
  // the carrier frequency moves by the dwell's rate times its length.
  always_ff @(posedge clk_ctl) begin
    // Track, slot, code, frame and length
    if (take_loop[0]) begin
      loop_entry.track          <= loop_writeback.track;
      loop_entry.dwell          <= lent_dwell;
      loop_entry.lost           <= !loop_writeback.updated;
      loop_entry.mode           <= loop_writeback.updated && loop_writeback.state == STATE_TRACKING ? MODE_TRACK
                                                                                                    : MODE_NARROW;
      loop_entry.fields.slot    <= lent_context.slot;
      loop_entry.fields.code    <= lent_context.code;
      loop_entry.fields.frame   <= lent_context.frame + FRAME_BITS'(lent_context.samples);
      loop_entry.fields.samples <= lent_context.samples;
    end else if (take_handoff[0]) begin
      loop_entry.track          <= handoff_writeback.track;
      loop_entry.dwell          <= handoff_writeback.dwell;
      loop_entry.lost           <= handoff_writeback.lost;
      loop_entry.mode           <= handoff_writeback.mode;
      loop_entry.fields.slot    <= handoff_writeback.fields.slot;
      loop_entry.fields.code    <= handoff_writeback.fields.code;
      loop_entry.fields.frame   <= handoff_writeback.fields.frame;
      loop_entry.fields.samples <= handoff_writeback.fields.samples;
    end else if (!rst_ctl && writeback_step == P_LENGTH && length_done) begin
      loop_entry.fields.samples <= length_samples;
    end

    // Code
    if (take_loop[1]) begin
      loop_entry.fields.code_phase <= loop_writeback.updated ? loop_writeback.code_phase : lent_context.code_phase;
      loop_entry.fields.code_rate  <= loop_writeback.updated ? loop_writeback.code_rate : lent_context.code_rate;
    end else if (take_handoff[1]) begin
      loop_entry.fields.code_phase <= handoff_writeback.fields.code_phase;
      loop_entry.fields.code_rate  <= handoff_writeback.fields.code_rate;
    end else if (!rst_ctl && writeback_step == P_LOST && length_done) begin
      loop_entry.fields.code_phase <= length_phase_after;
    end

    // Carrier
    if (take_loop[2]) begin
      loop_entry.fields.carrier_phase     <= loop_writeback.updated ? loop_writeback.carrier_phase
                                                                    : lent_context.carrier_phase;
      loop_entry.fields.carrier_frequency <= loop_writeback.updated ? loop_writeback.carrier_frequency
                                                                    : lent_context.carrier_frequency;
    end else if (take_handoff[2]) begin
      loop_entry.fields.carrier_phase     <= handoff_writeback.fields.carrier_phase;
      loop_entry.fields.carrier_frequency <= handoff_writeback.fields.carrier_frequency;
    end else if (!rst_ctl && lost_samples[0]) begin
      // Move the carrier frequency over a lost dwell by its rate times its length
      // The shift-and-add takes 13 cycles at most and ends well inside the
      // two divider runs of P_LOST and P_LENGTH.
      loop_entry.fields.carrier_frequency <= loop_entry.fields.carrier_frequency + lost_rate;
    end

    // Rates, predicts, dwell count and start
    if (take_loop[3]) begin
      loop_entry.fields.carrier_rate      <= lent_context.carrier_rate;
      loop_entry.fields.predict_frequency <= lent_context.predict_frequency;
      loop_entry.fields.predict_code_rate <= lent_context.predict_code_rate;
      loop_entry.fields.dwell             <= loop_writeback.dwell;
      loop_entry.fields.start             <= 1'b0;
    end else if (take_handoff[3]) begin
      loop_entry.fields.carrier_rate      <= handoff_writeback.fields.carrier_rate;
      loop_entry.fields.predict_frequency <= handoff_writeback.fields.predict_frequency;
      loop_entry.fields.predict_code_rate <= handoff_writeback.fields.predict_code_rate;
      loop_entry.fields.dwell             <= handoff_writeback.fields.dwell;
      loop_entry.fields.start             <= handoff_writeback.fields.start;
    end

    // Divider operands
    if (take_loop[4]) begin
      length_phase <= loop_writeback.updated ? loop_writeback.code_phase : lent_context.code_phase;
      length_rate  <= loop_writeback.updated ? loop_writeback.code_rate : lent_context.code_rate;
    end else if (!rst_ctl && writeback_step == P_LOST && length_done) begin
      length_phase <= length_phase_after;
    end
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      loop_entry_taken <= 1'b0;
    else if (selected.valid && selected.kind == OP_WRITEBACK)
      loop_entry_taken <= 1'b1;
    else if (s3.valid && s3.kind == OP_WRITEBACK)
      loop_entry_taken <= 1'b0;

  //--------------------------------------------------------------------
  // Context table
  //--------------------------------------------------------------------

  logic           context_write;
  track_context_t context_write_data;
  logic           b_request_valid;
  logic           b_request_ready;
  logic [5:0]     b_request_track;
  logic           b_data_valid;
  logic           b_for_loop;
  track_context_t read_context;

  // Lend to the loop processor first, then to the hand-off
  assign b_request_valid            = loop_context_valid || handoff_context_valid;
  assign b_request_track            = loop_context_valid ? loop_context_track : handoff_context_track;
  assign loop_context_ready         = b_request_ready;
  assign handoff_context_ready      = b_request_ready && !loop_context_valid;

  context_store store (
      .clk_ctl        (clk_ctl),
      .rst_ctl        (rst_ctl),
      .a_read         (s1.valid && (s1.kind == OP_ISSUE || s1.kind == OP_ACQ_ISSUE)),
      .a_read_track   (s1.track),
      .a_write        (context_write),
      .a_write_track  (s3.track),
      .a_write_data   (context_write_data),
      .b_request_valid(b_request_valid),
      .b_request_ready(b_request_ready),
      .b_request_track(b_request_track),
      .b_data_valid   (b_data_valid),
      .read_data      (read_context)
  );

  // Follow each port B read to its word, two cycles later
  logic b_read_for_loop;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      b_read_for_loop <= 1'b0;
      b_for_loop      <= 1'b0;
    end else begin
      if (b_request_valid && b_request_ready)
        b_read_for_loop <= loop_context_valid;
      b_for_loop <= b_read_for_loop;
    end

  assign context_read_data          = read_context;
  assign loop_context_data_valid    = b_data_valid && b_for_loop;
  assign handoff_context_data_valid = b_data_valid && !b_for_loop;

  always_comb begin
    loop_context_data                   = '0;
    loop_context_data.dwell             = read_context.dwell;
    loop_context_data.slot              = read_context.slot;
    loop_context_data.code              = read_context.code;
    loop_context_data.frame             = read_context.frame;
    loop_context_data.start             = read_context.start;
    loop_context_data.carrier_rate      = read_context.carrier_rate;
    loop_context_data.predict_frequency = read_context.predict_frequency;
    loop_context_data.predict_code_rate = read_context.predict_code_rate;
  end

  // Keep the lent context and its dwell number
  assign order_pop = loop_context_valid && b_request_ready;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_queue[order_write] <= {s3.track, s3.entry.state.dwell};
        order_write              <= order_write + 6'd1;
      end
      if (order_pop) begin
        lent_dwell <= order_queue[order_read][7:0];
        order_read <= order_read + 6'd1;
      end
      order_count <= order_count + 7'(order_push) - 7'(order_pop);
      if (loop_context_data_valid)
        lent_context <= read_context;
    end

  //--------------------------------------------------------------------
  // S0 select
  //--------------------------------------------------------------------

  logic issue_in_pipe;
  logic track_slot_free;
  logic [1:0] free_track_slot;
  logic group_free;
  logic [1:0] free_group;
  logic issue_allowed;
  logic acq_result_taken;
  logic handoff_issue_selected;
  logic handoff_done_selected;

  assign issue_in_pipe = (s1.valid && is_issue(s1.kind)) || (s2.valid && is_issue(s2.kind))
                      || (s3.valid && is_issue(s3.kind));

  always_comb begin
    track_slot_free = 1'b0;
    free_track_slot = '0;
    for (int k = TRACK_SLOTS - 1; k >= 0; k--)
      if (!track_slot_busy[k]) begin
        track_slot_free = 1'b1;
        free_track_slot = 2'(k);
      end
    group_free = 1'b0;
    free_group = '0;
    for (int k = GROUP_SLOTS - 1; k >= 0; k--)
      if (!group_busy[k]) begin
        group_free = 1'b1;
        free_group = 2'(k);
      end
  end

  assign issue_allowed = !issue_in_pipe && !sweep_active && !sweep_start && !pool_in_reset && pool_ready_seen;

  always_comb begin
    selected             = '0;
    sweep_select         = 1'b0;
    result_head_take     = 1'b0;
    take_track_candidate = 1'b0;
    take_acq_candidate   = 1'b0;

    if (sweep_active && track_active[sweep_track] && !interlocked(sweep_track)) begin
      selected.valid = 1'b1;
      selected.kind  = OP_RECLAIM;
      selected.track = sweep_track;
      sweep_select   = 1'b1;
    end else if (result_head_valid && !interlocked(result_head_track)) begin
      selected.valid      = 1'b1;
      selected.kind       = OP_RESULT;
      selected.track      = result_head_track;
      selected.slot       = result_head_slot;
      selected.generation = result_head_generation;
      result_head_take    = 1'b1;
    end else if (handoff_done_valid && !handoff_done_selected && !interlocked(handoff_done_track)) begin
      selected.valid      = 1'b1;
      selected.kind       = OP_HANDOFF_DONE;
      selected.track      = handoff_done_track;
      selected.generation = handoff_done_generation;
    end else if (acq_result_valid && !acq_result_taken && handoff_room && !interlocked(acq_result.track)) begin
      selected.valid      = 1'b1;
      selected.kind       = OP_ACQ_RESULT;
      selected.track      = acq_result.track;
      selected.generation = acq_result.generation;
    end else if (writeback_step == P_READY && !loop_entry_taken && !interlocked(loop_entry.track)) begin
      selected.valid = 1'b1;
      selected.kind  = OP_WRITEBACK;
      selected.track = loop_entry.track;
    end else if (command_eligible) begin
      selected.valid         = 1'b1;
      selected.kind          = OP_COMMAND;
      selected.track         = command_tracks[command_pick];
      selected.command_index = command_pick;
    end else if (issue_allowed && track_candidate_valid && track_slot_free && !interlocked(track_candidate)) begin
      selected.valid       = 1'b1;
      selected.kind        = OP_ISSUE;
      selected.track       = track_candidate;
      selected.job_slot    = free_track_slot;
      take_track_candidate = 1'b1;
    end else if (issue_allowed && handoff_issue_valid && !handoff_issue_selected && track_slot_free
                 && !interlocked(handoff_issue_job.track)) begin
      selected.valid      = 1'b1;
      selected.kind       = OP_HANDOFF_ISSUE;
      selected.track      = handoff_issue_job.track;
      selected.generation = handoff_issue_generation;
      selected.job_slot   = free_track_slot;
    end else if (issue_allowed && acq_candidate_valid && group_free && !interlocked(acq_candidate)) begin
      selected.valid     = 1'b1;
      selected.kind      = OP_ACQ_ISSUE;
      selected.track     = acq_candidate;
      selected.job_slot  = free_group;
      take_acq_candidate = 1'b1;
    end
  end

  // Let the hand-off withdraw its dwell while every entry is booked
  // S0 cannot take the dwell in such a cycle, so the withdrawal never meets a
  // selection.
  assign handoff_entry_wait = !track_slot_free && !handoff_issue_selected;

  // Hold each hand-off request back while it is in the pipeline
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      handoff_issue_selected <= 1'b0;
      handoff_done_selected  <= 1'b0;
    end else begin
      if (selected.valid && selected.kind == OP_HANDOFF_ISSUE)
        handoff_issue_selected <= 1'b1;
      else if (sweep_start || (s3.valid && s3.kind == OP_HANDOFF_ISSUE))
        handoff_issue_selected <= 1'b0;
      if (selected.valid && selected.kind == OP_HANDOFF_DONE)
        handoff_done_selected <= 1'b1;
      else if (s3.valid && s3.kind == OP_HANDOFF_DONE)
        handoff_done_selected <= 1'b0;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl)
      acq_result_taken <= 1'b0;
    else if (selected.valid && selected.kind == OP_ACQ_RESULT)
      acq_result_taken <= 1'b1;
    else if (acq_result_pop)
      acq_result_taken <= 1'b0;

  //--------------------------------------------------------------------
  // S2 decide
  //--------------------------------------------------------------------

  logic       job_slot_match;
  logic [1:0] job_slot;
  logic [7:0] job_slot_dwell;

  always_comb begin
    job_slot_match = 1'b0;
    job_slot       = '0;
    job_slot_dwell = '0;
    if (s2.kind == OP_RESULT || s2.kind == OP_HANDOFF_DONE) begin
      for (int k = TRACK_SLOTS - 1; k >= 0; k--)
        if (track_slot_busy[k] && track_slot_track[k] == s2.track
            && track_slot_handoff[k] == (s2.kind == OP_HANDOFF_DONE)) begin
          job_slot_match = 1'b1;
          job_slot       = 2'(k);
          job_slot_dwell = track_slot_dwell[k];
        end
    end else begin
      for (int k = GROUP_SLOTS - 1; k >= 0; k--)
        if (group_busy[k] && group_track[k] == s2.track) begin
          job_slot_match = 1'b1;
          job_slot       = 2'(k);
          job_slot_dwell = group_dwell[k];
        end
    end
  end

  logic             held_by_job;
  logic             result_mismatch;
  track_command_t   s2_command;
  logic [12:0]      s2_samples;
  writeback_entry_t s2_writeback;

  assign held_by_job     = s2.entry.active && s2.entry.state.owner == OWNER_JOB;
  assign result_mismatch = s2.generation == generation
                           && (!held_by_job || !job_slot_match || job_slot_dwell != s2.entry.state.dwell);

  always_comb begin
    decided = s2;
    if (s2.kind == OP_RESULT || s2.kind == OP_ACQ_RESULT || s2.kind == OP_HANDOFF_DONE)
      decided.job_slot = job_slot;
    case (s2.kind)
      OP_RECLAIM:    decided.apply = held_by_job;
      OP_RESULT,
      OP_ACQ_RESULT: decided.apply = s2.generation == generation && !result_mismatch;
      OP_WRITEBACK:  decided.apply = s2.entry.active && s2.entry.state.owner == OWNER_LOOP;
      OP_COMMAND:    decided.apply = !s2.entry.active || s2.entry.state.owner == OWNER_STORE;
      OP_ISSUE:      decided.apply = s2.entry.active && s2.entry.state.owner == OWNER_STORE
                                     && s2.entry.state.mode != MODE_ACQUIRE;
      OP_ACQ_ISSUE:  decided.apply = s2.entry.active && s2.entry.state.owner == OWNER_STORE
                                     && s2.entry.state.mode == MODE_ACQUIRE;
      OP_HANDOFF_ISSUE:
                     decided.apply = s2.entry.active && s2.entry.state.owner == OWNER_LOOP
                                     && s2.generation == generation;
      OP_HANDOFF_DONE:
                     decided.apply = s2.generation == generation && job_slot_match;
      default:       decided.apply = 1'b0;
    endcase

    // Decide the command outcome here, so that S3 only writes
    decided.status = DONE_APPLIED;
    decided.start  = 1'b0;
    decided.retask = 1'b0;
    decided.cancel = 1'b0;
    if (s2.kind == OP_COMMAND)
      case (s2_command.command)
        COMMAND_ACQUIRE:
          if (s2.entry.active)
            decided.status = DONE_BUSY;
          else
            decided.start = 1'b1;
        COMMAND_CANCEL:
          if (!s2.entry.active)
            decided.status = DONE_NO_TRACK;
          else
            decided.cancel = 1'b1;
        default:
          if (!s2.entry.active)
            decided.status = DONE_NO_TRACK;
          else
            decided.retask = 1'b1;
      endcase
  end

  // Frame of a new predict and the frame at which the next job is ready
  logic [FRAME_BITS-1:0] s2_predict_frame;
  logic [FRAME_BITS-1:0] s3_predict_frame;
  logic [FRAME_BITS-1:0] s2_ready_frame;
  logic [FRAME_BITS-1:0] s3_ready_frame;

  assign s2_command       = command_bodies[s2.command_index];
  assign s2_samples       = command_samples[s2.command_index];
  assign s2_writeback     = loop_entry;
  assign s2_predict_frame = s2_command.block_frame != '0 ? s2_command.block_frame
                                                              : {ring_frame[FRAME_BITS-1:1] + (FRAME_BITS - 1)'(1), 1'b0};

  // Pick the start and the span first, so that one adder forms every case
  logic [FRAME_BITS-1:0] ready_start;
  logic [15:0]           ready_span;

  always_comb begin
    if (s2.kind == OP_WRITEBACK) begin
      ready_start = s2_writeback.fields.frame;
      ready_span  = s2_writeback.mode == MODE_ACQUIRE ? 16'(BLOCK_FRAMES) : 16'(s2_writeback.fields.samples);
    end else begin
      ready_start = s2_predict_frame;
      ready_span  = decided.retask ? 16'(s2_samples) : 16'(BLOCK_FRAMES);
    end
    s2_ready_frame = ready_start + FRAME_BITS'(ready_span + 16'(READY_MARGIN));
  end

  always_ff @(posedge clk_ctl) begin
    s3_predict_frame <= s2_predict_frame;
    s3_ready_frame   <= s2_ready_frame;
  end

  // Form the job in S3 from the context read in S1
  track_job_t   s3_track_job;
  acq_command_t s3_acq_command;
  search_window_t window;

  assign window = search_window_t'(read_context.carrier_phase);

  always_comb begin
    s3_track_job                       = '0;
    s3_track_job.track                 = s3.track;
    s3_track_job.slot                  = read_context.slot;
    s3_track_job.frame                 = read_context.frame;
    s3_track_job.samples               = read_context.samples;
    s3_track_job.all_lanes             = s3.entry.state.mode == MODE_NARROW;
    s3_track_job.job.acquisition       = 1'b0;
    s3_track_job.job.code              = read_context.code;
    s3_track_job.job.half_chip         = '0;
    s3_track_job.job.code_phase        = read_context.code_phase;
    s3_track_job.job.code_rate         = read_context.code_rate;
    s3_track_job.job.carrier_phase     = read_context.carrier_phase;
    s3_track_job.job.carrier_frequency = read_context.carrier_frequency;
    s3_track_job.job.carrier_rate      = read_context.carrier_rate;
    s3_track_job.job.dumps             = 3'd1;
    s3_track_job.job.wait_epoch        = 1'b0;

    s3_acq_command                = '0;
    s3_acq_command.track          = s3.track;
    s3_acq_command.slot           = read_context.slot;
    s3_acq_command.code           = read_context.code;
    s3_acq_command.block_frame    = read_context.frame;
    s3_acq_command.code_rate      = read_context.code_rate;
    s3_acq_command.carrier_offset = read_context.carrier_frequency;
    s3_acq_command.bin_first      = window.bin_first;
    s3_acq_command.bin_last       = window.bin_last;
    s3_acq_command.group_first    = window.group_first;
    s3_acq_command.group_last     = window.group_last;
  end

  //--------------------------------------------------------------------
  // Pipeline registers
  //--------------------------------------------------------------------

  function automatic op_t squash_issue(input op_t op);
    op_t out;
    out = op;
    if (is_issue(op.kind))
      out.valid = 1'b0;
    return out;
  endfunction

  op_t read_stage;

  always_comb begin
    read_stage       = s1;
    read_stage.entry = {track_active[s1.track], track_states[s1.track]};
  end

  // Reset the valid bits alone
  always_ff @(posedge clk_ctl) begin
    s1 <= selected;
    s2 <= sweep_start ? squash_issue(read_stage) : read_stage;
    s3 <= sweep_start ? squash_issue(decided) : decided;
    if (rst_ctl) begin
      s1.valid <= 1'b0;
      s2.valid <= 1'b0;
      s3.valid <= 1'b0;
    end
  end

  //--------------------------------------------------------------------
  // S3 write
  //--------------------------------------------------------------------

  // The start of a sweep squashes an issue in S3 as well
  logic s3_live;
  logic s3_issue;

  assign s3_live  = s3.valid && !(sweep_start && is_issue(s3.kind));
  assign s3_issue = s3.valid && s3.apply && !sweep_start && is_issue(s3.kind);
  assign s3_write = s3_live && s3.apply;

  track_command_t   s3_command;
  logic [7:0]       s3_tag;
  logic [12:0]      s3_samples;
  writeback_entry_t s3_writeback;

  // Read the command fields as the op enters S2, and register them for S3
  // A command is written at least two cycles before its op reaches S1.
  command_detail_t detail_read;

  always_ff @(posedge clk_ctl) begin
    detail_read <= command_details[s1.command_index];
    s3_detail   <= detail_read;
  end

  always_comb begin
    s3_command              = '0;
    s3_command.slot         = s3_detail.slot;
    s3_command.code         = s3_detail.code;
    s3_command.carrier      = s3_detail.carrier;
    s3_command.carrier_rate = s3_detail.carrier_rate;
    s3_command.code_rate    = s3_detail.code_rate;
    s3_command.bin_first    = s3_detail.bin_first;
    s3_command.bin_last     = s3_detail.bin_last;
    s3_command.group_first  = s3_detail.group_first;
    s3_command.group_last   = s3_detail.group_last;
  end
  assign s3_tag       = command_tags[s3.command_index];
  assign s3_samples   = command_samples[s3.command_index];
  assign s3_writeback = loop_entry;

  // Command outcome
  logic         command_retire;
  done_status_e command_status;
  logic         command_start;
  logic         command_retask;
  logic         command_cancel;

  assign command_retire = s3.valid && s3.kind == OP_COMMAND && s3.apply;
  assign command_status = s3.status;
  assign command_start  = command_retire && s3.start;
  assign command_retask = command_retire && s3.retask;
  assign command_cancel = command_retire && s3.cancel;

  assign command_pop       = command_retire;
  assign command_pop_index = s3.command_index;
  assign command_release   = s3.valid && s3.kind == OP_COMMAND && !s3.apply;

  // New context from a predict
  track_context_t predict_context;
  search_window_t predict_window;

  always_comb begin
    predict_window             = '0;
    predict_window.bin_first   = s3_command.bin_first;
    predict_window.bin_last    = s3_command.bin_last;
    predict_window.group_first = s3_command.group_first;
    predict_window.group_last  = s3_command.group_last;

    predict_context                   = '0;
    predict_context.slot              = s3_command.slot;
    predict_context.code              = s3_command.code;
    predict_context.frame             = s3_predict_frame;
    predict_context.code_rate         = s3_command.code_rate;
    predict_context.carrier_frequency = {s3_command.carrier, 16'd0};
    predict_context.carrier_rate      = s3_command.carrier_rate;
    predict_context.predict_frequency = s3_command.carrier;
    predict_context.predict_code_rate = s3_command.code_rate;
    predict_context.start             = 1'b1;
    if (s3.retask)
      predict_context.samples = s3_samples;
    else
      predict_context.carrier_phase = predict_window;
  end

  // Context and ready frame writes
  track_context_t written_context;

  // Decode the write-back select in S2, one copy for each block RAM of the table
  // Each copy steers the 36 bits of one block RAM, so that no single net
  // reaches all ten. The copies are kept, or synthesis merges them again.
  localparam int TABLE_BLOCKS = ($bits(track_context_t) + 35) / 36;

  logic [TABLE_BLOCKS-1:0] s3_writeback_block;

  for (genvar k = 0; k < TABLE_BLOCKS; k++) begin : g_table_block
    (* keep *)
    always_ff @(posedge clk_ctl)
      s3_writeback_block[k] <= decided.kind == OP_WRITEBACK;
  end

  always_comb
    for (int k = 0; k < $bits(track_context_t); k++)
      written_context[k] = s3_writeback_block[k / 36] ? s3_writeback.fields[k] : predict_context[k];
  assign context_write      = s3.valid && s3.apply && (s3.kind == OP_WRITEBACK || s3.start || s3.retask);
  assign context_write_data = written_context;
  assign ready_write        = context_write;
  assign ready_write_track  = s3.track;
  assign ready_write_data   = {1'b0, s3_ready_frame};

  // Results
  assign result_deliver      = s3.valid && s3.kind == OP_RESULT && s3.apply;
  assign result_drop         = s3.valid && s3.kind == OP_RESULT && !s3.apply;
  assign result_outcome_slot = s3.slot;
  assign order_push          = result_deliver;

  assign acq_result_pop = s3.valid && s3.kind == OP_ACQ_RESULT;
  assign handoff_push   = acq_result_pop && s3.apply;
  assign handoff_track  = s3.track;
  assign handoff_dwell  = s3.entry.state.dwell;
  assign handoff_result = acq_result;

  // Hand-off dwells
  assign handoff_issue_taken   = s3_issue && s3.kind == OP_HANDOFF_ISSUE;
  assign handoff_issue_dropped = s3.valid && s3.kind == OP_HANDOFF_ISSUE && !handoff_issue_taken;
  assign handoff_done_taken    = s3.valid && s3.kind == OP_HANDOFF_DONE;

  // Jobs
  assign track_job_valid   = s3_issue && (s3.kind == OP_ISSUE || s3.kind == OP_HANDOFF_ISSUE);
  assign acq_command_valid = s3_issue && s3.kind == OP_ACQ_ISSUE;

  always_comb begin
    track_job              = s3.kind == OP_HANDOFF_ISSUE ? handoff_issue_job : s3_track_job;
    track_job.generation   = generation;
    acq_command            = s3_acq_command;
    acq_command.generation = generation;
  end

  // Track and job tables
  // Only the low 32 bits of an epoch frame are ever read, by the track registers
  (* ram_style = "block", no_rw_check *) logic [31:0] epoch_frames [TRACKS];
  logic                  state_write;
  track_state_t          state_written;

  // Write a whole entry, from the copy read in S1
  always_comb begin
    state_write   = s3_write;
    state_written = s3.entry.state;
    case (s3.kind)
      OP_RECLAIM: begin
        state_written.owner = OWNER_STORE;
        state_written.dwell = s3.entry.state.dwell + 8'd1;
        if (s3.entry.state.mode == MODE_TRACK)
          state_written.mode = MODE_NARROW;
      end
      OP_RESULT,
      OP_ACQ_RESULT:
        state_written.owner = OWNER_LOOP;
      OP_WRITEBACK: begin
        state_written.owner = OWNER_STORE;
        state_written.mode  = s3_writeback.mode;
        state_written.dwell = s3.entry.state.dwell + 8'd1;
      end
      OP_HANDOFF_ISSUE,
      OP_HANDOFF_DONE:
        state_write = 1'b0;
      OP_COMMAND: begin
        state_write         = command_start || command_retask;
        state_written.owner = OWNER_STORE;
        state_written.mode  = MODE_ACQUIRE;
        if (command_retask)
          state_written.mode = MODE_NARROW;
        if (command_start)
          state_written.dwell = '0;
      end
      default:
        state_written.owner = OWNER_JOB;
    endcase
  end

  always_ff @(posedge clk_ctl)
    if (state_write)
      track_states[s3.track] <= state_written;

  // Take up parked commands of the track that S3 writes
  logic track_written;

  assign track_written = state_write || command_cancel;

  always_comb
    for (int k = 0; k < 4; k++)
      command_unparked[k] = !command_parked[k] || (track_written && s3.track == command_tracks[k]);

  always_ff @(posedge clk_ctl)
    if (s3_write && s3.kind == OP_WRITEBACK)
      epoch_frames[s3.track] <= s3_writeback.fields.frame[31:0];

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      track_active    <= '0;
      track_slot_busy <= '0;
      group_busy      <= '0;
    end else begin
      if (sweep_start) begin
        track_slot_busy <= '0;
        group_busy      <= '0;
      end

      if (s3_write && s3.kind == OP_HANDOFF_DONE)
        track_slot_busy[s3.job_slot] <= 1'b0;

      if (command_start || command_retask)
        track_active[s3.track] <= 1'b1;
      if (command_cancel)
        track_active[s3.track] <= 1'b0;

      if (s3_write)
        case (s3.kind)
          OP_RESULT:
            track_slot_busy[s3.job_slot] <= 1'b0;

          OP_ACQ_RESULT:
            group_busy[s3.job_slot] <= 1'b0;

          OP_ISSUE,
          OP_HANDOFF_ISSUE: begin
            track_slot_busy[s3.job_slot]    <= 1'b1;
            track_slot_track[s3.job_slot]   <= s3.track;
            track_slot_dwell[s3.job_slot]   <= s3.entry.state.dwell;
            track_slot_handoff[s3.job_slot] <= s3.kind == OP_HANDOFF_ISSUE;
          end

          OP_ACQ_ISSUE: begin
            group_busy[s3.job_slot]  <= 1'b1;
            group_track[s3.job_slot] <= s3.track;
            group_dwell[s3.job_slot] <= s3.entry.state.dwell;
          end

          default: ;
        endcase
    end

  always_ff @(posedge clk_ctl)
    if (command_retire)
      last_status[s3.track] <= command_status;

  assign acquisition_busy = group_busy;

  // Command completion
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      command_done_valid <= 1'b0;
    end else begin
      command_done_valid  <= command_retire;
      command_done_tag    <= s3_tag;
      command_done_status <= command_status;
    end

  // Counters
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      dropped_results <= '0;
      lost_dwells     <= '0;
      protocol_error  <= 1'b0;
    end else begin
      if (s3_live && (s3.kind == OP_RESULT || s3.kind == OP_ACQ_RESULT) && !s3.apply)
        dropped_results <= dropped_results + 32'd1;
      if ((s3_write && s3.kind == OP_RECLAIM) || (s3_write && s3.kind == OP_WRITEBACK && s3_writeback.lost))
        lost_dwells <= lost_dwells + 32'd1;
      if (s2.valid && ((s2.kind == OP_RESULT || s2.kind == OP_ACQ_RESULT) && result_mismatch
                       || s2.kind == OP_WRITEBACK && !decided.apply))
        protocol_error <= 1'b1;
    end

  //--------------------------------------------------------------------
  // Track registers (offsets 8 and 9)
  //--------------------------------------------------------------------

  logic       track_register;
  logic [5:0] register_track;
  logic [2:0] reported_state;

  assign track_register = external_address[15:10] == 6'b000100
                          && (external_address[3:0] == 4'd8 || external_address[3:0] == 4'd9);
  assign register_track = external_address[9:4];

  track_state_t register_state;

  assign register_state = track_states[register_track];

  always_comb begin
    reported_state = STATE_IDLE;
    if (track_active[register_track])
      case (register_state.mode)
        MODE_ACQUIRE: reported_state = STATE_ACQUIRING;
        MODE_NARROW:  reported_state = STATE_NARROW;
        default:      reported_state = STATE_TRACKING;
      endcase
  end

  // Read the epoch frame from block RAM on the same edge as the state word
  // The answer leaves from registers three cycles later.
  logic        epoch_selected;
  logic [31:0] epoch_read;
  logic [31:0] epoch_held;
  logic [31:0] state_read;
  logic        external_read;
  logic        external_second;
  logic        external_third;

  always_ff @(posedge clk_ctl) begin
    epoch_read <= epoch_frames[register_track];
    epoch_held <= epoch_read;
  end

  always_ff @(posedge clk_ctl)
    if (external_read) begin
      epoch_selected <= external_address[0];
      state_read     <= {12'd0, register_state.owner, last_status[register_track], 13'd0, reported_state};
    end

  always_ff @(posedge clk_ctl)
    if (external_third)
      external_data <= epoch_selected ? epoch_held : state_read;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      external_second <= 1'b0;
      external_third  <= 1'b0;
      external_done   <= 1'b0;
    end else begin
      external_second <= external_read;
      external_third  <= external_second;
      external_done   <= external_third;
    end

  assign external_read = external_valid && track_register;

  //--------------------------------------------------------------------
  // Ownership checks
  //--------------------------------------------------------------------

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl) begin
      if (s2.valid && (s2.kind == OP_RESULT || s2.kind == OP_ACQ_RESULT) && result_mismatch)
        $error("scheduler: result of track %0d for a context not held by its job at %0t", s2.track, $time);
      if (s2.valid && s2.kind == OP_WRITEBACK && !decided.apply)
        $error("scheduler: write-back of track %0d that the loop processor does not own at %0t", s2.track, $time);
      if (s2.valid && s2.kind == OP_WRITEBACK && loop_entry.dwell != s2.entry.state.dwell)
        $error("scheduler: write-back of track %0d for dwell %0d, table holds %0d at %0t",
               s2.track, loop_entry.dwell, s2.entry.state.dwell, $time);
      if (order_pop && order_queue[order_read][13:8] != loop_context_track)
        $error("scheduler: loop processor asked for track %0d out of result order at %0t",
               loop_context_track, $time);
      if (order_pop && order_count == '0)
        $error("scheduler: context lent with no result queued at %0t", $time);
      if (order_push && order_count == 7'(TRACKS))
        $error("scheduler: result queue overflow at %0t", $time);
      if (loop_writeback_valid && loop_writeback_ready && loop_writeback.updated
          && loop_writeback.frame != lent_context.frame + FRAME_BITS'(lent_context.samples))
        $error("scheduler: write-back of track %0d ends at frame %0h, dwell ended at %0h at %0t",
               loop_writeback.track, loop_writeback.frame,
               lent_context.frame + FRAME_BITS'(lent_context.samples), $time);
      if (s3_issue && pool_in_reset)
        $error("scheduler: job sent while the pool is in reset at %0t", $time);
      if (step_idle != {ENTRY_GROUPS{writeback_step == P_IDLE}} || divider_free != {ENTRY_GROUPS{!divider_for_command}})
        $error("scheduler: write-back load copies %b %b disagree with step %0d at %0t", step_idle, divider_free,
               writeback_step, $time);
      if (s3_writeback_block != {TABLE_BLOCKS{s3.kind == OP_WRITEBACK}})
        $error("scheduler: table write select %b disagrees with S3 kind %0d at %0t", s3_writeback_block, s3.kind,
               $time);
    end

  // One owner per track
  // Skip a track that the sweep has not reached or whose reclaim is still in
  // S1 to S3, because the sweep start has already freed its job.
  always @(posedge clk_ctl)
    if (!rst_ctl)
      for (int t = 0; t < TRACKS; t++)
        if (!(sweep_active && t >= int'(sweep_track))
            && !(s1.valid && s1.kind == OP_RECLAIM && s1.track == 6'(t))
            && !(s2.valid && s2.kind == OP_RECLAIM && s2.track == 6'(t))
            && !(s3.valid && s3.kind == OP_RECLAIM && s3.track == 6'(t))) begin
          int holders;
          holders = 0;
          for (int k = 0; k < TRACK_SLOTS; k++)
            if (track_slot_busy[k] && track_slot_track[k] == 6'(t)) begin
              if (!track_slot_handoff[k])
                holders++;
              else if (!(track_active[t] && track_states[t].owner == OWNER_LOOP))
                $error("scheduler: track %0d has a hand-off dwell but the table says owner %0d at %0t", t,
                       track_states[t].owner, $time);
            end
          for (int k = 0; k < GROUP_SLOTS; k++)
            if (group_busy[k] && group_track[k] == 6'(t))
              holders++;
          if (holders > 1)
            $error("scheduler: track %0d held by %0d jobs at %0t", t, holders, $time);
          if (holders == 1 && !(track_active[t] && track_states[t].owner == OWNER_JOB))
            $error("scheduler: track %0d has a job but the table says owner %0d at %0t", t, track_states[t].owner,
                   $time);
          if (holders == 0 && track_active[t] && track_states[t].owner == OWNER_JOB && !sweep_start)
            $error("scheduler: track %0d owned by a job that no slot holds at %0t", t, $time);
        end
  // synthesis translate_on

  logic unused;
  assign unused = ^{order_count, loop_writeback.generation,
                    loop_writeback.carrier_lock, loop_writeback.code_lock, loop_writeback.bit_sync,
                    loop_writeback.cn0, s3.generation, scan_entry.state.dwell, window.spare, s2_command, s2_writeback,
                    s3_command, s3_writeback, register_state.dwell, take_handoff[4]};

endmodule
