// Loop processor random traffic

`timescale 1ns / 1ps

module random_loop;
  import corridor_pkg::*;
  import loop_pkg::*;

  logic clk_ctl = 1'b0;
  logic rst_ctl = 1'b1;

  always #8 clk_ctl = ~clk_ctl;

  logic            result_valid = 1'b0;
  logic            result_ready;
  track_beat_t     result_beat = '0;
  logic            context_request_valid;
  logic            context_request_ready = 1'b0;
  logic [5:0]      context_request_track;
  logic            context_valid = 1'b0;
  loop_context_t   context_data = '0;
  logic            writeback_valid;
  logic            writeback_ready = 1'b0;
  loop_writeback_t writeback;
  logic            measurement_valid;
  logic            measurement_ready = 1'b0;
  logic [31:0]     measurement_data;
  logic            measurement_last;
  logic            telemetry_valid;
  logic            telemetry_ready = 1'b0;
  logic [31:0]     telemetry_data;
  logic            telemetry_last;
  loop_config_t    loop_config = '0;
  time_anchor_t    time_anchor = '0;
  logic [15:0]     largest_update;
  logic [6:0]      queue_level;

  loop_processor dut (
      .clk_ctl,
      .rst_ctl,
      .result_valid,
      .result_ready,
      .result_beat,
      .context_request_valid,
      .context_request_ready,
      .context_request_track,
      .context_valid,
      .context_data,
      .writeback_valid,
      .writeback_ready,
      .writeback,
      .measurement_valid,
      .measurement_ready,
      .measurement_data,
      .measurement_last,
      .telemetry_valid,
      .telemetry_ready,
      .telemetry_data,
      .telemetry_last,
      .loop_config,
      .time_anchor,
      .largest_update,
      .queue_level
  );

  longint cycle = 0;
  longint cycles = 2_000_000;
  int     seed = 1;
  longint results = 0;
  longint writebacks = 0;
  longint measurement_words = 0;
  longint telemetry_words = 0;
  longint resets = 0;
  longint contexts = 0;

  always @(posedge clk_ctl)
    cycle <= cycle + 1;

  // Lane sums: mostly within the engine's range, now and then any 32-bit value
  function automatic logic [31:0] lane_sum();
    case ($urandom_range(0, 7))
      0:       return $urandom;
      1:       return 32'($signed($urandom_range(0, 2 ** 24)) - 2 ** 23);
      default: return 32'($signed($urandom_range(0, 2 ** 18)) - 2 ** 17);
    endcase
  endfunction

  function automatic loop_config_t random_config();
    loop_config_t settings;
    settings.k_phase             = 6'($urandom_range(8, 14));
    settings.k_freq              = 6'($urandom_range(8, 14));
    settings.k_fll               = 6'($urandom_range(12, 18));
    settings.k_code              = 6'($urandom_range(0, 4));
    settings.aid                 = $urandom_range(0, 3) == 0 ? $urandom : 32'd1997000;
    settings.lock_threshold      = $urandom_range(0, 3) == 0 ? $urandom : 32'd751619277;
    settings.cn0_threshold       = $urandom_range(0, 3) == 0 ? 16'($urandom) : 16'd7680;
    settings.measurement_rate    = 15'($urandom_range(0, 3) == 0 ? $urandom_range(0, 40) : 1);
    settings.measurements_enable = $urandom_range(0, 5) != 0;
    settings.telemetry_enable    = $urandom_range(0, 5) != 0;
    if ($urandom_range(0, 15) == 0)
      settings = loop_config_t'({$urandom, $urandom, $urandom, $urandom});
    return settings;
  endfunction

  function automatic loop_context_t random_context(input logic [5:0] track);
    loop_context_t lent;
    lent.dwell             = $urandom_range(0, 3) == 0 ? $urandom : $urandom_range(0, 5000);
    lent.slot              = 6'($urandom);
    lent.code              = 6'($urandom);
    lent.frame             = {10'($urandom), $urandom};
    lent.start             = $urandom_range(0, 7) == 0;
    lent.carrier_rate      = $urandom_range(0, 1) ? 32'($signed($urandom_range(0, 4000)) - 2000) : $urandom;
    lent.predict_frequency = $urandom;
    lent.predict_code_rate = $urandom_range(0, 1) ? 32'd2812000988 + 32'($urandom_range(0, 20000)) : $urandom;
    if (track == 6'd63)
      lent = loop_context_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    return lent;
  endfunction

  // Tracks 0 to 3 carry a signal, so that their loops lock, find bit sync and send telemetry
  // Each data bit spans two dwells, and the dwell counts at the sender and at
  // the context lender stay equal because results are lent in order.
  localparam int SIGNAL_TRACKS = 4;
  localparam int BIT_TABLE     = 1024;

  bit     data_bit [SIGNAL_TRACKS][BIT_TABLE];
  longint sent_dwell [SIGNAL_TRACKS];
  longint lent_dwell [SIGNAL_TRACKS];

  initial
    for (int k = 0; k < SIGNAL_TRACKS; k++) begin
      sent_dwell[k] = 0;
      lent_dwell[k] = 0;
    end

  function automatic logic [31:0] noise(input int size);
    return 32'($signed($urandom_range(0, 2 * size)) - size);
  endfunction

  function automatic void signal_lanes(input int track, input logic [3:0] lane, output logic [31:0] sum_i,
                                       output logic [31:0] sum_q);
    int amplitude;
    amplitude = data_bit[track][(sent_dwell[track] / 2) % BIT_TABLE] ? 1 << 20 : -(1 << 20);
    case (lane)
      4'd8:        sum_i = 32'(amplitude) + noise(1 << 13);
      4'd7, 4'd9:  sum_i = 32'(amplitude / 2) + noise(1 << 13);
      default:     sum_i = noise(1 << 13);
    endcase
    sum_q = noise(1 << 13);
  endfunction

  // Reset now and then, in the middle of traffic
  longint next_reset;
  int     reset_left = 0;

  always @(posedge clk_ctl)
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        rst_ctl    <= 1'b0;
        next_reset <= cycle + $urandom_range(100_000, 1_500_000);
      end
    end else if (cycle >= next_reset) begin
      rst_ctl    <= 1'b1;
      reset_left <= $urandom_range(1, 40);
      resets     <= resets + 1;
    end

  // Beats of one result at a time, the lane list of a tracking or a search dwell
  int          lane_count = 0;
  int          position = 0;
  logic [3:0]  lanes [16];
  track_beat_t beat;
  int          pause = 0;

  bit signal = 1'b0;

  always @(posedge clk_ctl)
    if (rst_ctl) begin
      result_valid <= 1'b0;
      lane_count   = 0;
      for (int k = 0; k < SIGNAL_TRACKS; k++)
        sent_dwell[k] = lent_dwell[k];
    end else begin
      if (result_valid && result_ready) begin
        position = position + 1;
        if (position == lane_count) begin
          lane_count = 0;
          results    <= results + 1;
          if (signal)
            sent_dwell[beat.track] = sent_dwell[beat.track] + 1;
          if ($urandom_range(0, 40) == 0)
            pause = $urandom_range(100, 3000);
        end
      end
      if (pause > 0)
        pause = pause - 1;
      if (lane_count == 0 && pause == 0 && $urandom_range(0, 3) == 0) begin
        signal                     = $urandom_range(0, 1);
        beat.track                 = signal ? 6'($urandom_range(0, SIGNAL_TRACKS - 1))
                                            : 6'($urandom_range(SIGNAL_TRACKS, 63));
        beat.generation            = signal ? 4'd1 : 4'($urandom);
        beat.status                = job_status_e'($urandom_range(0, 9) < 8 || signal ? 0 : $urandom_range(1, 2));
        beat.ring_status           = ring_status_e'($urandom_range(0, 7) == 0 && !signal ? $urandom_range(1, 3) : 0);
        beat.samples               = 13'($urandom_range(0, 3) == 0 ? $urandom : 5115);
        beat.end_carrier_phase     = $urandom;
        beat.end_carrier_frequency = {16'($urandom), $urandom};
        beat.end_code_phase        = $urandom;
        if ($urandom_range(0, 5) == 0 && !signal) begin
          lane_count = 16;
          for (int k = 0; k < 16; k++)
            lanes[k] = 4'(k);
        end else begin
          lane_count = 5;
          lanes[0:4] = '{4'd0, 4'd7, 4'd8, 4'd9, 4'd15};
        end
        position = 0;
      end

      // Hold the beat while it is offered, change it only once taken
      if (lane_count != 0 && !(result_valid && !result_ready)) begin
        if ($urandom_range(0, 3) == 0)
          result_valid <= 1'b0;
        else begin
          beat.lane  = lanes[position];
          beat.last  = position == lane_count - 1;
          beat.sum_i = lane_sum();
          beat.sum_q = lane_sum();
          if (signal)
            signal_lanes(int'(beat.track), beat.lane, beat.sum_i, beat.sum_q);
          result_valid <= 1'b1;
          result_beat  <= beat;
        end
      end else if (lane_count == 0)
        result_valid <= 1'b0;
    end

  // Lend a context a few cycles after each request
  int          lend_wait [$];
  logic [5:0]  lend_track [$];

  always @(posedge clk_ctl) begin
    context_request_ready <= !rst_ctl && $urandom_range(0, 2) != 0;
    context_valid         <= 1'b0;
    if (rst_ctl) begin
      lend_wait.delete();
      lend_track.delete();
    end else begin
      if (context_request_valid && context_request_ready) begin
        lend_wait.push_back($urandom_range(1, 6));
        lend_track.push_back(context_request_track);
      end
      if (lend_wait.size() != 0) begin
        if (lend_wait[0] > 1)
          lend_wait[0] = lend_wait[0] - 1;
        else begin
          context_valid <= 1'b1;
          context_data  <= random_context(lend_track[0]);
          if (lend_track[0] < SIGNAL_TRACKS) begin
            context_data.dwell             <= 32'(lent_dwell[lend_track[0]]);
            context_data.start             <= 1'b0;
            context_data.slot              <= lend_track[0];
            context_data.code              <= lend_track[0];
            context_data.carrier_rate      <= '0;
            context_data.predict_frequency <= '0;
            context_data.predict_code_rate <= 32'd2812000988;
            lent_dwell[lend_track[0]] = lent_dwell[lend_track[0]] + 1;
          end
          if ($urandom_range(0, 499) == 0)
            loop_config <= random_config();
          if ($urandom_range(0, 3) == 0)
            time_anchor <= time_anchor_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
          contexts <= contexts + 1;
          void'(lend_wait.pop_front());
          void'(lend_track.pop_front());
        end
      end
    end
  end

  // Sinks, with stalls of up to 60 cycles now and then
  // Longer stalls hold an update past its 1,000-cycle limit, which the loop
  // processor reports as an error.
  int measurement_stall = 0;
  int telemetry_stall = 0;

  always @(posedge clk_ctl) begin
    writeback_ready <= $urandom_range(0, 3) != 0;
    if (measurement_stall > 0)
      measurement_stall <= measurement_stall - 1;
    else if ($urandom_range(0, 2_000) == 0)
      measurement_stall <= $urandom_range(10, 60);
    if (telemetry_stall > 0)
      telemetry_stall <= telemetry_stall - 1;
    else if ($urandom_range(0, 2_000) == 0)
      telemetry_stall <= $urandom_range(10, 60);
    measurement_ready <= measurement_stall == 0 && $urandom_range(0, 4) != 0;
    telemetry_ready   <= telemetry_stall == 0 && $urandom_range(0, 4) != 0;
    if (!rst_ctl && writeback_valid && writeback_ready)
      writebacks <= writebacks + 1;
    if (!rst_ctl && measurement_valid && measurement_ready)
      measurement_words <= measurement_words + 1;
    if (!rst_ctl && telemetry_valid && telemetry_ready)
      telemetry_words <= telemetry_words + 1;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < SIGNAL_TRACKS; k++)
      for (int n = 0; n < BIT_TABLE; n++)
        data_bit[k][n] = 1'($urandom);
    loop_config = random_config();
    next_reset  = $urandom_range(50_000, 400_000);
    $display("random loop: seed %0d, %0d cycles", seed, cycles);
    repeat (8) @(posedge clk_ctl);
    rst_ctl <= 1'b0;
    while (cycle < cycles) begin
      repeat (cycles - cycle < 1_000_000 ? int'(cycles - cycle) : 1_000_000) @(posedge clk_ctl);
      $display("random loop: %0d cycles, %0d results, %0d contexts, %0d write-backs, %0d measurement and %0d telemetry words, %0d resets",
               cycle, results, contexts, writebacks, measurement_words, telemetry_words, resets);
    end
    $display("random loop: done, seed %0d, %0d cycles, %0d results, %0d write-backs, %0d measurement words, %0d telemetry words, %0d resets",
             seed, cycle, results, writebacks, measurement_words, telemetry_words, resets);
    $finish;
  end

endmodule
