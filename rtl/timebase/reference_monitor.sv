// 10 MHz reference monitor

module reference_monitor #(
    parameter int GATE_CYCLES    = 62_500,
    parameter int GATE_EDGES     = 10_000,
    parameter int EDGE_TOLERANCE = 100,
    parameter int SECOND_EDGES   = 10_000_000
) (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        ref_10m,
    output logic        present,
    output logic        trim_valid,
    output logic [31:0] oscillator_trim,
    output logic [23:0] trim_groups,
    output logic [2:0]  trim_phase
);

  localparam logic [31:0] NOMINAL_TRIM = 32'd62_500_000;

  logic        reference;
  logic        reference_before;
  logic        edge_seen;
  logic [16:0] gate_count;
  logic [15:0] gate_edges;
  logic [23:0] second_edges;
  logic [31:0] second_cycles;
  logic [23:0] cycle_groups;
  logic [2:0]  cycle_phase;
  logic        second_clean;
  logic        second_end;

  sync_bit reference_sync (
      .clk(clk_ctl),
      .d  (ref_10m),
      .q  (reference)
  );

  assign edge_seen  = reference && !reference_before;
  assign second_end = edge_seen && second_edges == 24'(SECOND_EDGES - 1);

  // Count edges over a 1 ms gate
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      reference_before <= 1'b0;
      gate_count       <= '0;
      gate_edges       <= '0;
      present          <= 1'b0;
    end else begin
      reference_before <= reference;
      if (gate_count == 17'(GATE_CYCLES - 1)) begin
        gate_count <= '0;
        gate_edges <= 16'(edge_seen);
        present    <= gate_edges >= 16'(GATE_EDGES - EDGE_TOLERANCE)
                   && gate_edges <= 16'(GATE_EDGES + EDGE_TOLERANCE);
      end else begin
        gate_count <= gate_count + 1'b1;
        gate_edges <= gate_edges + 16'(edge_seen);
      end
    end

  // Measure clk_ctl cycles per reference second
  // A second in which any gate failed is thrown away, so a trim is never taken
  // across a dropout of the reference. The cycle count is not reset, because
  // the first second after a reset is never clean and the count restarts at
  // its end.
  always_ff @(posedge clk_ctl)
    if (second_end)
      second_cycles <= 32'd1;
    else
      second_cycles <= second_cycles + 1'b1;

  // Count the same cycles less one in groups of five
  // Five cycles are exactly eight ticks, so the time base can take a whole
  // second off its tick count without a division.
  always_ff @(posedge clk_ctl)
    if (second_end) begin
      cycle_groups <= '0;
      cycle_phase  <= '0;
    end else if (cycle_phase == 3'd4) begin
      cycle_groups <= cycle_groups + 1'b1;
      cycle_phase  <= '0;
    end else begin
      cycle_phase <= cycle_phase + 1'b1;
    end

  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      second_edges    <= '0;
      second_clean    <= 1'b0;
      trim_valid      <= 1'b0;
      oscillator_trim <= NOMINAL_TRIM;
      trim_groups     <= 24'((NOMINAL_TRIM - 1) / 5);
      trim_phase      <= 3'((NOMINAL_TRIM - 1) % 5);
    end else begin
      if (!present)
        second_clean <= 1'b0;
      if (edge_seen) begin
        second_edges <= second_edges + 1'b1;
        if (second_end) begin
          second_edges <= '0;
          second_clean <= present;
          if (second_clean && present) begin
            oscillator_trim <= second_cycles;
            trim_groups     <= cycle_groups;
            trim_phase      <= cycle_phase;
            trim_valid      <= 1'b1;
          end
        end
      end
    end

endmodule
