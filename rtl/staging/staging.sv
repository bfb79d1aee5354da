// Dwell staging buffers

module staging
  import corridor_pkg::*;
(
    input  logic                                clk_pool,
    input  logic                                rst_pool,

    // writes from both rings
    input  logic                                stage_a_valid,
    input  stage_write_t                        stage_a,
    input  logic                                stage_b_valid,
    input  stage_write_t                        stage_b,
    output logic                                write_collision,

    // acquisition buffer of each group, address in samples
    input  logic [ACQ_GROUPS-1:0][13:0]         acq_address,
    output logic [ACQ_GROUPS-1:0][15:0]         acq_sample,

    // tracking buffer of engines 12 and 13, bank and address in samples
    input  logic [TRACK_ENGINES-1:0]            track_bank,
    input  logic [TRACK_ENGINES-1:0][11:0]      track_address,
    output logic [TRACK_ENGINES-1:0][15:0]      track_sample
);

  localparam int DESTINATIONS = ACQ_GROUPS + 2 * TRACK_ENGINES;

  logic                              a_valid;
  logic                              b_valid;
  stage_write_t                      a_write;
  stage_write_t                      b_write;
  logic [DESTINATIONS-1:0]           a_selects;
  logic [DESTINATIONS-1:0]           b_selects;
  logic [DESTINATIONS-1:0]           write_enable;
  logic [DESTINATIONS-1:0][12:0]     write_address;
  logic [DESTINATIONS-1:0][31:0]     write_data;

  // Register the writes near the buffers
  // The destinations are decoded before the register, so that every write
  // data and address bit is steered by one LUT with a registered select.
  always_ff @(posedge clk_pool) begin
    a_valid         <= stage_a_valid;
    b_valid         <= stage_b_valid;
    a_write         <= stage_a;
    b_write         <= stage_b;
    write_collision <= a_valid && b_valid && a_write.dest == b_write.dest;
    for (int d = 0; d < DESTINATIONS; d++) begin
      a_selects[d] <= stage_a_valid && stage_a.dest == 3'(d);
      b_selects[d] <= stage_b_valid && stage_b.dest == 3'(d);
    end
    if (rst_pool) begin
      a_valid         <= 1'b0;
      b_valid         <= 1'b0;
      write_collision <= 1'b0;
      a_selects       <= '0;
      b_selects       <= '0;
    end
  end

  // Steer each write to its destination, bus A first
  always_comb
    for (int d = 0; d < DESTINATIONS; d++) begin
      write_enable[d]  = a_selects[d] || b_selects[d];
      write_address[d] = a_selects[d] ? a_write.address : b_write.address;
      write_data[d]    = a_selects[d] ? a_write.data : b_write.data;
    end

  // Acquisition buffers, even and odd samples in separate RAMs. A buffer
  // is never read while it is loaded, so the RAMs skip the collision logic.
  // Each read is registered behind the RAM and again after the even/odd
  // select, so the sample leaves this unit from a flip-flop three cycles
  // after its address.
  for (genvar g = 0; g < ACQ_GROUPS; g++) begin : g_acquisition
    logic [15:0] even;
    logic [15:0] odd;
    logic [15:0] even_held;
    logic [15:0] odd_held;
    logic [1:0]  odd_selected;
    logic [15:0] sample;

    // Slice each RAM into 8192 x 2 pieces so that every piece is one
    // DP16KD and the read needs no depth multiplexer
    for (genvar bit_pair = 0; bit_pair < 8; bit_pair++) begin : g_slice
      (* no_rw_check *) logic [1:0] even_memory [8192];
      (* no_rw_check *) logic [1:0] odd_memory  [8192];

      always_ff @(posedge clk_pool)
        if (write_enable[g]) begin
          even_memory[write_address[g]] <= write_data[g][2*bit_pair +: 2];
          odd_memory[write_address[g]]  <= write_data[g][16 + 2*bit_pair +: 2];
        end

      always_ff @(posedge clk_pool) begin
        even[2*bit_pair +: 2] <= even_memory[acq_address[g][13:1]];
        odd[2*bit_pair +: 2]  <= odd_memory[acq_address[g][13:1]];
      end
    end

    always_ff @(posedge clk_pool) begin
      even_held    <= even;
      odd_held     <= odd;
      odd_selected <= {odd_selected[0], acq_address[g][0]};
      sample       <= odd_selected[1] ? odd_held : even_held;
    end

    assign acq_sample[g] = sample;
  end

  // Tracking buffers, two banks of 2,048 words each, read with the same
  // three register levels as the acquisition buffers
  for (genvar e = 0; e < TRACK_ENGINES; e++) begin : g_tracking
    logic [1:0][15:0] even;
    logic [1:0][15:0] odd;
    logic [1:0]       bank_selected;
    logic [1:0]       odd_selected;
    logic [15:0]      sample;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int D = ACQ_GROUPS + 2 * e + bank;

      (* no_rw_check *) logic [15:0] even_memory [2048];
      (* no_rw_check *) logic [15:0] odd_memory  [2048];
      logic [15:0]                   bank_even;
      logic [15:0]                   bank_odd;

      always_ff @(posedge clk_pool)
        if (write_enable[D]) begin
          even_memory[write_address[D][10:0]] <= write_data[D][15:0];
          odd_memory[write_address[D][10:0]]  <= write_data[D][31:16];
        end

      always_ff @(posedge clk_pool) begin
        bank_even <= even_memory[track_address[e][11:1]];
        bank_odd  <= odd_memory[track_address[e][11:1]];
        even[bank] <= bank_even;
        odd[bank]  <= bank_odd;
      end
    end

    always_ff @(posedge clk_pool) begin
      bank_selected <= {bank_selected[0], track_bank[e]};
      odd_selected  <= {odd_selected[0], track_address[e][0]};
      sample        <= odd_selected[1] ? odd[bank_selected[1]] : even[bank_selected[1]];
    end

    assign track_sample[e] = sample;
  end

endmodule
