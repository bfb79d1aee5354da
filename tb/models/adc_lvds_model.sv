// Dual 12-bit ADC, LVDS DDR outputs

`timescale 1ps / 1ps

module adc_lvds_model #(
    parameter string  NAME         = "adc",
    parameter real    PERIOD_PS    = 10000.0,
    // data to DCO skew and clock jitter, assumed in the I/O budget
    parameter integer SKEW_PS      = 300,
    parameter integer JITTER_PS    = 100,
    parameter integer SEED         = 1,
    // receiver clock tree insertion, added to the DCO edges only
    parameter integer DCO_INSERTION_PS = 0
) (
    output logic [11:0] adc_d_p,
    output logic [11:0] adc_d_n,
    output logic        adc_or_p,
    output logic        adc_or_n,
    output logic        adc_dco_p,
    output logic        adc_dco_n
);

  // Settings, changed by the testbench before start()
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
  bit     running = 1'b0;
  bit     exhausted = 1'b0;
  integer errors = 0;

  integer file = 0;
  integer random_state = SEED;
  real    skew [13];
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
  // pins change at two times per bit instead of thirteen, which is what the
  // simulator pays for. +adc_uniform_skew spreads them uniformly instead.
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

  // Open the stimulus, or fall back to the count pattern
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
    if (file == 0) begin
      pattern_count = pattern_count + 1;
      return {6'b0, 2'b00, pattern_count[11:0], ~pattern_count[11:0]};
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
  // The pairs are changed in time order from this one process. Verilator runs
  // an intra-assignment delay inside a task as a blocking wait, so a loop of
  // delayed assignments would launch the pairs one after another.
  task automatic launch(input real start, input logic [11:0] data, input logic over);
    logic [12:0] bits;
    logic [12:0] pending;
    real         earliest;
    bits = {over, data};
    pending = bits ^ {adc_or_p, adc_d_p};
    while (pending != '0) begin
      earliest = 1.0e30;
      for (int pair = 0; pair < 13; pair++)
        if (pending[pair] && skew[pair] < earliest)
          earliest = skew[pair];
      wait_until(start + earliest + SKEW_PS);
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
    open_stimulus();
    running = 1'b1;
  endtask

  // The delayed DCO edge must still come before the next data window opens
  initial
    if (DCO_INSERTION_PS + JITTER_PS / 2 >= PERIOD_PS / 4.0 - SKEW_PS) begin
      $display("%s: ERROR DCO insertion of %0d ps overlaps the data window", NAME, DCO_INSERTION_PS);
      errors = errors + 1;
    end

  // Run the DCO and the data
  // The DCO edge lies in the middle of each 5 ns bit, so the data of a
  // rising edge changes a quarter period before it.
  initial begin
    logic [31:0] word;
    real         period;
    real         jitter;
    wait (running);
    clock_time = $realtime + PERIOD_PS;
    forever begin
      word = next_word();

      // Stop for a gap record and restart at a random phase
      // A request counts from the DCO edge before insertion, as it would
      // without the insertion.
      if (word[31] || (stop_request && stop_time <= $realtime - DCO_INSERTION_PS)) begin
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

      period = period_now();
      jitter = (uniform() - 0.5) * JITTER_PS;

      // I around the rising edge
      wait_until(clock_time - period / 4.0 - SKEW_PS);
      word_position = position;
      launch(clock_time - period / 4.0 - SKEW_PS, word[23:12], word[25]);
      wait_until(clock_time + jitter + DCO_INSERTION_PS);
      adc_dco_p = 1'b1;

      // Q around the falling edge
      launch(clock_time + period / 4.0 - SKEW_PS, word[11:0], word[24]);
      wait_until(clock_time + period / 2.0 + jitter + DCO_INSERTION_PS);
      adc_dco_p = 1'b0;

      sent = sent + 1;
      position = position + 1;
      clock_time = clock_time + period;
    end
  end

endmodule
