// Ring unit testbench

`timescale 1ps / 1ps

module tb_ring;
  import corridor_pkg::*;

  localparam integer POOL_PERIOD = 8000;
  localparam integer RING_PAIRS  = 1 << RING_WORD_BITS;

  localparam int ST_OK          = 1;
  localparam int ST_NOT_WRITTEN = 2;
  localparam int ST_OVERWRITTEN = 4;
  localparam int ST_INVALID     = 8;
  localparam int ST_REFUSED     = ST_NOT_WRITTEN | ST_OVERWRITTEN | ST_INVALID;

  // Clocks: clk_sram lags clk_pool by half a period
  logic clk_pool = 1'b0;
  logic clk_sram = 1'b0;
  logic rst_pool = 1'b1;
  logic fetch_abort = 1'b0;

  always #(POOL_PERIOD / 2) clk_pool = !clk_pool;
  initial begin
    #(POOL_PERIOD / 2);
    forever #(POOL_PERIOD / 2) clk_sram = !clk_sram;
  end

  // Slot stream into ring_pack
  logic                  slot_valid = 1'b0;
  logic                  slot_ready;
  slot_sample_t          slot_sample;
  logic                  write_a_valid;
  logic                  write_b_valid;
  logic [5:0]            write_slot;
  logic [FRAME_BITS-2:0] write_pair;
  logic [35:0]           write_word;
  logic                  half_dropped;

  // Validity window input, shared by both buses
  logic                  invalidate_valid = 1'b0;
  logic [FRAME_BITS-1:0] invalidate_frame = '0;

  // Requesters and results
  logic          [4:0]   source_valid = '0;
  logic          [4:0]   source_ready;
  ring_request_t [4:0]   source_request;
  logic                  ring_a_valid;
  logic                  ring_a_ready;
  ring_request_t         ring_a_request;
  logic                  ring_a_done_valid;
  ring_done_t            ring_a_done;
  logic                  ring_b_valid;
  logic                  ring_b_ready;
  ring_request_t         ring_b_request;
  logic                  ring_b_done_valid;
  ring_done_t            ring_b_done;
  logic          [7:0]   done_valid;
  ring_done_t    [7:0]   done;

  // Staging
  logic                  stage_a_valid;
  stage_write_t          stage_a;
  logic                  stage_b_valid;
  stage_write_t          stage_b;
  logic                  write_collision;
  logic [ACQ_GROUPS-1:0][13:0]    acq_address = '0;
  logic [ACQ_GROUPS-1:0][15:0]    acq_sample;
  logic [TRACK_ENGINES-1:0]       track_bank = '0;
  logic [TRACK_ENGINES-1:0][11:0] track_address = '0;
  logic [TRACK_ENGINES-1:0][15:0] track_sample;

  // Health
  logic [3:0][6:0]       tap_a_now;
  logic [3:0][6:0]       tap_b_now;
  logic                  overflow_a;
  logic                  overflow_b;
  logic                  feedback_a;
  logic                  feedback_b;
  logic [1:0]            feedback_a_sample;
  logic [1:0]            feedback_b_sample;

  // SRAM pins
  wire        sram_a_clk;
  wire [19:0] sram_a_addr;
  wire [35:0] sram_a_dq;
  wire        sram_a_adv_ld_n;
  wire        sram_a_we_n;
  wire        sram_a_cen_n;
  wire        sram_a_ce_n;
  wire        sram_a_oe_n;
  wire [3:0]  sram_a_bw_n;
  wire        sram_b_clk;
  wire [19:0] sram_b_addr;
  wire [35:0] sram_b_dq;
  wire        sram_b_adv_ld_n;
  wire        sram_b_we_n;
  wire        sram_b_cen_n;
  wire        sram_b_ce_n;
  wire        sram_b_oe_n;
  wire [3:0]  sram_b_bw_n;

  // Units under test
  ring_pack pack (
      .clk_pool      (clk_pool),
      .rst_pool      (rst_pool),
      .slot_valid    (slot_valid),
      .slot_ready    (slot_ready),
      .slot_sample   (slot_sample),
      .write_a_valid (write_a_valid),
      .write_b_valid (write_b_valid),
      .write_slot    (write_slot),
      .write_pair    (write_pair),
      .write_word    (write_word),
      .half_dropped  (half_dropped)
  );

  ring_ctrl bus_a (
      .clk_pool               (clk_pool),
      .rst_pool               (rst_pool),
      .clk_sram               (clk_sram),
      .fetch_abort            (fetch_abort),
      .write_valid            (write_a_valid),
      .write_slot             (write_slot),
      .write_pair             (write_pair),
      .write_word             (write_word),
      .invalidate_valid       (invalidate_valid),
      .invalidate_frame       (invalidate_frame),
      .request_valid          (ring_a_valid),
      .request_ready          (ring_a_ready),
      .request                (ring_a_request),
      .done_valid             (ring_a_done_valid),
      .done                   (ring_a_done),
      .stage_valid            (stage_a_valid),
      .stage                  (stage_a),
      .dq_delay_tap           ({4{7'd39}}),
      .dq_delay_tap_now       (tap_a_now),
      .write_overflow         (overflow_a),
      .clock_feedback_present (feedback_a),
      .clock_feedback_sample  (feedback_a_sample),
      .sram_clk               (sram_a_clk),
      .sram_clk_fb            (sram_a_clk),
      .sram_addr              (sram_a_addr),
      .sram_dq                (sram_a_dq),
      .sram_adv_ld_n          (sram_a_adv_ld_n),
      .sram_we_n              (sram_a_we_n),
      .sram_cen_n             (sram_a_cen_n),
      .sram_ce_n              (sram_a_ce_n),
      .sram_oe_n              (sram_a_oe_n),
      .sram_bw_n              (sram_a_bw_n)
  );

  ring_ctrl bus_b (
      .clk_pool               (clk_pool),
      .rst_pool               (rst_pool),
      .clk_sram               (clk_sram),
      .fetch_abort            (fetch_abort),
      .write_valid            (write_b_valid),
      .write_slot             (write_slot),
      .write_pair             (write_pair),
      .write_word             (write_word),
      .invalidate_valid       (invalidate_valid),
      .invalidate_frame       (invalidate_frame),
      .request_valid          (ring_b_valid),
      .request_ready          (ring_b_ready),
      .request                (ring_b_request),
      .done_valid             (ring_b_done_valid),
      .done                   (ring_b_done),
      .stage_valid            (stage_b_valid),
      .stage                  (stage_b),
      .dq_delay_tap           ({4{7'd39}}),
      .dq_delay_tap_now       (tap_b_now),
      .write_overflow         (overflow_b),
      .clock_feedback_present (feedback_b),
      .clock_feedback_sample  (feedback_b_sample),
      .sram_clk               (sram_b_clk),
      .sram_clk_fb            (sram_b_clk),
      .sram_addr              (sram_b_addr),
      .sram_dq                (sram_b_dq),
      .sram_adv_ld_n          (sram_b_adv_ld_n),
      .sram_we_n              (sram_b_we_n),
      .sram_cen_n             (sram_b_cen_n),
      .sram_ce_n              (sram_b_ce_n),
      .sram_oe_n              (sram_b_oe_n),
      .sram_bw_n              (sram_b_bw_n)
  );

  ring_arbiter #(
      .SOURCES (5)
  ) arbiter (
      .clk_pool          (clk_pool),
      .rst_pool          (rst_pool),
      .fetch_abort       (fetch_abort),
      .source_valid      (source_valid),
      .source_ready      (source_ready),
      .source_request    (source_request),
      .ring_a_valid      (ring_a_valid),
      .ring_a_ready      (ring_a_ready),
      .ring_a_request    (ring_a_request),
      .ring_a_done_valid (ring_a_done_valid),
      .ring_a_done       (ring_a_done),
      .ring_b_valid      (ring_b_valid),
      .ring_b_ready      (ring_b_ready),
      .ring_b_request    (ring_b_request),
      .ring_b_done_valid (ring_b_done_valid),
      .ring_b_done       (ring_b_done),
      .done_valid        (done_valid),
      .done              (done)
  );

  staging buffers (
      .clk_pool        (clk_pool),
      .rst_pool        (rst_pool),
      .stage_a_valid   (stage_a_valid),
      .stage_a         (stage_a),
      .stage_b_valid   (stage_b_valid),
      .stage_b         (stage_b),
      .write_collision (write_collision),
      .acq_address     (acq_address),
      .acq_sample      (acq_sample),
      .track_bank      (track_bank),
      .track_address   (track_address),
      .track_sample    (track_sample)
  );

  sram_unit_model #(.NAME("sram A")) sram_a (
      .clk      (sram_a_clk),
      .addr     (sram_a_addr),
      .dq       (sram_a_dq),
      .adv_ld_n (sram_a_adv_ld_n),
      .we_n     (sram_a_we_n),
      .cen_n    (sram_a_cen_n),
      .ce_n     (sram_a_ce_n),
      .oe_n     (sram_a_oe_n),
      .bw_n     (sram_a_bw_n)
  );

  sram_unit_model #(.NAME("sram B")) sram_b (
      .clk      (sram_b_clk),
      .addr     (sram_b_addr),
      .dq       (sram_b_dq),
      .adv_ld_n (sram_b_adv_ld_n),
      .we_n     (sram_b_we_n),
      .cen_n    (sram_b_cen_n),
      .ce_n     (sram_b_ce_n),
      .oe_n     (sram_b_oe_n),
      .bw_n     (sram_b_bw_n)
  );

  // ------------------------------------------------------------------
  // Results

  integer passed = 0;
  integer failed = 0;
  integer errors = 0;
  integer error_limit = 40;
  integer request_errors = 0;

  task automatic note_error(input string text);
    errors = errors + 1;
    if (errors <= error_limit)
      $display("ring tb: ERROR at %0t ps: %s", $time, text);
  endtask

  // Report a request's own fault, which its result line counts
  task automatic note_request(input string text);
    if (errors + request_errors < error_limit)
      $display("ring tb: ERROR at %0t ps: %s", $time, text);
    request_errors = request_errors + 1;
  endtask

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed = passed + 1;
      $display("ring tb: PASS %s %s", name, detail);
    end else begin
      failed = failed + 1;
      $display("ring tb: FAIL %s %s", name, detail);
    end
  endtask

  // ------------------------------------------------------------------
  // Reference ring contents, from the ring word and address map

  function automatic logic [15:0] sample_of(input logic [5:0] slot, input logic [FRAME_BITS-1:0] frame);
    logic [15:0] h;
    h = frame[15:0] * 16'h9E37 ^ frame[31:16] * 16'h7F4B ^ {6'b0, frame[41:32]} * 16'h2C1D
      ^ {10'b0, slot} * 16'h0A5F ^ 16'h5A3C;
    return h ^ {h[6:0], h[15:7]};
  endfunction

  function automatic logic [35:0] word_of(input logic [5:0] slot, input logic [FRAME_BITS-2:0] pair);
    logic [FRAME_BITS-1:0] even;
    even = {pair, 1'b0};
    return {even[19:16], sample_of(slot, even | 42'd1), sample_of(slot, even)};
  endfunction

  function automatic logic [19:0] address_of(input logic [5:0] slot, input logic [FRAME_BITS-2:0] pair);
    return {slot[5:1], pair[14:0]};
  endfunction

  // ------------------------------------------------------------------
  // Expected SRAM writes, a queue of pairs per slot

  localparam int QUEUE = 64;
  logic [FRAME_BITS-2:0] expect_pair     [0:SLOTS*QUEUE-1];
  bit                    expect_optional [0:SLOTS*QUEUE-1];
  integer                expect_head     [0:SLOTS-1];
  integer                expect_tail     [0:SLOTS-1];
  bit                    even_sent       [0:SLOTS-1];
  logic [FRAME_BITS-2:0] even_sent_pair  [0:SLOTS-1];
  integer                words_checked = 0;
  integer                reset_corrupted = 0;
  integer                resets = 0;
  integer                scoreboard_errors = 0;

  initial
    for (int s = 0; s < SLOTS; s++) begin
      expect_head[s] = 0;
      expect_tail[s] = 0;
      even_sent[s]   = 1'b0;
    end

  task automatic expect_push(input int slot, input logic [FRAME_BITS-2:0] pair);
    if (expect_tail[slot] - expect_head[slot] >= QUEUE) begin
      note_error($sformatf("slot %0d: more than %0d pairs wait for their SRAM write", slot, QUEUE));
      scoreboard_errors = scoreboard_errors + 1;
      return;
    end
    expect_pair[slot * QUEUE + expect_tail[slot] % QUEUE]     = pair;
    expect_optional[slot * QUEUE + expect_tail[slot] % QUEUE] = 1'b0;
    expect_tail[slot] = expect_tail[slot] + 1;
  endtask

  // Pairs still in flight at a reset may be lost
  task automatic expect_all_optional();
    resets = resets + 1;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = expect_head[s]; k < expect_tail[s]; k++)
        expect_optional[s * QUEUE + k % QUEUE] = 1'b1;
      even_sent[s] = 1'b0;
    end
  endtask

  // Log every matched write for the check against the Python ring model
  integer word_log = 0;

  initial begin
    string path;
    if ($value$plusargs("wordlog=%s", path))
      word_log = $fopen(path, "w");
  end

  // Check one SRAM write against the oldest expected pair of its slot
  task automatic check_write(input bit bus, input logic [19:0] address, input logic [35:0] word);
    int  slot;
    int  index;
    bit  found;
    slot  = {address[19:15], bus};
    found = 1'b0;
    while (!found && expect_head[slot] != expect_tail[slot]) begin
      index = slot * QUEUE + expect_head[slot] % QUEUE;
      if (expect_pair[index][14:0] == address[14:0]) begin
        found = 1'b1;
        if (word_log != 0)
          $fdisplay(word_log, "%0d %05h %09h %0d %011h %04h %04h", bus, address, word, slot, expect_pair[index],
                    sample_of(6'(slot), {expect_pair[index], 1'b0}), sample_of(6'(slot), {expect_pair[index], 1'b1}));
        if (word !== word_of(6'(slot), expect_pair[index]) && expect_optional[index]) begin
          if (reset_corrupted < 4)
            $display("ring tb: slot %0d pair %0h in flight at a reset was written as %09h", slot,
                     expect_pair[index], word);
          reset_corrupted = reset_corrupted + 1;
        end else if (word !== word_of(6'(slot), expect_pair[index])) begin
          note_error($sformatf("slot %0d pair %0h: SRAM word %09h, expected %09h",
                               slot, expect_pair[index], word, word_of(6'(slot), expect_pair[index])));
          scoreboard_errors = scoreboard_errors + 1;
        end
      end else if (!expect_optional[index]) begin
        note_error($sformatf("slot %0d pair %0h was never written (write to word %04h came first)",
                             slot, expect_pair[index], address[14:0]));
        scoreboard_errors = scoreboard_errors + 1;
      end
      expect_head[slot] = expect_head[slot] + 1;
    end
    if (!found) begin
      note_error($sformatf("unexpected SRAM %s write of %09h to %05h", bus ? "B" : "A", word, address));
      scoreboard_errors = scoreboard_errors + 1;
    end
    words_checked = words_checked + 1;
  endtask

  always @(sram_a.write_event) check_write(1'b0, sram_a.write_address, sram_a.write_word);
  always @(sram_b.write_event) check_write(1'b1, sram_b.write_address, sram_b.write_word);

  // Count the pairs that are still owed a write
  function automatic int missing_writes();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      for (int k = expect_head[s]; k < expect_tail[s]; k++)
        if (!expect_optional[s * QUEUE + k % QUEUE])
          count++;
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Slot stream, 4 samples in 5 cycles as the adc clock allows

  bit                    stream_on = 1'b0;
  logic [FRAME_BITS-1:0] stream_frame = '0;
  logic [5:0]            stream_slot = '0;
  bit                    skip_on = 1'b0;
  logic [5:0]            skip_slot;
  logic [FRAME_BITS-1:0] skip_frame;
  integer                stream_phase = 0;
  integer                samples_sent = 0;
  integer                samples_lost = 0;
  bit                    stream_burst = 1'b0;

  assign slot_sample = {stream_frame, stream_slot, sample_of(stream_slot, stream_frame)};

  logic [SLOTS-1:0]      stream_mask = '1;

  // Step to the next slot of the stream, which may carry only some slots
  task automatic stream_advance();
    do begin
      stream_slot = stream_slot + 6'd1;
      if (stream_slot == 6'd0)
        stream_frame = stream_frame + 42'd1;
    end while (!stream_mask[stream_slot]);
  endtask

  function automatic logic [5:0] first_slot(input logic [SLOTS-1:0] mask);
    for (int s = SLOTS - 1; s >= 0; s--)
      if (mask[s])
        first_slot = 6'(s);
  endfunction

  always @(posedge clk_pool) begin
    if (slot_valid && slot_ready) begin
      samples_sent = samples_sent + 1;
      if (!stream_frame[0]) begin
        even_sent[stream_slot]      = 1'b1;
        even_sent_pair[stream_slot] = stream_frame[FRAME_BITS-1:1];
      end else begin
        if (even_sent[stream_slot] && even_sent_pair[stream_slot] == stream_frame[FRAME_BITS-1:1])
          expect_push(stream_slot, stream_frame[FRAME_BITS-1:1]);
        even_sent[stream_slot] = 1'b0;
      end
      stream_advance();
    end else if (slot_valid && rst_pool) begin
      samples_lost = samples_lost + 1;
      stream_advance();
    end

    // Leave out the one sample that a stale-word case asks for
    if (skip_on && stream_slot == skip_slot && stream_frame == skip_frame) begin
      skip_on = 1'b0;
      stream_advance();
    end

    stream_phase = (stream_phase + 1) % 5;
    slot_valid <= stream_on && (stream_burst || stream_phase != 0);
  end

  // Wait until the stream has sent a frame
  task automatic wait_frame(input logic [FRAME_BITS-1:0] frame);
    logic [FRAME_BITS-1:0] distance;
    distance = frame - stream_frame;
    while (!distance[FRAME_BITS-1] && distance != 0) begin
      @(posedge clk_pool);
      distance = frame - stream_frame;
    end
  endtask

  task automatic stream_frames(input integer count);
    wait_frame(stream_frame + 42'(count));
  endtask

  // Move the stream to a new even frame and slot set after finishing the
  // pair in progress, as a gap does
  task automatic stream_restart(input logic [FRAME_BITS-1:0] frame, input logic [SLOTS-1:0] mask);
    stream_on = 1'b1;
    while (stream_slot != first_slot(stream_mask) || stream_frame[0])
      @(posedge clk_pool);
    stream_on = 1'b0;
    @(posedge clk_pool);
    @(posedge clk_pool);
    stream_mask  = mask;
    stream_frame = frame;
    stream_slot  = first_slot(mask);
    stream_on    = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Dwell requests, one outstanding per destination

  bit                    busy        [0:7];
  bit                    queued      [0:7];
  logic [5:0]            req_slot    [0:7];
  logic [FRAME_BITS-1:0] req_frame   [0:7];
  integer                req_words   [0:7];
  integer                req_allowed [0:7];
  logic [5:0]            req_tag     [0:7];
  string                 req_name    [0:7];
  bit                    req_bad     [0:7];
  integer                req_deliveries [0:7];
  integer                req_start   [0:7];
  logic [5:0]            next_tag = 6'd1;
  integer                status_count [0:3];
  integer                reads_done = 0;
  integer                words_fetched = 0;
  bit                    source_busy [0:4];
  integer                source_dest [0:4];
  bit                    engine_lock [0:1];

  initial begin
    for (int d = 0; d < 8; d++) begin
      busy[d]   = 1'b0;
      queued[d] = 1'b0;
    end
    for (int s = 0; s < 5; s++) begin
      source_busy[s]    = 1'b0;
      source_request[s] = '0;
    end
    for (int k = 0; k < 4; k++)
      status_count[k] = 0;
    engine_lock[0] = 1'b0;
    engine_lock[1] = 1'b0;
  end

  function automatic int source_of(input int dest);
    return dest < 4 ? dest : 4;
  endfunction

  function automatic string status_name(input ring_status_e status);
    case (status)
      RING_OK:          return "ok";
      RING_NOT_WRITTEN: return "not written";
      RING_OVERWRITTEN: return "overwritten";
      default:          return "before valid-from";
    endcase
  endfunction

  // Start a request and return at once
  task automatic fetch(input string name, input int dest, input int slot,
                       input logic [FRAME_BITS-1:0] frame, input int words, input int allowed);
    while (busy[dest])
      @(posedge clk_pool);
    busy[dest]        = 1'b1;
    queued[dest]      = 1'b1;
    req_slot[dest]    = 6'(slot);
    req_frame[dest]   = frame;
    req_words[dest]   = words;
    req_allowed[dest] = allowed;
    req_tag[dest]     = next_tag;
    req_name[dest]    = name;
    req_bad[dest]     = 1'b0;
    req_deliveries[dest] = 0;
    req_start[dest]   = $time / POOL_PERIOD;
    next_tag          = next_tag + 6'd1;
    if (words > 8191)
      $display("ring tb: %s asks for %0d words, which the 13-bit words field cannot carry", name, words);
  endtask

  task automatic wait_idle(input int dest);
    while (busy[dest])
      @(posedge clk_pool);
  endtask

  task automatic wait_all_idle();
    for (int d = 0; d < 8; d++)
      wait_idle(d);
  endtask

  // Present each source's queued requests to the arbiter
  always @(posedge clk_pool) begin
    for (int s = 0; s < 5; s++) begin
      if (source_valid[s] && source_ready[s]) begin
        source_busy[s] = 1'b0;
        queued[source_dest[s]] = 1'b0;
      end
      if (!source_busy[s])
        for (int d = 0; d < 8; d++)
          if (!source_busy[s] && queued[d] && source_of(d) == s) begin
            source_busy[s] = 1'b1;
            source_dest[s] = d;
          end
    end
    for (int s = 0; s < 5; s++) begin
      source_valid[s] <= source_busy[s];
      if (source_busy[s])
        source_request[s] <= {req_slot[source_dest[s]], req_frame[source_dest[s]],
                              13'(req_words[source_dest[s]]), 3'(source_dest[s]), req_tag[source_dest[s]]};
    end
  end

  // Check every staging write against the request of its destination
  task automatic check_stage(input bit bus, input stage_write_t write);
    int                    dest;
    logic [FRAME_BITS-1:0] first;
    logic [31:0]           expected;
    dest = write.dest;
    if (!busy[dest] || queued[dest]) begin
      note_error($sformatf("staging write on bus %s to idle destination %0d", bus ? "B" : "A", dest));
      return;
    end
    if (req_slot[dest][0] != bus) begin
      note_request($sformatf("%s: staging write for slot %0d came from bus %s", req_name[dest],
                           req_slot[dest], bus ? "B" : "A"));
      req_bad[dest] = 1'b1;
      return;
    end
    if (write.address >= 13'(req_words[dest])) begin
      note_request($sformatf("%s: staging write to word %0d of %0d", req_name[dest], write.address,
                           req_words[dest]));
      req_bad[dest] = 1'b1;
      return;
    end
    first    = {req_frame[dest][FRAME_BITS-1:1], 1'b0} + {write.address, 1'b0};
    expected = {sample_of(req_slot[dest], first + 42'd1), sample_of(req_slot[dest], first)};
    if (write.data !== expected) begin
      if (!req_bad[dest] || errors < 10)
        note_request($sformatf("%s: staging word %0d is %08h, expected %08h", req_name[dest],
                             write.address, write.data, expected));
      req_bad[dest] = 1'b1;
    end
    req_deliveries[dest] = req_deliveries[dest] + 1;
  endtask

  // A write in the first reset cycle is discarded by the staging registers
  always @(posedge clk_pool) begin
    if (stage_a_valid && !rst_pool)
      check_stage(1'b0, stage_a);
    if (stage_b_valid && !rst_pool)
      check_stage(1'b1, stage_b);
  end

  // Read a destination back through its staging port and compare every sample
  task automatic read_back(input int dest, output bit ok);
    int                    count;
    int                    engine;
    logic [FRAME_BITS-1:0] first;
    logic [15:0]           value;
    logic [15:0]           expected;
    int                    bad;
    count  = 2 * req_words[dest];
    first  = {req_frame[dest][FRAME_BITS-1:1], 1'b0};
    engine = (dest - 4) / 2;
    bad    = 0;
    if (dest >= 4) begin
      while (engine_lock[engine])
        @(posedge clk_pool);
      engine_lock[engine] = 1'b1;
    end
    // Drive the address on the falling edge and read its sample three cycles later
    for (int k = 0; k < count + 3; k++) begin
      @(negedge clk_pool);
      if (k >= 3) begin
        value    = dest < 4 ? acq_sample[dest] : track_sample[engine];
        expected = sample_of(req_slot[dest], first + 42'(k - 3));
        if (value !== expected) begin
          if (bad < 3)
            note_request($sformatf("%s: staged sample %0d reads %04h, expected %04h", req_name[dest],
                                 k - 3, value, expected));
          bad++;
        end
      end
      if (k < count) begin
        if (dest < 4)
          acq_address[dest] = 14'(k);
        else begin
          track_bank[engine]    = 1'((dest - 4) % 2);
          track_address[engine] = 12'(k);
        end
      end
    end
    if (dest >= 4)
      engine_lock[engine] = 1'b0;
    ok = bad == 0;
  endtask

  // Judge each request when its result arrives
  task automatic finish(input int dest, input ring_done_t result_word);
    bit    ok;
    bit    data_ok;
    int    status_bit;
    string detail;
    status_bit = 1 << int'(result_word.status);
    status_count[int'(result_word.status)] = status_count[int'(result_word.status)] + 1;
    ok = (req_allowed[dest] & status_bit) != 0;
    if (result_word.tag != req_tag[dest]) begin
      note_request($sformatf("%s: done tag %0d, expected %0d", req_name[dest], result_word.tag, req_tag[dest]));
      ok = 1'b0;
    end
    data_ok = 1'b1;
    if (result_word.status == RING_OK) begin
      if (req_deliveries[dest] != req_words[dest]) begin
        note_request($sformatf("%s: %0d staging writes for %0d words", req_name[dest],
                             req_deliveries[dest], req_words[dest]));
        data_ok = 1'b0;
      end
      read_back(dest, ok);
      data_ok = data_ok && ok;
      words_fetched = words_fetched + req_words[dest];
    end
    ok = (req_allowed[dest] & status_bit) != 0 && data_ok && !req_bad[dest]
         && result_word.tag == req_tag[dest];
    detail = $sformatf("(slot %0d frame %011h, %0d words, %s after %0d cycles)", req_slot[dest],
                       req_frame[dest], req_words[dest], status_name(result_word.status),
                       $time / POOL_PERIOD - req_start[dest]);
    if (req_name[dest] != "")
      result(req_name[dest], ok, detail);
    else if (!ok) begin
      note_request($sformatf("load request failed %s", detail));
      load_failures = load_failures + 1;
    end
    reads_done = reads_done + 1;
    busy[dest] = 1'b0;
  endtask

  integer load_failures = 0;

  for (genvar d = 0; d < 8; d++) begin : g_done
    always @(posedge clk_pool)
      if (done_valid[d] && !rst_pool) begin
        if (!busy[d] || queued[d])
          note_error($sformatf("result for idle destination %0d", d));
        else
          finish(d, done[d]);
      end
  end

  // Forget every request at a reset, as the requesters do
  task automatic drop_requests();
    for (int d = 0; d < 8; d++) begin
      busy[d]   = 1'b0;
      queued[d] = 1'b0;
    end
    for (int s = 0; s < 5; s++)
      source_busy[s] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Port and health monitors

  integer reset_accepts = 0;
  integer collisions = 0;
  integer drops = 0;

  // Sample the ready signals in mid-cycle, where they are settled
  always @(negedge clk_pool) begin
    #1000;
    if ((rst_pool || fetch_abort) && (ring_a_ready || ring_b_ready || |source_ready)
        || rst_pool && slot_ready) begin
      reset_accepts = reset_accepts + 1;
      if (reset_accepts < 4)
        note_error($sformatf("a port is ready in reset or abort (slot %b, bus A %b, bus B %b, sources %b)",
                             slot_ready, ring_a_ready, ring_b_ready, source_ready));
    end
    if (!rst_pool && write_collision === 1'b1)
      collisions = collisions + 1;
    if (!rst_pool && half_dropped === 1'b1)
      drops = drops + 1;
  end

  // Pulse rst_pool for some cycles, dropping every requester's state
  task automatic pool_reset(input int cycles);
    @(negedge clk_pool);
    rst_pool = 1'b1;
    @(posedge clk_pool);
    drop_requests();
    expect_all_optional();
    repeat (cycles - 1) @(posedge clk_pool);
    @(negedge clk_pool);
    rst_pool = 1'b0;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk_pool);
  endtask

  // ------------------------------------------------------------------
  // Cases

  logic [FRAME_BITS-1:0] base;
  logic [FRAME_BITS-1:0] old_base;
  logic [FRAME_BITS-1:0] mark;
  integer                start_cycle;
  integer                sram_errors_before;
  bit                    first_slot_accepted;
  bit                    first_request_accepted;

  localparam int TRACK_WORDS = 1564;

  // Set invalidate for one cycle
  task automatic move_valid_from(input logic [FRAME_BITS-1:0] frame);
    @(negedge clk_pool);
    invalidate_valid = 1'b1;
    invalidate_frame = frame;
    @(negedge clk_pool);
    invalidate_valid = 1'b0;
  endtask

  // Requests within the window, at the normal stream and under full read load
  task automatic group_normal();
    base = 42'h2AB_CD6B_0000;
    stream_restart(base, '1);
    $display("ring tb: normal stream from frame %011h", base);
    stream_frames(16);
    fetch("refuse before the first write", 4, 3, base - 42'd4000, 64, ST_INVALID);
    fetch("refuse not yet written", 0, 2, base + 42'd4000, 64, ST_NOT_WRITTEN);
    stream_frames(3200);
    fetch("track fetch bus A engine 12 bank 0", 4, 10, base + 42'd40, TRACK_WORDS, ST_OK);
    fetch("track fetch bus B engine 13 bank 1", 7, 33, base + 42'd41, TRACK_WORDS, ST_OK);
    fetch("odd start frame, bus B", 1, 63, base + 42'd901, 300, ST_OK);
    fetch("last written pair", 2, 0, stream_frame - 42'd6, 3, ST_OK);
    fetch("just being written", 3, 62, stream_frame - 42'd66, 32, ST_OK | ST_NOT_WRITTEN);
    fetch("ends past the head", 5, 17, stream_frame - 42'd600, 320, ST_NOT_WRITTEN);
    fetch("single word", 6, 5, base + 42'd100, 1, ST_OK);
    fetch("empty request", 0, 8, base + 42'd100, 0, ST_OK);
    wait_all_idle();

    $display("ring tb: maximum read load");
    start_cycle   = $time / POOL_PERIOD;
    reads_done    = 0;
    words_fetched = 0;
    while ($time / POOL_PERIOD - start_cycle < 60000) begin
      for (int d = 0; d < 8; d++)
        if (!busy[d]) begin
          if (d < 4)
            fetch("", d, $urandom_range(0, 63), base + 42'($urandom_range(2, 1000)),
                  $urandom_range(500, 1000), ST_OK);
          else
            fetch("", d, $urandom_range(0, 63), base + 42'($urandom_range(2, 60)), TRACK_WORDS, ST_OK);
        end
      @(posedge clk_pool);
    end
    wait_all_idle();
    result("maximum read load", load_failures == 0 && overflow_a !== 1'b1 && overflow_b !== 1'b1,
           $sformatf("(%0d requests, %0d words in %0d cycles, %0d failed, overflow A %b B %b)",
                     reads_done, words_fetched, $time / POOL_PERIOD - start_cycle, load_failures,
                     overflow_a, overflow_b));

    $display("ring tb: stale word");
    mark = stream_frame + 42'd64;
    skip_slot  = 6'd9;
    skip_frame = mark;
    skip_on    = 1'b1;
    sram_b.poke(address_of(6'd9, mark[FRAME_BITS-1:1]), word_of(6'd9, mark[FRAME_BITS-1:1] - 41'(RING_PAIRS)));
    stream_frames(200);
    fetch("stale tag refused", 5, 9, mark - 42'd20, 40, ST_OVERWRITTEN | ST_INVALID);
    fetch("neighbour of a stale word", 6, 11, mark - 42'd20, 40, ST_OK);
    wait_all_idle();

    $display("ring tb: valid-from");
    mark = {stream_frame[FRAME_BITS-1:1], 1'b0} + 42'd32;
    move_valid_from(mark);
    stream_frames(400);
    fetch("before valid-from", 0, 4, mark - 42'd100, 64, ST_INVALID);
    fetch("straddles valid-from", 1, 7, mark - 42'd2, 8, ST_INVALID);
    fetch("at valid-from", 2, 4, mark, 64, ST_OK);
    fetch("after valid-from", 3, 7, mark + 42'd2, 64, ST_OK);
    wait_all_idle();
  endtask

  // Whole blocks and ring laps, on a stream of a few slots so that they
  // take tens of thousands of cycles rather than millions
  task automatic group_lap();
    base = 42'h155_0000_8000;
    stream_restart(base, 64'(1) << 12 | 64'(1) << 13 | 64'(1) << 22 | 64'(1) << 23 | 64'(1) << 30);
    $display("ring tb: acquisition blocks, slots 12, 13, 22, 23 and 30 only, from frame %011h", base);
    stream_frames(16500);
    fetch("acquisition block 8191 words, group 0", 0, 12, base + 42'd64, 8191, ST_OK);
    fetch("acquisition block 8191 words, group 1", 1, 13, base + 42'd66, 8191, ST_OK);
    fetch("acquisition block 8191 words, group 3, odd frame", 3, 23, base + 42'd67, 8191, ST_OK);
    wait_all_idle();
    fetch("acquisition block 8191 words, group 2", 2, 22, base + 42'd64, 8191, ST_OK);
    wait_all_idle();

    $display("ring tb: overwritten");
    old_base = stream_frame;
    stream_restart(old_base + 42'(2 * RING_PAIRS) - 42'd1024, stream_mask);
    stream_frames(2048);
    fetch("overwritten by the next lap", 4, 22, old_base - 42'd500, 64, ST_OVERWRITTEN | ST_INVALID);
    fetch("overwritten by the next lap, bus B", 5, 23, old_base - 42'd700, 64, ST_OVERWRITTEN | ST_INVALID);
    fetch("skipped by the jump", 0, 30, old_base + 42'd3000, 64, ST_REFUSED);
    fetch("after the jump", 6, 12, stream_frame - 42'd900, 400, ST_OK);
    wait_all_idle();

    $display("ring tb: valid-from after half the index range");
    mark = {stream_frame[FRAME_BITS-1:1], 1'b0};
    move_valid_from(mark);
    stream_frames(64);
    stream_restart(mark + 42'h200_0000_1000, stream_mask);
    stream_frames(3300);
    fetch("tracking fetch 2^41 frames after valid-from", 4, 30, stream_frame - 42'd3200, TRACK_WORDS, ST_OK);
    fetch("tracking fetch 2^41 frames after valid-from, bus B", 7, 13, stream_frame - 42'd3200,
          TRACK_WORDS, ST_OK);
    wait_all_idle();
  endtask

  // clk_pool resets alone in mid-traffic
  task automatic group_reset();
    base = 42'h0F0_0000_0000;
    stream_restart(base, '1);
    $display("ring tb: clk_pool reset in mid-traffic, from frame %011h", base);
    stream_frames(1300);
    fetch("", 4, 40, base + 42'd10, 500, ST_OK);
    fetch("", 7, 41, base + 42'd20, 500, ST_OK);
    fetch("", 1, 43, base + 42'd30, 500, ST_OK);
    settle(300);
    sram_errors_before = sram_a.errors + sram_b.errors;
    mark = stream_frame;

    // Hold a slot sample and a request at the ports through the reset
    stream_burst = 1'b1;
    @(negedge clk_pool);
    rst_pool = 1'b1;
    @(posedge clk_pool);
    drop_requests();
    expect_all_optional();
    fetch("access in the first cycle after a reset", 0, 4, mark - 42'd64, 16, ST_INVALID | ST_NOT_WRITTEN);
    @(posedge clk_pool);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    #1000;
    first_slot_accepted    = slot_valid && slot_ready;
    first_request_accepted = source_valid[0] && source_ready[0];
    @(posedge clk_pool);
    stream_burst = 1'b0;
    result("slot sample and request taken in the first cycle after reset",
           first_slot_accepted && first_request_accepted,
           $sformatf("(slot %b, request %b)", first_slot_accepted, first_request_accepted));

    stream_frames(200);
    fetch("pre-reset data refused", 2, 44, mark - 42'd400, 64, ST_INVALID);
    stream_frames(900);
    fetch("fetch after a short reset", 4, 45, stream_frame - 42'd1000, 400, ST_OK);
    fetch("fetch after a short reset, bus B", 5, 45 + 2, stream_frame - 42'd1000, 400, ST_OK);
    wait_all_idle();

    fetch("", 5, 46, stream_frame - 42'd1100, 500, ST_OK);
    fetch("", 6, 47, stream_frame - 42'd1100, 500, ST_OK);
    fetch("", 2, 48, stream_frame - 42'd1100, 500, ST_OK);
    settle(600);
    pool_reset(24);
    stream_frames(1000);
    fetch("fetch after a long reset", 7, 49, stream_frame - 42'd900, 400, ST_OK);
    fetch("fetch after a long reset, bus A", 3, 50, stream_frame - 42'd900, 400, ST_OK);
    wait_all_idle();
    result("no SRAM error across the resets", sram_a.errors + sram_b.errors == sram_errors_before,
           $sformatf("(%0d new)", sram_a.errors + sram_b.errors - sram_errors_before));
  endtask

  // Abort in mid-traffic, as a ctl reset alone drives it through rst_engines.
  // The requesters restart their tags, so each new fetch reuses the tag of
  // the fetch that its destination had in flight.
  logic [5:0] old_tag [0:7];
  integer     errors_before;

  task automatic fetch_with_tag(input string name, input int dest, input int slot,
                                input logic [FRAME_BITS-1:0] frame, input int words, input logic [5:0] tag);
    fetch(name, dest, slot, frame, words, ST_OK);
    req_tag[dest] = tag;
  endtask

  task automatic group_abort();
    base = 42'h1A0_0000_0000;
    stream_restart(base, '1);
    $display("ring tb: fetch abort in mid-traffic, from frame %011h", base);
    stream_frames(3200);
    fetch("", 4, 10, base + 42'd40, TRACK_WORDS, ST_OK);
    fetch("", 0, 12, base + 42'd60, 1000, ST_OK);
    fetch("", 5, 21, base + 42'd80, TRACK_WORDS, ST_OK);
    fetch("", 1, 23, base + 42'd90, 800, ST_OK);
    for (int d = 0; d < 8; d++)
      old_tag[d] = req_tag[d];
    settle(300);
    errors_before = errors;

    // Abort for 20 cycles with one fetch in service and one queued on each bus
    @(negedge clk_pool);
    fetch_abort = 1'b1;
    @(posedge clk_pool);
    drop_requests();
    repeat (19) @(posedge clk_pool);
    @(negedge clk_pool);
    fetch_abort = 1'b0;

    fetch_with_tag("old tag on the other bus after an abort", 4, 11, base + 42'd20, TRACK_WORDS, old_tag[4]);
    fetch_with_tag("old tag on the same bus after an abort", 0, 14, base + 42'd120, 600, old_tag[0]);
    fetch_with_tag("old tag on the same bus after an abort, bus B", 5, 23, base + 42'd140, 400, old_tag[5]);
    fetch_with_tag("old tag of a queued fetch after an abort", 1, 25, base + 42'd160, 300, old_tag[1]);
    wait_all_idle();
    result("no staging write or done from an aborted fetch", errors == errors_before,
           $sformatf("(%0d errors)", errors - errors_before));

    // A one-cycle abort drops as much
    fetch("", 6, 30, base + 42'd200, TRACK_WORDS, ST_OK);
    for (int d = 0; d < 8; d++)
      old_tag[d] = req_tag[d];
    settle(200);
    errors_before = errors;
    @(negedge clk_pool);
    fetch_abort = 1'b1;
    @(posedge clk_pool);
    drop_requests();
    @(negedge clk_pool);
    fetch_abort = 1'b0;
    fetch_with_tag("old tag after a one-cycle abort", 6, 31, base + 42'd220, 500, old_tag[6]);
    wait_all_idle();
    result("no staging write or done from a fetch before a one-cycle abort", errors == errors_before,
           $sformatf("(%0d errors)", errors - errors_before));
  endtask

  // Frame index through the 48-bit sample-index wrap
  task automatic group_wrap();
    base = 42'h3FF_FFFF_F900;
    stream_restart(base, '1);
    $display("ring tb: sample-index wrap, from frame %011h", base);
    stream_frames(700);
    fetch("fetch below the wrap", 0, 50, base + 42'd64, 256, ST_OK);
    wait_frame(42'd1700);
    fetch("tracking fetch across the wrap", 4, 51, base + 42'd64, TRACK_WORDS, ST_OK);
    fetch("tracking fetch across the wrap, bus B", 7, 53, base + 42'd65, TRACK_WORDS, ST_OK);
    fetch("fetch after the wrap", 1, 54, 42'd100, 512, ST_OK);
    fetch("refuse ahead across the wrap", 2, 54, stream_frame + 42'd500, 64, ST_NOT_WRITTEN);
    fetch("refuse before valid-from across the wrap", 3, 56, base - 42'd800, 64, ST_INVALID);
    wait_all_idle();
  endtask

  initial begin : cases
    string group;
    if (!$value$plusargs("group=%s", group))
      group = "normal";
    $display("ring tb: start, group %s", group);
    settle(8);
    @(negedge clk_pool);
    rst_pool = 1'b0;
    settle(4);

    case (group)
      "normal": group_normal();
      "lap":    group_lap();
      "reset":  group_reset();
      "wrap":   group_wrap();
      "abort":  group_abort();
      default: begin
        $display("ring tb: FAIL unknown group %s", group);
        failed = failed + 1;
      end
    endcase

    // Drain and check that every pair reached the SRAM
    stream_on = 1'b0;
    settle(400);
    result("every pair written once, in order", missing_writes() == 0 && scoreboard_errors == 0,
           $sformatf("(%0d words checked, %0d missing, %0d errors)", words_checked, missing_writes(),
                     scoreboard_errors));
    if (resets > 0)
      result("writes in flight at a reset keep their data", reset_corrupted == 0,
             $sformatf("(%0d words written with other data)", reset_corrupted));
    result("no write queue overflow", overflow_a !== 1'b1 && overflow_b !== 1'b1, "");
    result("no staging collision", collisions == 0, $sformatf("(%0d)", collisions));
    result("no port ready in reset or abort", reset_accepts == 0, $sformatf("(%0d cycles)", reset_accepts));
    result("SRAM A protocol and contention", sram_a.errors == 0,
           $sformatf("(%0d reads, %0d writes, %0d errors)", sram_a.reads, sram_a.writes, sram_a.errors));
    result("SRAM B protocol and contention", sram_b.errors == 0,
           $sformatf("(%0d reads, %0d writes, %0d errors)", sram_b.reads, sram_b.writes, sram_b.errors));
    result("no other testbench error", errors == 0, $sformatf("(%0d)", errors));
    $display("ring tb: %0d cycles, %0d samples sent, %0d lost in reset, %0d half pairs dropped",
             $time / POOL_PERIOD, samples_sent, samples_lost, drops);
    $display("ring tb: statuses ok %0d, not written %0d, overwritten %0d, before valid-from %0d",
             status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (word_log != 0)
      $fclose(word_log);
    $finish;
  end

  // Give up on a hung case
  initial begin
    #(64'd2_000_000 * POOL_PERIOD);
    $display("ring tb: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  // Progress
  always begin
    #(64'd50_000 * POOL_PERIOD);
    $display("ring tb: cycle %0d, frame %011h, %0d words written, %0d requests done",
             $time / POOL_PERIOD, stream_frame, words_checked, reads_done);
  end

endmodule
