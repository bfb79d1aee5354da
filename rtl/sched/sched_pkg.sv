// Scheduler types

package sched_pkg;

  import corridor_pkg::*;

  localparam int TRACK_SLOTS = 2 * TRACK_ENGINES;
  localparam int GROUP_SLOTS = ACQ_GROUPS;

  typedef enum logic [1:0] {
    OWNER_STORE = 2'd0,
    OWNER_JOB   = 2'd1,
    OWNER_LOOP  = 2'd2
  } owner_e;

  typedef enum logic [1:0] {
    MODE_ACQUIRE = 2'd0,
    MODE_NARROW  = 2'd1,
    MODE_TRACK   = 2'd2
  } mode_e;

  typedef enum logic [3:0] {
    OP_RECLAIM,
    OP_RESULT,
    OP_ACQ_RESULT,
    OP_WRITEBACK,
    OP_COMMAND,
    OP_ISSUE,
    OP_ACQ_ISSUE,
    OP_HANDOFF_ISSUE,
    OP_HANDOFF_DONE
  } op_kind_e;

  typedef enum logic [1:0] {
    DONE_APPLIED  = 2'd0,
    DONE_NO_TRACK = 2'd1,
    DONE_BUSY     = 2'd2
  } done_status_e;

  // track table entry, the active bit apart so that a ctl reset clears it at once
  typedef struct packed {
    owner_e     owner;
    mode_e      mode;
    logic [7:0] dwell;
  } track_state_t;

  typedef struct packed {
    logic         active;
    track_state_t state;
  } track_entry_t;

  // acquisition search window, kept in the carrier phase field while acquiring
  typedef struct packed {
    logic [1:0]        spare;
    logic signed [7:0] bin_first;
    logic signed [7:0] bin_last;
    logic [6:0]        group_first;
    logic [6:0]        group_last;
  } search_window_t;

  // track context, one entry of the context table
  typedef struct packed {
    logic [5:0]            slot;
    logic [5:0]            code;
    logic [FRAME_BITS-1:0] frame;
    logic [12:0]           samples;
    logic [31:0]           code_phase;
    logic [31:0]           code_rate;
    logic [31:0]           carrier_phase;
    logic [47:0]           carrier_frequency;
    logic [31:0]           carrier_rate;
    logic [31:0]           predict_frequency;
    logic [31:0]           predict_code_rate;
    logic [31:0]           dwell;
    logic                  start;
  } track_context_t;

  // write-back prepared for the pipeline, from the loop processor or the hand-off
  typedef struct packed {
    logic [5:0]     track;
    logic [7:0]     dwell;
    mode_e          mode;
    logic           lost;
    track_context_t fields;
  } writeback_entry_t;

  // hand-off outcome for the acquisition result record (codes 4 and 5)
  typedef struct packed {
    logic [5:0]            track;
    logic [5:0]            slot;
    logic [5:0]            code;
    logic                  confirmed;
    logic [FRAME_BITS-1:0] frame;
    logic [39:0]           best_energy;
    logic signed [7:0]     fine_bin;
    logic [10:0]           lag;
    logic [63:0]           energy_sum;
    logic [18:0]           cells;
    logic [31:0]           frames;
    logic [15:0]           threshold;
  } handoff_record_t;

endpackage
