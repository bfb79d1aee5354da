// Sample time function testbench

module tb_sample_time;
  import corridor_pkg::*;

  // Compare the function with every vector of the file
  task automatic compare_all(input string path, output int passed, output int failed);
    string        group;
    string        word;
    int           file;
    int           fields;
    int           expected_count;
    int           line;
    logic [47:0]  index;
    logic [47:0]  anchor_index;
    logic [31:0]  anchor_second;
    logic [47:0]  previous_index;
    logic [31:0]  previous_second;
    logic [31:0]  second;
    logic [31:0]  ticks;
    sample_time_t got;

    passed = 0;
    failed = 1;
    line   = 1;

    // Open the vectors and read their count
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("sample time tb: FAIL cannot open %s", path);
      return;
    end
    fields = $fscanf(file, "%s %d", word, expected_count);
    if (fields != 2 || word != "vectors" || expected_count <= 0) begin
      $display("sample time tb: FAIL %s does not start with a vector count", path);
      $fclose(file);
      return;
    end
    $display("sample time tb: %0d vectors from %s", expected_count, path);
    failed = 0;

    forever begin
      fields = $fscanf(file, "%s %h %h %h %h %h %h %h", group, index, anchor_index, anchor_second,
                       previous_index, previous_second, second, ticks);
      if (fields < 0)
        break;
      line++;

      // Refuse a line that did not parse into eight known values
      if (fields != 8 || $isunknown({index, anchor_index, anchor_second, previous_index, previous_second,
                                     second, ticks})) begin
        $display("sample time tb: FAIL line %0d does not hold eight hexadecimal values", line);
        failed++;
        break;
      end

      got = sample_time(index, anchor_index, anchor_second, previous_index, previous_second);
      if (got.second === second && got.ticks === ticks)
        passed++;
      else begin
        failed++;
        if (failed <= 10)
          $display("sample time tb: FAIL line %0d (%s) index %h, anchors %h/%0d and %h/%0d: got %0d.%0d, expected %0d.%0d",
                   line, group, index, anchor_index, anchor_second, previous_index, previous_second,
                   got.second, got.ticks, second, ticks);
      end
      if ((passed + failed) % 500 == 0)
        $display("sample time tb: %0d of %0d compared", passed + failed, expected_count);
    end
    $fclose(file);

    // Refuse a short or long vector file
    if (passed + failed != expected_count) begin
      $display("sample time tb: FAIL read %0d vectors, the file announces %0d", passed + failed, expected_count);
      failed++;
    end
  endtask

  initial begin
    string path;
    int    passed;
    int    failed;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("sample time tb: FAIL no +vectors= file given");
      passed = 0;
      failed = 1;
    end else
      compare_all(path, passed, failed);

    if (failed == 0)
      $display("sample time tb: PASS all %0d vectors match", passed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
