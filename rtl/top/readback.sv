// Register reads answered outside the register file

module readback (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        external_valid,
    input  logic [15:0] external_address,
    output logic        external_done,
    output logic [31:0] external_data,
    // channelizer gains and power sums
    input  logic        gain_write,
    input  logic [5:0]  gain_slot,
    input  logic [15:0] gain_value,
    input  logic        power_valid,
    input  logic [5:0]  power_slot,
    input  logic [46:0] power_value,
    // ADC serial port
    input  logic [31:0] spi_status,
    // track registers, answered by the scheduler
    output logic        track_valid,
    output logic [15:0] track_address,
    input  logic        track_done,
    input  logic [31:0] track_data,
    // tracks in tracking, from the last whole pass over the track states
    output logic [6:0]  tracks_tracking
);

  localparam logic [2:0] STATE_TRACKING = 3'd3;

  typedef enum logic [1:0] {
    FROM_HELD,
    FROM_GAIN,
    FROM_POWER_LOW,
    FROM_POWER_HIGH
  } source_e;

  logic        waiting_track;
  logic        track_wanted;
  logic        scanning;
  logic [5:0]  scan_track;
  logic [6:0]  scan_count;
  logic        read_now;
  logic [15:0] gain_word;
  logic [46:0] power_word;
  source_e     source;
  logic [31:0] held_data;

  // Keep the gains written and the last power sums in block RAM
  // The gain port carries every gain that the requantizer takes, from the
  // host or from a calibration.
  // Both RAMs are read on every request and hold their word until the next,
  // so the answer can come straight from their output registers.
  assign read_now = !rst_ctl && !track_wanted && !waiting_track && external_valid;

  simple_dual_port_ram #(
      .WIDTH     (16),
      .DEPTH_LOG2(6),
      .RAM_STYLE ("block")
  ) gains (
      .wr_clk (clk_ctl),
      .wr_en  (gain_write),
      .wr_addr(gain_slot),
      .wr_data(gain_value),
      .rd_clk (clk_ctl),
      .rd_en  (read_now),
      .rd_addr(external_address[5:0]),
      .rd_data(gain_word)
  );

  simple_dual_port_ram #(
      .WIDTH     (47),
      .DEPTH_LOG2(6),
      .RAM_STYLE ("block")
  ) powers (
      .wr_clk (clk_ctl),
      .wr_en  (power_valid),
      .wr_addr(power_slot),
      .wr_data(power_value),
      .rd_clk (clk_ctl),
      .rd_en  (read_now),
      .rd_addr(external_address[6:1]),
      .rd_data(power_word)
  );

  // Answer in one cycle, or pass track addresses on
  // Between register reads the track states are read one after another and
  // the tracks in tracking are counted. A register read waits for at most
  // the one state read in flight.
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      external_done   <= 1'b0;
      source          <= FROM_HELD;
      track_valid     <= 1'b0;
      track_wanted    <= 1'b0;
      waiting_track   <= 1'b0;
      scanning        <= 1'b0;
      scan_track      <= '0;
      scan_count      <= '0;
      tracks_tracking <= '0;
    end else begin
      external_done <= 1'b0;
      track_valid   <= 1'b0;

      // Take a register read
      if (external_valid && !track_wanted && !waiting_track) begin
        held_data <= '0;
        source    <= FROM_HELD;
        if (external_address[15:12] == 4'h1)
          track_wanted <= 1'b1;
        else begin
          external_done <= 1'b1;
          if (external_address[15:6] == 10'h011)
            source <= FROM_GAIN;
          else if (external_address[15:7] == 9'h009)
            source <= external_address[0] ? FROM_POWER_HIGH : FROM_POWER_LOW;
          else if (external_address == 16'h0212)
            held_data <= spi_status;
        end
      end

      // Issue one track read at a time, a register read first
      if (!track_valid && !waiting_track && !scanning) begin
        track_valid <= 1'b1;
        if (track_wanted) begin
          track_address <= external_address;
          track_wanted  <= 1'b0;
          waiting_track <= 1'b1;
        end else begin
          track_address <= {4'h1, 2'b00, scan_track, 4'd8};
          scanning      <= 1'b1;
        end
      end

      // Take the answer
      if (track_done && waiting_track) begin
        waiting_track <= 1'b0;
        external_done <= 1'b1;
        held_data     <= track_data;
        source        <= FROM_HELD;
      end
      if (track_done && scanning) begin
        scanning   <= 1'b0;
        scan_track <= scan_track + 6'd1;
        if (scan_track == '1) begin
          tracks_tracking <= scan_count + 7'(track_data[2:0] == STATE_TRACKING);
          scan_count      <= '0;
        end else
          scan_count <= scan_count + 7'(track_data[2:0] == STATE_TRACKING);
      end
    end

  // Select the answer
  always_comb
    case (source)
      FROM_GAIN:       external_data = {16'd0, gain_word};
      FROM_POWER_LOW:  external_data = power_word[31:0];
      FROM_POWER_HIGH: external_data = {17'd0, power_word[46:32]};
      default:         external_data = held_data;
    endcase

endmodule
