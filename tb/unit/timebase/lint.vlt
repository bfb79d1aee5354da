`verilator_config

// The testbench starts its registers with initial values and plays its
// event file with blocking reads.
lint_off -rule PROCASSINIT -file "*tb/unit/timebase/tb_timebase.sv"
lint_off -rule BLKSEQ -file "*tb/unit/timebase/tb_timebase.sv"

// Only the time types of the loop package are used here
lint_off -rule UNUSEDPARAM -file "*rtl/loop/loop_pkg.sv"
