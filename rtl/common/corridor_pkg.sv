// Shared sizes and interface types

package corridor_pkg;

  // sizes
  localparam int SLOTS              = 64;
  localparam int ENGINES            = 14;
  localparam int ACQ_GROUPS         = 4;
  localparam int ENGINES_PER_GROUP  = 3;
  localparam int TRACK_ENGINES      = 2;
  localparam int LANES              = 16;
  localparam int TRACKS             = 64;
  localparam int INDEX_BITS         = 48;
  localparam int FRAME_BITS         = 42;
  localparam int RING_WORD_BITS     = 15;
  localparam int ACQ_BUFFER_SAMPLES = 16384;
  localparam int TRACK_BANK_SAMPLES = 4096;
  localparam int HALF_CHIPS         = 2046;
  localparam int LAG_GROUPS         = 128;
  localparam int DOPPLER_BINS       = 161;

  // slot sample, {I[7:0], Q[7:0]} of one slot in one frame
  typedef struct packed {
    logic [FRAME_BITS-1:0] frame;
    logic [5:0]            slot;
    logic [15:0]           iq;
  } slot_sample_t;

  // ring read request
  typedef enum logic [1:0] {
    RING_OK          = 2'd0,
    RING_NOT_WRITTEN = 2'd1,
    RING_OVERWRITTEN = 2'd2,
    RING_INVALID     = 2'd3
  } ring_status_e;

  // staging destinations: 0-3 acquisition buffers, 4-7 tracking banks {engine 12/13, bank}
  typedef struct packed {
    logic [5:0]            slot;
    logic [FRAME_BITS-1:0] frame;
    logic [12:0]           words;
    logic [2:0]            dest;
    logic [5:0]            tag;
  } ring_request_t;

  typedef struct packed {
    logic [5:0]   tag;
    logic [2:0]   dest;
    ring_status_e status;
  } ring_done_t;

  // staging write, two samples of one slot per word
  typedef struct packed {
    logic [2:0]  dest;
    logic [12:0] address;
    logic [31:0] data;
  } stage_write_t;

  // engine job
  typedef struct packed {
    logic                 acquisition;
    logic [5:0]           code;
    logic [10:0]          half_chip;
    logic [31:0]          code_phase;
    logic [31:0]          code_rate;
    logic [31:0]          carrier_phase;
    logic [47:0]          carrier_frequency;
    logic [31:0]          carrier_rate;
    logic [2:0]           dumps;
    logic                 wait_epoch;
  } engine_job_t;

  // engine output, one lane per beat
  typedef struct packed {
    logic [3:0]  lane;
    logic        last;
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    logic [39:0] energy;
  } engine_beat_t;

  // tracking dwell job, clk_ctl to clk_pool
  typedef struct packed {
    logic [5:0]            track;
    logic [3:0]            generation;
    logic [5:0]            slot;
    logic [FRAME_BITS-1:0] frame;
    logic [12:0]           samples;
    logic                  all_lanes;
    engine_job_t           job;
  } track_job_t;

  typedef enum logic [1:0] {
    JOB_DONE    = 2'd0,
    JOB_REFUSED = 2'd1,
    JOB_LOST    = 2'd2
  } job_status_e;

  // tracking result beat, clk_pool to clk_ctl, lanes 0, 7, 8, 9, 15 or all 16;
  // the engine's state after the dwell is valid on the last beat
  typedef struct packed {
    logic [5:0]   track;
    logic [3:0]   generation;
    job_status_e  status;
    ring_status_e ring_status;
    logic [3:0]   lane;
    logic         last;
    logic [31:0]  sum_i;
    logic [31:0]  sum_q;
    logic [12:0]  samples;
    logic [31:0]  end_carrier_phase;
    logic [47:0]  end_carrier_frequency;
    logic [31:0]  end_code_phase;
  } track_beat_t;

  // acquisition command, clk_ctl to clk_pool
  typedef struct packed {
    logic [5:0]            track;
    logic [3:0]            generation;
    logic [5:0]            slot;
    logic [5:0]            code;
    logic [FRAME_BITS-1:0] block_frame;
    logic [31:0]           code_rate;
    logic [47:0]           carrier_offset;
    logic signed [7:0]     bin_first;
    logic signed [7:0]     bin_last;
    logic [6:0]            group_first;
    logic [6:0]            group_last;
  } acq_command_t;

  // acquisition result, clk_pool to clk_ctl
  typedef struct packed {
    logic [5:0]            track;
    logic [3:0]            generation;
    job_status_e           status;
    ring_status_e          ring_status;
    logic [FRAME_BITS-1:0] block_frame;
    logic [39:0]           best_energy;
    logic signed [7:0]     best_bin;
    logic [10:0]           best_lag;
    logic [63:0]           energy_sum;
    logic [18:0]           cells;
  } acq_result_t;

  // register bus (clk_ctl)
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  // station time of a sample index
  typedef struct packed {
    logic [31:0] second;
    logic [31:0] ticks;
  } sample_time_t;

  // Count an index before the latest anchor from the previous anchor. A sample
  // taken just ahead of a PPS edge that is already anchored then keeps its own
  // second instead of a wrapped tick count.
  function automatic sample_time_t sample_time(
      input logic [INDEX_BITS-1:0] index,
      input logic [INDEX_BITS-1:0] anchor_index,
      input logic [31:0]           anchor_second,
      input logic [INDEX_BITS-1:0] previous_index,
      input logic [31:0]           previous_second
  );
    sample_time_t          result;
    logic [INDEX_BITS-1:0] ahead;

    // Compare on the wrapping index, as every other index comparison is made
    ahead = index - anchor_index;
    if (!ahead[INDEX_BITS-1]) begin
      result.second = anchor_second;
      result.ticks  = 32'(ahead);
    end else begin
      result.second = previous_second;
      result.ticks  = 32'(index - previous_index);
    end
    return result;
  endfunction

endpackage
