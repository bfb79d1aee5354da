// Channelizer unit testbench

`timescale 1ns / 1ps

module tb_channelizer;
  import corridor_pkg::*;

  parameter string COEFF_FILE        = "rtl/channelizer/pfb_coeff.hex";
  parameter string TWIDDLE_FILE      = "rtl/channelizer/twiddle.hex";
  parameter int    POWER_FRAMES_LOG2 = 8;
  parameter int    DRAIN_CYCLES      = 4000;
  parameter int    POWER_TIMEOUT     = 2000000;

  // clocks, 100 MHz and 62.5 MHz with unrelated phase
  logic adc_clk = 1'b0;
  logic clk_ctl = 1'b0;

  always #5.0 adc_clk = !adc_clk;

  initial begin
    #3.3;
    forever #8.0 clk_ctl = !clk_ctl;
  end

  // device under test
  logic               rst_adc = 1'b1;
  logic               rst_ctl = 1'b1;
  logic               in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic [47:0]        in_index = '0;
  logic               out_valid;
  slot_sample_t       out;
  logic               gain_we = 1'b0;
  logic [5:0]         gain_slot = '0;
  logic [15:0]        gain_value = '0;
  logic               cal_valid = 1'b0;
  logic               cal_ready;
  logic               power_valid;
  logic               power_ready = 1'b0;
  logic [5:0]         power_slot;
  logic [46:0]        power_value;

  channelizer #(
      .COEFF_FILE       (COEFF_FILE),
      .TWIDDLE_FILE     (TWIDDLE_FILE),
      .POWER_FRAMES_LOG2(POWER_FRAMES_LOG2)
  ) dut (
      .adc_clk    (adc_clk),
      .rst_adc    (rst_adc),
      .in_valid   (in_valid),
      .in_i       (in_i),
      .in_q       (in_q),
      .in_index   (in_index),
      .out_valid  (out_valid),
      .out        (out),
      .clk_ctl    (clk_ctl),
      .rst_ctl    (rst_ctl),
      .gain_we    (gain_we),
      .gain_slot  (gain_slot),
      .gain_value (gain_value),
      .cal_valid  (cal_valid),
      .cal_ready  (cal_ready),
      .power_valid(power_valid),
      .power_ready(power_ready),
      .power_slot (power_slot),
      .power_value(power_value)
  );

  // case folder from +case=<folder>
  string case_dir = ".";

  initial
    if (!$value$plusargs("case=%s", case_dir))
      $display("channelizer tb: no +case given, reading vectors from .");

  // expected results
  typedef struct {
    bit          optional;
    logic [41:0] frame;
    logic [5:0]  slot;
    logic [15:0] iq;
    bit          either;
    logic [15:0] other_iq;
  } expected_t;

  typedef struct {
    logic [5:0]  slot;
    logic [46:0] power;
  } power_t;

  expected_t expected[$];
  power_t    expected_power[$];
  int        passed = 0;
  int        failed = 0;
  int        checked_outputs = 0;
  int        skipped_optional = 0;
  int        errors_shown = 0;

  task automatic fail(input string message);
    failed++;
    if (errors_shown < 20) begin
      $display("channelizer tb: FAIL at %0t ns: %s", $time, message);
      errors_shown++;
    end
  endtask

  initial begin
    int    file;
    int    count;
    string kind;
    expected_t entry;
    power_t    power_entry;
    logic [63:0] frame;
    int          slot;
    logic [63:0] value;
    logic [63:0] other;

    void'($value$plusargs("case=%s", case_dir));
    file = $fopen({case_dir, "/expected.txt"}, "r");
    if (file == 0) begin
      $display("channelizer tb: cannot open %s/expected.txt", case_dir);
      $fatal(1);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", kind);
      if (count != 1)
        break;
      if (kind == "O" || kind == "o" || kind == "A" || kind == "a") begin
        count = $fscanf(file, "%h %d %h", frame, slot, value);
        if (count != 3) begin
          $display("channelizer tb: unreadable expected line");
          $fatal(1);
        end
        entry.either = kind == "A" || kind == "a";
        if (entry.either) begin
          count = $fscanf(file, "%h", other);
          if (count != 1) begin
            $display("channelizer tb: unreadable alternative");
            $fatal(1);
          end
          entry.other_iq = other[15:0];
        end
        entry.optional = kind == "o" || kind == "a";
        entry.frame    = frame[41:0];
        entry.slot     = 6'(slot);
        entry.iq       = value[15:0];
        expected.push_back(entry);
      end else if (kind == "P") begin
        count = $fscanf(file, "%d %h", slot, value);
        if (count != 2) begin
          $display("channelizer tb: unreadable power line");
          $fatal(1);
        end
        power_entry.slot  = 6'(slot);
        power_entry.power = value[46:0];
        expected_power.push_back(power_entry);
      end else begin
        $display("channelizer tb: unknown expected line '%s'", kind);
        $fatal(1);
      end
    end
    $fclose(file);
    $display("channelizer tb: %0d slot samples and %0d power sums expected", expected.size(),
             expected_power.size());
  end

  // check every slot sample
  logic [41:0] last_frame;
  logic [5:0]  last_slot;
  logic        in_frame = 1'b0;
  logic        reset_seen = 1'b0;
  int          frame_old_gains = 0;
  int          frame_new_gains = 0;

  always @(posedge adc_clk) begin
    if (out_valid) begin
      // every frame leaves in slot order on consecutive cycles
      if (in_frame && !(out.slot == last_slot + 6'd1 && out.frame == last_frame))
        fail($sformatf("slot %0d of frame %h follows slot %0d of frame %h", out.slot, out.frame,
                       last_slot, last_frame));
      if (!in_frame && out.slot != 6'd0)
        fail($sformatf("frame %h starts at slot %0d", out.frame, out.slot));
      in_frame   = out.slot != 6'd63;
      last_frame = out.frame;
      last_slot  = out.slot;

      // skip optional outputs that did not come
      while (expected.size() > 0 && expected[0].optional
             && !(expected[0].frame == out.frame && expected[0].slot == out.slot)) begin
        void'(expected.pop_front());
        skipped_optional++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected output frame %h slot %0d", out.frame, out.slot));
      end else begin
        if (out.frame !== expected[0].frame || out.slot !== expected[0].slot
            || !(out.iq === expected[0].iq || (expected[0].either && out.iq === expected[0].other_iq))) begin
          fail($sformatf("frame %h slot %0d iq %h, expected frame %h slot %0d iq %h", out.frame,
                         out.slot, out.iq, expected[0].frame, expected[0].slot, expected[0].iq));
          // resynchronize on a lost or extra frame, so one fault does not flood the log
          if (out.frame != expected[0].frame)
            while (expected.size() > 0 && expected[0].frame != out.frame)
              void'(expected.pop_front());
          if (expected.size() > 0 && expected[0].frame == out.frame)
            void'(expected.pop_front());
        end else begin
          passed++;
          // count which gain table a sample with two possible words took
          if (expected[0].either && expected[0].iq !== expected[0].other_iq) begin
            if (out.iq === expected[0].iq)
              frame_old_gains++;
            else
              frame_new_gains++;
          end
          void'(expected.pop_front());
        end
      end
      if (out.slot == 6'd63) begin
        if (frame_old_gains > 0 && frame_new_gains > 0)
          fail($sformatf("frame %h mixes two gain tables, %0d slots old and %0d new", out.frame,
                         frame_old_gains, frame_new_gains));
        frame_old_gains = 0;
        frame_new_gains = 0;
      end
      checked_outputs++;
      if (checked_outputs % 16384 == 0)
        $display("channelizer tb: %0d slot samples checked, %0d failed", checked_outputs, failed);
    end else begin
      // a reset of the adc domain may cut a frame short
      if (in_frame && !(rst_adc || reset_seen))
        fail($sformatf("frame %h stops after slot %0d", last_frame, last_slot));
      in_frame        = 1'b0;
      frame_old_gains = 0;
      frame_new_gains = 0;
    end
    reset_seen = rst_adc;
  end

  // Flag a read and a write of one gain RAM address within one adc_clk
  // period, where the two clocks' edges can give a read of a mixed word
  localparam realtime COLLISION_WINDOW = 10.0;

  realtime gain_written [int];
  realtime gain_read [int];
  int      collisions = 0;

  always @(posedge dut.scale.gains.wr_clk)
    if (dut.scale.gains.wr_en) begin
      int address;
      address = int'(dut.scale.gains.wr_addr);
      if (gain_read.exists(address) && $realtime - gain_read[address] < COLLISION_WINDOW) begin
        collisions++;
        fail($sformatf("gain RAM address %0d written %0.1f ns after a read", address,
                       $realtime - gain_read[address]));
      end
      gain_written[address] = $realtime;
    end

  always @(posedge dut.scale.gains.rd_clk)
    if (dut.scale.gains.rd_en) begin
      int address;
      address = int'(dut.scale.gains.rd_addr);
      if (gain_written.exists(address) && $realtime - gain_written[address] < COLLISION_WINDOW) begin
        collisions++;
        fail($sformatf("gain RAM address %0d read %0.1f ns after a write", address,
                       $realtime - gain_written[address]));
      end
      gain_read[address] = $realtime;
    end

  // check the power meter results
  always @(posedge clk_ctl) begin
    if (power_valid && power_ready) begin
      if (expected_power.size() == 0) begin
        fail($sformatf("unexpected power result slot %0d", power_slot));
      end else begin
        if (power_slot !== expected_power[0].slot || power_value !== expected_power[0].power)
          fail($sformatf("power slot %0d value %h, expected slot %0d value %h", power_slot, power_value,
                         expected_power[0].slot, expected_power[0].power));
        else
          passed++;
        void'(expected_power.pop_front());
      end
    end
  end

  // hold off every other power result to exercise the handshake
  always @(posedge clk_ctl)
    power_ready <= !rst_ctl && !power_ready;

  // ctl side: gain writes, calibration command and ctl resets
  logic [15:0] gain_queue[$];
  logic [5:0]  gain_slot_queue[$];
  int          ctl_reset_request = 4;
  bit          cal_request = 1'b0;
  event        ctl_idle;

  always @(posedge clk_ctl) begin
    gain_we <= 1'b0;
    if (ctl_reset_request > 0) begin
      rst_ctl <= 1'b1;
      ctl_reset_request--;
    end else begin
      rst_ctl <= 1'b0;
    end

    // nothing may be accepted while the ctl side is in reset
    if (rst_ctl && cal_ready)
      fail("cal_ready asserted during rst_ctl");
    if (rst_ctl && power_valid)
      fail("power_valid asserted during rst_ctl");

    if (!rst_ctl && gain_queue.size() > 0) begin
      gain_we    <= 1'b1;
      gain_slot  <= gain_slot_queue.pop_front();
      gain_value <= gain_queue.pop_front();
    end

    if (cal_valid && cal_ready) begin
      cal_valid   <= 1'b0;
      cal_request = 1'b0;
    end else if (cal_request && !rst_ctl) begin
      cal_valid <= 1'b1;
    end
  end

  // stimulus
  initial begin
    int          file;
    int          count;
    string       kind;
    logic [63:0] index;
    int          value_i;
    int          value_q;
    int          number;
    int          slot;
    logic [63:0] gain;
    int          samples = 0;
    int          wait_cycles;

    file = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (file == 0) begin
      $display("channelizer tb: cannot open %s/stimulus.txt", case_dir);
      $fatal(1);
    end

    // release both resets, ctl first
    wait (!rst_ctl);
    repeat (8) @(posedge adc_clk);
    rst_adc <= 1'b0;
    repeat (40) @(posedge adc_clk);

    forever begin
      count = $fscanf(file, "%s", kind);
      if (count != 1) begin
        $display("channelizer tb: stimulus ends without E");
        fail("truncated stimulus");
        break;
      end
      if (kind == "E")
        break;
      case (kind)
        "S": begin
          count = $fscanf(file, "%h %d %d", index, value_i, value_q);
          if (count != 3) begin
            fail("unreadable sample line");
            break;
          end
          in_valid <= 1'b1;
          in_index <= index[47:0];
          in_i     <= 12'(value_i);
          in_q     <= 12'(value_q);
          @(posedge adc_clk);
          samples++;
          if (samples % 20000 == 0)
            $display("channelizer tb: %0d samples driven", samples);
        end
        "I": begin
          void'($fscanf(file, "%d", number));
          in_valid <= 1'b0;
          repeat (number) @(posedge adc_clk);
        end
        "R": begin
          void'($fscanf(file, "%d", number));
          in_valid <= 1'b0;
          rst_adc  <= 1'b1;
          repeat (number) @(posedge adc_clk);
          rst_adc  <= 1'b0;
        end
        "Q": begin
          void'($fscanf(file, "%d", number));
          ctl_reset_request = number;
        end
        "C": begin
          cal_request = 1'b1;
        end
        "W": begin
          in_valid <= 1'b0;
          wait_cycles = 0;
          while (expected_power.size() > 0 && wait_cycles < POWER_TIMEOUT) begin
            @(posedge adc_clk);
            wait_cycles++;
          end
          $display("channelizer tb: power sums in after %0d cycles of waiting", wait_cycles);
          repeat (200) @(posedge adc_clk);
        end
        "H": begin
          void'($fscanf(file, "%d %h", slot, gain));
          gain_slot_queue.push_back(6'(slot));
          gain_queue.push_back(gain[15:0]);
        end
        "G": begin
          void'($fscanf(file, "%d %h", slot, gain));
          gain_slot_queue.push_back(6'(slot));
          gain_queue.push_back(gain[15:0]);
          in_valid <= 1'b0;
          while (gain_queue.size() > 0)
            @(posedge adc_clk);
          repeat (8) @(posedge adc_clk);
        end
        default: begin
          fail($sformatf("unknown stimulus line '%s'", kind));
        end
      endcase
    end
    in_valid <= 1'b0;

    // let the pipeline and the power meter finish
    wait_cycles = 0;
    while (wait_cycles < DRAIN_CYCLES
           || (expected_power.size() > 0 && wait_cycles < POWER_TIMEOUT)) begin
      @(posedge adc_clk);
      wait_cycles++;
    end

    if (expected.size() > 0) begin
      int required = 0;
      foreach (expected[entry])
        if (!expected[entry].optional)
          required++;
      if (required > 0) begin
        failed += required;
        $display("channelizer tb: FAIL: %0d expected slot samples never came, first frame %h slot %0d",
                 required, expected[0].frame, expected[0].slot);
      end
    end
    if (expected_power.size() > 0) begin
      failed += expected_power.size();
      $display("channelizer tb: FAIL: %0d power sums never came", expected_power.size());
    end
    $display("channelizer tb: %0d samples driven, %0d slot samples seen, %0d optional not seen",
             samples, checked_outputs, skipped_optional);
    $display("channelizer tb: %0d gain RAM collisions", collisions);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
