// Dual 12-bit ADC, LVDS DDR outputs

`timescale 1ps / 1ps

module adc_lvds_model #(
    parameter string  NAME         = "adc",
    parameter real    PERIOD_PS    = 10000.0,
    // data to DCO skew and clock jitter, assumed in the I/O budget
    parameter integer SKEW_PS      = 300,
    parameter integer JITTER_PS    = 100,
    // spread of each data edge, early or late, which closes the eye
    parameter integer SETTLE_PS    = 1100,
    parameter integer SEED         = 1,
    // receiver clock tree insertion, added to the DCO edges only
    parameter integer DCO_INSERTION_PS = 0,
    // test mode register and the fixed words of the test pattern, over-range
    // bit on top
    parameter logic [12:0] TEST_MODE_ADDRESS = 13'h00D,
    parameter logic [12:0] PATTERN_I         = 13'h0A5A,
    parameter logic [12:0] PATTERN_Q         = 13'h15A5,
    // shortest SCLK high time, 8 clk_ctl cycles less margin
    parameter real    SPI_HIGH_MIN_PS = 120000.0
) (
    output logic [11:0] adc_d_p,
    output logic [11:0] adc_d_n,
    output logic        adc_or_p,
    output logic        adc_or_n,
    output logic        adc_dco_p,
    output logic        adc_dco_n,
    input  logic        spi_sclk,
    input  logic        spi_csn,
    input  logic        spi_mosi
);

  // Settings, changed by the testbench before start()
  real    settle_ps = real'(SETTLE_PS);
  real    insertion_ps = real'(DCO_INSERTION_PS);
  bit     spi_ignored = 1'b0;
  integer spi_cuts_allowed = 0;
  bit     count_over_range = 1'b0;
  real    offset_ppm = 0.0;
  real    wander_ppm = 0.0;
  real    wander_period_us = 1000.0;
  string  stimulus = "";
  bit     repeat_stimulus = 1'b0;

  // State for the testbench
  longint sent = 0;
  longint gaps = 0;
  longint stimulus_words = 0;
  longint position = 0;
  longint word_position = -1;
  longint pattern_words = 0;
  bit     running = 1'b0;
  bit     exhausted = 1'b0;
  bit     test_mode = 1'b0;
  integer spi_frames = 0;
  integer spi_cuts = 0;
  integer errors = 0;

  integer file = 0;
  integer random_state = SEED;
  integer settle_state = SEED + 1;
  real    skew [13];
  logic [12:0] stuck = '0;
  real    clock_time = 0.0;
  bit     stop_request = 1'b0;
  real    stop_time = 0.0;
  real    stop_duration = 0.0;
  logic [31:0] pattern_count = '0;

  initial begin
    adc_d_p = '0;
    adc_or_p = 1'b0;
    adc_dco_p = 1'b0;
  end

  // Drive every complement from its true wire
  assign adc_d_n = ~adc_d_p;
  assign adc_or_n = ~adc_or_p;
  assign adc_dco_n = ~adc_dco_p;

  function automatic real uniform();
    return real'($unsigned($random(random_state)) % 1000001) / 1000000.0;
  endfunction

  // Pick each pair's fixed skew within the budget
  // Each pair sits at one edge of the budget, early or late, so that the data
  // pins change at few times per bit, which is what the simulator pays for.
  // +adc_uniform_skew spreads them uniformly instead, and a testbench can set
  // each pair with set_skew() before start().
  bit uniform_skew = 1'b0;

  initial begin
    uniform_skew = $test$plusargs("adc_uniform_skew");
    random_state = SEED;
    for (int pair = 0; pair < 13; pair++) begin
      skew[pair] = (2.0 * uniform() - 1.0) * SKEW_PS;
      if (!uniform_skew)
        skew[pair] = skew[pair] < 0.0 ? -real'(SKEW_PS) : real'(SKEW_PS);
    end
  end

  task automatic set_skew(input int pair, input real skew_ps);
    if (skew_ps < -real'(SKEW_PS) || skew_ps > real'(SKEW_PS)) begin
      $display("%s: ERROR skew %0.1f ps of pair %0d is outside +-%0d ps", NAME, skew_ps, pair, SKEW_PS);
      errors = errors + 1;
    end
    skew[pair] = skew_ps;
  endtask

  // Hold a pair low, as a broken trace would
  task automatic stick_pair(input int pair);
    stuck[pair] = 1'b1;
  endtask

  // Receive serial frames
  // A frame is 24 bits, taken on the rising clock edge while csn is low:
  // read flag, two length bits, a 13-bit address and one data byte. Only a
  // write of the test mode register acts, and it takes effect with the next
  // word once csn rises.
  logic [23:0] spi_shift = '0;
  integer      spi_bits = 0;

  always @(negedge spi_csn)
    spi_bits = 0;

  // Fail a runt SCLK pulse, which a reset must not leave
  realtime spi_rise = 0;

  always @(negedge spi_sclk)
    if (spi_rise > 0 && $realtime - spi_rise < SPI_HIGH_MIN_PS) begin
      $display("%s: ERROR SCLK high for %0.0f ps at %0t ps", NAME, $realtime - spi_rise, $time);
      errors = errors + 1;
    end

  always @(posedge spi_sclk)
    spi_rise = $realtime;

  always @(posedge spi_sclk)
    if (!spi_csn) begin
      spi_shift = {spi_shift[22:0], spi_mosi};
      spi_bits = spi_bits + 1;
    end

  always @(posedge spi_csn)
    if (spi_ignored) begin
      spi_bits = 0;
    end else if (spi_bits == 24) begin
      spi_frames = spi_frames + 1;
      if (!spi_shift[23] && spi_shift[20:8] == TEST_MODE_ADDRESS) begin
        test_mode = spi_shift[7:0] != 8'd0;
        $display("%s: test pattern %s at %0t ps", NAME, test_mode ? "on" : "off", $time);
      end
    end else if (spi_bits != 0 && spi_cuts < spi_cuts_allowed) begin
      // Count a frame that a ctl reset ended, up to the number the case expects
      spi_cuts = spi_cuts + 1;
      $display("%s: serial frame cut after %0d bits at %0t ps, ignored", NAME, spi_bits, $time);
    end else if (spi_bits != 0) begin
      $display("%s: ERROR serial frame of %0d bits at %0t ps", NAME, spi_bits, $time);
      errors = errors + 1;
    end

  // Open the stimulus, or fall back to a count pattern
  task automatic open_stimulus();
    if (stimulus == "")
      return;
    file = $fopen(stimulus, "rb");
    if (file == 0) begin
      $display("%s: ERROR cannot open stimulus %s", NAME, stimulus);
      errors = errors + 1;
    end else begin
      $display("%s: playing %s", NAME, stimulus);
    end
  endtask

  // Next ADC word, or a gap record
  function automatic logic [31:0] next_word();
    logic [7:0] bytes [4];
    integer     got;
    // Step I by 0x9E5 (0.618 of full scale) so that every bit toggles often,
    // and flag both channels over range where the top three bits of I are set
    if (file == 0) begin
      pattern_count = pattern_count + 32'h9E5;
      return {6'b0, {2{count_over_range && pattern_count[11:9] == 3'b111}}, pattern_count[11:0],
              ~pattern_count[11:0]};
    end
    for (int k = 0; k < 4; k++) begin
      got = $fgetc(file);
      if (got < 0) begin
        if (k == 0 && repeat_stimulus) begin
          void'($rewind(file));
          got = $fgetc(file);
        end else begin
          if (!exhausted)
            $display("%s: stimulus ends after %0d words, sending zeros", NAME, stimulus_words);
          exhausted = 1'b1;
          return 32'h0;
        end
      end
      bytes[k] = 8'(got);
    end
    stimulus_words = stimulus_words + 1;
    return {bytes[3], bytes[2], bytes[1], bytes[0]};
  endfunction

  // Period of the next cycle with the offset and the slow wander
  function automatic real period_now();
    real ppm;
    ppm = offset_ppm;
    if (wander_ppm != 0.0)
      ppm = ppm + wander_ppm * $sin(6.283185307179586 * clock_time / (wander_period_us * 1.0e6));
    return PERIOD_PS * (1.0 - ppm * 1.0e-6);
  endfunction

  // Wait until an absolute time in ps
  task automatic wait_until(input real target);
    real now;
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  // Set every data pair after its own skew, from the start of the data window
  // Every edge of a word comes either at its skew or settle_ps later, picked
  // at random for the whole word, so a sample taken in between is wrong
  // whenever the bit changes and the edge is late. One shift for all pairs
  // keeps the number of simulator time steps, and one edge per bit keeps
  // every pulse longer than the DELAYF model can delay it (its delayed
  // assignment runs as a blocking wait in Verilator and drops shorter ones).
  // The pairs are changed in time order from this one process.
  task automatic launch(input real start, input logic [11:0] data, input logic over);
    logic [12:0] bits;
    logic [12:0] pending;
    real         earliest;
    real         late;
    bits = {over, data} & ~stuck;
    pending = bits ^ {adc_or_p, adc_d_p};
    late = settle_ps > 0.0 && $random(settle_state) % 2 != 0 ? settle_ps : 0.0;
    while (pending != '0) begin
      earliest = 1.0e30;
      for (int pair = 0; pair < 13; pair++)
        if (pending[pair] && skew[pair] < earliest)
          earliest = skew[pair];
      wait_until(start + earliest + late + SKEW_PS);
      for (int pair = 0; pair < 13; pair++)
        if (pending[pair] && skew[pair] == earliest) begin
          if (pair == 12)
            adc_or_p = bits[12];
          else
            adc_d_p[pair] = bits[pair];
          pending[pair] = 1'b0;
        end
    end
  endtask

  // Stop the DCO for a while, as an ADC clock gap
  task automatic clock_gap(input real duration_ps);
    stop_duration = duration_ps;
    stop_request = 1'b1;
    stop_time = $realtime;
  endtask

  task automatic start();
    if (2.0 * SKEW_PS + settle_ps >= PERIOD_PS / 2.0) begin
      $display("%s: ERROR skew and settling time fill the whole bit", NAME);
      errors = errors + 1;
    end
    open_stimulus();
    running = 1'b1;
  endtask

  // Run the DCO from the edge times that the data process queues
  // The DCO edge lies in the middle of each 5 ns bit before insertion, and
  // its own process lets the insertion reach past the next data edge.
  real    rise_times [4];
  real    fall_times [4];
  longint edges_queued = 0;
  longint edges_sent = 0;

  initial
    forever begin
      wait (edges_queued > edges_sent);
      wait_until(rise_times[2'(edges_sent % 4)]);
      adc_dco_p = 1'b1;
      wait_until(fall_times[2'(edges_sent % 4)]);
      adc_dco_p = 1'b0;
      edges_sent = edges_sent + 1;
    end

  // Run the data
  // The data of a rising edge changes a quarter period before it.
  initial begin
    logic [31:0] word;
    real         period;
    real         jitter;
    real         last_fall;
    wait (running);
    clock_time = $realtime + PERIOD_PS;
    last_fall = $realtime;
    forever begin
      word = next_word();

      // Stop for a gap record and restart at a random phase
      // A request counts from the DCO edge before insertion, as it would
      // without the insertion.
      period = period_now();
      wait_until(last_fall + insertion_ps < clock_time - period / 4.0 - SKEW_PS
                 ? last_fall + insertion_ps : clock_time - period / 4.0 - SKEW_PS);
      if (word[31] || (stop_request && stop_time <= last_fall)) begin
        real duration;
        if (word[31])
          duration = real'(word[30:0]) * PERIOD_PS;
        else
          duration = stop_duration;
        stop_request = 1'b0;
        gaps = gaps + 1;
        $display("%s: clock gap of %0.3f us at %0t ps after %0d samples", NAME, duration * 1.0e-6, $time,
                 sent);
        clock_time = clock_time + duration + uniform() * PERIOD_PS;
        if (word[31]) begin
          position = position + longint'(word[30:0]);
          continue;
        end
      end

      // Replace the word by the pattern in test mode, and use up the stimulus
      // word all the same, so that stimulus positions stay on the sample index
      if (test_mode) begin
        word = {6'b0, PATTERN_I[12], PATTERN_Q[12], PATTERN_I[11:0], PATTERN_Q[11:0]};
        pattern_words = pattern_words + 1;
      end

      period = period_now();
      jitter = (uniform() - 0.5) * JITTER_PS;

      // Queue the DCO edges of this word
      wait (edges_queued - edges_sent < 3);
      rise_times[2'(edges_queued % 4)] = clock_time + jitter + insertion_ps;
      fall_times[2'(edges_queued % 4)] = clock_time + period / 2.0 + jitter + insertion_ps;
      edges_queued = edges_queued + 1;

      // I around the rising edge, Q around the falling edge
      wait_until(clock_time - period / 4.0 - SKEW_PS);
      word_position = position;
      launch(clock_time - period / 4.0 - SKEW_PS, word[23:12], word[25]);
      launch(clock_time + period / 4.0 - SKEW_PS, word[11:0], word[24]);

      sent = sent + 1;
      position = position + 1;
      last_fall = clock_time + period / 2.0;
      clock_time = clock_time + period;
    end
  end

endmodule
