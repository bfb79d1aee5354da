// RGMII receiver

module rgmii_rx
  import net_pkg::*;
(
    input  logic       rgmii_rxc,
    input  logic       rst_rx,
    input  logic [4:0] rise_sample,
    input  logic [4:0] fall_sample,

    output logic       byte_valid,
    output logic [7:0] byte_data,
    output logic       frame_end,
    output logic       frame_good
);

  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
  localparam int          BYTES_MIN   = 64;
  localparam int          BYTES_MAX   = 1522;

  // Assemble the byte, low nibble on the rising edge
  logic       data_valid;
  logic       data_error;
  logic [7:0] data;

  always_ff @(posedge rgmii_rxc) begin
    data       <= {fall_sample[3:0], rise_sample[3:0]};
    data_valid <= rise_sample[4];
    data_error <= rise_sample[4] ^ fall_sample[4];
  end

  // Strip preamble and SFD, check the FCS
  typedef enum logic [1:0] {
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA,
    RX_DISCARD
  } rx_state_e;

  rx_state_e   state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        error_seen;

  always_ff @(posedge rgmii_rxc)
    if (rst_rx) begin
      state      <= RX_DISCARD;
      byte_valid <= 1'b0;
      frame_end  <= 1'b0;
      frame_good <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      byte_valid <= 1'b0;
      frame_end  <= 1'b0;
      frame_good <= 1'b0;
      byte_data  <= data;

      case (state)
        RX_IDLE, RX_PREAMBLE:
          if (!data_valid)
            state <= RX_IDLE;
          else if (data == 8'hD5 && !data_error) begin
            state      <= RX_DATA;
            crc        <= '1;
            length     <= '0;
            error_seen <= 1'b0;
          end else if (data == 8'h55 && !data_error)
            state <= RX_PREAMBLE;
          else
            state <= RX_DISCARD;

        RX_DATA:
          if (data_valid) begin
            byte_valid <= 1'b1;
            crc        <= crc32_byte(crc, data);
            if (length != 11'(BYTES_MAX + 1))
              length <= length + 11'd1;
            if (data_error)
              error_seen <= 1'b1;
          end else begin
            state      <= RX_IDLE;
            frame_end  <= 1'b1;
            frame_good <= !error_seen && crc == FCS_RESIDUE
                          && length >= 11'(BYTES_MIN) && length <= 11'(BYTES_MAX);
          end

        default:
          if (!data_valid)
            state <= RX_IDLE;
      endcase
    end

endmodule
