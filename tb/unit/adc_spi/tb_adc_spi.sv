// ADC serial port testbench

`timescale 1ps / 1ps

module tb_adc_spi;

  localparam int HALF_PERIOD = 8;
  localparam int FRAME_CYCLES = 48 * HALF_PERIOD;
  localparam int LONGEST_RESET = 2 * HALF_PERIOD;
  localparam int LAST_OFFSET = FRAME_CYCLES + 2;

  logic clk_ctl = 1'b0;

  always #8000 clk_ctl = !clk_ctl;

  logic        rst_ctl = 1'b1;
  logic        write = 1'b0;
  logic [23:0] data = '0;
  logic [31:0] status;
  logic        sclk;
  logic        csn;
  logic        mosi;
  logic        miso = 1'b1;

  adc_spi dut (
      .clk_ctl(clk_ctl),
      .rst_ctl(rst_ctl),
      .write  (write),
      .data   (data),
      .status (status),
      .sclk   (sclk),
      .csn    (csn),
      .mosi   (mosi),
      .miso   (miso)
  );

  // ------------------------------------------------------------------
  // Drive MISO, MSB first, a set delay after CSN falls and after each
  // falling SCLK edge

  logic [23:0] response = '0;
  int          response_bit = 0;
  int          miso_delay = 0;

  task automatic drive_miso(input logic value);
    fork
      begin
        #(miso_delay);
        miso = value;
      end
    join_none
  endtask

  always @(negedge csn) begin
    response_bit = 0;
    drive_miso(response[23]);
  end

  always @(negedge sclk)
    if (csn === 1'b0) begin
      response_bit = response_bit + 1;
      if (response_bit < 24)
        drive_miso(response[23 - response_bit]);
    end

  always @(posedge csn)
    miso = 1'b1;

  // ------------------------------------------------------------------
  // Sample the pins in the middle of every clk_ctl cycle, where the
  // registered outputs have settled and the inputs for the next edge are set

  typedef struct {
    int          bits;
    logic [63:0] word;
    int          start;
    int          low_cycles;
    bit          cut;
    int          mosi_errors;
    bit          sclk_low_at_edges;
    int          first_rise;
    int          irregular_rises;
    logic [7:0]  read_byte;
  } frame_t;

  frame_t frames[$];
  frame_t open_frame;

  // Group 0 holds the uncut frames, 1 the resets of up to a half period and
  // 2 the longer ones
  int group = -1;
  int short_phases[3] = '{0, 0, 0};
  int shortest_phase[3] = '{1000, 1000, 1000};
  int csn_rises[3] = '{0, 0, 0};
  int csn_rises_high[3] = '{0, 0, 0};
  int csn_rises_on_fall[3] = '{0, 0, 0};
  int busy_missing[3] = '{0, 0, 0};
  int busy_stuck[3] = '{0, 0, 0};
  int first_short[3] = '{-1, -1, -1};
  int first_busy_missing[3] = '{-1, -1, -1};

  int   cycle = 0;
  logic last_sclk = 1'b0;
  logic last_csn = 1'b1;
  logic last_mosi = 1'b0;
  int   phase_start = 0;
  bit   phase_known = 1'b0;
  int   idle_cycles = 0;
  int   last_rise = 0;
  int   reset_length = 0;

  always @(negedge clk_ctl) begin
    cycle = cycle + 1;
    if (group >= 0) begin

      // Measure each SCLK phase from edge to edge
      if (sclk !== last_sclk) begin
        if (phase_known && cycle - phase_start < HALF_PERIOD) begin
          short_phases[group]++;
          if (first_short[group] < 0)
            first_short[group] = reset_length;
          if (short_phases[group] <= 4)
            $display("adc_spi tb: SCLK %s for %0d cycles, ending at %0t ps (reset of %0d cycles)",
                     last_sclk ? "high" : "low", cycle - phase_start, $time, reset_length);
        end
        if (phase_known && cycle - phase_start < shortest_phase[group])
          shortest_phase[group] = cycle - phase_start;
        phase_start = cycle;
        phase_known = 1'b1;
      end

      // Judge every CSN rise by the SCLK level that follows it
      if (csn && !last_csn) begin
        csn_rises[group]++;
        if (sclk)
          csn_rises_high[group]++;
        if (last_sclk && !sclk)
          csn_rises_on_fall[group]++;
      end

      // Check busy in every cycle that a status read can see
      idle_cycles = (!sclk && csn) ? idle_cycles + 1 : 0;
      if (!rst_ctl && (sclk || !csn) && !status[31]) begin
        busy_missing[group]++;
        if (first_busy_missing[group] < 0)
          first_busy_missing[group] = reset_length;
        if (busy_missing[group] <= 4)
          $display("adc_spi tb: status not busy with SCLK %b and CSN %b at %0t ps (reset of %0d cycles)", sclk, csn,
                   $time, reset_length);
      end
      if (!rst_ctl && idle_cycles > 2 && status[31])
        busy_stuck[group]++;

      // Decode frames as the ADC sees them, taking MOSI as it stood before each rising edge
      if (last_csn && !csn) begin
        open_frame = '{bits: 0, word: '0, start: cycle, low_cycles: 0, cut: 1'b0, mosi_errors: 0,
                       sclk_low_at_edges: !sclk && !last_sclk, first_rise: -1, irregular_rises: 0,
                       read_byte: '0};
      end
      if (!csn) begin
        open_frame.low_cycles++;
        if (rst_ctl)
          open_frame.cut = 1'b1;
      end
      if (!csn && !last_csn) begin
        if (sclk && !last_sclk) begin
          open_frame.word = {open_frame.word[62:0], last_mosi};
          open_frame.bits++;
          if (open_frame.first_rise < 0)
            open_frame.first_rise = cycle - open_frame.start;
          else if (cycle - last_rise != 2 * HALF_PERIOD)
            open_frame.irregular_rises++;
          last_rise = cycle;
        end
        if (mosi !== last_mosi && !(last_sclk && !sclk))
          open_frame.mosi_errors++;
      end
      if (csn && !last_csn) begin
        open_frame.sclk_low_at_edges = open_frame.sclk_low_at_edges && !sclk;
        open_frame.read_byte = status[7:0];
        frames.push_back(open_frame);
      end
    end
    last_sclk = sclk;
    last_csn  = csn;
    last_mosi = mosi;
  end

  // ------------------------------------------------------------------
  // Results

  integer passed = 0;
  integer failed = 0;

  task automatic result(input string name, input bit ok, input string detail);
    if (ok) begin
      passed = passed + 1;
      $display("adc_spi tb: PASS %s %s", name, detail);
    end else begin
      failed = failed + 1;
      $display("adc_spi tb: FAIL %s %s", name, detail);
    end
  endtask

  // ------------------------------------------------------------------
  // Drive the inputs 1 ns after each rising edge, from the status of that cycle

  task automatic tick();
    @(posedge clk_ctl);
    #1000;
  endtask

  int busy_offers[3] = '{0, 0, 0};
  int reset_offers[3] = '{0, 0, 0};

  // Offer a write for one edge and tell whether the status allowed it
  task automatic offer(input logic [23:0] word, output bit taken);
    taken = !status[31] && !rst_ctl;
    if (rst_ctl)
      reset_offers[group]++;
    else if (status[31])
      busy_offers[group]++;
    data  = word;
    write = 1'b1;
    tick();
    write = 1'b0;
  endtask

  task automatic wait_idle(output bit ok);
    int waited;
    waited = 0;
    while ((status[31] || sclk || !csn) && waited < 2 * FRAME_CYCLES) begin
      tick();
      waited++;
    end
    ok = waited < 2 * FRAME_CYCLES;
  endtask

  // ------------------------------------------------------------------
  // Uncut frames

  typedef struct {
    logic [23:0] word;
    logic [23:0] response;
    int          delay;
  } sent_t;

  sent_t sent[$];
  int    word_errors;
  int    mode_errors;
  int    timing_errors;
  int    read_errors;
  int    late_errors;
  int    extra_frames[3] = '{0, 0, 0};
  int    idle_timeouts[3] = '{0, 0, 0};

  function automatic logic [23:0] pick_word(input int index);
    case (index)
      0: return 24'h000D08;
      1: return 24'h000D00;
      2: return 24'hFFFFFF;
      3: return 24'h000000;
      4: return 24'hAAAAAA;
      5: return 24'h555555;
      6: return 24'h800001;
      default: return 24'($urandom);
    endcase
  endfunction

  // Send words with MISO delays up to 95 ns, some back to back, with a
  // write offered in the middle of each frame
  task automatic uncut_frames(input int count, input int delay, output int frames_seen);
    bit          taken;
    bit          idle;
    int          first;
    logic [23:0] word;
    int          busy_write_at;
    first = frames.size();
    sent.delete();
    for (int k = 0; k < count; k++) begin
      wait_idle(idle);
      if (!idle)
        idle_timeouts[0]++;
      if (k % 2 == 0)
        repeat (20) tick();
      word       = pick_word(k);
      response   = 24'($urandom);
      miso_delay = delay;
      offer(word, taken);
      if (taken)
        sent.push_back('{word: word, response: response, delay: delay});
      busy_write_at = $urandom_range(1, FRAME_CYCLES - 4);
      repeat (busy_write_at) tick();
      offer(~word, taken);
      if (taken)
        sent.push_back('{word: ~word, response: response, delay: delay});
    end
    wait_idle(idle);
    if (!idle)
      idle_timeouts[0]++;
    repeat (20) tick();

    frames_seen = frames.size() - first;
    if (frames_seen > sent.size())
      extra_frames[0] += frames_seen - sent.size();
    else
      word_errors += sent.size() - frames_seen;
    for (int k = 0; k < frames_seen && k < sent.size(); k++) begin
      frame_t seen;
      seen = frames[first + k];
      if (seen.cut || seen.bits != 24 || seen.word[23:0] != sent[k].word)
        word_errors++;
      if (seen.mosi_errors != 0 || !seen.sclk_low_at_edges || seen.first_rise < HALF_PERIOD)
        mode_errors++;
      if (seen.low_cycles != FRAME_CYCLES || seen.irregular_rises != 0)
        timing_errors++;
      if (sent[k].delay < 96000 && seen.read_byte != sent[k].response[7:0])
        read_errors++;
      if (sent[k].delay > 96000 && seen.read_byte != sent[k].response[8:1])
        late_errors++;
      if (word_errors + mode_errors + timing_errors + read_errors + late_errors == 1
          && (seen.bits != 24 || seen.mosi_errors != 0))
        $display("adc_spi tb: frame %0d sent %06h, seen %0d bits %h, %0d MOSI changes off a falling edge", k,
                 sent[k].word, seen.bits, seen.word, seen.mosi_errors);
    end
  endtask

  // ------------------------------------------------------------------
  // Frames cut by a ctl reset

  int cut_prefix_errors[3] = '{0, 0, 0};
  int after_reset_errors[3] = '{0, 0, 0};
  int after_reset_taken[3] = '{0, 0, 0};
  int after_reset_dropped[3] = '{0, 0, 0};
  int cut_frames[3] = '{0, 0, 0};
  int resets_in_high[3] = '{0, 0, 0};
  int first_cut_error[3] = '{-1, -1, -1};
  int first_after_error[3] = '{-1, -1, -1};

  // Start a frame, write while busy, reset the port offset cycles after
  // the frame started and write again in the first cycle after the reset
  task automatic cut_frame(input int length, input int offset);
    bit          taken;
    bit          idle;
    bit          taken_after;
    int          first;
    int          seen_count;
    logic [23:0] word;
    logic [23:0] word_after;
    frame_t      seen;
    wait_idle(idle);
    if (!idle)
      idle_timeouts[group]++;
    repeat (4) tick();
    first      = frames.size();
    word       = 24'($urandom) | 24'h800000;
    word_after = 24'($urandom) & 24'h7FFFFF;
    response   = 24'($urandom);
    offer(word, taken);

    // Write while busy, then reset with a write in its middle
    for (int k = 1; k < offset; k++)
      if (k == 3)
        offer(~word, taken);
      else
        tick();
    if (sclk)
      resets_in_high[group]++;
    rst_ctl = 1'b1;
    for (int k = 0; k < length; k++)
      if (k == (length - 1) / 2)
        offer(word ^ 24'h0F0F0F, taken);
      else
        tick();
    rst_ctl = 1'b0;
    offer(word_after, taken_after);
    if (taken_after)
      after_reset_taken[group]++;
    else
      after_reset_dropped[group]++;
    repeat (FRAME_CYCLES + 2 * HALF_PERIOD) tick();
    wait_idle(idle);
    if (!idle)
      idle_timeouts[group]++;
    tick();

    // Check that the cut frame holds a prefix of its word and that only
    // the write after the reset follows, whole
    seen_count = frames.size() - first;
    if (seen_count == 0 || frames[first].bits > 24
        || (frames[first].bits > 0 && frames[first].word[23:0] != 24'(word >> (24 - frames[first].bits)))) begin
      cut_prefix_errors[group]++;
      if (first_cut_error[group] < 0) begin
        first_cut_error[group] = length;
        if (seen_count != 0)
          $display("adc_spi tb: reset of %0d cycles at offset %0d: cut frame of %06h seen as %0d bits %h", length,
                   offset, word, frames[first].bits, frames[first].word);
      end
    end
    if (seen_count > 0 && frames[first].cut)
      cut_frames[group]++;
    if (seen_count > (taken_after ? 2 : 1))
      extra_frames[group] += seen_count - (taken_after ? 2 : 1);
    if (taken_after) begin
      if (seen_count < 2)
        after_reset_errors[group]++;
      else begin
        seen = frames[first + 1];
        if (seen.cut || seen.bits != 24 || seen.word[23:0] != word_after || seen.low_cycles != FRAME_CYCLES
            || seen.mosi_errors != 0 || !seen.sclk_low_at_edges)
          after_reset_errors[group]++;
      end
      if (after_reset_errors[group] != 0 && first_after_error[group] < 0) begin
        first_after_error[group] = length;
        $display("adc_spi tb: reset of %0d cycles at offset %0d: write of %06h after it gave %0d frames", length,
                 offset, word_after, seen_count);
      end
    end
  endtask

  task automatic sweep(input int first_length, input int last_length);
    for (int length = first_length; length <= last_length; length++) begin
      reset_length = length;
      for (int offset = 1; offset <= LAST_OFFSET; offset++)
        cut_frame(length, offset);
    end
  endtask

  task automatic report(input int g, input string resets);
    result({"SCLK high and low phases of at least 8 cycles", resets}, short_phases[g] == 0,
           $sformatf("(%0d short, shortest %0d cycles%s)", short_phases[g], shortest_phase[g],
                     g != 0 && first_short[g] >= 0 ? $sformatf(", first at a reset of %0d cycles", first_short[g])
                                                   : ""));
    result({"CSN rises with SCLK low", resets}, csn_rises_high[g] == 0 && csn_rises[g] != 0,
           $sformatf("(%0d rises, %0d with SCLK high, %0d on the edge where SCLK falls)", csn_rises[g],
                     csn_rises_high[g], csn_rises_on_fall[g]));
    result({"status busy until SCLK is low and CSN high", resets},
           busy_missing[g] == 0 && busy_stuck[g] == 0 && idle_timeouts[g] == 0,
           $sformatf("(%0d cycles not busy while working%s, %0d busy while idle, %0d waits for idle timed out)",
                     busy_missing[g],
                     g != 0 && first_busy_missing[g] >= 0
                         ? $sformatf(" from a reset of %0d cycles", first_busy_missing[g]) : "",
                     busy_stuck[g], idle_timeouts[g]));
    result({g == 0 ? "writes while busy dropped" : "writes while busy or in reset dropped", resets},
           extra_frames[g] == 0 && busy_offers[g] != 0 && (g == 0 || reset_offers[g] != 0),
           $sformatf("(%0d offered while busy, %0d in reset, %0d frames more than writes taken)", busy_offers[g],
                     reset_offers[g], extra_frames[g]));
  endtask

  // ------------------------------------------------------------------
  // Cases

  int frames_seen;

  initial begin : cases
    $display("adc_spi tb: start");
    repeat (4) tick();
    rst_ctl = 1'b0;
    repeat (20) tick();

    // Send uncut frames with MISO up to 95 ns after the falling edge
    $display("adc_spi tb: uncut frames");
    group = 0;
    word_errors   = 0;
    mode_errors   = 0;
    timing_errors = 0;
    read_errors   = 0;
    late_errors   = 0;
    uncut_frames(12, 0, frames_seen);
    uncut_frames(12, 50000, frames_seen);
    uncut_frames(12, 95000, frames_seen);
    result("uncut frames send 24 bits MSB first", word_errors == 0,
           $sformatf("(%0d of 36 wrong or missing)", word_errors));
    result("uncut frames in SPI mode 0", mode_errors == 0,
           $sformatf("(%0d frames with MOSI changing off a falling edge, SCLK high at a CSN edge or a short setup)",
                     mode_errors));
    result("uncut frames of 384 cycles at a 16-cycle SCLK period", timing_errors == 0,
           $sformatf("(%0d frames off)", timing_errors));
    result("read byte holds the last 8 MISO bits", read_errors == 0,
           $sformatf("(%0d of 36 wrong, MISO 0, 50 and 95 ns after the falling edge)", read_errors));

    // Move MISO past the sample point, which must read it one bit late
    uncut_frames(12, 97000, frames_seen);
    result("MISO sampled 32 ns before each rising SCLK edge", late_errors == 0 && frames_seen == 12,
           $sformatf("(%0d of %0d frames not one bit late with MISO 97 ns after the falling edge)", late_errors,
                     frames_seen));
    report(0, " in uncut frames");

    // Reset at every cycle of a frame
    $display("adc_spi tb: ctl resets of 1 to %0d cycles at offsets 1 to %0d", HALF_PERIOD, LAST_OFFSET);
    group = 1;
    sweep(1, HALF_PERIOD);
    $display("adc_spi tb: ctl resets of %0d to %0d cycles at offsets 1 to %0d", HALF_PERIOD + 1, LONGEST_RESET,
             LAST_OFFSET);
    group = 2;
    sweep(HALF_PERIOD + 1, LONGEST_RESET);

    for (int g = 1; g <= 2; g++) begin
      string resets;
      resets = g == 1 ? $sformatf(" through resets of 1 to %0d cycles", HALF_PERIOD)
                      : $sformatf(" through resets of %0d to %0d cycles", HALF_PERIOD + 1, LONGEST_RESET);
      report(g, resets);
      result({"cut frame a prefix of its word", resets}, cut_prefix_errors[g] == 0 && resets_in_high[g] != 0,
             $sformatf("(%0d of %0d wrong, %0d cut, %0d resets in a high phase%s)", cut_prefix_errors[g],
                       HALF_PERIOD * LAST_OFFSET, cut_frames[g], resets_in_high[g],
                       first_cut_error[g] >= 0 ? $sformatf(", first at a reset of %0d cycles", first_cut_error[g])
                                               : ""));
      result({"write in the first cycle after the reset sent whole when taken", resets},
             after_reset_errors[g] == 0 && after_reset_taken[g] != 0,
             $sformatf("(%0d taken, %0d dropped as busy, %0d wrong%s)", after_reset_taken[g], after_reset_dropped[g],
                       after_reset_errors[g],
                       first_after_error[g] >= 0 ? $sformatf(", first at a reset of %0d cycles", first_after_error[g])
                                                 : ""));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $display("adc_spi tb: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
