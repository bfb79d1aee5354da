// Pipelined NoBL SRAM, 1M x 36, at the pins

`timescale 1ps / 1ps

module sram_model #(
    parameter string  NAME          = "sram",
    // SRAM figures, assumed in the I/O budget
    parameter integer T_CO          = 3200,
    parameter integer T_DOH         = 1000,
    parameter integer T_CHZ         = 3200,
    parameter integer T_CLZ         = 1000,
    parameter integer T_S           = 1400,
    parameter integer T_H           = 400,
    parameter integer T_CYCLE_MIN   = 7500,
    // pad and trace delays, middle of the budget's ranges
    parameter integer CLOCK_DELAY   = 3340,
    parameter integer INPUT_DELAY   = 3620,
    parameter integer RETURN_DELAY  = 1550
) (
    input  wire        clk,
    output wire        clk_fb,
    input  wire [19:0] addr,
    inout  wire [35:0] dq,
    input  wire        adv_ld_n,
    input  wire        we_n,
    input  wire        cen_n,
    input  wire        ce_n,
    input  wire        oe_n,
    input  wire [3:0]  bw_n
);

  localparam int NONE = 0;
  localparam int READ = 1;
  localparam int WRITE = 2;

  // Delay the pins to the SRAM package
  // Transport delays, so that no pulse is swallowed on the way.
  logic        clock_in = 1'b0;
  logic [19:0] addr_in = '0;
  logic [35:0] dq_in = '0;
  logic        adv_ld_n_in = 1'b0;
  logic        we_n_in = 1'b1;
  logic        cen_n_in = 1'b1;
  logic        ce_n_in = 1'b1;
  logic        oe_n_in = 1'b1;
  logic [3:0]  bw_n_in = '1;
  logic        clock_back = 1'b0;

  always @(addr or adv_ld_n or we_n or cen_n or ce_n or oe_n or bw_n)
    {addr_in, adv_ld_n_in, we_n_in, cen_n_in, ce_n_in, oe_n_in, bw_n_in} <= #(INPUT_DELAY)
        {addr, adv_ld_n, we_n, cen_n, ce_n, oe_n, bw_n};
  always @(dq) dq_in <= #(INPUT_DELAY) dq;

  // Take the pins once at the start, since a pin that never changes raises no event
  initial begin
    #1;
    addr_in = addr;
    dq_in = dq;
    adv_ld_n_in = adv_ld_n;
    we_n_in = we_n;
    cen_n_in = cen_n;
    ce_n_in = ce_n;
    oe_n_in = oe_n;
    bw_n_in = bw_n;
  end

  assign clk_fb = clock_back;

  // Storage, with a map of the words ever written
  logic [35:0] memory [0:(1 << 20) - 1];
  bit          written_map [0:(1 << 20) - 1];

  // Counters for the testbench
  integer errors = 0;
  integer reads = 0;
  integer writes = 0;
  integer deselects = 0;
  integer unwritten_reads = 0;
  integer error_limit = 20;
  bit     checks_on = 1'b1;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= error_limit)
      $display("%s: ERROR at %0t ps: %s", NAME, $time, text);
    if (errors == error_limit)
      $display("%s: further errors are counted only", NAME);
  endtask

  // Delay the clock with one waiting process rather than one delayed
  // assignment per edge, which is exact while both delays stay below half
  // the shortest clock period.
  always begin
    logic level;
    @(clk);
    level = clk;
    #(CLOCK_DELAY);
    if (checks_on && clk !== level)
      report($sformatf("clock pulse shorter than the %0d ps clock delay", CLOCK_DELAY));
    clock_in = level;
  end

  always begin
    logic level;
    @(clock_in);
    level = clock_in;
    #(RETURN_DELAY);
    clock_back = level;
  end

  // Back door
  function automatic void poke(input logic [19:0] address, input logic [35:0] word);
    memory[address] = word;
    written_map[address] = 1'b1;
  endfunction

  // An unwritten word reads as a fixed pattern with all tag bits set
  function automatic logic [35:0] peek(input logic [19:0] address);
    if (written_map[address])
      return memory[address];
    return {4'hF, 12'h5A5, address[19:0]};
  endfunction

  function automatic bit written(input logic [19:0] address);
    return written_map[address];
  endfunction

  // Output drive at the SRAM pins, seen at the FPGA pins RETURN_DELAY later
  logic [35:0] drive_value = '0;
  logic        drive_on = 1'b0;
  logic        drive_on_next = 1'b0;
  logic [35:0] pin_value = '0;
  logic        pin_on = 1'b0;

  always @(drive_value) pin_value <= #(RETURN_DELAY) drive_value;
  always @(drive_on or oe_n_in) pin_on <= #(RETURN_DELAY) drive_on && oe_n_in === 1'b0;

  assign dq = pin_on ? pin_value : 36'bz;

  // Input change times for setup and hold
  realtime last_edge = -1.0e9;
  realtime control_change = -1.0e9;
  realtime data_change = -1.0e9;
  bit      data_sampled_last_edge = 1'b0;

  always @(addr_in or adv_ld_n_in or we_n_in or cen_n_in or ce_n_in or bw_n_in) begin
    control_change = $realtime;
    if (checks_on && $realtime - last_edge < T_H)
      report($sformatf("control hold %0.0f ps, tH is %0d ps", $realtime - last_edge, T_H));
  end

  always @(dq_in) begin
    data_change = $realtime;
    if (checks_on && data_sampled_last_edge && $realtime - last_edge < T_H)
      report($sformatf("write data hold %0.0f ps, tH is %0d ps", $realtime - last_edge, T_H));
  end

  // Pipeline, counted in enabled clock edges
  int          command [0:1] = '{NONE, NONE};
  logic [19:0] command_address [0:1];
  logic [3:0]  command_bytes [0:1];
  int          last_kind = NONE;
  logic [19:0] burst_base = '0;
  logic [1:0]  burst_count = '0;
  int          burst_kind = NONE;

  always @(posedge clock_in) begin
    int          kind;
    logic [19:0] address;
    logic [35:0] merged;

    // Check the clock period and the input setup
    if (checks_on && $realtime - last_edge < T_CYCLE_MIN)
      report($sformatf("clock period %0.0f ps, below %0d ps", $realtime - last_edge, T_CYCLE_MIN));
    if (checks_on && $realtime - control_change < T_S)
      report($sformatf("control setup %0.0f ps, tS is %0d ps", $realtime - control_change, T_S));
    last_edge = $realtime;
    data_sampled_last_edge = 1'b0;

    if (cen_n_in === 1'b0) begin

      // Decode the command on this edge
      kind = NONE;
      address = addr_in;
      if (checks_on && ($isunknown(adv_ld_n_in) || $isunknown(ce_n_in)))
        report("ADV/LD# or CE# unknown with CEN# low");
      if (adv_ld_n_in === 1'b1) begin
        kind = burst_kind;
        burst_count = burst_count + 2'd1;
        address = {burst_base[19:2], burst_base[1:0] + burst_count};
      end else if (ce_n_in === 1'b1) begin
        kind = NONE;
        deselects = deselects + 1;
      end else begin
        if (checks_on && $isunknown(we_n_in))
          report("WE# unknown in a selected cycle");
        if (checks_on && $isunknown(addr_in))
          report("address unknown in a selected cycle");
        kind = we_n_in === 1'b0 ? WRITE : READ;
        if (checks_on && kind == WRITE && $isunknown(bw_n_in))
          report("BW# unknown in a write");
        burst_base = addr_in;
        burst_count = '0;
      end
      if (adv_ld_n_in !== 1'b1)
        burst_kind = kind;

      // Refuse a change of direction without a deselect between
      if (checks_on && kind == WRITE && last_kind == READ)
        report($sformatf("write of %05h right after a read, the bus needs a deselect cycle", address));
      if (checks_on && kind == READ && last_kind == WRITE)
        report($sformatf("read of %05h right after a write, the bus needs a deselect cycle", address));
      last_kind = kind;

      // Take the write data of the command two edges back
      if (command[1] == WRITE) begin
        data_sampled_last_edge = 1'b1;
        if (checks_on && $realtime - data_change < T_S)
          report($sformatf("write data setup %0.0f ps, tS is %0d ps", $realtime - data_change, T_S));
        merged = peek(command_address[1]);
        for (int lane = 0; lane < 4; lane++)
          if (command_bytes[1][lane] === 1'b0)
            merged[9*lane +: 9] = dq_in[9*lane +: 9];
        if (checks_on && $isunknown(merged))
          report($sformatf("write of %05h with unknown data %09h", command_address[1], dq_in));
        poke(command_address[1], merged);
        writes = writes + 1;
      end

      // Drive the read data of the command one edge back
      if (drive_on)
        drive_value <= #(T_DOH) 36'bx;
      // Schedule the output enable only when it changes, to avoid an idle
      // time step in every write or deselect cycle
      if (command[0] == READ) begin
        if (!written(command_address[0]))
          unwritten_reads = unwritten_reads + 1;
        if (drive_on_next !== 1'b1)
          drive_on <= #(T_CLZ) 1'b1;
        drive_on_next = 1'b1;
        drive_value <= #(T_CO) peek(command_address[0]);
        reads = reads + 1;
      end else begin
        if (drive_on_next !== 1'b0)
          drive_on <= #(T_CHZ) 1'b0;
        drive_on_next = 1'b0;
      end

      command[1] = command[0];
      command_address[1] = command_address[0];
      command_bytes[1] = command_bytes[0];
      command[0] = kind;
      command_address[0] = address;
      command_bytes[0] = bw_n_in;
    end else if (checks_on && cen_n_in !== 1'b1) begin
      report("CEN# unknown");
    end
  end

  // Flag the FPGA and the SRAM driving DQ together, seen in four-state runs
  // The bus is compared at both SRAM clock edges, which lie away from every
  // pin transition, so the check never races the drive update.
  always @(clock_in)
    if (checks_on && pin_on && !$isunknown(pin_value) && dq !== pin_value)
      report($sformatf("DQ contention, the SRAM drives %09h and the bus reads %09h", pin_value, dq));

endmodule
