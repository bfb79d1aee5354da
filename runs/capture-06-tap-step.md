# Capture 06: data taps stepped from the line's tap, tap words kept through a ctl reset

Two faults of the tap path, both on f497861.

A data tap write outside a training reloaded its line at tap 0 and stepped it
up with `sample_valid` high, so a pair whose eye does not reach the low taps
gave wrong valid samples for about 0.85 us after every write, also a write of
the tap in use. `adc_capture` now counts the tap of each of the 13 data lines
from the LOADN, MOVE and DIRECTION that the line receives (tap writes, the
sweep and the reloads of step 4), and steps a written data line from that tap
to the new one, down or up, with no reload. The count moves on each rising
edge of MOVE and stops at the ends of the range, as the DELAYF does. The
stepper reads the count one cycle after it takes a word and plans the steps
in the next, and DIRECTION is set a cycle before the first MOVE and held a
cycle past the last. The PPS line is still reloaded and stepped up, because
its anchors are marked unsteady during a load and the time base refuses them
(*ADC capture and deskew*, section *PPS tap in use*).

`adc_control` counted a tap word as the tap in use when the source side of
`tap_crossing` took it. A ctl reset then cleared both sides of that handshake
and dropped the word waiting at the capture side and the one behind it, so
`deskew_pair` could show a tap that its line never received. The tap port is
now reset only at configuration (its `src_rst` is tied low, and
`paired_reset` still starts it in reset), and `adc_control` counts a word
taken in the first cycle of a ctl reset too. Writes still waiting in
`adc_control` are dropped by the reset as before, and their pairs keep the
taps of their lines.

The other `handshake_cdc` users on clk_ctl were read for the same pattern (a
word counted as applied at the source while a reset can clear it in the
crossing): the index load (`load_sent` is cleared with the crossing and the
load is sent again), the deskew commands (the sequence restarts after either
reset), the snapshot arm (`arm_sent` is cleared with the crossing) and the
calibration command (`cal_running` is cleared with it). None counts a word
that the crossing can drop. A PPS tap word that still waits in `adc_control`
is dropped by a ctl reset together with the `pps_tap` register, which the
reset clears, so the time base refuses every anchor until `pps_tap` is
written again (*Registers*, section *Time base*).

## Capture bench

Two scenarios were added. `tap_in_eye` trains pairs 8, 2 and 11 with eyes
from tap 41 to 127 to tap 119 and writes each outside a training with 119,
71, 127, 45 and 119, comparing every valid sample with the ADC model and
requiring exactly the steps between the two taps with no reload.
`tap_ctl_reset` trains every pair to 21 (eyes 0 to 99), writes `adc_tap_0` to
`adc_tap_11` with 110 to 127 on consecutive ctl cycles and cuts them with a
ten-cycle ctl reset at 24 points, then requires every `deskew_pair` to show
the tap of its line. In `resume` and `resume_late` the write of the tap in
use must now give no wrong sample, and the loads that the adc resets meet
step between two taps of the eye, because a write of the tap in use no longer
makes a load.

`bash tb/unit/capture/run.sh` (Verilator 5.046):

| RTL | `tap_in_eye` | `tap_ctl_reset` | `resume` | whole bench |
|---|---|---|---|---|
| 1d9242a (RTL of f497861) | 143 passed, 45 failed | 203 passed, 68 failed | 140 passed, 3 failed | 2,106 passed, 119 failed |
| 61e9894, bench before the new scenarios | | | 93 passed, 7 failed | 1,666 passed, 14 failed |
| 175389b | 188 passed, 0 failed | 271 passed, 0 failed | 143 passed, 0 failed | 2,225 passed, 0 failed |

On 61e9894 the old `resume` scenarios made their loads by writing the tap in
use again, which no longer moves the line, and timed out waiting for them.

```
capture test: FAIL tap_in_eye pair 8 from tap 119 to 119: 60 of 920 valid samples differ from the model's words, from 0.120 to 0.950 us after the start, pairs (wrong samples): 8 (60)
capture test: FAIL tap_in_eye pair 8 from tap 119 to 119: pair 8 line had 1 reloads and 119 steps, expected none and 0
capture test: FAIL tap_ctl_reset trial 0: deskew_pair differs from the line on pairs 0 (register 110, line 21)
```

and on 175389b:

```
capture test: tap_in_eye pair 8 from tap 127 to 45: pair 8 line 0 reloads, 82 steps, taps 45 to 127, now at 45, register 45, 0 cycles without a valid sample
capture test: tap_ctl_reset trial 23: reset 40 ctl cycles after word 5 left, 5 words out and 3 of them short of their taps at the reset, 6 taken in all, lines at 115 122 111 118 125 21 21 21 21 21 21 21 60
capture test: tap_ctl_reset: 24 of 24 resets met a word on its way to its line, 20 met two or more
```

Six faults planted in copies of the mended RTL (samples dropped during a data
step, the stepper one step short, a step that also moves a neighbouring line,
a word taken in the first reset cycle not counted, host tap words never sent,
a write in the first cycle after a reset ignored) each failed the check aimed
at it. The copies were not kept.

## Size and floorplan

Out of context (`synth_ecp5 -abc9 -nowidelut`, `adc_capture` alone):

| RTL | LUT4 | CCU2C | FF |
|---|---|---|---|
| f497861 | 508 | 125 | 1,077 |
| 61e9894 (separate incrementer and decrementer per line) | 840 | 237 | 1,211 |
| 175389b (one adder of plus or minus one per line) | 748 | 185 | 1,211 |

Without the end compares the unit took 681 LUT4, and without the count
(the read replaced by the goal) 555 LUT4 and 133 CCU2C.
`adc_control` alone fell from 894 to 867 LUT4.

Whole design, `make synth netlist pack` on clean clones:

| Tree | LUT4 | CCU2C | FF | Total LUT4s after packing | capture region |
|---|---|---|---|---|---|
| f497861 | 28,662 | 16,992 | 58,576 | 66,942 (80%) | 1,415 cells, 79% of 896 slices |
| 61e9894 | 28,960 | 17,099 | 58,710 | 67,441 (80%) | 1,870 cells, 104% of 896 slices, floorplan check failed |
| 175389b | 28,857 | 17,049 | 58,710 | 67,238 (80%) | 1,764 cells, 88% of 1,008 slices (80b68b3) |

The first netlist stopped `make pack` at the floorplan check. The capture
region now takes columns 2 to 10 (one more) and the loops region 11 to 33,
88% and 87% full; with two more columns the loops region was at 91%. The
netlist step of 175389b passes its proofs:

```
local proof: 500630 pins, 489538 reach the same source, 11092 proven on all assignments of up to 8 sources
local proof: PASS
rx feedback: PASS, CLKFB and the five RX capture clocks on the receive clock buffer
Result: floorplan checks met
```

`make netlist-smoke` on the same clone ran `netlist_register` through the
pins on this netlist: 12 passed, 0 failed (Verilator build 1,140 s on four
jobs, 28 s of simulation).

```
gate: netlist build/tb-top/gate/netlist.v from build/netlist/corridor_top.json (106757 cells)
gate: built in 1140 s, peak memory 6.6 GB
12 passed, 0 failed
gate: netlist_register passed on the netlist
```

## Top level and four-state run

The 22 CI cases of the top-level testbench passed on 61e9894, whose tap
count differs from 175389b only in its adders (`TB_TOP_CASE_JOBS=7 bash
tb/top/run_all.sh`, 22 passed, 0 failed, telemetry8 in 2,455 s). `make
four-state` passed on 61e9894 (case `reset_idle` in Icarus, 549 s), with the
tap port now started only by the joint reset of `paired_reset` at
configuration. No top-level case writes a data tap into a narrow eye or cuts
tap words with a ctl reset; the capture bench holds those checks.
