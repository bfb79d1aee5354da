// RGMII transmitter

module rgmii_tx
  import net_pkg::*;
(
    input  logic       clk_pool,
    input  logic       rst_pool,

    input  logic       in_valid,
    output logic       in_ready,
    input  logic [7:0] in_data,
    input  logic       in_last,
    input  logic       in_error,

    output logic [7:0] out_data,
    output logic       out_enable,
    output logic       out_error
);

  localparam int FRAME_BYTES_MIN = 60;
  localparam int GAP_BYTES       = 12;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_e;

  tx_state_e   state;
  logic [3:0]  step;
  logic [5:0]  length;
  logic [31:0] crc;
  logic [31:0] crc_next;

  assign in_ready = state == TX_DATA && !rst_pool;

  // Share one CRC step between data and pad bytes
  assign crc_next = crc32_byte(crc, state == TX_PAD ? 8'h00 : in_data);

  // Frame sequencer
  // A source that runs dry inside a frame gets TX_ER on the missing bytes, so
  // the PHY sends an invalid frame and the receiver drops it.
  always_ff @(posedge clk_pool)
    if (rst_pool) begin
      state      <= TX_GAP;
      step       <= '0;
      out_data   <= '0;
      out_enable <= 1'b0;
      out_error  <= 1'b0;
    end else begin
      out_enable <= 1'b0;
      out_error  <= 1'b0;
      out_data   <= '0;

      case (state)
        TX_IDLE:
          if (in_valid) begin
            state      <= TX_PREAMBLE;
            step       <= '0;
            out_enable <= 1'b1;
            out_data   <= 8'h55;
          end

        TX_PREAMBLE: begin
          out_enable <= 1'b1;
          step       <= step + 4'd1;
          if (step == 4'd6) begin
            state    <= TX_DATA;
            out_data <= 8'hD5;
            crc      <= '1;
            length   <= '0;
          end else
            out_data <= 8'h55;
        end

        TX_DATA: begin
          out_enable <= 1'b1;
          if (in_valid) begin
            out_data  <= in_data;
            out_error <= in_error;
            crc       <= crc_next;
            if (length != 6'(FRAME_BYTES_MIN))
              length <= length + 6'd1;
            if (in_last) begin
              step  <= '0;
              state <= length + 6'd1 < 6'(FRAME_BYTES_MIN) ? TX_PAD : TX_FCS;
            end
          end else
            out_error <= 1'b1;
        end

        TX_PAD: begin
          out_enable <= 1'b1;
          crc        <= crc_next;
          length     <= length + 6'd1;
          if (length + 6'd1 == 6'(FRAME_BYTES_MIN))
            state <= TX_FCS;
        end

        TX_FCS: begin
          out_enable <= 1'b1;
          out_data   <= ~crc[7:0];
          crc        <= {8'h00, crc[31:8]};
          step       <= step + 4'd1;
          if (step == 4'd3) begin
            state <= TX_GAP;
            step  <= '0;
          end
        end

        default: begin
          step <= step + 4'd1;
          if (step == 4'(GAP_BYTES - 1))
            state <= TX_IDLE;
        end
      endcase
    end

endmodule
