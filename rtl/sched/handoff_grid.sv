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

    // one cell for the controller, read while the beats leave the read port free
    input  logic                read_start,
    input  logic [10:0]         read_cell,
    output logic                read_valid,
    output logic [36:0]         read_value
);

  localparam logic signed [17:0] LIMIT = 18'sd131071;

  // Reduce a lane sum to 18 bits as the acquisition energy does
  // Saturate from the upper bits of sum >>> 6 rather than by comparing it.
  function automatic logic signed [17:0] reduce(input logic [25:0] shifted);
    if (!shifted[25] && shifted[24:17] != '0)
      return LIMIT;
    else if (shifted[25] && (shifted[24:17] != '1 || shifted[16:0] == '0))
      return -LIMIT;
    return shifted[17:0];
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
      reduced_i       <= reduce(beat.sum_i[31:6]);
      reduced_q       <= reduce(beat.sum_q[31:6]);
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

  // Leave a read of the cell being written undefined
  // Successive beats of one search are different lanes, and the controller
  // reads a search's grid only after its last dwell has ended, with the
  // search in the cell address, so no read meets the write of its own cell.
  simple_dual_port_ram #(
      .WIDTH      (37),
      .DEPTH_LOG2 (11),
      .NO_RW_CHECK(1'b1)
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

  // Read a cell for the controller while the beats leave the read port free
  // Beats of the other searches keep arriving, so the read gives way to them.
  logic read_pending;
  logic read_port;
  logic read_issued;

  assign read_port    = read_pending && !reduced_valid;
  assign read_enable  = reduced_valid || read_port;
  assign read_address = reduced_valid ? reduced_address : read_cell;

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      read_pending <= 1'b0;
      read_issued  <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_issued <= read_port;
      if (read_start) begin
        read_pending <= 1'b1;
        read_valid   <= 1'b0;
      end else if (read_port)
        read_pending <= 1'b0;
      if (read_issued)
        read_valid <= 1'b1;
    end

  always_ff @(posedge clk_ctl)
    if (read_issued)
      read_value <= stored;

  logic unused;
  assign unused = ^{beat.track, beat.ring_status, beat.samples, beat.end_carrier_phase, beat.end_carrier_frequency,
                    beat.end_code_phase, beat.sum_i[5:0], beat.sum_q[5:0]};

endmodule
