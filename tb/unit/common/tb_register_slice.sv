// Register slice testbench

`timescale 1ns / 1ps

module tb_register_slice;

  localparam int WIDTH = 32;
  localparam int PHASES = 400;
  localparam int PHASE_CYCLES = 250;
  localparam int TAGS = 1 << 18;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  register_slice #(
      .WIDTH(WIDTH)
  ) dut (
      .clk      (clk),
      .rst      (rst),
      .in_valid (in_valid),
      .in_ready (in_ready),
      .in_data  (in_data),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_data (out_data)
  );

  always #5 clk = !clk;

  // Scoreboard
  logic [WIDTH-1:0] expected[$];
  bit refused[TAGS];
  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  int dropped_by_reset = 0;
  int refusals = 0;
  int output_stalls = 0;
  int reset_count = 0;
  int mid_traffic_resets = 0;
  int first_cycle_accesses = 0;
  int taken_in_reset = 0;
  int stream_edges = 0;
  int stream_transfers = 0;

  // Checks, each with its own count
  typedef enum int {ORDER, REFUSED, STALL, THROUGHPUT, RESET, RESET_READY, COVERAGE, CHECKS} check_t;
  int failures[CHECKS];
  string check_name[CHECKS] = '{"order", "refused", "stall", "throughput", "reset", "reset_ready", "coverage"};

  task automatic fail(input check_t check, input string text);
    errors++;
    failures[check]++;
    if (failures[check] <= 5) $display("ERROR at %0t: %s", $time, text);
  endtask

  // Drive settings, changed per phase
  int valid_percent = 50;
  int ready_percent = 50;
  int hold_percent = 50;
  bit streaming = 1'b0;
  logic [23:0] next_tag = 24'd1;

  // Result of the last edge, for the driver
  bit last_accepted = 1'b0;
  bit last_refused = 1'b0;
  bit first_pending = 1'b0;

  function automatic int tag(input logic [WIDTH-1:0] word);
    return int'(word[WIDTH-1:8]) % TAGS;
  endfunction

  // Offer a fresh word tagged with its own number
  function automatic logic [WIDTH-1:0] fresh_word();
    logic [WIDTH-1:0] word;
    word = {next_tag, 8'($urandom)};
    next_tag++;
    if (next_tag >= TAGS) $fatal(1, "more words than tags");
    return word;
  endfunction

  // Drive one cycle after a falling edge
  task automatic drive(input bit first_cycle);
    if (first_cycle) begin
      in_valid <= 1'b1;
      in_data <= fresh_word();
      first_pending = 1'b1;
      first_cycle_accesses++;
    end else if (last_refused && (first_pending || streaming || ($urandom % 100) < hold_percent)) begin
      // Hold a refused word, or withdraw it so that it can be looked for at the output
      in_valid <= 1'b1;
    end else if (streaming) begin
      in_valid <= 1'b1;
      in_data <= fresh_word();
    end else begin
      in_valid <= ($urandom % 100) < valid_percent;
      in_data <= fresh_word();
    end
    out_ready <= streaming || ($urandom % 100) < ready_percent;
  endtask

  // Monitor state from the previous edge
  bit previous_reset = 1'b0;
  bit previous_stall = 1'b0;
  logic [WIDTH-1:0] previous_data;
  int ready_run = 0;
  int stream_run = 0;
  int first_access_edge = 0;
  int first_access_at[3] = '{0, 0, 0};

  // Check every transfer on the rising edge, where the outputs still hold the previous edge's values
  always @(posedge clk) begin
    if (previous_reset) begin
      if (out_valid) fail(RESET, "out_valid high in reset or in the first cycle after it");
      if (in_ready) fail(RESET_READY, "in_ready high while the slice is in reset");
    end
    last_accepted = in_valid && in_ready;
    last_refused = in_valid && !in_ready;

    if (rst) begin
      if (!previous_reset) reset_count++;
      if (!previous_reset && expected.size() > 0) mid_traffic_resets++;
      if (last_refused) refused[tag(in_data)] = 1'b1;
      if (previous_reset && last_accepted) begin
        taken_in_reset++;
        fail(RESET_READY, $sformatf("word %h was taken while the slice was in reset, so it is lost", in_data));
      end
      dropped_by_reset += expected.size();
      expected.delete();
      previous_reset = 1'b1;
      previous_stall = 1'b0;
      ready_run = 0;
      stream_run = 0;
    end else begin
      // Data held under a stall
      if (previous_stall) begin
        if (!out_valid) fail(STALL, "out_valid fell while out_ready was low");
        else if (out_data !== previous_data)
          fail(STALL, $sformatf("out_data changed from %h to %h while out_ready was low", previous_data, out_data));
      end

      // Words inside the slice
      if (expected.size() > 0 && !out_valid)
        fail(THROUGHPUT, $sformatf("out_valid low while the slice holds %0d words", expected.size()));
      if (ready_run >= 2 && !in_ready) fail(THROUGHPUT, "in_ready low although out_ready has stayed high");

      // Output transfer
      if (out_valid && out_ready) begin
        if (refused[tag(out_data)]) begin
          fail(REFUSED, $sformatf("word %h left the slice, but it was offered only while in_ready was low", out_data));
        end else if (expected.size() == 0) begin
          fail(ORDER, $sformatf("word %h left the slice, which holds no word", out_data));
        end else if (out_data !== expected[0]) begin
          fail(ORDER, $sformatf("word %h left the slice, expected %h", out_data, expected[0]));
        end
        if (expected.size() > 0) void'(expected.pop_front());
        delivered++;
      end

      // Input transfer
      if (first_pending) first_access_edge++;
      if (last_accepted) begin
        expected.push_back(in_data);
        refused[tag(in_data)] = 1'b0;
        accepted++;
        if (first_pending) begin
          if (first_access_edge > 2)
            fail(RESET, $sformatf("the word offered in the first cycle after reset was taken on edge %0d", first_access_edge));
          else first_access_at[first_access_edge]++;
          first_pending = 1'b0;
          first_access_edge = 0;
        end
      end else if (last_refused) begin
        refused[tag(in_data)] = 1'b1;
        refusals++;
      end
      if (expected.size() > 2) fail(ORDER, $sformatf("the slice holds %0d words", expected.size()));

      // Throughput while streaming, once a backlog from the phase before has drained
      stream_run = streaming ? stream_run + 1 : 0;
      if (stream_run > 3) begin
        stream_edges++;
        if (last_accepted && out_valid && out_ready) stream_transfers++;
        else fail(THROUGHPUT, "a streaming cycle without a transfer in and out");
      end

      if (out_valid && !out_ready) output_stalls++;
      previous_stall = out_valid && !out_ready;
      previous_data = out_data;
      ready_run = out_ready ? ready_run + 1 : 0;
      previous_reset = 1'b0;
    end
  end

  // Phases
  initial begin
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    drive(1'b1);

    for (int phase = 0; phase < PHASES; phase++) begin
      streaming = 1'b0;
      case (phase % 5)
        0: begin valid_percent = 90; ready_percent = 100; end
        1: begin valid_percent = 50; ready_percent = 50; end
        2: begin valid_percent = 100; ready_percent = 20; end
        3: begin valid_percent = 15; ready_percent = 85; end
        default: streaming = 1'b1;
      endcase
      hold_percent = (phase % 3 == 0) ? 100 : 50;

      for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
        @(negedge clk);

        // Reset in mid-traffic, then offer a word in the first cycle after release
        if (!streaming && ($urandom % 800) == 0) begin
          rst <= 1'b1;
          first_pending = 1'b0;
          first_access_edge = 0;
          drive(1'b0);
          repeat (1 + $urandom % 4) begin
            @(negedge clk);
            drive(1'b0);
          end
          rst <= 1'b0;
          drive(1'b1);
        end else begin
          drive(1'b0);
        end
      end
    end

    // Drain
    streaming = 1'b0;
    @(negedge clk);
    in_valid <= 1'b0;
    out_ready <= 1'b1;
    repeat (8) @(negedge clk);

    if (expected.size() != 0) fail(ORDER, $sformatf("%0d accepted words never left the slice", expected.size()));
    if (delivered < 50000) fail(COVERAGE, $sformatf("only %0d words delivered", delivered));
    if (reset_count < 20 || mid_traffic_resets < 10)
      fail(COVERAGE, $sformatf("only %0d resets, %0d in mid-traffic", reset_count, mid_traffic_resets));
    if (refusals < 1000 || output_stalls < 1000)
      fail(COVERAGE, $sformatf("only %0d refusals and %0d output stalls", refusals, output_stalls));
    if (stream_transfers < 10000) fail(COVERAGE, $sformatf("only %0d streaming transfers", stream_transfers));

    $display("register_slice test: %0d accepted, %0d delivered, %0d dropped by %0d resets (%0d in mid-traffic)",
             accepted, delivered, dropped_by_reset, reset_count, mid_traffic_resets);
    $display("register_slice test: %0d refusals, %0d output stalls, %0d/%0d streaming cycles with a transfer",
             refusals, output_stalls, stream_transfers, stream_edges);
    $display("register_slice test: %0d words taken while in reset", taken_in_reset);
    $display("register_slice test: %0d first-cycle accesses after reset, taken on edge 1: %0d, edge 2: %0d",
             first_cycle_accesses, first_access_at[1], first_access_at[2]);
    for (int check = 0; check < CHECKS; check++)
      $display("register_slice test: check %s failed %0d times", check_name[check], failures[check]);
    if (errors == 0) $display("register_slice test PASS");
    else $display("register_slice test FAIL with %0d errors", errors);
    $finish;
  end

endmodule
