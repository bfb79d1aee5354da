// ADC serial port master

module adc_spi #(
    parameter int HALF_PERIOD = 8
) (
    input  logic        clk_ctl,
    input  logic        rst_ctl,
    input  logic        write,
    input  logic [23:0] data,
    output logic [31:0] status,
    output logic        sclk,
    output logic        csn,
    output logic        mosi,
    input  logic        miso
);

  logic [22:0] shift;
  logic [4:0]  bit_count;
  logic [$clog2(HALF_PERIOD)-1:0] divider;
  logic        busy;
  logic [7:0]  read_byte;
  (* async_reg = "true" *) logic miso_meta;
  (* async_reg = "true" *) logic miso_sync;

  // Start with SCLK low and the divider clear, as configuration leaves them
  // The reset finishes a high SCLK phase from these two registers, so they
  // need a known value before the first reset cycle.
  initial begin
    sclk    = 1'b0;
    divider = '0;
  end

  // Synchronize the returned data
  always_ff @(posedge clk_ctl) begin
    miso_meta <= miso;
    miso_sync <= miso_meta;
  end

  // Shift 24 bits, instruction first, sampling on the rising edge
  always_ff @(posedge clk_ctl) begin
    if (rst_ctl) begin
      busy      <= 1'b0;
      mosi      <= 1'b0;
      shift     <= '0;
      bit_count <= '0;
      read_byte <= '0;
    end

    // Finish a high SCLK phase that a ctl reset cut, then raise CSN
    // A runt SCLK pulse, or CSN rising under a high SCLK, could end a
    // partial frame in the ADC.
    if (sclk && (rst_ctl || !busy)) begin
      if (divider != $clog2(HALF_PERIOD)'(HALF_PERIOD - 1)) begin
        divider <= divider + 1'b1;
      end else begin
        divider <= '0;
        sclk    <= 1'b0;
      end
    end else if (rst_ctl) begin
      sclk    <= 1'b0;
      csn     <= 1'b1;
      divider <= '0;
    end else if (!busy) begin
      csn <= 1'b1;
      if (write && csn) begin
        busy      <= 1'b1;
        csn       <= 1'b0;
        shift     <= data[22:0];
        mosi      <= data[23];
        bit_count <= 5'd24;
        divider   <= '0;
      end
    end else if (divider != $clog2(HALF_PERIOD)'(HALF_PERIOD - 1)) begin
      divider <= divider + 1'b1;
    end else begin
      divider <= '0;
      if (!sclk) begin
        sclk      <= 1'b1;
        read_byte <= {read_byte[6:0], miso_sync};
      end else begin
        sclk      <= 1'b0;
        bit_count <= bit_count - 1'b1;
        shift     <= {shift[21:0], 1'b0};
        mosi      <= shift[22];
        if (bit_count == 5'd1) begin
          busy <= 1'b0;
          csn  <= 1'b1;
        end
      end
    end
  end

  assign status = {busy || sclk || !csn, 23'd0, read_byte};

endmodule
