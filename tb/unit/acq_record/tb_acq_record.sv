// Acquisition record testbench

`timescale 1ps / 1ps

module tb_acq_record;
  import corridor_pkg::*;
  import loop_pkg::*;
  import register_pkg::*;
  import sched_pkg::*;

  localparam logic [15:0] THRESHOLD = 16'd1787;

  // Clocks: clk_ctl is clk_pool divided by two with aligned rising edges
  logic clk_pool = 1'b0;
  logic clk_ctl = 1'b0;

  always #4000 clk_pool = !clk_pool;
  always #8000 clk_ctl = !clk_ctl;

  logic rst_pool = 1'b1;
  logic rst_ctl = 1'b1;
  logic pool_phase_value;

  pool_phase phase_generator (
      .clk_pool (clk_pool),
      .clk_ctl  (clk_ctl),
      .phase    (pool_phase_value)
  );

  logic            result_taken = 1'b0;
  acq_result_t     result = '0;
  logic            command_taken = 1'b0;
  track_command_t  command = '0;
  logic            handoff_ready;
  logic            record_valid;
  logic            record_ready = 1'b1;
  logic [31:0]     record_data;
  logic            record_last;

  acq_record dut (
      .clk_pool        (clk_pool),
      .rst_pool        (rst_pool),
      .pool_phase      (pool_phase_value),
      .result_taken    (result_taken),
      .result          (result),
      .clk_ctl         (clk_ctl),
      .rst_ctl         (rst_ctl),
      .command_taken   (command_taken),
      .command         (command),
      .detect_threshold(THRESHOLD),
      .handoff_valid   (1'b0),
      .handoff_ready   (handoff_ready),
      .handoff         ('0),
      .time_anchor     ('0),
      .time_flags      (8'h00),
      .record_valid    (record_valid),
      .record_ready    (record_ready),
      .record_data     (record_data),
      .record_last     (record_last)
  );

  // ------------------------------------------------------------------
  // Results

  integer passed = 0;
  integer failed = 0;

  task automatic result_line(input string name, input bit ok, input string detail);
    if (ok) begin
      passed = passed + 1;
      $display("acq_record tb: PASS %s %s", name, detail);
    end else begin
      failed = failed + 1;
      $display("acq_record tb: FAIL %s %s", name, detail);
    end
  endtask

  // Collect every record word
  logic [31:0] words[$];
  integer      records = 0;

  always @(posedge clk_ctl)
    if (!rst_ctl && record_valid && record_ready) begin
      words.push_back(record_data);
      if (record_last)
        records = records + 1;
    end

  // ------------------------------------------------------------------
  // Cases

  // Offer one search result, wait for its record and check the result code and echoed fields
  task automatic search_case(input string name, input job_status_e status, input logic [39:0] best_energy,
                             input logic [63:0] energy_sum, input logic [18:0] cells, input int expected_code);
    int          records_before;
    int          waited;
    int          code;
    bit          ok;
    logic [39:0] best_seen;
    logic [63:0] sum_seen;
    records_before = records;
    words.delete();
    @(negedge clk_pool);
    result = '{track: 6'd5, generation: 4'd0, status: status, ring_status: RING_OK, block_frame: 42'h123_4567,
               best_energy: best_energy, best_bin: -8'sd3, best_lag: 11'd1000, energy_sum: energy_sum,
               cells: cells};
    result_taken = 1'b1;
    @(negedge clk_pool);
    result_taken = 1'b0;
    waited = 0;
    while (records == records_before && waited < 2000) begin
      @(posedge clk_ctl);
      waited++;
    end
    if (records == records_before || words.size() != 16) begin
      result_line(name, 1'b0, $sformatf("(no record within %0d ctl cycles, %0d words)", waited, words.size()));
      return;
    end
    code      = int'(words[4][7:0]);
    best_seen = {words[7][7:0], words[8]};
    sum_seen  = {words[10], words[11]};
    ok = code == expected_code && words[4][29:24] == 6'd5 && best_seen == best_energy && sum_seen == energy_sum
         && words[12] == 32'(cells) && words[14] == 32'(THRESHOLD);
    result_line(name, ok, $sformatf("(result %0d, expected %0d, best %0d, sum %0d, cells %0d, threshold %0d)",
                                    code, expected_code, best_seen, sum_seen, words[12], words[14]));
  endtask

  // Expected code of a finished search, from the detection rule, away from its boundary
  function automatic int rule_code(input logic [39:0] best_energy, input logic [63:0] energy_sum,
                                   input logic [18:0] cells);
    logic [127:0] left;
    logic [127:0] right;
    left  = 128'(best_energy) * 128'(cells) * 128'd256;
    right = 128'(THRESHOLD) * 128'(energy_sum);
    if (left == right)
      $fatal(1, "acq_record tb: case lies on the boundary of the rule");
    return left > right ? 0 : 1;
  endfunction

  initial begin : cases
    $display("acq_record tb: start");
    repeat (8) @(posedge clk_pool);
    @(negedge clk_ctl);
    rst_ctl  = 1'b0;
    rst_pool = 1'b0;
    repeat (20) @(posedge clk_ctl);

    // No energy in any cell, the search of a slot with gain 0
    $display("acq_record tb: searches with and without energy");
    search_case("search with no energy not detected", JOB_DONE, 40'd0, 64'd0, 19'd16, 1);

    // Energy present, one strong cell and a weak one
    search_case("search with a strong cell detected", JOB_DONE, 40'd100000, 64'd4800, 19'd48,
                rule_code(40'd100000, 64'd4800, 19'd48));
    search_case("search with a weak cell not detected", JOB_DONE, 40'd100, 64'd4800, 19'd48,
                rule_code(40'd100, 64'd4800, 19'd48));

    // Full search of 329,728 cells at a mean cell energy of 8,000, best cell at 7.5 and 6.5 times the mean
    search_case("full search above the threshold detected", JOB_DONE, 40'd60000, 64'd2637824000, 19'd329728,
                rule_code(40'd60000, 64'd2637824000, 19'd329728));
    search_case("full search below the threshold not detected", JOB_DONE, 40'd52000, 64'd2637824000, 19'd329728,
                rule_code(40'd52000, 64'd2637824000, 19'd329728));

    // A refused search keeps its own code
    search_case("refused search", JOB_REFUSED, 40'd0, 64'd0, 19'd16, 2);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd1_000_000_000);
    $display("acq_record tb: FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
