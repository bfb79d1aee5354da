// MDIO clause 22 master

module mdio_master
  import net_pkg::*;
#(
    parameter int HALF_PERIOD = 16
) (
    input  logic          clk_ctl,
    input  logic          rst_ctl,

    input  logic          command_valid,
    output logic          command_ready,
    input  mdio_command_t command,
    output logic          read_valid,
    output logic [15:0]   read_data,

    output logic          mdc,
    output logic          mdio_out,
    output logic          mdio_drive,
    input  logic          mdio_in
);

  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

  logic                  busy;
  logic                  reading;
  logic                  clock_high;
  logic                  clock_next;
  logic [HALF_PERIOD-1:0] tail;
  logic [HALF_PERIOD-1:0] tail_next;
  logic [PHASE_BITS-1:0] phase;
  logic [5:0]            bit_index;
  logic [31:0]           frame;
  logic                  mdio_sampled;

  sync_bit input_sync (
      .clk(clk_ctl),
      .d  (mdio_in),
      .q  (mdio_sampled)
  );

  assign command_ready = !busy && !rst_ctl && tail == '0;

  // Shift one frame out, MDC low for the first half of every bit
  // Output bits change at the falling MDC edge and read bits are taken just
  // before the rising edge, so the PHY gets a full half period of setup and
  // its read data has most of a bit period to settle. The 32 preamble bits
  // are counted, and only the rest of the frame is shifted.
  always_ff @(posedge clk_ctl)
    if (rst_ctl) begin
      busy       <= 1'b0;
      reading    <= 1'b0;
      phase      <= '0;
      bit_index  <= '0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= 1'b0;

      if (!busy) begin
        if (command_valid) begin
          busy      <= 1'b1;
          reading   <= !command.write;
          phase     <= '0;
          bit_index <= '0;
          frame     <= {2'b01, command.write ? 2'b01 : 2'b10, command.phy, command.address, 2'b10,
                        command.write ? command.data : 16'h0000};
        end
      end else begin
        phase <= phase + 1'd1;

        // Drive the next bit at the falling edge
        if (phase == '0) begin
          mdio_out   <= !bit_index[5] || frame[31];
          mdio_drive <= !reading || bit_index < 6'd46;
        end

        // Sample just before the rising edge
        if (phase == PHASE_BITS'(HALF_PERIOD - 1) && reading && bit_index >= 6'd48)
          read_data <= {read_data[14:0], mdio_sampled};

        // Step to the next bit
        if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
          if (bit_index[5])
            frame <= {frame[30:0], 1'b1};
          bit_index <= bit_index + 6'd1;
          if (bit_index == 6'd63) begin
            busy       <= 1'b0;
            mdio_drive <= 1'b0;
            read_valid <= reading;
          end
        end
      end
    end

  // Rise at mid-bit and fall at the bit start while a frame runs
  always_comb
    if (rst_ctl || !busy || phase == '0)
      clock_next = 1'b0;
    else if (phase == PHASE_BITS'(HALF_PERIOD))
      clock_next = 1'b1;
    else
      clock_next = clock_high;

  // Let a high MDC phase that a ctl reset cuts run on for a half period
  // A runt MDC pulse could clock the PHY with whatever MDIO then holds. The
  // tail fills in the reset cycle that finds MDC high and empties one bit a
  // cycle, which also clears an unknown power-up state, and no command is
  // taken until it is empty.
  assign tail_next = rst_ctl && clock_high ? '1 : tail >> 1;

  // Register MDC from the next states, so the hand-over to the tail cannot glitch
  always_ff @(posedge clk_ctl) begin
    clock_high <= clock_next;
    tail       <= tail_next;
    mdc        <= clock_next || tail_next[0];
  end

endmodule
