// Run count crossing testbench

`timescale 1ps / 1ps

module tb_gray_count;

  // Source near adc_clk, 200 ppm slow, destination at clk_ctl
  localparam int SRC_HALF_PS = 4999;
  localparam int DST_HALF_PS = 8000;

  logic       src_clk = 1'b0;
  logic       dst_clk = 1'b0;
  logic       src_rst = 1'b1;
  logic       dst_rst = 1'b1;
  logic       src_hit = 1'b0;
  logic       src_clear = 1'b0;
  logic [3:0] dst_step;

  always #(SRC_HALF_PS) src_clk = !src_clk;

  initial begin
    #3100;
    forever #(DST_HALF_PS) dst_clk = !dst_clk;
  end

  gray_count_cdc #(
      .BITS(4)
  ) dut (
      .src_clk  (src_clk),
      .src_rst  (src_rst),
      .src_hit  (src_hit),
      .src_clear(src_clear),
      .dst_clk  (dst_clk),
      .dst_step (dst_step)
  );

  // Checks, each with its own count
  typedef enum int {FAST, RANDOM, SOURCE_RESET, DESTINATION_RESET, STEP_SIZE, CHECKS} check_t;
  string check_name [CHECKS] = '{"fast", "random", "source_reset", "destination_reset", "step_size"};
  int    failures [CHECKS];
  int    passed = 0;

  task automatic check(input check_t name, input bit condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failures[name]++;
      if (failures[name] <= 5)
        $display("gray_count test: FAIL %s: %s", check_name[name], text);
    end
  endtask

  // Add up the steps as clk_ctl does, from zero after each of its resets
  int total = 0;
  int largest_step = 0;

  always @(posedge dst_clk) begin
    if (dst_rst)
      total <= 0;
    else
      total <= total + int'(dst_step);
    if (int'(dst_step) > largest_step)
      largest_step = int'(dst_step);
  end

  // Source stimulus
  task automatic source_cycle(input bit hit, input bit clear);
    @(posedge src_clk);
    src_hit   <= hit;
    src_clear <= clear;
  endtask

  // One run: hits with idle cycles between them, then clears
  task automatic run(input int hits, input int idle_max, input int clears);
    for (int k = 0; k < hits; k++) begin
      source_cycle(1'b1, 1'b0);
      repeat ($urandom_range(idle_max, 0)) source_cycle(1'b0, 1'b0);
    end
    repeat (clears) source_cycle(1'b0, 1'b1);
  endtask

  task automatic settle();
    source_cycle(1'b0, 1'b0);
    repeat (8) @(posedge dst_clk);
  endtask

  int expected;
  int failed = 0;

  initial begin
    void'($urandom(7));
    repeat (4) @(posedge dst_clk);
    src_rst = 1'b0;
    repeat (2) @(posedge dst_clk);
    dst_rst = 1'b0;
    repeat (4) @(posedge dst_clk);

    // Runs at the highest rate, one hit and one clear each
    $display("gray_count test: 2000 runs of one hit and one clear");
    for (int k = 0; k < 2000; k++)
      run(1, 0, 1);
    settle();
    check(FAST, total == 2000, $sformatf("%0d steps for 2000 runs", total));

    // Runs of random length with idle cycles inside and between them
    $display("gray_count test: 3000 runs of random length");
    expected = total;
    for (int k = 0; k < 3000; k++) begin
      run($urandom_range(20, 1), $urandom_range(3, 0), $urandom_range(3, 1));
      repeat ($urandom_range(4, 0)) source_cycle(1'b0, 1'b0);
      expected++;
    end
    settle();
    check(RANDOM, total == expected, $sformatf("%0d steps for %0d runs", total, expected));

    // A source reset cuts a run and counts nothing itself
    $display("gray_count test: source resets");
    for (int k = 0; k < 20; k++) begin
      expected = total + 1;
      run(3, 0, 0);
      src_rst <= 1'b1;
      repeat ($urandom_range(6, 1)) source_cycle(1'b1, 1'b0);
      source_cycle(1'b0, 1'b0);
      src_rst <= 1'b0;
      settle();
      check(SOURCE_RESET, total == expected, $sformatf("%0d steps through a source reset, expected %0d", total,
                                                       expected));
      expected = total + 1;
      run(2, 1, 1);
      settle();
      check(SOURCE_RESET, total == expected, $sformatf("%0d steps for the run after a source reset, expected %0d",
                                                       total, expected));
    end

    // Runs in a destination reset are not counted, and counting restarts at
    // zero; the runs stop eight destination cycles before the release
    $display("gray_count test: destination resets");
    for (int k = 0; k < 20; k++) begin
      @(posedge dst_clk);
      dst_rst <= 1'b1;
      for (int j = 0; j < 10; j++)
        run(2, 0, 1);
      settle();
      @(posedge dst_clk);
      dst_rst <= 1'b0;
      repeat (4) @(posedge dst_clk);
      check(DESTINATION_RESET, total == 0, $sformatf("%0d steps counted from inside a destination reset", total));
      for (int j = 0; j < 15; j++)
        run(1, 2, 2);
      settle();
      check(DESTINATION_RESET, total == 15, $sformatf("%0d steps after a destination reset, expected 15", total));
    end

    // The count must not step faster than one destination sample can show
    check(STEP_SIZE, largest_step <= 2, $sformatf("largest step %0d", largest_step));

    for (int name = 0; name < CHECKS; name++)
      $display("gray_count test: check %s failed %0d times", check_name[name], failures[name]);
    $display("gray_count test: %0d steps at the end, largest step %0d", total, largest_step);
    for (int name = 0; name < CHECKS; name++)
      failed += failures[name];
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up on a hung run
  initial begin
    #2000000000;
    $display("gray_count test: time limit reached");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
