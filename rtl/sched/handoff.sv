// Fine hand-off search

module handoff
  import corridor_pkg::*;
  import sched_pkg::*;
#(
    parameter int          EPOCHS_MAX   = 1024,
    parameter int          READY_MARGIN = 4,
    parameter logic [7:0]  PROMPT_LANE  = 8'd8
) (
    input  logic                  clk_ctl,
    input  logic                  rst_ctl,

    // accepted acquisition results, one per acquisition job
    input  logic                  result_push,
    input  logic [5:0]            result_track,
    input  logic [7:0]            result_dwell,
    input  acq_result_t           result,
    output logic                  result_room,

    // lent context
    output logic                  context_request_valid,
    input  logic                  context_request_ready,
    output logic [5:0]            context_request_track,
    input  logic                  context_valid,
    input  track_context_t        context_data,

    // hand-off dwells through the pipeline
    output logic                  issue_valid,
    output track_job_t            issue_job,
    output logic [3:0]            issue_generation,
    input  logic                  issue_taken,
    input  logic                  issue_dropped,
    input  logic                  entry_wait,
    output logic                  done_valid,
    output logic [5:0]            done_track,
    output logic [3:0]            done_generation,
    input  logic                  done_taken,

    // beats from the pool, and whether they belong to a search
    input  logic                  beat_valid,
    input  track_beat_t           beat,
    output logic                  beat_claimed,

    // write-back to the pipeline
    output logic                  writeback_valid,
    input  logic                  writeback_ready,
    output writeback_entry_t      writeback,

    // acquisition result record of the hand-off
    output logic                  record_valid,
    input  logic                  record_ready,
    output handoff_record_t       record,

    input  logic [FRAME_BITS-1:0] ring_frame,
    input  logic [15:0]           detect_threshold,
    input  logic [3:0]            generation,

    output logic                  overflow
);

  typedef struct packed {
    logic [5:0]  track;
    logic [7:0]  dwell;
    acq_result_t result;
  } pending_t;

  //--------------------------------------------------------------------
  // Searches, each from an accepted result to its write-back
  //--------------------------------------------------------------------

  typedef enum logic [2:0] {
    SEARCH_FREE,
    SEARCH_NEW,
    SEARCH_RING,
    SEARCH_BEATS,
    SEARCH_ENTRY,
    SEARCH_HELD
  } search_state_e;

  localparam int SEARCHES = 4;

  search_state_e       search_state [SEARCHES];
  logic [3:0]          search_generation [SEARCHES];
  logic [5:0]          search_track [SEARCHES];
  logic [4:0]          search_bin [SEARCHES];
  logic                search_first [SEARCHES];
  logic                search_ended [SEARCHES];
  logic                search_ok [SEARCHES];
  logic [SEARCHES-1:0] release_pending;
  logic [SEARCHES-1:0] ring_due;
  logic [SEARCHES-1:0] dwell_end;
  logic [SEARCHES-1:0] dwell_ok;
  logic [1:0]          active;
  logic [1:0]          probe;
  logic [5:0]          track;
  logic [3:0]          held_generation;
  pending_t            current;

  // Find a free search for the next result
  logic       free_found;
  logic [1:0] free_search;

  always_comb begin
    free_found  = 1'b0;
    free_search = '0;
    for (int k = SEARCHES - 1; k >= 0; k--)
      if (search_state[k] == SEARCH_FREE) begin
        free_found  = 1'b1;
        free_search = 2'(k);
      end
  end

  assign result_room = free_found;

  // Keep the accepted results in block RAM, read for the active search
  // A search is written only while free, so its word never changes while it
  // is the active one.
  (* ram_style = "block", no_rw_check *) pending_t accepted [SEARCHES];

  always_ff @(posedge clk_ctl) begin
    if (result_push)
      accepted[free_search] <= {result_track, result_dwell, result};
    current <= accepted[active];
  end

  // Find a search to resume or start
  // Take up a search put aside for a job-table entry last, so that it never
  // holds the controller away from a search that can go on.
  logic       wake_found;
  logic [1:0] wake_search;
  logic       new_found;
  logic [1:0] new_search;
  logic       entry_found;
  logic [1:0] entry_search;
  logic       resume_found;
  logic [1:0] resume_search;
  logic       take_found;
  logic [1:0] take_search;

  always_comb begin
    wake_found   = 1'b0;
    wake_search  = '0;
    new_found    = 1'b0;
    new_search   = '0;
    entry_found  = 1'b0;
    entry_search = '0;
    for (int k = SEARCHES - 1; k >= 0; k--) begin
      if ((search_state[k] == SEARCH_RING && (ring_due[k] || search_generation[k] != generation))
          || (search_state[k] == SEARCH_BEATS && (search_ended[k] || search_generation[k] != generation))) begin
        wake_found  = 1'b1;
        wake_search = 2'(k);
      end
      if (search_state[k] == SEARCH_NEW) begin
        new_found  = 1'b1;
        new_search = 2'(k);
      end
      if (search_state[k] == SEARCH_ENTRY) begin
        entry_found  = 1'b1;
        entry_search = 2'(k);
      end
    end
  end

  assign resume_found  = wake_found || (!new_found && entry_found);
  assign resume_search = wake_found ? wake_search : entry_search;
  assign take_found    = resume_found || new_found;
  assign take_search   = resume_found ? resume_search : new_search;

  // Offer the job-table release of one ended dwell at a time
  // The grid posts the release when it has taken the dwell's last beat, so
  // the entry is freed while the controller serves another search.
  logic       pending_found;
  logic [1:0] pending_next;
  logic [1:0] done_search;

  always_comb begin
    pending_found = 1'b0;
    pending_next  = '0;
    for (int k = SEARCHES - 1; k >= 0; k--)
      if (release_pending[k]) begin
        pending_found = 1'b1;
        pending_next  = 2'(k);
      end
  end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      done_valid  <= 1'b0;
      done_search <= '0;
    end else if (done_valid) begin
      if (done_taken)
        done_valid <= 1'b0;
    end else if (pending_found) begin
      done_valid  <= 1'b1;
      done_search <= pending_next;
    end

  assign done_track      = search_track[done_search];
  assign done_generation = search_generation[done_search];

  // Claim the beats of every track under search
  logic       beat_hit;
  logic [1:0] beat_search;

  always_comb begin
    beat_hit    = 1'b0;
    beat_search = '0;
    for (int k = SEARCHES - 1; k >= 0; k--)
      if (search_state[k] != SEARCH_FREE && search_track[k] == beat.track) begin
        beat_hit    = 1'b1;
        beat_search = 2'(k);
      end
  end

  assign beat_claimed = beat_valid && beat_hit;

  //--------------------------------------------------------------------
  // Microcode
  //--------------------------------------------------------------------

  // One word-serial controller does the arithmetic of every search. Its
  // registers are 16-bit words in block RAM, in a bank for each search, so a
  // search put aside keeps its values where they are.

  // Operand banks, the top two bits of an operand
  // Bank 1 is the probed search for the a operand and an outside word for the others.
  localparam logic [1:0] BANK_ACTIVE   = 2'd0;
  localparam logic [1:0] BANK_PROBE    = 2'd1;
  localparam logic [1:0] BANK_OUTSIDE  = 2'd1;
  localparam logic [1:0] BANK_SCRATCH  = 2'd2;
  localparam logic [1:0] BANK_CONSTANT = 2'd3;

  // Words of each search
  localparam int PREDICT       = 0;   // predicted carrier, F[47:16]
  localparam int RATE          = 2;   // code rate
  localparam int REMAINDER     = 4;   // 2046 * 2^32 mod rate
  localparam int PHASE         = 6;   // code phase at the frame below
  localparam int QUOTIENT      = 8;   // 2046 * 2^32 / rate, three words
  localparam int FRAME         = 12;  // epoch or period frame
  localparam int HANDOFF       = 15;  // hand-off frame H, zero until chosen
  localparam int BLOCK         = 18;  // block frame
  localparam int WAKE          = 21;  // ring head that the period needs
  localparam int BASE          = 24;  // floor of the carrier word of bin 0
  localparam int CARRIER       = 28;  // floor of the carrier word of the bin
  localparam int WORD          = 32;  // carrier word of the best bin
  localparam int SLOT_CODE     = 35;
  localparam int SAMPLES       = 36;  // period length, three words
  localparam int BASE_FRACTION = 39;  // 3125 times the fraction of bin 0
  localparam int FRACTION      = 40;  // 3125 times the fraction of the bin
  localparam int HALF          = 41;  // h, all ones until the first period
  localparam int LAST          = 42;  // 2 h
  localparam int BIN           = 43;
  localparam int PERIOD        = 44;
  localparam int HALF_CHIP     = 46;
  localparam int FINE          = 47;
  localparam int LAG           = 48;
  localparam int FRAMES        = 49;
  localparam int BEST          = 51;
  localparam int SUM           = 54;
  localparam int BEST_CELL     = 57;

  // Scratch words
  localparam int PRODUCT      = 0;   // five words
  localparam int MULTIPLICAND = 5;   // five words
  localparam int MULTIPLIER   = 10;  // three words, read from the top bit
  localparam int DIVIDEND     = 13;  // five words, quotient when done
  localparam int PARTIAL      = 18;  // three words
  localparam int DIVISOR      = 21;  // three words
  localparam int TRIAL        = 24;  // three words
  localparam int LEFT         = 27;  // five words
  localparam int TERM         = 32;  // five words
  localparam int SHIFTED      = 37;  // five words
  localparam int BIN_WORD     = 42;
  localparam int CELL         = 43;
  localparam int CELL_BIN     = 44;
  localparam int CELL_LANE    = 45;
  localparam int CELLS        = 46;

  // Constants, packed so that a short one reads zeros above it
  localparam int C_FRACTIONS     = 0;   // 3125
  localparam int C_STEP_FRACTION = 1;   // 2^46 mod 3125
  localparam int C_HALF_CHIPS    = 2;   // 2046
  localparam int C_PROMPT        = 3;
  localparam int C_FIFTEEN       = 4;
  localparam int C_THREE         = 5;
  localparam int C_RATE_BASE     = 6;   // five words
  localparam int C_RATE_DIVISOR  = 11;  // three words
  localparam int C_AGE_DIVISOR   = 14;  // two words
  localparam int C_AGE_OFFSET    = 16;  // three words
  localparam int C_PHASE_SCALE   = 18;  // three words, 3125 at the top
  localparam int C_MARGIN        = 21;  // three words
  localparam int C_BIN_SCALE     = 22;  // three words, 11625 at the top
  localparam int C_SIXTEEN       = 25;  // two words
  localparam int C_PERIOD_HIGH   = 26;  // two words, 2046 * 2^16
  localparam int C_TWO           = 28;  // three words
  localparam int C_OFFSET        = 29;  // five words, 3125 * 2^64
  localparam int C_ONE           = 34;  // two words
  localparam int C_ZERO          = 35;  // five words
  localparam int C_STEP          = 40;  // four words, floor(2^46 / 3125)
  localparam int C_LIMIT         = 48;  // table read through the index

  localparam int CONSTANT_WORDS = 64;
  typedef logic [15:0] constants_t [CONSTANT_WORDS];

  localparam logic [79:0] RATE_BASE     = 80'd219687577229462500000;  // N0 + D / 2
  localparam logic [47:0] RATE_DIVISOR  = 48'd78125000000;
  localparam logic [47:0] STEP          = 48'd22517998136;
  localparam logic [47:0] AGE_OFFSET    = 48'd2343749;
  localparam logic [31:0] AGE_DIVISOR   = 32'd1562500;

  function automatic constants_t build_constants();
    constants_t c;
    for (int k = 0; k < CONSTANT_WORDS; k++)
      c[k] = '0;
    c[C_FRACTIONS]     = 16'd3125;
    c[C_STEP_FRACTION] = 16'd2664;
    c[C_HALF_CHIPS]    = 16'(HALF_CHIPS);
    c[C_PROMPT]        = 16'(PROMPT_LANE);
    c[C_FIFTEEN]       = 16'd15;
    c[C_THREE]         = 16'd3;
    for (int k = 0; k < 5; k++)
      c[C_RATE_BASE + k] = RATE_BASE[16*k +: 16];
    for (int k = 0; k < 3; k++)
      c[C_RATE_DIVISOR + k] = RATE_DIVISOR[16*k +: 16];
    c[C_AGE_DIVISOR]     = AGE_DIVISOR[15:0];
    c[C_AGE_DIVISOR + 1] = AGE_DIVISOR[31:16];
    c[C_AGE_OFFSET]      = AGE_OFFSET[15:0];
    c[C_AGE_OFFSET + 1]  = AGE_OFFSET[31:16];
    c[C_PHASE_SCALE + 2] = 16'd3125 << 4;
    c[C_MARGIN]          = 16'(READY_MARGIN);
    c[C_BIN_SCALE + 2]   = 16'd11625 << 2;
    c[C_SIXTEEN]         = 16'd16;
    c[C_PERIOD_HIGH + 1] = 16'(HALF_CHIPS);
    c[C_TWO]             = 16'd2;
    c[C_OFFSET + 4]      = 16'd3125;
    c[C_ONE]             = 16'd1;
    for (int k = 0; k < 3; k++)
      c[C_STEP + k] = STEP[16*k +: 16];

    // Largest 3125 - 2 R that still rounds up, by the leading one of the word
    c[C_LIMIT]     = 16'd195;
    c[C_LIMIT + 1] = 16'd97;
    c[C_LIMIT + 2] = 16'd48;
    c[C_LIMIT + 3] = 16'd24;
    c[C_LIMIT + 4] = 16'd12;
    c[C_LIMIT + 5] = 16'd6;
    c[C_LIMIT + 6] = 16'd3;
    c[C_LIMIT + 7] = 16'd1;
    return c;
  endfunction

  localparam constants_t CONSTANTS = build_constants();

  // Outside sources, read through the b operand
  localparam int FROM_RESULT    = 0;  // block 0-2, best * 2^8 3-5, bin 6, lag 7
  localparam int FROM_SUMS      = 1;  // cells * 2^29 0-2, sum 3-6
  localparam int FROM_CONTEXT   = 2;  // predict 0-1, slot and code 2
  localparam int FROM_RING      = 3;
  localparam int FROM_THRESHOLD = 4;  // detection 0, hand-off 1
  localparam int FROM_GRID      = 5;

  // Outside destinations
  localparam int TO_FRAME       = 0;   // three words
  localparam int TO_EVEN_FRAME  = 3;   // three words, bit 0 cleared
  localparam int TO_SAMPLES     = 6;
  localparam int TO_PHASE       = 7;   // two words
  localparam int TO_RATE        = 9;   // two words
  localparam int TO_CARRIER     = 11;  // three words
  localparam int TO_PREDICT     = 14;  // two words
  localparam int TO_PREDICT_RATE = 16; // two words
  localparam int TO_SLOT_CODE   = 18;
  localparam int TO_RECORD      = 19;  // every word shifts the record in here
  localparam int TO_BIN         = 20;
  localparam int TO_FIRST       = 21;
  localparam int TO_INDEX       = 22;
  localparam int TO_LEADING     = 23;  // two words, bits 63:32 of a carrier floor
  localparam int TO_COUNT       = 25;
  localparam int TO_CELL        = 26;

  // Instruction encoding
  // An operation is {0, invert, carry, words - 1, a, b, d, write, flag, frame}
  // and a control word is {1, kind, condition, target, 2'b0, actions}.
  localparam int PROGRAM_WORDS = 512;
  typedef logic [35:0] instruction_t;

  localparam logic [1:0] CARRY_ZERO = 2'd0;
  localparam logic [1:0] CARRY_ONE  = 2'd1;
  localparam logic [1:0] CARRY_FLAG = 2'd2;
  localparam logic [1:0] CARRY_NOT  = 2'd3;

  localparam logic [1:0] WRITE_ALWAYS = 2'd0;
  localparam logic [1:0] WRITE_FLAG   = 2'd1;
  localparam logic [1:0] WRITE_NOT    = 2'd2;
  localparam logic [1:0] WRITE_NEVER  = 2'd3;

  localparam logic [1:0] FLAG_KEEP  = 2'd0;
  localparam logic [1:0] FLAG_CARRY = 2'd1;
  localparam logic [1:0] FLAG_SIGN  = 2'd2;

  localparam logic [2:0] KIND_JUMP     = 3'd0;
  localparam logic [2:0] KIND_JUMP_NOT = 3'd1;
  localparam logic [2:0] KIND_CALL     = 3'd2;
  localparam logic [2:0] KIND_RETURN   = 3'd3;
  localparam logic [2:0] KIND_LOOP     = 3'd4;
  localparam logic [2:0] KIND_REPEAT   = 3'd5;
  localparam logic [2:0] KIND_DISPATCH = 3'd6;

  localparam logic [4:0] IF_NEVER           = 5'd0;
  localparam logic [4:0] IF_ALWAYS          = 5'd1;
  localparam logic [4:0] IF_FLAG            = 5'd2;
  localparam logic [4:0] IF_CONTEXT         = 5'd3;
  localparam logic [4:0] IF_RESET           = 5'd4;
  localparam logic [4:0] IF_OFFERED         = 5'd5;
  localparam logic [4:0] IF_TAKEN           = 5'd6;
  localparam logic [4:0] IF_WITHDRAWN       = 5'd7;
  localparam logic [4:0] IF_RELEASING       = 5'd8;
  localparam logic [4:0] IF_DWELL_OK        = 5'd9;
  localparam logic [4:0] IF_RESULT_OK       = 5'd10;
  localparam logic [4:0] IF_CONFIRMED       = 5'd11;
  localparam logic [4:0] IF_CELL            = 5'd12;
  localparam logic [4:0] IF_SENT            = 5'd13;
  localparam logic [4:0] IF_PROBE_WAITS     = 5'd14;
  localparam logic [4:0] IF_STARTED         = 5'd15;
  localparam logic [4:0] IF_BEATS           = 5'd16;

  localparam int DO_REQUEST = 0;
  localparam int DO_ISSUE   = 1;
  localparam int DO_RING    = 2;
  localparam int DO_BEATS   = 3;
  localparam int DO_ENTRY   = 4;
  localparam int DO_FREE    = 5;
  localparam int DO_SEND    = 6;
  localparam int DO_FOUND   = 7;
  localparam int DO_CUT     = 8;
  localparam int DO_CONFIRM = 9;
  localparam int DO_TRACK   = 10;
  localparam int DO_CLEAR   = 11;
  localparam int DO_READ    = 12;
  localparam int DO_DUE     = 13;
  localparam int DO_NEXT    = 14;

  // The assembler's helpers take int offsets and encode only their low bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] own(input int offset);
    return {BANK_ACTIVE, 6'(offset)};
  endfunction

  function automatic logic [7:0] probed(input int offset);
    return {BANK_PROBE, 6'(offset)};
  endfunction

  function automatic logic [7:0] scratch(input int offset);
    return {BANK_SCRATCH, 6'(offset)};
  endfunction

  function automatic logic [7:0] constant(input int offset);
    return {BANK_CONSTANT, 6'(offset)};
  endfunction

  function automatic logic [7:0] source(input int from, input int chunk);
    return {BANK_OUTSIDE, 3'(from), 3'(chunk)};
  endfunction

  function automatic logic [7:0] outside(input int port);
    return {BANK_OUTSIDE, 6'(port)};
  endfunction

  function automatic instruction_t loop(input int count);
    return {1'b1, KIND_LOOP, 12'(count), 20'd0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic instruction_t operation(input logic invert, input logic [1:0] carry, input int words,
                                             input logic [7:0] a, input logic [7:0] b, input logic [7:0] d,
                                             input logic [1:0] write, input logic [1:0] flag, input logic frame);
    return {1'b0, invert, carry, 3'(words - 1), a, b, d, write, flag, frame};
  endfunction

  // d = a + b, a carry chain over the words, lowest first
  function automatic instruction_t add(input logic [7:0] d, input logic [7:0] a, input logic [7:0] b, input int words,
                                       input logic [1:0] carry = CARRY_ZERO, input logic [1:0] write = WRITE_ALWAYS,
                                       input logic [1:0] flag = FLAG_KEEP, input logic frame = 1'b0);
    return operation(1'b0, carry, words, a, b, d, write, flag, frame);
  endfunction

  // d = a - b, which leaves the carry set when a >= b
  function automatic instruction_t subtract(input logic [7:0] d, input logic [7:0] a, input logic [7:0] b,
                                            input int words, input logic [1:0] carry = CARRY_ONE,
                                            input logic [1:0] write = WRITE_ALWAYS,
                                            input logic [1:0] flag = FLAG_KEEP, input logic frame = 1'b0);
    return operation(1'b1, carry, words, a, b, d, write, flag, frame);
  endfunction

  function automatic instruction_t move(input logic [7:0] d, input logic [7:0] b, input int words,
                                        input logic [1:0] write = WRITE_ALWAYS, input logic frame = 1'b0);
    return operation(1'b0, CARRY_ZERO, words, constant(C_ZERO), b, d, write, FLAG_KEEP, frame);
  endfunction

  // Copy bit 15 of a word to the flag, then fill words with it
  function automatic instruction_t test_sign(input logic [7:0] a);
    return operation(1'b0, CARRY_ZERO, 1, a, a, constant(0), WRITE_NEVER, FLAG_CARRY, 1'b0);
  endfunction

  function automatic instruction_t fill_sign(input logic [7:0] d, input int words);
    return operation(1'b1, CARRY_NOT, words, constant(C_ZERO), constant(C_ZERO), d, WRITE_ALWAYS, FLAG_KEEP, 1'b0);
  endfunction

  function automatic instruction_t control(input logic [2:0] kind, input logic [4:0] condition, input logic [8:0] target,
                                           input logic [15:0] actions = '0);
    return {1'b1, kind, condition, target, 2'b00, actions};
  endfunction

  function automatic instruction_t act(input logic [15:0] actions);
    return control(KIND_JUMP, IF_NEVER, 0, actions);
  endfunction

  function automatic logic [15:0] does(input int action);
    return 16'd1 << action;
  endfunction

  // Labels, placed by a first pass and used by the second
  typedef enum int {
    L_DISPATCH,
    L_POLL,
    L_POLL_NEXT,
    L_START,
    L_START_CONTEXT,
    L_DWELL,
    L_READY,
    L_FORM,
    L_OFFER,
    L_OFFERED,
    L_NOT_TAKEN,
    L_BEATS,
    L_BEATS_WAIT,
    L_NEXT_PERIOD,
    L_SCAN,
    L_SHIFT,
    L_CELL,
    L_CELL_WAIT,
    L_SPLIT,
    L_SPLIT_DONE,
    L_LAG_DONE,
    L_CUT,
    L_CUT_CONTEXT,
    L_SEND,
    L_SEND_CONTEXT,
    L_SEND_PLAIN,
    L_NEW_BLOCK,
    L_SEND_NOW,
    L_SENT,
    L_MULTIPLY,
    L_MULTIPLY_STEP,
    L_DIVIDE_13,
    L_DIVIDE_22,
    L_DIVIDE_23,
    L_DIVIDE_51,
    L_PREDICT_PRODUCT,
    L_RATE,
    L_RATE_SHIFT,
    L_CARRIER,
    L_CARRIER_SHIFT,
    L_EPOCH_FIRST,
    L_EPOCH,
    L_EPOCH_STEP,
    L_EPOCH_FOUND,
    L_SAMPLES,
    L_END,
    LABELS
  } label_e;

  typedef instruction_t image_t [PROGRAM_WORDS + LABELS];
  typedef instruction_t program_t [PROGRAM_WORDS];

`define HANDOFF_PUT(w) begin image[at] = (w); at = at + 1; end
`define HANDOFF_MARK(l) image[PROGRAM_WORDS + (l)] = 36'(at);
`define HANDOFF_AT(l) known[PROGRAM_WORDS + (l)][8:0]
`define HANDOFF_DIVIDE(label, n, r) \
    `HANDOFF_MARK(label) \
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(DIVIDEND), scratch(DIVIDEND), n, CARRY_ZERO, WRITE_ALWAYS, FLAG_CARRY)) \
    `HANDOFF_PUT(add(scratch(PARTIAL), scratch(PARTIAL), scratch(PARTIAL), r, CARRY_FLAG)) \
    `HANDOFF_PUT(subtract(scratch(TRIAL), scratch(PARTIAL), scratch(DIVISOR), r, CARRY_ONE, WRITE_ALWAYS, FLAG_CARRY)) \
    `HANDOFF_PUT(move(scratch(PARTIAL), scratch(TRIAL), r, WRITE_FLAG)) \
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(DIVIDEND), constant(C_ZERO), 1, CARRY_FLAG)) \
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(label))) \
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))

  function automatic image_t assemble(input image_t known);
    image_t image;
    int     at;
    at = 0;
    for (int k = 0; k < PROGRAM_WORDS + LABELS; k++)
      image[k] = act('0);

    // Poll the searches waiting for the ring, then take up one
    `HANDOFF_MARK(L_DISPATCH)
    for (int k = 0; k < SEARCHES; k++)
      `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_POLL)))
    `HANDOFF_PUT(control(KIND_DISPATCH, IF_NEVER, `HANDOFF_AT(L_DISPATCH)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_STARTED, `HANDOFF_AT(L_START)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_BEATS, `HANDOFF_AT(L_BEATS)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DWELL)))

    // Compare the probed search's wake frame with the ring head
    `HANDOFF_MARK(L_POLL)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_PROBE_WAITS, `HANDOFF_AT(L_POLL_NEXT)))
    `HANDOFF_PUT(subtract(constant(0), probed(WAKE), source(FROM_RING, 0), 3, CARRY_ZERO, WRITE_NEVER, FLAG_SIGN,
                          1'b1))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0, does(DO_DUE) | does(DO_NEXT)))
    `HANDOFF_MARK(L_POLL_NEXT)
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0, does(DO_NEXT)))

    // Borrow the context of a new search
    `HANDOFF_MARK(L_START)
    `HANDOFF_PUT(move(own(HANDOFF), constant(C_ZERO), 3))
    `HANDOFF_PUT(act(does(DO_REQUEST)))
    `HANDOFF_MARK(L_START_CONTEXT)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_CONTEXT, `HANDOFF_AT(L_START_CONTEXT)))
    `HANDOFF_PUT(move(own(PREDICT), source(FROM_CONTEXT, 0), 2))
    `HANDOFF_PUT(move(own(SLOT_CODE), source(FROM_CONTEXT, 2), 1))
    `HANDOFF_PUT(move(own(BLOCK), source(FROM_RESULT, 0), 3, WRITE_ALWAYS, 1'b1))

    // Apply best_energy * cells * 256 >= T * energy_sum with a non-zero sum to the result
    // The compare takes its carry in only from a non-zero sum, so with a
    // zero sum it asks for a best cell above zero, which no such result has.
    `HANDOFF_PUT(move(scratch(MULTIPLICAND), source(FROM_RESULT, 3), 3))
    `HANDOFF_PUT(move(scratch(MULTIPLICAND + 3), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(scratch(MULTIPLIER), source(FROM_SUMS, 0), 3))
    `HANDOFF_PUT(loop(19))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_MULTIPLY)))
    `HANDOFF_PUT(move(scratch(LEFT), scratch(PRODUCT), 5))
    `HANDOFF_PUT(move(scratch(MULTIPLICAND), source(FROM_SUMS, 3), 4))
    `HANDOFF_PUT(move(scratch(MULTIPLICAND + 4), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(MULTIPLIER), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(scratch(MULTIPLIER + 2), source(FROM_THRESHOLD, 0), 1))
    `HANDOFF_PUT(loop(16))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_MULTIPLY)))
    `HANDOFF_PUT(subtract(constant(0), constant(C_ZERO), source(FROM_SUMS, 3), 4, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(subtract(constant(0), scratch(LEFT), scratch(PRODUCT), 5, CARRY_NOT, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_FLAG, `HANDOFF_AT(L_SEND)))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_RESULT_OK, `HANDOFF_AT(L_SEND)))
    `HANDOFF_PUT(act(does(DO_FOUND)))

    // Code rate of the reported bin, m = 2 b
    `HANDOFF_PUT(move(scratch(BIN_WORD), source(FROM_RESULT, 6), 1))
    `HANDOFF_PUT(add(scratch(BIN_WORD), scratch(BIN_WORD), scratch(BIN_WORD), 1))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_RATE)))

    // First engine epoch at or after the ring head, from half-chip lag + 8
    `HANDOFF_PUT(add(own(HALF_CHIP), constant(C_PROMPT), source(FROM_RESULT, 7), 1))
    `HANDOFF_PUT(subtract(scratch(TRIAL), own(HALF_CHIP), constant(C_HALF_CHIPS), 1, CARRY_ONE, WRITE_ALWAYS,
                          FLAG_CARRY))
    `HANDOFF_PUT(move(own(HALF_CHIP), scratch(TRIAL), 1, WRITE_FLAG))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_EPOCH_FIRST)))
    `HANDOFF_PUT(loop(EPOCHS_MAX + 1))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_EPOCH)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_FLAG, `HANDOFF_AT(L_CUT)))
    `HANDOFF_PUT(move(own(HANDOFF), own(FRAME), 3))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_SAMPLES)))

    // Put the search aside until its first period is in the ring, unprepared
    `HANDOFF_PUT(subtract(own(HALF), constant(C_ZERO), constant(C_ONE), 1))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DWELL)))

    // Wait until the period is in the ring
    `HANDOFF_MARK(L_DWELL)
    `HANDOFF_PUT(control(KIND_JUMP, IF_RESET, `HANDOFF_AT(L_CUT)))
    `HANDOFF_PUT(add(own(WAKE), own(FRAME), own(SAMPLES), 3, CARRY_ZERO, WRITE_ALWAYS, FLAG_KEEP, 1'b1))
    `HANDOFF_PUT(add(own(WAKE), own(WAKE), constant(C_MARGIN), 3, CARRY_ZERO, WRITE_ALWAYS, FLAG_KEEP, 1'b1))
    `HANDOFF_PUT(subtract(constant(0), own(WAKE), source(FROM_RING, 0), 3, CARRY_ZERO, WRITE_NEVER, FLAG_SIGN, 1'b1))
    `HANDOFF_PUT(control(KIND_JUMP, IF_FLAG, `HANDOFF_AT(L_READY)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DISPATCH), does(DO_RING)))
    `HANDOFF_MARK(L_READY)
    `HANDOFF_PUT(subtract(constant(0), own(HALF), constant(C_SIXTEEN), 1, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_FLAG, `HANDOFF_AT(L_FORM)))

    // Fine bins h = floor((4 a + 2343749) / 1562500) from the age a = H - B
    `HANDOFF_PUT(subtract(scratch(DIVIDEND), own(HANDOFF), own(BLOCK), 3, CARRY_ONE, WRITE_ALWAYS, FLAG_KEEP, 1'b1))
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(DIVIDEND), scratch(DIVIDEND), 3))
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(DIVIDEND), scratch(DIVIDEND), 3))
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(DIVIDEND), constant(C_AGE_OFFSET), 3))
    `HANDOFF_PUT(move(scratch(PARTIAL), scratch(DIVIDEND + 2), 1))
    `HANDOFF_PUT(move(scratch(PARTIAL + 1), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(DIVISOR), constant(C_AGE_DIVISOR), 2))
    `HANDOFF_PUT(loop(32))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_DIVIDE_22)))
    `HANDOFF_PUT(subtract(constant(0), scratch(DIVIDEND), constant(C_SIXTEEN), 2, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(move(own(HALF), scratch(DIVIDEND), 1, WRITE_NOT))
    `HANDOFF_PUT(move(own(HALF), constant(C_FIFTEEN), 1, WRITE_FLAG))
    `HANDOFF_PUT(add(own(LAST), own(HALF), own(HALF), 1))

    // Carrier word of bin 0, m = 2 b - h
    `HANDOFF_PUT(move(scratch(BIN_WORD), source(FROM_RESULT, 6), 1))
    `HANDOFF_PUT(add(scratch(BIN_WORD), scratch(BIN_WORD), scratch(BIN_WORD), 1))
    `HANDOFF_PUT(subtract(scratch(BIN_WORD), scratch(BIN_WORD), own(HALF), 1))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_CARRIER)))
    `HANDOFF_PUT(move(own(CARRIER), own(BASE), 4))
    `HANDOFF_PUT(move(own(FRACTION), own(BASE_FRACTION), 1))
    `HANDOFF_PUT(move(own(BIN), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(own(PERIOD), constant(C_ZERO), 1))

    // Round the carrier word of the bin and offer the dwell
    `HANDOFF_MARK(L_FORM)
    `HANDOFF_PUT(move(outside(TO_LEADING), own(CARRIER + 2), 2))
    `HANDOFF_PUT(add(scratch(TRIAL), own(FRACTION), own(FRACTION), 1))
    `HANDOFF_PUT(add(scratch(TRIAL), scratch(TRIAL), constant(C_LIMIT), 1))
    `HANDOFF_PUT(subtract(constant(0), scratch(TRIAL), constant(C_FRACTIONS), 1, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(add(outside(TO_CARRIER), own(CARRIER), constant(C_ZERO), 3, CARRY_FLAG))
    `HANDOFF_PUT(move(outside(TO_FRAME), own(FRAME), 3))
    `HANDOFF_PUT(move(outside(TO_SAMPLES), own(SAMPLES), 1))
    `HANDOFF_PUT(move(outside(TO_PHASE), own(PHASE), 2))
    `HANDOFF_PUT(move(outside(TO_RATE), own(RATE), 2))
    `HANDOFF_PUT(move(outside(TO_SLOT_CODE), own(SLOT_CODE), 1))
    `HANDOFF_PUT(move(outside(TO_BIN), own(BIN), 1))
    `HANDOFF_PUT(move(outside(TO_FIRST), own(PERIOD), 1))
    `HANDOFF_PUT(act(does(DO_ISSUE)))

    // Poll the other searches until the offer is taken, dropped or withdrawn
    `HANDOFF_MARK(L_OFFER)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_OFFERED, `HANDOFF_AT(L_OFFERED)))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_POLL)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_OFFER)))
    `HANDOFF_MARK(L_OFFERED)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_TAKEN, `HANDOFF_AT(L_NOT_TAKEN)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DISPATCH), does(DO_BEATS)))
    `HANDOFF_MARK(L_NOT_TAKEN)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_WITHDRAWN, `HANDOFF_AT(L_CUT)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DISPATCH), does(DO_ENTRY)))

    // Go on once the dwell's job-table entry is free
    `HANDOFF_MARK(L_BEATS)
    `HANDOFF_MARK(L_BEATS_WAIT)
    `HANDOFF_PUT(control(KIND_JUMP, IF_RESET, `HANDOFF_AT(L_CUT)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_RELEASING, `HANDOFF_AT(L_BEATS_WAIT)))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_DWELL_OK, `HANDOFF_AT(L_CUT)))
    `HANDOFF_PUT(subtract(constant(0), own(BIN), own(LAST), 1, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(control(KIND_JUMP, IF_FLAG, `HANDOFF_AT(L_NEXT_PERIOD)))
    `HANDOFF_PUT(add(own(BIN), own(BIN), constant(C_ZERO), 1, CARRY_ONE))

    // Step the carrier by 2^46 / 3125 to the next bin
    `HANDOFF_PUT(add(own(FRACTION), own(FRACTION), constant(C_STEP_FRACTION), 1))
    `HANDOFF_PUT(subtract(scratch(TRIAL), own(FRACTION), constant(C_FRACTIONS), 1, CARRY_ONE, WRITE_ALWAYS,
                          FLAG_CARRY))
    `HANDOFF_PUT(move(own(FRACTION), scratch(TRIAL), 1, WRITE_FLAG))
    `HANDOFF_PUT(add(own(CARRIER), own(CARRIER), constant(C_STEP), 4, CARRY_FLAG))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DWELL)))

    // Next period, from bin 0 again
    `HANDOFF_MARK(L_NEXT_PERIOD)
    `HANDOFF_PUT(move(own(BIN), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(own(CARRIER), own(BASE), 4))
    `HANDOFF_PUT(move(own(FRACTION), own(BASE_FRACTION), 1))
    `HANDOFF_PUT(subtract(constant(0), own(PERIOD), constant(C_THREE), 1, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(control(KIND_JUMP, IF_FLAG, `HANDOFF_AT(L_SCAN)))
    `HANDOFF_PUT(add(own(PERIOD), own(PERIOD), constant(C_ZERO), 1, CARRY_ONE))
    `HANDOFF_PUT(add(own(FRAME), own(FRAME), own(SAMPLES), 3, CARRY_ZERO, WRITE_ALWAYS, FLAG_KEEP, 1'b1))
    `HANDOFF_PUT(subtract(own(PHASE), own(PHASE), own(REMAINDER), 2, CARRY_ONE, WRITE_ALWAYS, FLAG_CARRY))
    `HANDOFF_PUT(add(own(PHASE), own(PHASE), own(RATE), 2, CARRY_ZERO, WRITE_NOT))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_SAMPLES)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DWELL)))

    // Scan the grid in bin-then-lane order for the first largest cell and the sum
    `HANDOFF_MARK(L_SCAN)
    `HANDOFF_PUT(move(own(BEST), constant(C_ZERO), 3))
    `HANDOFF_PUT(move(own(SUM), constant(C_ZERO), 3))
    `HANDOFF_PUT(move(own(BEST_CELL), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(CELL), constant(C_ZERO), 1))
    `HANDOFF_PUT(add(scratch(CELLS), own(LAST), constant(C_ZERO), 1, CARRY_ONE))
    for (int k = 0; k < 4; k++)
      `HANDOFF_PUT(add(scratch(CELLS), scratch(CELLS), scratch(CELLS), 1))
    `HANDOFF_PUT(move(outside(TO_COUNT), scratch(CELLS), 1))
    `HANDOFF_MARK(L_CELL)
    `HANDOFF_PUT(move(outside(TO_CELL), scratch(CELL), 1))
    `HANDOFF_PUT(act(does(DO_READ)))
    `HANDOFF_MARK(L_CELL_WAIT)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_CELL, `HANDOFF_AT(L_CELL_WAIT)))
    `HANDOFF_PUT(add(own(SUM), own(SUM), source(FROM_GRID, 0), 3))
    `HANDOFF_PUT(subtract(constant(0), own(BEST), source(FROM_GRID, 0), 3, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(move(own(BEST), source(FROM_GRID, 0), 3, WRITE_NOT))
    `HANDOFF_PUT(move(own(BEST_CELL), scratch(CELL), 1, WRITE_NOT))
    `HANDOFF_PUT(add(scratch(CELL), scratch(CELL), constant(C_ZERO), 1, CARRY_ONE))
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(L_CELL)))

    // Apply best_energy * cells * 256 >= T * energy_sum with a non-zero sum, cells * 256 from the top
    `HANDOFF_PUT(move(scratch(MULTIPLICAND), own(BEST), 3))
    `HANDOFF_PUT(move(scratch(MULTIPLICAND + 3), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(scratch(MULTIPLIER), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(scratch(MULTIPLIER + 2), scratch(CELLS), 1))
    `HANDOFF_PUT(loop(7))
    `HANDOFF_MARK(L_SHIFT)
    `HANDOFF_PUT(add(scratch(MULTIPLIER + 2), scratch(MULTIPLIER + 2), scratch(MULTIPLIER + 2), 1))
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(L_SHIFT)))
    `HANDOFF_PUT(loop(17))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_MULTIPLY)))
    `HANDOFF_PUT(move(scratch(LEFT), scratch(PRODUCT), 5))
    `HANDOFF_PUT(move(scratch(MULTIPLICAND), own(SUM), 3))
    `HANDOFF_PUT(move(scratch(MULTIPLICAND + 3), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(outside(TO_INDEX), own(HALF), 1))
    `HANDOFF_PUT(move(scratch(MULTIPLIER), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(scratch(MULTIPLIER + 2), source(FROM_THRESHOLD, 1), 1))
    `HANDOFF_PUT(loop(16))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_MULTIPLY)))
    `HANDOFF_PUT(subtract(constant(0), constant(C_ZERO), own(SUM), 3, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(subtract(constant(0), scratch(LEFT), scratch(PRODUCT), 5, CARRY_NOT, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(act(does(DO_CONFIRM)))

    // Split the best cell into bin and lane
    `HANDOFF_PUT(move(scratch(CELL_BIN), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(CELL_LANE), own(BEST_CELL), 1))
    `HANDOFF_MARK(L_SPLIT)
    `HANDOFF_PUT(subtract(scratch(TRIAL), scratch(CELL_LANE), constant(C_SIXTEEN), 1, CARRY_ONE, WRITE_ALWAYS,
                          FLAG_CARRY))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_FLAG, `HANDOFF_AT(L_SPLIT_DONE)))
    `HANDOFF_PUT(move(scratch(CELL_LANE), scratch(TRIAL), 1))
    `HANDOFF_PUT(add(scratch(CELL_BIN), scratch(CELL_BIN), constant(C_ZERO), 1, CARRY_ONE))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_SPLIT)))
    `HANDOFF_MARK(L_SPLIT_DONE)

    // Fine bin and lag (q + 8 - lane) mod 2046
    `HANDOFF_PUT(subtract(own(FINE), scratch(CELL_BIN), own(HALF), 1))
    `HANDOFF_PUT(add(scratch(TRIAL), constant(C_PROMPT), source(FROM_RESULT, 7), 1))
    `HANDOFF_PUT(subtract(own(LAG), scratch(TRIAL), scratch(CELL_LANE), 1))
    `HANDOFF_PUT(test_sign(own(LAG)))
    `HANDOFF_PUT(add(own(LAG), own(LAG), constant(C_HALF_CHIPS), 1, CARRY_ZERO, WRITE_FLAG))
    `HANDOFF_PUT(control(KIND_JUMP, IF_FLAG, `HANDOFF_AT(L_LAG_DONE)))
    `HANDOFF_PUT(subtract(scratch(TRIAL), own(LAG), constant(C_HALF_CHIPS), 1, CARRY_ONE, WRITE_ALWAYS, FLAG_CARRY))
    `HANDOFF_PUT(move(own(LAG), scratch(TRIAL), 1, WRITE_FLAG))
    `HANDOFF_MARK(L_LAG_DONE)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_CONFIRMED, `HANDOFF_AT(L_SEND)))

    // Code rate and carrier word of the best bin, m = 2 b + fine bin
    `HANDOFF_PUT(move(scratch(BIN_WORD), source(FROM_RESULT, 6), 1))
    `HANDOFF_PUT(add(scratch(BIN_WORD), scratch(BIN_WORD), scratch(BIN_WORD), 1))
    `HANDOFF_PUT(add(scratch(BIN_WORD), scratch(BIN_WORD), own(FINE), 1))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_RATE)))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_CARRIER)))
    `HANDOFF_PUT(move(outside(TO_LEADING), own(BASE + 2), 2))
    `HANDOFF_PUT(add(scratch(TRIAL), own(BASE_FRACTION), own(BASE_FRACTION), 1))
    `HANDOFF_PUT(add(scratch(TRIAL), scratch(TRIAL), constant(C_LIMIT), 1))
    `HANDOFF_PUT(subtract(constant(0), scratch(TRIAL), constant(C_FRACTIONS), 1, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(add(own(WORD), own(BASE), constant(C_ZERO), 3, CARRY_FLAG))

    // First epoch of the new code at or after the ring head, the tracking frame S
    `HANDOFF_PUT(add(own(HALF_CHIP), own(LAG), constant(C_PROMPT), 1))
    `HANDOFF_PUT(subtract(scratch(TRIAL), own(HALF_CHIP), constant(C_HALF_CHIPS), 1, CARRY_ONE, WRITE_ALWAYS,
                          FLAG_CARRY))
    `HANDOFF_PUT(move(own(HALF_CHIP), scratch(TRIAL), 1, WRITE_FLAG))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_EPOCH_FIRST)))
    `HANDOFF_PUT(loop(EPOCHS_MAX + 1024))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_EPOCH)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_FLAG, `HANDOFF_AT(L_CUT)))
    `HANDOFF_PUT(subtract(own(FRAMES), own(FRAME), own(HANDOFF), 2))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_SAMPLES)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_SEND)))

    // Cut short, every record field after the frame zero
    `HANDOFF_MARK(L_CUT)
    `HANDOFF_PUT(act(does(DO_CUT) | does(DO_REQUEST)))
    `HANDOFF_MARK(L_CUT_CONTEXT)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_CONTEXT, `HANDOFF_AT(L_CUT_CONTEXT), does(DO_CLEAR)))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(HANDOFF), 3))
    `HANDOFF_PUT(move(outside(TO_RECORD), constant(C_ZERO), 5))
    `HANDOFF_PUT(move(outside(TO_RECORD), constant(C_ZERO), 5))
    `HANDOFF_PUT(move(outside(TO_RECORD), constant(C_ZERO), 3))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_NEW_BLOCK)))

    // Borrow the context again, then send the record and the write-back
    `HANDOFF_MARK(L_SEND)
    `HANDOFF_PUT(act(does(DO_REQUEST)))
    `HANDOFF_PUT(move(outside(TO_INDEX), own(HALF), 1))
    `HANDOFF_MARK(L_SEND_CONTEXT)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_CONTEXT, `HANDOFF_AT(L_SEND_CONTEXT), does(DO_CLEAR)))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(HANDOFF), 3))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(BEST), 3))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(SUM), 3))
    `HANDOFF_PUT(move(outside(TO_RECORD), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(outside(TO_RECORD), scratch(CELLS), 1))
    `HANDOFF_PUT(move(outside(TO_RECORD), source(FROM_THRESHOLD, 1), 1))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(FINE), 1))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(LAG), 1))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_CONFIRMED, `HANDOFF_AT(L_SEND_PLAIN)))
    `HANDOFF_PUT(move(outside(TO_RECORD), own(FRAMES), 2))
    `HANDOFF_PUT(move(outside(TO_FRAME), own(FRAME), 3))
    `HANDOFF_PUT(move(outside(TO_SAMPLES), own(SAMPLES), 1))
    `HANDOFF_PUT(move(outside(TO_PHASE), own(PHASE), 2))
    `HANDOFF_PUT(move(outside(TO_RATE), own(RATE), 2))
    `HANDOFF_PUT(move(outside(TO_PREDICT_RATE), own(RATE), 2))
    `HANDOFF_PUT(move(outside(TO_CARRIER), own(WORD), 3))
    `HANDOFF_PUT(move(outside(TO_PREDICT), own(WORD + 1), 2))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_SEND_NOW), does(DO_TRACK)))
    `HANDOFF_MARK(L_SEND_PLAIN)
    `HANDOFF_PUT(move(outside(TO_RECORD), constant(C_ZERO), 2))

    // Start a new block at the first even frame after the ring head
    `HANDOFF_MARK(L_NEW_BLOCK)
    `HANDOFF_PUT(add(outside(TO_EVEN_FRAME), constant(C_TWO), source(FROM_RING, 0), 3))
    `HANDOFF_MARK(L_SEND_NOW)
    `HANDOFF_PUT(act(does(DO_SEND)))
    `HANDOFF_MARK(L_SENT)
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_SENT, `HANDOFF_AT(L_SENT)))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_DISPATCH), does(DO_FREE)))

    // Subroutine: product = multiplicand * multiplier, the loop count from the top bit
    `HANDOFF_MARK(L_MULTIPLY)
    `HANDOFF_PUT(move(scratch(PRODUCT), constant(C_ZERO), 5))
    `HANDOFF_MARK(L_MULTIPLY_STEP)
    `HANDOFF_PUT(add(scratch(PRODUCT), scratch(PRODUCT), scratch(PRODUCT), 5))
    `HANDOFF_PUT(add(scratch(MULTIPLIER), scratch(MULTIPLIER), scratch(MULTIPLIER), 3, CARRY_ZERO, WRITE_ALWAYS,
                     FLAG_CARRY))
    `HANDOFF_PUT(add(scratch(PRODUCT), scratch(PRODUCT), scratch(MULTIPLICAND), 5, CARRY_ZERO, WRITE_FLAG))
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(L_MULTIPLY_STEP)))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))

    // Subroutines: restoring division of dividend words by the divisor
    // The partial remainder starts with the dividend's upper words, and the
    // quotient bits enter the dividend from below.
    `HANDOFF_DIVIDE(L_DIVIDE_13, 1, 3)
    `HANDOFF_DIVIDE(L_DIVIDE_22, 2, 2)
    `HANDOFF_DIVIDE(L_DIVIDE_23, 2, 3)
    `HANDOFF_DIVIDE(L_DIVIDE_51, 5, 1)

    // Subroutine: product of the sign-extended predict and 3125
    // It ends by jumping into the multiplier, whose return goes straight
    // back to the caller, so the calls stay two deep.
    `HANDOFF_MARK(L_PREDICT_PRODUCT)
    `HANDOFF_PUT(move(scratch(MULTIPLICAND), own(PREDICT), 2))
    `HANDOFF_PUT(test_sign(own(PREDICT + 1)))
    `HANDOFF_PUT(fill_sign(scratch(MULTIPLICAND + 2), 3))
    `HANDOFF_PUT(move(scratch(MULTIPLIER), constant(C_PHASE_SCALE), 3))
    `HANDOFF_PUT(loop(12))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_MULTIPLY)))

    // Subroutine: code rate round((N0 + D / 2 + 11625 Y) / D) with Y = m 2^30 + 3125 pc
    `HANDOFF_MARK(L_RATE)
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_PREDICT_PRODUCT)))
    `HANDOFF_PUT(move(scratch(SHIFTED), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(SHIFTED + 1), scratch(BIN_WORD), 1))
    `HANDOFF_PUT(test_sign(scratch(BIN_WORD)))
    `HANDOFF_PUT(fill_sign(scratch(SHIFTED + 2), 3))
    `HANDOFF_PUT(loop(14))
    `HANDOFF_MARK(L_RATE_SHIFT)
    `HANDOFF_PUT(add(scratch(SHIFTED), scratch(SHIFTED), scratch(SHIFTED), 5))
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(L_RATE_SHIFT)))
    `HANDOFF_PUT(add(scratch(MULTIPLICAND), scratch(PRODUCT), scratch(SHIFTED), 5))
    `HANDOFF_PUT(move(scratch(MULTIPLIER), constant(C_BIN_SCALE), 3))
    `HANDOFF_PUT(loop(14))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_MULTIPLY)))
    `HANDOFF_PUT(add(scratch(PRODUCT), scratch(PRODUCT), constant(C_RATE_BASE), 5))
    `HANDOFF_PUT(move(scratch(PARTIAL), scratch(PRODUCT + 2), 3))
    `HANDOFF_PUT(move(scratch(DIVIDEND), scratch(PRODUCT), 2))
    `HANDOFF_PUT(move(scratch(DIVISOR), constant(C_RATE_DIVISOR), 3))
    `HANDOFF_PUT(loop(32))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_DIVIDE_23)))
    `HANDOFF_PUT(move(own(RATE), scratch(DIVIDEND), 2))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))

    // Subroutine: floor and remainder of (3125 pc 2^16 + m 2^46) / 3125
    // An offset of 3125 * 2^64 keeps the dividend positive and leaves the
    // lower four words of the quotient as they are.
    `HANDOFF_MARK(L_CARRIER)
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_PREDICT_PRODUCT)))
    `HANDOFF_PUT(move(scratch(TERM), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(TERM + 1), scratch(PRODUCT), 4))
    `HANDOFF_PUT(move(scratch(SHIFTED), constant(C_ZERO), 2))
    `HANDOFF_PUT(move(scratch(SHIFTED + 2), scratch(BIN_WORD), 1))
    `HANDOFF_PUT(test_sign(scratch(BIN_WORD)))
    `HANDOFF_PUT(fill_sign(scratch(SHIFTED + 3), 2))
    `HANDOFF_PUT(loop(14))
    `HANDOFF_MARK(L_CARRIER_SHIFT)
    `HANDOFF_PUT(add(scratch(SHIFTED), scratch(SHIFTED), scratch(SHIFTED), 5))
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(L_CARRIER_SHIFT)))
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(TERM), scratch(SHIFTED), 5))
    `HANDOFF_PUT(add(scratch(DIVIDEND), scratch(DIVIDEND), constant(C_OFFSET), 5))
    `HANDOFF_PUT(move(scratch(PARTIAL), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(DIVISOR), constant(C_FRACTIONS), 1))
    `HANDOFF_PUT(loop(80))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_DIVIDE_51)))
    `HANDOFF_PUT(move(own(BASE), scratch(DIVIDEND), 4))
    `HANDOFF_PUT(move(own(BASE_FRACTION), scratch(PARTIAL), 1))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))

    // Subroutine: step constants of the rate and the first epoch from the half-chip
    `HANDOFF_MARK(L_EPOCH_FIRST)
    `HANDOFF_PUT(move(scratch(PARTIAL), constant(C_PERIOD_HIGH), 2))
    `HANDOFF_PUT(move(scratch(PARTIAL + 2), constant(C_ZERO), 1))
    `HANDOFF_PUT(move(scratch(DIVIDEND), constant(C_ZERO), 3))
    `HANDOFF_PUT(move(scratch(DIVISOR), own(RATE), 2))
    `HANDOFF_PUT(move(scratch(DIVISOR + 2), constant(C_ZERO), 1))
    `HANDOFF_PUT(loop(16))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_DIVIDE_13)))
    `HANDOFF_PUT(move(own(QUOTIENT), scratch(DIVIDEND), 3))
    `HANDOFF_PUT(move(own(REMAINDER), scratch(PARTIAL), 2))
    `HANDOFF_PUT(move(scratch(PARTIAL), constant(C_ZERO), 3))
    `HANDOFF_PUT(subtract(scratch(PARTIAL + 1), constant(C_HALF_CHIPS), own(HALF_CHIP), 1))
    `HANDOFF_PUT(move(scratch(DIVIDEND), constant(C_ZERO), 3))
    `HANDOFF_PUT(loop(16))
    `HANDOFF_PUT(control(KIND_CALL, IF_NEVER, `HANDOFF_AT(L_DIVIDE_13)))
    `HANDOFF_PUT(subtract(constant(0), scratch(PARTIAL), constant(C_ONE), 2, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(add(own(FRAME), own(BLOCK), scratch(DIVIDEND), 3, CARRY_FLAG, WRITE_ALWAYS, FLAG_KEEP, 1'b1))
    `HANDOFF_PUT(subtract(own(PHASE), own(RATE), scratch(PARTIAL), 2, CARRY_ONE, WRITE_FLAG))
    `HANDOFF_PUT(move(own(PHASE), constant(C_ZERO), 2, WRITE_NOT))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))

    // Subroutine: step epoch by epoch until one is at or after the ring head
    // The flag is left set when the loop count ran out first.
    `HANDOFF_MARK(L_EPOCH)
    `HANDOFF_PUT(subtract(constant(0), own(FRAME), source(FROM_RING, 0), 3, CARRY_ONE, WRITE_NEVER, FLAG_SIGN, 1'b1))
    `HANDOFF_PUT(control(KIND_JUMP_NOT, IF_FLAG, `HANDOFF_AT(L_EPOCH_FOUND)))
    `HANDOFF_PUT(control(KIND_REPEAT, IF_NEVER, `HANDOFF_AT(L_EPOCH_STEP)))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))
    `HANDOFF_MARK(L_EPOCH_STEP)
    `HANDOFF_PUT(subtract(own(PHASE), own(PHASE), own(REMAINDER), 2, CARRY_ONE, WRITE_ALWAYS, FLAG_CARRY))
    `HANDOFF_PUT(add(own(FRAME), own(FRAME), own(QUOTIENT), 3, CARRY_NOT, WRITE_ALWAYS, FLAG_KEEP, 1'b1))
    `HANDOFF_PUT(add(own(PHASE), own(PHASE), own(RATE), 2, CARRY_ZERO, WRITE_NOT))
    `HANDOFF_PUT(control(KIND_JUMP, IF_ALWAYS, `HANDOFF_AT(L_EPOCH)))
    `HANDOFF_MARK(L_EPOCH_FOUND)
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))

    // Subroutine: samples of the period that starts at the phase
    `HANDOFF_MARK(L_SAMPLES)
    `HANDOFF_PUT(subtract(constant(0), own(PHASE), own(REMAINDER), 2, CARRY_ONE, WRITE_NEVER, FLAG_CARRY))
    `HANDOFF_PUT(add(own(SAMPLES), own(QUOTIENT), constant(C_ZERO), 3, CARRY_NOT))
    `HANDOFF_PUT(control(KIND_RETURN, IF_NEVER, 0))
    `HANDOFF_MARK(L_END)

    return image;
  endfunction

`undef HANDOFF_DIVIDE
`undef HANDOFF_AT
`undef HANDOFF_MARK
`undef HANDOFF_PUT

  function automatic image_t build_image();
    image_t first;
    for (int k = 0; k < PROGRAM_WORDS + LABELS; k++)
      first[k] = '0;
    return assemble(assemble(first));
  endfunction

  function automatic program_t program_of(input image_t image);
    program_t words;
    for (int k = 0; k < PROGRAM_WORDS; k++)
      words[k] = image[k];
    return words;
  endfunction

  localparam image_t   IMAGE   = build_image();
  localparam program_t PROGRAM = program_of(IMAGE);

  // Stop at elaboration if the program outgrows its block RAM
  if (IMAGE[PROGRAM_WORDS + L_END] > 36'(PROGRAM_WORDS - 1)) begin : program_size
    $error("handoff: the program takes %0d words", IMAGE[PROGRAM_WORDS + L_END]);
  end

  //--------------------------------------------------------------------
  // Sequencer
  //--------------------------------------------------------------------

  instruction_t instruction;
  instruction_t program_word;
  logic [8:0]   pc;
  logic [8:0]   next_pc;
  logic [8:0]   fetch_pc;
  logic [8:0]   fetched_pc;
  logic         fetching;
  logic         finish;
  logic [2:0]   word;
  logic         execute;
  logic         flag;
  logic         carry;
  logic [8:0]   return_first;
  logic [8:0]   return_second;
  logic [11:0]  count;

  logic         is_control;
  logic         control_step;
  logic         operation_step;
  logic         invert;
  logic [1:0]   carry_select;
  logic [2:0]   last_word;
  logic [7:0]   a_operand;
  logic [7:0]   b_operand;
  logic [7:0]   d_operand;
  logic [1:0]   write_select;
  logic [1:0]   flag_select;
  logic         frame_mode;
  logic [2:0]   kind;
  logic [4:0]   condition_select;
  logic [8:0]   target;
  logic [15:0]  actions;
  logic         condition;

  assign is_control       = instruction[35];
  assign invert           = instruction[34];
  assign carry_select     = instruction[33:32];
  assign last_word        = instruction[31:29];
  assign a_operand        = instruction[28:21];
  assign b_operand        = instruction[20:13];
  assign d_operand        = instruction[12:5];
  assign write_select     = instruction[4:3];
  assign flag_select      = instruction[2:1];
  assign frame_mode       = instruction[0];
  assign kind             = instruction[34:32];
  assign condition_select = instruction[31:27];
  assign target           = instruction[26:18];

  // A control word takes one cycle and leaves one to fetch its successor
  assign control_step   = !fetching && is_control;
  assign operation_step = !fetching && !is_control;
  assign actions        = control_step ? instruction[15:0] : '0;
  assign finish         = operation_step && execute && word == last_word;

  always_comb begin
    next_pc = pc + 9'd1;
    case (kind)
      KIND_JUMP:     if (condition) next_pc = target;
      KIND_JUMP_NOT: if (!condition) next_pc = target;
      KIND_CALL:     next_pc = target;
      KIND_RETURN:   next_pc = return_first;
      KIND_REPEAT:   if (count != 12'd1) next_pc = target;
      KIND_DISPATCH: if (!take_found) next_pc = target;
      default:       ;
    endcase
  end

  // Read the word after an operation while it runs, and a control word's successor after it
  // The block RAM's output is registered again, so that no decoding waits
  // on its clock-to-output time.
  always_comb
    if (rst_ctl)
      fetch_pc = '0;
    else if (fetching)
      fetch_pc = fetched_pc + 9'd1;
    else if (is_control)
      fetch_pc = next_pc;
    else
      fetch_pc = pc + 9'd1;

  always_ff @(posedge clk_ctl)
    program_word <= PROGRAM[fetch_pc];

  always_ff @(posedge clk_ctl)
    if (fetching || finish)
      instruction <= program_word;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      pc         <= '0;
      fetched_pc <= '0;
      fetching   <= 1'b1;
      word       <= '0;
      execute    <= 1'b0;
    end else begin
      fetching <= control_step;
      if (control_step)
        fetched_pc <= next_pc;
      if (fetching)
        pc <= fetched_pc;
      else if (finish)
        pc <= pc + 9'd1;
      if (operation_step) begin
        execute <= !execute;
        if (execute)
          word <= word == last_word ? 3'd0 : word + 3'd1;
      end
    end

  // Calls two deep, and the loop count
  logic        write_count;
  logic [15:0] result_word;
  logic [15:0] outside_result;

  always_ff @(posedge clk_ctl) begin
    if (control_step && kind == KIND_CALL) begin
      return_first  <= pc + 9'd1;
      return_second <= return_first;
    end else if (control_step && kind == KIND_RETURN)
      return_first <= return_second;

    if (control_step && kind == KIND_LOOP)
      count <= instruction[31:20];
    else if (control_step && kind == KIND_REPEAT)
      count <= count - 12'd1;
    else if (write_count)
      count <= outside_result[11:0];
  end

  //--------------------------------------------------------------------
  // Datapath
  //--------------------------------------------------------------------

  localparam int REGISTER_WORDS = 512;

  logic [3:0]  index;
  logic [8:0]  a_address;
  logic [8:0]  b_address;
  logic [8:0]  d_address;
  logic [8:0]  port_address;
  logic        write_enable;
  logic        write_allowed;
  logic [15:0] a_value;
  logic [15:0] b_word;
  logic [15:0] b_value;
  logic [15:0] outside_value;
  logic [15:0] outside_word;
  logic [16:0] sum;
  logic        carry_in;
  logic        sign;

  // Bank, offset and word of an operand
  // Constants at 48 and above are a table read through the index.
  function automatic logic [8:0] locate(input logic [7:0] operand, input logic [2:0] at, input logic [1:0] own_search,
                                        input logic [1:0] probed_search, input logic [3:0] entry);
    logic [5:0] offset;
    offset = operand[5:0] + 6'(at);
    case (operand[7:6])
      BANK_ACTIVE:   return {1'b0, own_search, offset};
      BANK_PROBE:    return {1'b0, probed_search, offset};
      BANK_SCRATCH:  return {3'b100, offset};
      default:       return operand[5:4] == 2'b11 ? {5'b10111, entry} : {3'b101, offset};
    endcase
  endfunction

  assign a_address    = locate(a_operand, word, active, probe, index);
  assign b_address    = locate(b_operand, word, active, probe, index);
  assign d_address    = locate(d_operand, word, active, probe, index);
  assign port_address = execute ? d_address : a_address;

  always_comb
    case (write_select)
      WRITE_ALWAYS: write_allowed = 1'b1;
      WRITE_FLAG:   write_allowed = flag;
      WRITE_NOT:    write_allowed = !flag;
      default:      write_allowed = 1'b0;
    endcase

  assign write_enable = operation_step && execute && write_allowed
                        && (d_operand[7:6] == BANK_ACTIVE || d_operand[7:6] == BANK_SCRATCH);

  // Registers of the searches, scratch and constants
  // Both ports read in the first cycle of a word and port A writes in the
  // second, so a port never reads and writes one word in the same cycle.
  (* ram_style = "block", no_rw_check *) logic [15:0] registers [REGISTER_WORDS];

  initial
    for (int k = 0; k < CONSTANT_WORDS; k++)
      registers[320 + k] = CONSTANTS[k];

  always_ff @(posedge clk_ctl)
    if (write_enable)
      registers[port_address] <= result_word;
    else if (!execute)
      a_value <= registers[port_address];

  always_ff @(posedge clk_ctl)
    if (!execute)
      b_word <= registers[b_address];

  // Add a word, with the carry of the word below
  always_comb
    if (word != 3'd0)
      carry_in = carry;
    else
      case (carry_select)
        CARRY_ZERO: carry_in = 1'b0;
        CARRY_ONE:  carry_in = 1'b1;
        CARRY_FLAG: carry_in = flag;
        default:    carry_in = !flag;
      endcase

  // Hold an outside word from the read cycle, to keep its selection off the adder's path
  always_ff @(posedge clk_ctl)
    if (!execute)
      outside_word <= outside_value;

  assign b_value = b_operand[7:6] == BANK_OUTSIDE ? outside_word : b_word;
  assign sum     = {1'b0, a_value} + {1'b0, b_value ^ {16{invert}}} + 17'(carry_in);

  // Keep frames to 42 bits, with the sign of a difference in bit 41
  assign result_word = frame_mode && word == 3'd2 ? {6'd0, sum[9:0]} : sum[15:0];
  assign sign   = frame_mode ? sum[9] : sum[15];

  always_ff @(posedge clk_ctl)
    if (operation_step && execute) begin
      carry <= sum[16];
      if (word == last_word)
        case (flag_select)
          FLAG_CARRY: flag <= sum[16];
          FLAG_SIGN:  flag <= sign;
          default:    ;
        endcase
    end

  //--------------------------------------------------------------------
  // Outside sources and destinations
  //--------------------------------------------------------------------

  logic [FRAME_BITS-1:0] ring_held;
  logic [36:0]           cell_value;
  logic                  cell_valid;
  logic [15:0]           table_threshold;
  track_context_t        lent;
  logic [2:0]            chunk;

  // Hold the ring head while an operation reads it, so that its words agree
  always_ff @(posedge clk_ctl)
    if (!operation_step || b_operand[7:3] != {BANK_OUTSIDE, 3'(FROM_RING)})
      ring_held <= ring_frame;

  assign chunk = b_operand[2:0] + word;

  always_comb begin
    outside_value = '0;
    case (b_operand[5:3])
      3'(FROM_RESULT):
        case (chunk)
          3'd0: outside_value = current.result.block_frame[15:0];
          3'd1: outside_value = current.result.block_frame[31:16];
          3'd2: outside_value = 16'(current.result.block_frame[41:32]);
          3'd3: outside_value = {current.result.best_energy[7:0], 8'd0};
          3'd4: outside_value = current.result.best_energy[23:8];
          3'd5: outside_value = current.result.best_energy[39:24];
          3'd6: outside_value = 16'(current.result.best_bin);
          default: outside_value = 16'(current.result.best_lag);
        endcase
      3'(FROM_SUMS):
        case (chunk)
          3'd1: outside_value = {current.result.cells[2:0], 13'd0};
          3'd2: outside_value = current.result.cells[18:3];
          3'd3: outside_value = current.result.energy_sum[15:0];
          3'd4: outside_value = current.result.energy_sum[31:16];
          3'd5: outside_value = current.result.energy_sum[47:32];
          3'd6: outside_value = current.result.energy_sum[63:48];
          default: outside_value = '0;
        endcase
      3'(FROM_CONTEXT):
        case (chunk)
          3'd0: outside_value = lent.predict_frequency[15:0];
          3'd1: outside_value = lent.predict_frequency[31:16];
          default: outside_value = {4'd0, lent.slot, lent.code};
        endcase
      3'(FROM_RING):
        case (chunk)
          3'd0: outside_value = ring_held[15:0];
          3'd1: outside_value = ring_held[31:16];
          default: outside_value = 16'(ring_held[41:32]);
        endcase
      3'(FROM_THRESHOLD):
        outside_value = chunk[0] ? table_threshold : detect_threshold;
      3'(FROM_GRID):
        case (chunk)
          3'd0: outside_value = cell_value[15:0];
          3'd1: outside_value = cell_value[31:16];
          default: outside_value = 16'(cell_value[36:32]);
        endcase
      default: ;
    endcase
  end

  // Destinations
  logic        write_outside;
  logic        push_record;
  logic [5:0]  port;

  // Write a destination a cycle after the operation, to keep it off the adder's path
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      write_outside <= 1'b0;
      push_record   <= 1'b0;
    end else begin
      write_outside <= operation_step && execute && write_allowed && d_operand[7:6] == BANK_OUTSIDE
                       && d_operand[5:0] != 6'(TO_RECORD);
      push_record   <= operation_step && execute && write_allowed && d_operand[7:6] == BANK_OUTSIDE
                       && d_operand[5:0] == 6'(TO_RECORD);
    end

  always_ff @(posedge clk_ctl) begin
    port           <= d_operand[5:0] + 6'(word);
    outside_result <= result_word;
  end

  assign write_count = write_outside && port == 6'(TO_COUNT);

  // Leading one of bits 48:41 of a carrier floor, or of its complement
  // The index is set in the cycle after the upper word, which the next
  // operation does not read.
  logic [6:0] leading_low;
  logic [1:0] leading_high;
  logic       leading_ready;
  logic [7:0] leading_bits;
  logic [3:0] leading;

  always_comb begin
    leading_bits = {leading_high[0], leading_low} ^ {8{leading_high[1]}};
    leading      = 4'd8;
    for (int k = 0; k < 8; k++)
      if (leading_bits[k])
        leading = 4'(7 - k);
  end

  always_ff @(posedge clk_ctl) begin
    leading_ready <= write_outside && port == 6'(TO_LEADING + 1);
    if (leading_ready)
      index <= leading;
    if (write_outside)
      case (port)
        6'(TO_INDEX):       index <= outside_result[3:0];
        6'(TO_LEADING):     leading_low <= outside_result[15:9];
        6'(TO_LEADING + 1): leading_high <= {outside_result[15], outside_result[0]};
        default:            ;
      endcase
  end

  // Context, job fields and write-back in one register
  // The context is borrowed at the start and again at the end, and the
  // dwell's fields are written over it in between.
  logic clear_track;

  always_ff @(posedge clk_ctl)
    if (context_valid)
      lent <= context_data;
    else begin
      if (clear_track) begin
        lent.carrier_phase <= '0;
        lent.dwell         <= '0;
        lent.start         <= 1'b1;
      end
      if (write_outside)
        case (port)
          6'(TO_SAMPLES):          lent.samples <= outside_result[12:0];
          6'(TO_PHASE):            lent.code_phase[15:0] <= outside_result;
          6'(TO_PHASE + 1):        lent.code_phase[31:16] <= outside_result;
          6'(TO_RATE):             lent.code_rate[15:0] <= outside_result;
          6'(TO_RATE + 1):         lent.code_rate[31:16] <= outside_result;
          6'(TO_CARRIER):          lent.carrier_frequency[15:0] <= outside_result;
          6'(TO_CARRIER + 1):      lent.carrier_frequency[31:16] <= outside_result;
          6'(TO_CARRIER + 2):      lent.carrier_frequency[47:32] <= outside_result;
          6'(TO_PREDICT):          lent.predict_frequency[15:0] <= outside_result;
          6'(TO_PREDICT + 1):      lent.predict_frequency[31:16] <= outside_result;
          6'(TO_PREDICT_RATE):     lent.predict_code_rate[15:0] <= outside_result;
          6'(TO_PREDICT_RATE + 1): lent.predict_code_rate[31:16] <= outside_result;
          6'(TO_SLOT_CODE):        {lent.slot, lent.code} <= outside_result[11:0];
          default:                 ;
        endcase
    end

  // Frame of the dwell or of the write-back, which never takes the context's
  logic [FRAME_BITS-1:0] frame;

  always_ff @(posedge clk_ctl)
    if (write_outside)
      case (port)
        6'(TO_FRAME):          frame[15:0] <= outside_result;
        6'(TO_FRAME + 1):      frame[31:16] <= outside_result;
        6'(TO_FRAME + 2):      frame[41:32] <= outside_result[9:0];
        6'(TO_EVEN_FRAME):     frame[15:0] <= {outside_result[15:1], 1'b0};
        6'(TO_EVEN_FRAME + 1): frame[31:16] <= outside_result;
        6'(TO_EVEN_FRAME + 2): frame[41:32] <= outside_result[9:0];
        default:               ;
      endcase

  // Record words, shifted in from the frame to the frame count
  localparam int RECORD_WORDS = 16;

  logic [15:0] record_words [RECORD_WORDS];
  logic        clear_record;

  always_ff @(posedge clk_ctl)
    if (clear_record) begin
      for (int k = 0; k < RECORD_WORDS; k++)
        record_words[k] <= '0;
    end else if (push_record) begin
      for (int k = RECORD_WORDS - 1; k > 0; k--)
        record_words[k] <= record_words[k - 1];
      record_words[0] <= outside_result;
    end

  //--------------------------------------------------------------------
  // Actions and conditions
  //--------------------------------------------------------------------

  typedef enum logic [1:0] {
    OFFER_CUT,
    OFFER_TAKEN,
    OFFER_WITHDRAWN
  } offer_e;

  logic     found;
  logic     confirmed;
  logic     context_loaded;
  logic     started;
  logic     resumed_beats;
  offer_e   offer;
  logic     reset_seen;
  logic     result_ok;
  logic     sent;
  logic     probe_waits;
  logic [8:0] cell_index;
  logic     read_cell;

  assign clear_track  = actions[DO_TRACK];
  assign clear_record = actions[DO_CLEAR];
  assign read_cell    = actions[DO_READ];
  assign reset_seen   = generation != held_generation;
  // Hold the result's status a cycle, off the block RAM's output
  always_ff @(posedge clk_ctl)
    result_ok <= current.result.status == JOB_DONE && current.result.ring_status == RING_OK;

  assign sent         = !writeback_valid && !record_valid && !release_pending[active];
  assign probe_waits  = search_state[probe] == SEARCH_RING;

  always_comb
    case (condition_select)
      IF_ALWAYS:      condition = 1'b1;
      IF_FLAG:        condition = flag;
      IF_CONTEXT:     condition = context_loaded;
      IF_RESET:       condition = reset_seen;
      IF_OFFERED:     condition = issue_valid;
      IF_TAKEN:       condition = offer == OFFER_TAKEN;
      IF_WITHDRAWN:   condition = offer == OFFER_WITHDRAWN;
      IF_RELEASING:   condition = release_pending[active];
      IF_DWELL_OK:    condition = search_ok[active];
      IF_RESULT_OK:   condition = result_ok;
      IF_CONFIRMED:   condition = confirmed;
      IF_CELL:        condition = cell_valid;
      IF_SENT:        condition = sent;
      IF_PROBE_WAITS: condition = probe_waits;
      IF_STARTED:     condition = started;
      IF_BEATS:       condition = resumed_beats;
      default:        condition = 1'b0;
    endcase

  logic dispatch;

  assign dispatch = control_step && kind == KIND_DISPATCH && take_found;

  always_ff @(posedge clk_ctl)
    if (write_outside && port == 6'(TO_CELL))
      cell_index <= outside_result[8:0];

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      active                <= '0;
      probe                 <= '0;
      for (int k = 0; k < SEARCHES; k++)
        search_state[k] <= SEARCH_FREE;
      context_request_valid <= 1'b0;
      context_loaded        <= 1'b0;
      writeback_valid       <= 1'b0;
      record_valid          <= 1'b0;
      issue_valid           <= 1'b0;
      release_pending       <= '0;
      ring_due              <= '0;
      overflow              <= 1'b0;
    end else begin
      // Take each accepted result into a free search
      if (result_push) begin
        if (!free_found)
          overflow <= 1'b1;
        search_state[free_search]      <= SEARCH_NEW;
        search_track[free_search]      <= result_track;
        search_generation[free_search] <= generation;
        search_ended[free_search]      <= 1'b0;
      end

      // Note each search's dwell end and post the release of its entry
      if (done_valid && done_taken)
        release_pending[done_search] <= 1'b0;
      for (int k = 0; k < SEARCHES; k++)
        if (dwell_end[k]) begin
          search_ended[k]    <= 1'b1;
          search_ok[k]       <= dwell_ok[k];
          release_pending[k] <= 1'b1;
        end

      // Take up a search
      if (dispatch) begin
        active                    <= take_search;
        search_state[take_search] <= SEARCH_HELD;
        track                     <= search_track[take_search];
        held_generation           <= search_generation[take_search];
        found                     <= resume_found;
        confirmed                 <= 1'b0;
        started                   <= !resume_found;
        resumed_beats             <= search_state[take_search] == SEARCH_BEATS;
      end

      // Put the search aside, or end it
      if (actions[DO_RING]) begin
        search_state[active] <= SEARCH_RING;
        ring_due[active]     <= 1'b0;
      end
      if (actions[DO_BEATS])
        search_state[active] <= SEARCH_BEATS;
      if (actions[DO_ENTRY])
        search_state[active] <= SEARCH_ENTRY;
      if (actions[DO_FREE])
        search_state[active] <= SEARCH_FREE;

      // Note the ring wake of the probed search
      if (actions[DO_DUE])
        ring_due[probe] <= flag;
      if (actions[DO_NEXT])
        probe <= probe + 2'd1;

      if (actions[DO_FOUND])
        found <= 1'b1;
      if (actions[DO_CUT])
        confirmed <= 1'b0;
      if (actions[DO_CONFIRM])
        confirmed <= flag;

      // Borrow the context
      if (actions[DO_REQUEST]) begin
        context_request_valid <= 1'b1;
        context_request_track <= track;
        context_loaded        <= 1'b0;
      end else if (context_request_valid && context_request_ready)
        context_request_valid <= 1'b0;
      if (context_valid)
        context_loaded <= 1'b1;

      // Offer the dwell until it is taken, dropped, or withdrawn for another search
      if (actions[DO_ISSUE]) begin
        issue_valid          <= 1'b1;
        search_ended[active] <= 1'b0;
      end else if (issue_valid) begin
        if (issue_taken) begin
          issue_valid <= 1'b0;
          offer       <= OFFER_TAKEN;
        end else if (issue_dropped || reset_seen) begin
          issue_valid <= 1'b0;
          offer       <= OFFER_CUT;
        end else if (entry_wait && (wake_found || new_found)) begin
          issue_valid <= 1'b0;
          offer       <= OFFER_WITHDRAWN;
        end
      end

      if (write_outside && port == 6'(TO_BIN))
        search_bin[active] <= outside_result[4:0];
      if (write_outside && port == 6'(TO_FIRST))
        search_first[active] <= outside_result[1:0] == 2'd0;

      // Send the write-back and, unless the result was refused, the record
      if (actions[DO_SEND]) begin
        writeback_valid <= 1'b1;
        record_valid    <= found;
      end
      if (writeback_valid && writeback_ready)
        writeback_valid <= 1'b0;
      if (record_valid && record_ready)
        record_valid <= 1'b0;
    end

  //--------------------------------------------------------------------
  // Energy grid and thresholds
  //--------------------------------------------------------------------

  handoff_grid #(
      .SEARCHES(SEARCHES)
  ) grid (
      .clk_ctl     (clk_ctl),
      .rst_ctl     (rst_ctl),
      .beat_valid  (beat_claimed),
      .beat_search (beat_search),
      .beat        (beat),
      .generation  (search_generation),
      .bin         (search_bin),
      .first_period(search_first),
      .dwell_end   (dwell_end),
      .dwell_ok    (dwell_ok),
      .read_start  (read_cell),
      .read_cell   ({active, cell_index}),
      .read_valid  (cell_valid),
      .read_value  (cell_value)
  );

  handoff_threshold thresholds (
      .half_count(index),
      .threshold (table_threshold)
  );

  //--------------------------------------------------------------------
  // Outputs
  //--------------------------------------------------------------------

  assign issue_generation = held_generation;

  // Dwell of the current period and bin
  always_comb begin
    issue_job                       = '0;
    issue_job.track                 = track;
    issue_job.slot                  = lent.slot;
    issue_job.frame                 = frame;
    issue_job.samples               = lent.samples;
    issue_job.all_lanes             = 1'b1;
    issue_job.job.code              = lent.code;
    issue_job.job.code_phase        = lent.code_phase;
    issue_job.job.code_rate         = lent.code_rate;
    issue_job.job.carrier_frequency = lent.carrier_frequency;
    issue_job.job.dumps             = 3'd1;
  end

  // Write-back, held while valid
  always_comb begin
    writeback              = '0;
    writeback.track        = track;
    writeback.dwell        = current.dwell;
    writeback.lost         = !confirmed;
    writeback.fields       = lent;
    writeback.fields.frame = frame;
    writeback.mode         = confirmed ? MODE_TRACK : MODE_ACQUIRE;
  end

  // Record of codes 4 and 5, from its shifted-in words
  always_comb begin
    record             = '0;
    record.track       = track;
    record.slot        = lent.slot;
    record.code        = lent.code;
    record.confirmed   = confirmed;
    record.frame       = {record_words[13][9:0], record_words[14], record_words[15]};
    record.best_energy = {record_words[10][7:0], record_words[11], record_words[12]};
    record.energy_sum  = {record_words[6], record_words[7], record_words[8], record_words[9]};
    record.cells       = 19'(record_words[5]);
    record.threshold   = record_words[4];
    record.fine_bin    = record_words[3][7:0];
    record.lag         = record_words[2][10:0];
    record.frames      = {record_words[0], record_words[1]};
  end

  logic unused;
  assign unused = ^{current.track, current.result.track, current.result.generation, current.result.best_energy[39:37],
                    record_words[13][15:10], record_words[10][15:8], record_words[3][15:8], record_words[2][15:11],
                    result_word[14:1], instruction[17:16], pc, actions[15]};

  // synthesis translate_off
  always @(posedge clk_ctl)
    if (!rst_ctl && result_push && !free_found)
      $error("handoff: no free search for an accepted result at %0t", $time);
  // synthesis translate_on

endmodule
