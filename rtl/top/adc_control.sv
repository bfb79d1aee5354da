// Capture unit control from clk_ctl

module adc_control #(
    // serial frames that switch the ADC's test pattern on and off
    parameter logic [23:0] PATTERN_ON_COMMAND  = 24'h000D08,
    parameter logic [23:0] PATTERN_OFF_COMMAND = 24'h000D00
) (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    // tap writes from the registers
    input  logic        adc_tap_write,
    input  logic [3:0]  adc_tap_index,
    input  logic [6:0]  adc_tap [13],
    input  logic        pps_tap_write,
    input  logic [6:0]  pps_tap_value,
    // capture unit tap port
    output logic        tap_valid,
    input  logic        tap_ready,
    output logic [3:0]  tap_pair,
    output logic [6:0]  tap_value,
    // deskew request and results for the registers
    input  logic        deskew_request,
    output logic [31:0] deskew_status,
    output logic [31:0] deskew_pair [13],
    // capture unit deskew ports
    output logic        deskew_valid,
    input  logic        deskew_ready,
    output logic [1:0]  deskew_command,
    input  logic        result_valid,
    output logic        result_ready,
    input  logic [3:0]  result_pair,
    input  logic [6:0]  result_low,
    input  logic [6:0]  result_high,
    input  logic [6:0]  result_tap,
    input  logic        result_found,
    input  logic        capture_holding,
    // ADC serial port, shared between the host and the deskew sequence
    input  logic        host_spi_write,
    input  logic [23:0] host_spi_data,
    output logic        spi_write,
    output logic [23:0] spi_data,
    input  logic        spi_busy,
    // index load after every adc-domain reset
    input  logic        rst_adc,
    output logic        adc_in_reset,
    input  logic        capture_running,
    input  logic [47:0] index_load,
    output logic        index_valid,
    input  logic        index_ready,
    output logic [47:0] index_value
);

  localparam logic [3:0] PPS_PAIR = 4'd13;
  localparam int DATA_PAIRS = 13;
  localparam logic [1:0] COMMAND_HOLD   = 2'd1;
  localparam logic [1:0] COMMAND_SWEEP  = 2'd2;
  localparam logic [1:0] COMMAND_RESUME = 2'd3;

  logic [DATA_PAIRS-1:0] host_pending;
  logic [3:0] host_pair;
  logic       pps_pending;
  logic [6:0] pps_pending_value;
  logic       running_seen;
  logic       load_sent;
  logic [DATA_PAIRS-1:0] restore;
  logic [3:0] restore_pair;
  logic [DATA_PAIRS-1:0] written;
  logic       sweep_open;
  logic       sweep_end;

  // Taps in use and the last deskew result
  // These describe the delay lines, which keep their taps across every
  // reset, so they are loaded at configuration and never reset.
  logic [6:0]            tap_in_use [DATA_PAIRS];
  logic [6:0]            eye_low [DATA_PAIRS];
  logic [6:0]            eye_high [DATA_PAIRS];
  logic [DATA_PAIRS-1:0] eye_missing;
  logic [DATA_PAIRS-1:0] high_edge;
  logic [7:0]            trainings;
  logic                  passed;
  logic                  failed;
  logic                  deskew_wanted;

  initial begin
    for (int pair = 0; pair < DATA_PAIRS; pair++) begin
      tap_in_use[pair] = '0;
      eye_low[pair]    = '0;
      eye_high[pair]   = '0;
    end
    eye_missing   = '1;
    high_edge     = '0;
    written       = '0;
    trainings     = '0;
    passed        = 1'b0;
    failed        = 1'b0;
    deskew_wanted = 1'b1;
  end

  // Pick the lowest pair still to be restored or written
  always_comb begin
    restore_pair = '0;
    host_pair    = '0;
    for (int pair = DATA_PAIRS - 1; pair >= 0; pair--) begin
      if (restore[pair])
        restore_pair = 4'(pair);
      if (host_pending[pair])
        host_pair = 4'(pair);
    end
  end

  // Queue the tap writes, PPS first
  // The tap port and the delay lines take no adc reset, so no tap is written
  // again after one. Pairs without an eye after a deskew sweep are returned
  // to their earlier taps before the samples flow again. Host data
  // tap writes wait one bit per pair and are sent lowest pair first with the
  // register's value at that time, so writes on consecutive cycles are all
  // kept. A data tap written between the hold and the last pair result is
  // kept in written and sent with those, after the sweep, because the sweep
  // would undo it and its pair result must not replace it. written survives a
  // reset that cuts the training, so the training that follows keeps the tap
  // too. The tap port takes no ctl reset, so a word that it takes in the
  // first cycle of a reset still reaches its line and is counted here.
  always_ff @(posedge clk_ctl) begin
    if (tap_valid && tap_ready && tap_pair != PPS_PAIR && !written[tap_pair])
      tap_in_use[tap_pair] <= tap_value;

    if (rst_ctl) begin
      host_pending    <= '0;
      pps_pending     <= 1'b0;
      tap_valid       <= 1'b0;
      restore         <= '0;
    end else begin
      if (pps_tap_write) begin
        pps_pending       <= 1'b1;
        pps_pending_value <= pps_tap_value;
      end

      if (tap_valid && tap_ready) begin
        tap_valid <= 1'b0;
      end else if (!tap_valid) begin
        if (restore != '0) begin
          tap_valid              <= 1'b1;
          tap_pair               <= restore_pair;
          tap_value              <= tap_in_use[restore_pair];
          restore[restore_pair]  <= 1'b0;
        end else if (pps_pending && !pps_tap_write) begin
          tap_valid   <= 1'b1;
          tap_pair    <= PPS_PAIR;
          tap_value   <= pps_pending_value;
          pps_pending <= 1'b0;
        end else if (host_pending != '0 && !adc_tap_write && !sweep_open) begin
          tap_valid               <= 1'b1;
          tap_pair                <= host_pair;
          tap_value               <= adc_tap[host_pair];
          host_pending[host_pair] <= 1'b0;
        end
      end

      if (result_valid && !result_found && !written[result_pair])
        restore[result_pair] <= 1'b1;
      if (result_valid && result_found && !written[result_pair])
        tap_in_use[result_pair] <= result_tap;

      // Keep a host tap for after the sweep, over its pair result
      if (sweep_open && adc_tap_write) begin
        tap_in_use[adc_tap_index] <= adc_tap[adc_tap_index];
        written[adc_tap_index]    <= 1'b1;
      end else if (sweep_open && host_pending != '0) begin
        tap_in_use[host_pair]   <= adc_tap[host_pair];
        written[host_pair]      <= 1'b1;
        host_pending[host_pair] <= 1'b0;
      end
      if (adc_tap_write && !sweep_open)
        host_pending[adc_tap_index] <= 1'b1;

      // Send the written taps once every pair result is in
      if (sweep_end) begin
        for (int pair = 0; pair < DATA_PAIRS; pair++)
          if (written[pair])
            restore[pair] <= 1'b1;
        written <= '0;
      end

      // Drop the restores of a training that an adc reset cuts short
      if (adc_in_reset)
        restore <= '0;
    end
  end

  // Deskew sequence
  // The capture unit holds its samples, the ADC is put into its test
  // pattern, the capture unit sweeps the data pairs and sets their taps, and
  // the ADC is returned to normal output before the samples flow again. A
  // request waits until the capture unit runs, and a training cut short by
  // any reset starts again from the beginning.
  typedef enum logic [2:0] {
    DESKEW_IDLE,
    DESKEW_HOLD,
    DESKEW_PATTERN_ON,
    DESKEW_SWEEP,
    DESKEW_PATTERN_OFF,
    DESKEW_RESUME
  } deskew_step_e;

  deskew_step_e deskew_step;
  logic         deskew_spi_write;
  logic [23:0]  deskew_spi_data;
  logic         host_frame;
  logic [23:0]  host_frame_data;
  logic         spi_started;
  logic [3:0]   results_seen;
  logic [DATA_PAIRS-1:0] missing_now;

  assign result_ready = 1'b1;

  assign sweep_end  = deskew_step == DESKEW_SWEEP && results_seen == 4'(DATA_PAIRS);
  assign sweep_open = deskew_step == DESKEW_HOLD || deskew_step == DESKEW_PATTERN_ON
                   || (deskew_step == DESKEW_SWEEP && !sweep_end);

  logic training_end;
  logic holding_seen;

  assign training_end = deskew_step == DESKEW_RESUME && !deskew_valid && !holding_seen && !rst_ctl
                     && !adc_in_reset;

  always_ff @(posedge clk_ctl)
    if (deskew_request)
      deskew_wanted <= 1'b1;
    else if (training_end)
      deskew_wanted <= 1'b0;

  always_ff @(posedge clk_ctl)
    if (rst_ctl || adc_in_reset) begin
      deskew_step  <= DESKEW_IDLE;
      deskew_valid     <= 1'b0;
      deskew_spi_write <= 1'b0;
      spi_started      <= 1'b0;
    end else begin
      deskew_spi_write <= 1'b0;
      if (deskew_valid && deskew_ready)
        deskew_valid <= 1'b0;
      if (spi_busy)
        spi_started <= 1'b1;

      case (deskew_step)
        DESKEW_IDLE:
          if (deskew_wanted && running_seen && !tap_valid) begin
            deskew_valid   <= 1'b1;
            deskew_command <= COMMAND_HOLD;
            deskew_step    <= DESKEW_HOLD;
          end

        // Send the pattern command once the hold has left and the port is free
        DESKEW_HOLD:
          if (!deskew_valid && !spi_busy && !host_frame && !spi_write) begin
            deskew_spi_write <= 1'b1;
            deskew_spi_data  <= PATTERN_ON_COMMAND;
            spi_started      <= 1'b0;
            deskew_step      <= DESKEW_PATTERN_ON;
          end

        DESKEW_PATTERN_ON:
          if (spi_started && !spi_busy) begin
            deskew_valid   <= 1'b1;
            deskew_command <= COMMAND_SWEEP;
            results_seen   <= '0;
            missing_now    <= '0;
            deskew_step    <= DESKEW_SWEEP;
          end

        // Collect one result per data pair
        DESKEW_SWEEP: begin
          if (result_valid) begin
            results_seen <= results_seen + 1'b1;
            missing_now[result_pair] <= !result_found;
          end
          if (results_seen == 4'(DATA_PAIRS)) begin
            deskew_spi_write <= 1'b1;
            deskew_spi_data  <= PATTERN_OFF_COMMAND;
            spi_started      <= 1'b0;
            deskew_step      <= DESKEW_PATTERN_OFF;
          end
        end

        // Resume once the ADC is back and every restored tap has left
        DESKEW_PATTERN_OFF:
          if (spi_started && !spi_busy && restore == '0 && !tap_valid) begin
            deskew_valid   <= 1'b1;
            deskew_command <= COMMAND_RESUME;
            deskew_step    <= DESKEW_RESUME;
          end

        // End once the samples flow again
        DESKEW_RESUME:
          if (training_end)
            deskew_step <= DESKEW_IDLE;

        default:
          deskew_step <= DESKEW_IDLE;
      endcase
    end

  // Keep each pair's eye and the outcome of the last whole training
  always_ff @(posedge clk_ctl)
    if (!rst_ctl && !adc_in_reset) begin
      if (deskew_step == DESKEW_SWEEP && result_valid) begin
        eye_low[result_pair]   <= result_low;
        eye_high[result_pair]  <= result_high;
        high_edge[result_pair] <= result_found && result_high != 7'd127;
      end
      if (training_end) begin
        eye_missing <= missing_now;
        passed      <= missing_now == '0;
        failed      <= missing_now != '0;
        trainings   <= trainings + 1'b1;
      end
    end

  assign deskew_status = {3'd0, eye_missing & {DATA_PAIRS{failed}}, trainings, 5'd0, failed, passed,
                          deskew_wanted};

  for (genvar pair = 0; pair < DATA_PAIRS; pair++) begin : pair_word
    assign deskew_pair[pair] = {5'd0, eye_missing[pair], high_edge[pair], eye_low[pair] != 7'd0,
                                1'b0, tap_in_use[pair], 1'b0, eye_high[pair], 1'b0, eye_low[pair]};
  end

  // Share the serial port
  // Host frames are dropped while the deskew sequence owns the port, as
  // adc_spi drops them while a frame is being sent.
  always_ff @(posedge clk_ctl) begin
    host_frame      <= host_spi_write && deskew_step == DESKEW_IDLE && !rst_ctl;
    host_frame_data <= host_spi_data;
  end

  assign spi_write = deskew_spi_write || host_frame;
  assign spi_data  = deskew_spi_write ? deskew_spi_data : host_frame_data;

  sync_bit adc_reset_sync (
      .clk(clk_ctl),
      .d  (rst_adc),
      .q  (adc_in_reset)
  );

  sync_bit holding_sync (
      .clk(clk_ctl),
      .d  (capture_holding),
      .q  (holding_seen)
  );

  sync_bit running_sync (
      .clk(clk_ctl),
      .d  (capture_running),
      .q  (running_seen)
  );

  // Load the index once per adc-domain reset
  // A ctl reset alone must not reload a running capture unit, so a load is
  // sent only while the capture unit reports that it is waiting for one.
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      index_valid <= 1'b0;
      load_sent   <= 1'b0;
    end else begin
      if (index_valid && index_ready) begin
        index_valid <= 1'b0;
        load_sent   <= 1'b1;
      end else if (!index_valid && !load_sent && !adc_in_reset && !running_seen) begin
        index_valid <= 1'b1;
        index_value <= index_load;
      end
      if (adc_in_reset || running_seen)
        load_sent <= 1'b0;
    end

endmodule
