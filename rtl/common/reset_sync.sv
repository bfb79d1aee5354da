// Reset synchronizer

module reset_sync #(
    parameter int STAGES = 2,
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst_in,
    output logic [COPIES-1:0] rst_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  initial chain = '1;

  // Assert at once, even with the clock stopped, and release on a clock edge
  (* keep = COPIES > 1 *) always_ff @(posedge clk or posedge rst_in)
    if (rst_in)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out[0] = chain[STAGES-1];

  // Repeat the last stage for each further group of sinks
  // Every copy samples the same stage as the last one, so all of them release
  // on the same edge. With copies the chain and every copy are kept blocks,
  // because Yosys would otherwise merge them back into one register. Without
  // copies the chain stays free to merge with an identical synchronizer.
  for (genvar copy = 1; copy < COPIES; copy++) begin : g_copy
    (* async_reg = "true" *) logic last;

    initial last = 1'b1;

    (* keep *) always_ff @(posedge clk or posedge rst_in)
      if (rst_in)
        last <= 1'b1;
      else
        last <= chain[STAGES-2];

    assign rst_out[copy] = last;
  end

endmodule
