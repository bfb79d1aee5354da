# Coverage 02: header times after a ctl reset, and five short cases

After a ctl reset that followed an accepted PPS anchor, the image's header
times restarted at second 0 while the case checker kept the old anchor. The
time base specification (*Time base*, section *Resets*) decides it for the
image: a clk_ctl reset clears the anchors, the current time and `pps_tap`, so
records are unanchored with "PPS tap not set" until `pps_tap` is written and
the next anchor is accepted. The checker was wrong, and this record covers its
fix, five new CI cases and the line coverage of the CI set before and after.

The work starts from commit 049a0cd. The commits are e98f065 (checker and
`ctl_reset_anchor`), e07a915 (`calibration_reset`, `snapshot_pool_reset` and
the raw part order check), 9d2df89 (the CI list), 58b729e (`adc_spi_reset` and
cut serial frames in the ADC model), 5128a42 (`adc_tap_reset`), 615fa99 (the
coverage count and the SCLK check), ba1f0ad (case README), df7aeb4 (build
stamp), 760c439 (an odd-length request in `registers`) and a776d8c (exit
status in `run_all.sh`). The RTL is that of 049a0cd throughout.

## Header times after a ctl reset

The header model of `tb/top/check_case.py` built one set of anchors for the
whole run from the status packets and numbered them from the last
`second_set` of the case. Only the flags "PPS tap not set" and "10 MHz lost"
knew about ctl resets. A reset after an anchor therefore left the model on
the old anchor and second.

The model now keeps one span of the time base per ctl reset (and per loss of
the oscillator). Each span starts before its first anchor, with second 0, the
index counted from 0 and PPS lost until an edge is heard. An edge heard before
`pps_tap` is written again clears PPS lost and nothing else. The first anchor
after the write takes second 0, or a `second_set` written in the same span,
and a `second_set` written before the reset is lost with it (the RTL clears
`pending_set`). An adc reset by register now unanchors the time until the next
anchor, as the specification's flag table gives, where before only scene gaps
did. Two checks were added: every PPS edge at least 10 us after the `pps_tap`
write of its span must show as a status anchor, and an anchor or edge inside a
reset's window, or a `second_set` still in flight at an anchor, fails as
undecided. `tracker.Anchors` takes an optional list of seconds for this, and
the model comparison itself is unchanged.

`ctl_reset_anchor` takes an anchor with `second_set` 77, writes a pending
`second_set` of 500, resets clk_ctl, hears an edge before the tap is written,
writes the tap, takes an anchor, and then resets the adc domain:

```
check_case: raw snapshot at index 62015 matches stimulus word 62093, offset -78
check_case: raw snapshot at index 133988 matches stimulus word 134091, offset -103
check_case: header times checked: 28 register response, 40 snapshot, 6 status
198 passed, 0 failed
```

The captures of the 17 CI cases from the coverage run below were checked
again with the final checker, and every one passed.

## New cases

Every case is in the CI set of `tb/top/run_all.sh`. The wall times are the
simulation times of the final coverage run, one core each, three cases side
by side.

| Case | Simulated | Wall time | Checks | What it covers |
|---|---|---|---|---|
| `ctl_reset_anchor` | 1.5 ms | 45 s | 198 | header times and flags across a ctl reset after an anchor, a refused edge before the `pps_tap` write, second 0 after it, the lost pending `second_set`, an adc reset after the anchor |
| `calibration_reset` | 1.05 ms | 29 s | 81 | a calibration abandoned by an adc reset (`calibrate_status` bit 0 and `status` bit 7 clear), a gain written during it kept, a second calibration cleared by a ctl reset, `acq_status` |
| `snapshot_pool_reset` | 0.75 ms | 22 s | 76 | a pool reset that cuts a raw snapshot part on the wire; the snapshot is sent again from part 0, `fifo_overflows` 1 and fault bit 4 as *Resets* gives them |
| `adc_spi_reset` | 0.45 ms | 12 s | 43 | an `adc_spi` frame cut after 9 bits by a ctl reset in a high SCLK phase, which runs its 8 cycles; busy clear after the reset and a whole frame after it |
| `adc_tap_reset` | 0.45 ms | 14 s | 66 | an `adc_tap` write during the adc reset of its own request, applied after the replay of the taps (delay line and `deskew_pair_4` at tap 33) |

With the profile-guided build of `run_all.sh`, two cases side by side, the
five cases simulated in 21.3, 14.3, 10.1, 5.3 and 5.4 s in the order of the
table, and all passed.

`registers` gained one step, a request 2 bytes beyond its last operation,
which must be answered as malformed (status 1). It leaves the last receive
word part filled and reaches the flush of `mac_rx`.

Raw snapshot parts are now checked for order in every case: a part must
follow the one before it, and a restart from part 0 needs a pool reset request
in the 20 us before it. The ADC model failed every run on a serial frame that
a ctl reset cut short, which the register map allows, so a case can now name
the number of such frames (`adc_spi_cuts`) and the run fails on any other
count. The model also fails an SCLK high time under 120 ns. In `adc_spi_reset`
three reads of `id` ahead of the reset write place the reset in a high phase;
with none, one or two the reset met a low phase and the six lines of
`adc_spi` that finish a high phase stayed at zero.

## Coverage

The coverage count had a fault of its own. `verilator_coverage --annotate`
leaves out a file in which every coverage point was reached, so
`coverage.sh` left every such file out of the count. On the baseline data
these are 26 RTL files with 668 lines (among them `channelizer`,
`context_store`, `correlator_pool` and `network_core`). The script now passes
`--annotate-all`, which adds those 668 lines, all covered, to the figure of
the same data. Both counts are given below. The earlier figures of
*Coverage 01* and of the README use the old count.

The baseline is one `coverage.sh` run of the 17 CI cases on the coverage
build of 049a0cd, all passed with the new checker, which reads no RTL (`telemetry8` 3,876 s, `vehicles8` 1,325 s,
`snapshot_handover` 393 s):

```
coverage: RTL line coverage 87.1% (5672 of 6515 lines), target 90%
```

The figure after the change comes from `COVERAGE_KEEP=1`, which keeps the
data files of that run for `telemetry8` and `vehicles8` and runs the other 20
cases of the CI set again with the final testbench (`registers` once more
after 760c439, which gave 6,372 of 7,189):

```
coverage: keeping 22 data files of an earlier run
coverage: merging 22 data files
coverage: RTL line coverage 88.6% (6369 of 7187 lines), target 90%
```

| Set | Old count | With every file |
|---|---|---|
| CI set of 17, 049a0cd | 87.1% (5,672 of 6,515) | 88.3% (6,340 of 7,183) |
| CI set of 22, `adc_spi_reset` before its SCLK phase (5128a42) | 87.4% (5,695 of 6,519) | not counted |
| CI set of 22, ba1f0ad | not counted | 88.6% (6,369 of 7,187) |
| CI set of 22, 760c439 | not counted | 88.6% (6,372 of 7,189) |

The "before" figure with every file was counted from the baseline data with
the same `verilator_coverage` commands and the counting of `coverage.sh`, not
by a run of the script. The total moves between rows because the count
leaves out every line that Verilator marks as partly covered. The target is
not met. If the 469 elaboration lines of *Coverage 01* are left out, the
figure is 94.8% (6,372 of 6,720).

| File | Missed before | Missed after |
|---|---|---|
| `power_meter.sv` | 33 | 19 |
| `adc_spi.sv` | 6 | 0 |
| `corridor_top.sv` | 5 | 2 |
| `adc_control.sv` | 7 | 6 |
| `register_file.sv` | 2 | 1 |
| `mac_rx.sv` | 1 | 0 |
| every other file | 789 | 789 |
| All | 843 of 7,183 | 817 of 7,189 |

The new cases reach few lines, because the resets, the register paths and
the time base branches that they test were already counted by other cases.
What they add is the checks.

## Lines still missed

| Group | Lines | Why no CI case reaches them |
|---|---|---|
| Elaboration functions of `handoff`, `carry_fold` and `lane_mux` | 485 (469 of them elaboration) | no simulation counts them (*Coverage 01*) |
| End of a calibration: `gain_calculator`, readout of `power_meter`, power reads in `readback`, the calibration count | 79 | the power meter sums 2^16 frames (42.8 ms), so only `calibration`, run by name, reaches them |
| Scheduler, loop processor, ring and pool: loss of lock, narrow search, lost dwells, ring refusals, wide hand-off thresholds, cold searches, queue overflows, default arms | 151 | need `gap_short`, `narrow_retask`, `short_acq12` or the full-length cases; a refused acquisition needs its 10 ms block to be written first |
| Time base over whole seconds: synthetic anchors, the measured second, the clean window, the 10 MHz trim (`timebase`, `reference_monitor`, `pps_output`) | 40 | need runs of 1 s or more |
| Capture and control rare paths: missed anchor, snapshot restarted by an index load, a pair with no eye, SRAM delay moves and feedback loss (`adc_capture`, `adc_control`, `sram_io`) | 21 | not attempted |
| Saturation returns that Verilator never counts (`pfb`, `requantizer`, `engine`, `handoff_grid`, `log2_table`) | 23 | counting limit (*Coverage 01*) |
| Network: the packetizer's abort of a link packet under a ctl reset, a measurement turn, a record of a new slot, TX_ER, a bad preamble, a `default` arm | 12 | need tracks, or a status packet on the wire at a ctl reset, which the header check cannot decide |
| Memory initialization in `simple_dual_port_ram` | 6 | parameters that the top level does not use |

Two lines of `timebase` (a pending `second_set` on an edge within half a
second of the latest anchor) are in the time base group. See the second
weakness below.

## CI set with the profile-guided build

`tb/top/run_all.sh` ran the 22 cases of the CI set on ab1ce42, three side
by side, in 2,388 s. Every case's own log ends in a pass (`telemetry8` 3,422
passed, 0 failed, with 2,116 s of simulation, `vehicles8` 620 s, the new cases
6 to 18 s each). The script itself reported 21 passed and 1 failed, because
`snapshot_pool_reset` ended while the start loop waited for a free slot, and
bash then answered `wait: pid 28106 is not a child of this shell`. Commit
a776d8c takes the status from a file that each case writes, and five cases in
two slots then counted 5 passed. The whole set was not run again after that
fix. CI starts every case at once (`TB_TOP_CASE_JOBS` unset), so its loop
never waits and is not affected.

## Checks seen to fail

| Fault | Where | Result |
|---|---|---|
| checker without spans (every ctl reset ignored) | scratch copy of `check_case.py` on the `ctl_reset_anchor` capture | 144 passed, 56 failed |
| checker of 049a0cd | same capture | 129 passed, 69 failed |
| adc reset not unanchoring | scratch copy of `check_case.py` | 185 passed, 13 failed |
| a PPS edge after the tap write with no anchor | edge added to `events.txt` | 198 passed, 1 failed (missed anchor) |
| anchors kept through a ctl reset | scratch `timebase.sv`, `latest_*` and `previous_*` not reset | 164 passed, 34 failed |
| pending `second_set` kept through a ctl reset | scratch `timebase.sv`, `pending_set` not reset | 164 passed, 34 failed (`anchor_second` reads 500) |
| a restart from part 0 with no pool reset | pool reset request renamed in `checks.json` | 71 passed, 3 failed |
| a part repeated | resent part 0 taken out of the capture | 70 passed, 3 failed |
| an adc reset that does not abandon the calibration | scratch `corridor_top.sv` | 79 passed, 2 failed |
| an `adc_tap` write dropped during an adc reset | scratch `adc_control.sv` | 64 passed, 2 failed (pair 4 at tap 63) |
| no cut frame allowed, or two expected | `+adc_spi_cuts=0` and `=2` | both runs fail |
| a high SCLK phase cut by the reset | scratch `adc_spi.sv` | run fails, SCLK high for 112,028 ps |
| a case that does not exist, after the `run_all.sh` fix | `run_all.sh rxc_loss no_such_case` | 1 passed, 1 failed |
| the odd-length request expected as executed | `expect 11 0` in a copy of the host script of `registers` | run fails (status 1, expected 0) |

Each scratch copy was built with `TB_TOP_VARIANT=plain`, `TB_TOP_PROFILE=0`.

## Weaknesses found

* The coverage count left out every fully covered file, as above, so every
  earlier figure is low by about 1.2 points.
* `timebase.sv` replaces the latest anchor under the same second whenever an
  accepted edge lies within half a second of it (`same_second`), whether the
  latest anchor is synthetic or real. *Time base*, section *Anchors and
  timestamps*, gives every later anchor the previous second plus one and
  allows the replacement only for a synthetic anchor (section *Holdover*). A
  PPS glitch would hold the second in the image and step it in the model.
  This was found by reading and was not simulated, and the header check fails
  such a case as undecided.
* The model comparison still numbers anchors from the last `second_set` of the
  case and has no spans, so a case with tracks and a ctl reset after an anchor
  would be compared wrongly. No case does that.
* The packetizer's abort of a link packet cannot be reached by a short case
  that the header check can decide, because the packet on the wire must be a
  status packet triggered within the reset's window.
* `tb/top/build.sh` puts the `-j` job count into the build stamp, so a
  testbench built with another `TB_TOP_JOBS` is built again by the next run.
  The first cases of both coverage runs waited 220 to 245 s for such a
  rebuild (for example `fault_counts` 255 s against 33 s simulated). Commit
  df7aeb4 leaves the job counts out of the stamp.

## Not run or unchecked

The figure after the change merges the baseline data of `telemetry8` and
`vehicles8` with a run of the other 20 cases, because one coverage run of
`telemetry8` takes over an hour here. The whole CI set was not run in one
`coverage.sh` run. `calibration`, `retask_short`, `gap_short` and the
full-length cases were not run on this tree, so the by-name figures of
*Coverage 01* were not measured again. The four-state run
(`tb/top/icarus_reset_check.sh`, case `reset_idle`) compiled the changed
`tb_top.sv` and ADC model in Icarus and passed ("no output pin unknown or
floating after reset", 271 s of simulation). The netlist smoke test was not
run. The changes
to `tb_top.sv` are three lines: the `adc_spi_cuts` plusarg and the check of
the cut count at the end of the run.

Known issues 7 and 13 of the README still give the old coverage figures, the
checker's old anchor after a ctl reset and the ADC model's failure on a cut
serial frame. They were not edited with this work.
