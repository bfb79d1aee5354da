// Hand-off energy grid

module handoff_grid
  import corridor_pkg::*;
#(
    parameter int SEARCHES = 4
) (
    input  logic                clk_ctl,
    input  logic                rst_ctl,

    // beats of the dwells in flight, already claimed for a search
    input  logic                beat_valid,
    input  logic [1:0]          beat_search,
    input  track_beat_t         beat,
    input  logic [3:0]          generation [SEARCHES],
    input  logic [4:0]          bin [SEARCHES],
    input  logic                first_period [SEARCHES],

    // dwell outcome per search, once its energies are written
    output logic [SEARCHES-1:0] dwell_end,
    output logic [SEARCHES-1:0] dwell_ok,

    // scan of one search, bins 0 to bins - 1 in bin-then-lane order
    input  logic                scan_start,
    input  logic [1:0]          scan_search,
    input  logic [4:0]          scan_bins,
    output logic                scan_done,
    output logic [36:0]         best_energy,
    output logic [4:0]          best_bin,
    output logic [3:0]          best_lane,
    output logic [45:0]         energy_sum
);

  localparam logic signed [17:0] LIMIT = 18'sd131071;

  // Reduce a lane sum to 18 bits as the acquisition energy does
  function automatic logic signed [17:0] reduce(input logic [31:0] sum);
    logic signed [25:0] shifted;
    shifted = 26'($signed(sum) >>> 6);
    if (shifted > 26'(LIMIT))
      return LIMIT;
    else if (shifted < -26'(LIMIT))
      return -LIMIT;
    return 18'(shifted);
  endfunction

  // Stage 1, reduced sums
  logic                    reduced_valid;
  logic                    reduced_last;
  logic                    reduced_ok;
  logic [1:0]              reduced_search;
  logic [10:0]             reduced_address;
  logic                    reduced_first;
  logic signed [17:0]      reduced_i;
  logic signed [17:0]      reduced_q;
  logic                    counted;
  logic [4:0]              beat_count [SEARCHES];

  assign counted = beat_valid && beat.generation == generation[beat_search];

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reduced_valid <= 1'b0;
      reduced_last  <= 1'b0;
      for (int s = 0; s < SEARCHES; s++)
        beat_count[s] <= '0;
    end else begin
      reduced_valid <= counted && beat.status == JOB_DONE;
      reduced_last  <= counted && beat.last;
      if (counted)
        beat_count[beat_search] <= beat.last ? 5'd0 : beat_count[beat_search] + 5'd1;
      reduced_ok      <= beat.status == JOB_DONE && beat.lane == 4'd15 && beat_count[beat_search] == 5'd15;
      reduced_search  <= beat_search;
      reduced_address <= {beat_search, bin[beat_search], beat.lane};
      reduced_first   <= first_period[beat_search];
      reduced_i       <= reduce(beat.sum_i);
      reduced_q       <= reduce(beat.sum_q);
    end

  // Stage 2, squares and the old cell
  logic        square_valid;
  logic        square_last;
  logic        square_ok;
  logic [1:0]  square_search;
  logic [10:0] square_address;
  logic        square_first;
  logic [35:0] square_i;
  logic [35:0] square_q;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      square_valid <= 1'b0;
      square_last  <= 1'b0;
    end else begin
      square_valid   <= reduced_valid;
      square_last    <= reduced_last;
      square_ok      <= reduced_ok;
      square_search  <= reduced_search;
      square_address <= reduced_address;
      square_first   <= reduced_first;
      square_i       <= 36'(reduced_i * reduced_i);
      square_q       <= 36'(reduced_q * reduced_q);
    end

  // Stage 3, write the cell
  logic        write_enable;
  logic [36:0] write_data;
  logic [36:0] stored;
  logic        read_enable;
  logic [10:0] read_address;
  logic [36:0] energy;

  assign energy       = 37'(square_i) + 37'(square_q);
  assign write_enable = square_valid;
  assign write_data   = square_first ? energy : stored + energy;

  simple_dual_port_ram #(
      .WIDTH     (37),
      .DEPTH_LOG2(11)
  ) grid_ram (
      .wr_clk (clk_ctl),
      .wr_en  (write_enable),
      .wr_addr(square_address),
      .wr_data(write_data),
      .rd_clk (clk_ctl),
      .rd_en  (read_enable),
      .rd_addr(read_address),
      .rd_data(stored)
  );

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      dwell_end <= '0;
      dwell_ok  <= '0;
    end else begin
      dwell_end <= '0;
      dwell_ok  <= '0;
      if (square_last) begin
        dwell_end[square_search] <= 1'b1;
        dwell_ok[square_search]  <= square_ok;
      end
    end

  // Scan one search while the beats leave the read port free
  // Beats of the other searches keep arriving, so the scan gives way to them.
  logic        scanning;
  logic        scan_read;
  logic        scan_valid;
  logic        scan_last;
  logic        scan_tail;
  logic [8:0]  scan_address;
  logic [8:0]  scan_end;
  logic [8:0]  scan_cell;
  logic [1:0]  scanned;

  assign scan_end     = {scan_bins, 4'd0} - 9'd1;
  assign scan_read    = scanning && !reduced_valid;
  assign read_enable  = reduced_valid || scan_read;
  assign read_address = reduced_valid ? reduced_address : {scanned, scan_address};

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      scanning   <= 1'b0;
      scan_valid <= 1'b0;
      scan_last  <= 1'b0;
      scan_tail  <= 1'b0;
      scan_done  <= 1'b0;
    end else begin
      scan_done  <= scan_tail;
      scan_tail  <= scan_last;
      scan_valid <= scan_read;
      scan_last  <= scan_read && scan_address == scan_end;
      scan_cell  <= scan_address;
      if (scan_start) begin
        scanning     <= 1'b1;
        scanned      <= scan_search;
        scan_address <= '0;
      end else if (scan_read) begin
        scan_address <= scan_address + 9'd1;
        if (scan_address == scan_end)
          scanning <= 1'b0;
      end
    end

  // Keep the first largest cell and the sum of all
  logic        best_found;

  always_ff @(posedge clk_ctl)
    if (scan_start) begin
      best_found  <= 1'b0;
      best_energy <= '0;
      best_bin    <= '0;
      best_lane   <= '0;
      energy_sum  <= '0;
    end else if (scan_valid) begin
      energy_sum <= energy_sum + 46'(stored);
      if (!best_found || stored > best_energy) begin
        best_found  <= 1'b1;
        best_energy <= stored;
        best_bin    <= scan_cell[8:4];
        best_lane   <= scan_cell[3:0];
      end
    end

  logic unused;
  assign unused = ^{beat.track, beat.ring_status, beat.samples, beat.end_carrier_phase, beat.end_carrier_frequency,
                    beat.end_code_phase};

endmodule
