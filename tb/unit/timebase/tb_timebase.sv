// Time base testbench

`timescale 1ns / 1ps

module tb_timebase
  import corridor_pkg::*;
  import loop_pkg::*;
(
    input  logic        clk_pool,
    input  logic        clk_ctl,
    input  logic        ref_10m,
    input  logic        adc_divided,
    output int          reference_half_fs,
    output int          reference_run,
    output int          divided_half_fs,
    output int          divided_run,
    output int          divided_stop_ps,
    output int          divided_stops
);

  logic         rst_ctl = 1'b1;
  logic         rst_pool = 1'b1;
  logic         rst_unlocked = 1'b1;
  logic         rst_adc = 1'b1;
  logic         adc_reset = 1'b1;

  logic         anchor_valid = 1'b0;
  logic         anchor_ready;
  logic [47:0]  anchor_index = '0;
  logic         anchor_rising = 1'b0;
  logic         anchor_falling = 1'b0;
  logic [6:0]   anchor_tap = '0;
  logic         anchor_tap_steady = 1'b1;
  logic [6:0]   pps_tap = '0;
  logic         pps_tap_write = 1'b0;
  logic [31:0]  second_set = '0;
  logic         second_set_write = 1'b0;
  logic         adc_reset_request = 1'b0;

  logic         adc_hold;
  logic [47:0]  index_load;
  logic         valid_from_valid;
  logic [41:0]  valid_from_frame;
  logic         second_valid;
  logic [25:0]  second_offset;
  logic [31:0]  second_cycles;
  time_anchor_t time_anchor;
  logic [31:0]  time_seconds;
  logic [31:0]  time_ticks;
  logic         adc_clock_present;
  logic         reference_present;
  logic         pps_present;
  logic [15:0]  pps_phase;
  logic [31:0]  oscillator_trim;
  logic [31:0]  gap_count;
  logic         pool_phase;
  logic         pps_out;

  timebase dut (
      .clk_ctl          (clk_ctl),
      .rst_ctl          (rst_ctl),
      .rst_unlocked     (rst_unlocked),
      .ref_10m          (ref_10m),
      .adc_divided      (adc_divided),
      .rst_adc          (rst_adc),
      .anchor_valid     (anchor_valid),
      .anchor_ready     (anchor_ready),
      .anchor_index     (anchor_index),
      .anchor_rising    (anchor_rising),
      .anchor_falling   (anchor_falling),
      .anchor_tap       (anchor_tap),
      .anchor_tap_steady(anchor_tap_steady),
      .pps_tap          (pps_tap),
      .pps_tap_write    (pps_tap_write),
      .second_set       (second_set),
      .second_set_write (second_set_write),
      .adc_reset_request(adc_reset_request),
      .adc_hold         (adc_hold),
      .index_load       (index_load),
      .valid_from_valid (valid_from_valid),
      .valid_from_frame (valid_from_frame),
      .second_valid     (second_valid),
      .second_offset    (second_offset),
      .second_cycles    (second_cycles),
      .time_anchor      (time_anchor),
      .time_seconds     (time_seconds),
      .time_ticks       (time_ticks),
      .adc_clock_present(adc_clock_present),
      .reference_present(reference_present),
      .pps_present      (pps_present),
      .pps_phase        (pps_phase),
      .oscillator_trim  (oscillator_trim),
      .gap_count        (gap_count)
  );

  pps_output pulse (
      .clk_ctl      (clk_ctl),
      .rst_ctl      (rst_ctl),
      .second_valid (second_valid),
      .second_offset(second_offset),
      .second_cycles(second_cycles),
      .clk_pool     (clk_pool),
      .rst_pool     (rst_pool),
      .pool_phase   (pool_phase),
      .pps_out      (pps_out)
  );

  pool_phase phase_of_pool (
      .clk_pool(clk_pool),
      .clk_ctl (clk_ctl),
      .phase   (pool_phase)
  );

  // Hand the 10 MHz and divided ADC clock settings to the clock driver
  int      reference_half = 0;
  int      reference_runs = 0;
  int      divided_half = 0;
  int      divided_runs = 0;
  int      divided_stop = 0;
  int      divided_stop_count = 0;

  always_comb begin
    reference_half_fs = reference_half;
    reference_run     = reference_runs;
    divided_half_fs   = divided_half;
    divided_run       = divided_runs;
    divided_stop_ps   = divided_stop;
    divided_stops     = divided_stop_count;
  end

  // Play the event file, one clk_ctl cycle at a time
  int      events;
  longint  cycle = 0;
  longint  next_cycle;
  string   command;
  longint  argument[4];
  int      fields;
  logic    finished = 1'b0;
  int      played = 0;

  task automatic read_event();
    string line;
    next_cycle = -1;
    while (!$feof(events)) begin
      line = "";
      void'($fgets(line, events));
      if (line.len() == 0 || line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%d %s %d %d %d %d", next_cycle, command, argument[0], argument[1], argument[2],
                       argument[3]);
      // Every event line carries four arguments, unused ones zero
      if (fields != 6) begin
        $display("timebase tb: FAIL event line '%s' does not hold six fields", line);
        $finish;
      end
      return;
    end
  endtask

  // Hold the adc domain in reset through every hold, as the top level does
  always @(posedge clk_ctl)
    rst_adc <= adc_reset || adc_hold;

  // Hold an anchor until the time base takes it, as the handshake does
  always @(posedge clk_ctl)
    if (anchor_valid && anchor_ready)
      anchor_valid <= 1'b0;

  always @(posedge clk_ctl) begin
    cycle <= cycle + 1;
    pps_tap_write     <= 1'b0;
    second_set_write  <= 1'b0;
    adc_reset_request <= 1'b0;
    while (next_cycle == cycle && !finished) begin
      played++;
      case (command)
        "rst_ctl": begin
          rst_ctl <= argument[0] != 0;
          // The register file clears pps_tap in the same reset
          if (argument[0] != 0)
            pps_tap <= '0;
        end
        "rst_pool":     rst_pool <= argument[0] != 0;
        "rst_adc":      adc_reset <= argument[0] != 0;
        "rst_unlocked": rst_unlocked <= argument[0] != 0;
        "tap": begin
          pps_tap       <= 7'(argument[0]);
          pps_tap_write <= 1'b1;
        end
        "second": begin
          second_set       <= 32'(argument[0]);
          second_set_write <= 1'b1;
        end
        "request": adc_reset_request <= 1'b1;
        "pps": begin
          if (anchor_valid)
            $display("timebase tb: FAIL anchor at cycle %0d while the one before is still held", cycle);
          anchor_valid   <= 1'b1;
          anchor_index   <= 48'(argument[0]);
          anchor_rising  <= argument[1][0];
          anchor_falling <= argument[2][0];
          anchor_tap     <= 7'(argument[3]);
          anchor_tap_steady <= !argument[3][7];
        end
        "ref": begin
          reference_half <= int'(argument[0]);
          reference_runs <= reference_runs + 1;
        end
        "adc": begin
          divided_half <= int'(argument[0]);
          divided_runs <= divided_runs + 1;
        end
        "adc_stop": begin
          divided_stop       <= int'(argument[0]);
          divided_stop_count <= divided_stop_count + 1;
        end
        "probe": begin
          $display("%0d probe %0d %0d", cycle, time_seconds, time_ticks);
        end
        "convert": begin
          sample_time_t stamp;
          stamp = sample_time(48'(argument[0]), time_anchor.index, time_anchor.second,
                              time_anchor.previous_index, time_anchor.previous_second);
          $display("%0d convert %0d %0d %0d", cycle, argument[0], stamp.second, stamp.ticks);
        end
        "end": begin
          $display("%0d end %0d events", cycle, played);
          finished = 1'b1;
          $finish;
        end
        default: begin
          $display("timebase tb: FAIL unknown event '%s' at cycle %0d", command, cycle);
          $finish;
        end
      endcase
      read_event();
    end
  end

  // Log every change of the outputs, each with its clk_ctl cycle
  time_anchor_t anchor_before;
  logic [31:0]  seconds_before;
  logic [4:0]   present_before;
  logic [47:0]  load_before;
  logic [31:0]  gaps_before;
  logic [31:0]  trim_before;
  logic [15:0]  phase_before;
  logic         started = 1'b0;

  always @(posedge clk_ctl) begin
    if (!started || time_anchor !== anchor_before)
      $display("%0d anchor %0d %0d %0d %0d %0d", cycle, time_anchor.index, time_anchor.second,
               time_anchor.previous_index, time_anchor.previous_second, time_anchor.flags);
    if (!started || time_seconds !== seconds_before)
      $display("%0d seconds %0d", cycle, time_seconds);
    if (!started || {adc_hold, adc_clock_present, reference_present, pps_present, anchor_ready} !== present_before)
      $display("%0d present %0d %0d %0d %0d %0d", cycle, adc_hold, adc_clock_present, reference_present,
               pps_present, anchor_ready);
    if (!started || index_load !== load_before)
      $display("%0d index_load %0d", cycle, index_load);
    if (!started || gap_count !== gaps_before)
      $display("%0d gaps %0d", cycle, gap_count);
    if (!started || oscillator_trim !== trim_before)
      $display("%0d trim %0d", cycle, oscillator_trim);
    if (!started || pps_phase !== phase_before)
      $display("%0d pps_phase %0d", cycle, pps_phase);
    if (valid_from_valid)
      $display("%0d valid_from %0d", cycle, valid_from_frame);
    if (second_valid)
      $display("%0d second_start %0d %0d", cycle, second_offset, second_cycles);
    started        <= 1'b1;
    anchor_before  <= time_anchor;
    seconds_before <= time_seconds;
    present_before <= {adc_hold, adc_clock_present, reference_present, pps_present, anchor_ready};
    load_before    <= index_load;
    gaps_before    <= gap_count;
    trim_before    <= oscillator_trim;
    phase_before   <= pps_phase;
  end

  // Log the PPS output edges in pool cycles
  longint pool_cycle = 0;
  logic   pps_before = 1'b0;

  always @(posedge clk_pool) begin
    pool_cycle <= pool_cycle + 1;
    pps_before <= pps_out;
    if (pps_out !== pps_before)
      $display("%0d pps_out %0d %0d", cycle, pps_out, pool_cycle);
  end

  initial begin
    string path;
    if (!$value$plusargs("events=%s", path)) begin
      $display("timebase tb: FAIL no +events= file given");
      $finish;
    end
    events = $fopen(path, "r");
    if (events == 0) begin
      $display("timebase tb: FAIL cannot open %s", path);
      $finish;
    end
    $display("timebase tb: events from %s", path);
    read_event();
  end

endmodule
