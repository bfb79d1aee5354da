`verilator_config

// Behavioural ECP5 models keep the vendor port and parameter lists, so some
// go unused, and timed processes use blocking assignments on purpose.
lint_off -rule UNUSEDSIGNAL -file "*sim/prims/*"
lint_off -rule UNUSEDPARAM -file "*sim/prims/*"
lint_off -rule DECLFILENAME -file "*sim/prims/*"
lint_off -rule BLKSEQ -file "*sim/prims/*"
lint_off -rule PROCASSINIT -file "*sim/prims/*"
lint_off -rule ZERODLY -file "*sim/prims/*"

// Package constants name every size of the plan, and not every one is used
lint_off -rule UNUSEDPARAM -file "*rtl/common/corridor_pkg.sv"

// The tap port of the capture unit is reset by rst_ctl alone, which other
// logic also uses as a synchronous reset
lint_off -rule SYNCASYNCNET -file "*rtl/common/paired_reset.sv" -match "*capture.tap_crossing.reset_pair.any_rst*"
