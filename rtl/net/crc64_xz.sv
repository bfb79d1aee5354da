// CRC-64/XZ, one byte per cycle

module crc64_xz
  import net_pkg::*;
(
    input  logic       clk,
    input  logic       clear,
    input  logic       enable,
    input  logic [7:0] data,
    input  logic       shift,
    input  logic [2:0] index,
    output logic [7:0] crc_byte
);

  logic [63:0] state;
  logic [63:0] state_next;
  logic [2:0]  index_next;

  assign state_next = crc64_byte(state, data);
  assign index_next = index + 3'd1;

  // Restart or take a byte
  always_ff @(posedge clk)
    if (clear)
      state <= '1;
    else if (enable)
      state <= state_next;

  // Keep the next trailer byte in a register, most significant byte first
  // The register always holds the top byte of the final CRC when the trailer
  // starts. Trailer bytes are picked from the state rather than shifted, which
  // would put a second input on every state bit.
  always_ff @(posedge clk)
    if (clear)
      crc_byte <= '0;
    else if (enable)
      crc_byte <= ~state_next[63:56];
    else if (shift)
      crc_byte <= ~state[8*(7 - index_next) +: 8];

endmodule
