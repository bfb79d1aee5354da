// Global buffer feeding control pins and logic

module global_sinks (
    input  logic       clk,
    input  logic       clear,
    input  logic       enable,
    input  logic [7:0] data,
    output logic [7:0] total,
    output logic [7:0] masked
);

  logic clear_held;
  logic clear_global;

  always_ff @(posedge clk)
    clear_held <= clear;

  DCCA clear_buffer (
      .CLKI(clear_held),
      .CE  (1'b1),
      .CLKO(clear_global)
  );

  // Accumulate until cleared
  always_ff @(posedge clk)
    if (clear_global)
      total <= '0;
    else if (enable)
      total <= total + data;

  // Use the clear as data too
  always_ff @(posedge clk)
    masked <= data & {8{!clear_global}} ^ {8{enable & clear_global}};

endmodule
