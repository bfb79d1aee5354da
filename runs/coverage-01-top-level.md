# Coverage 01: top-level line coverage

The release needs 90% of the RTL's lines covered by the top-level
testbench. `tb/top/coverage.sh` gave 85.5% (5,435 of 6,354 lines) for the CI
set on commit 5c6e1ae. The RTL has changed since, so the CI set was run again
with the coverage build of this tree before any case was added:

```
$ COVERAGE_JOBS=3 bash tb/top/coverage.sh
coverage: RTL line coverage 85.7% (5534 of 6460 lines), target 90%
```

Three cases were added, and the figure is now 87.0% for the CI set and 88.5%
with the two cases that run by name. The target is not met. Most of what is
left cannot be counted by any run, as shown below.

## Where the missed lines were

A count marked reached is the number of lines that the new cases reached in
that group. The other groups are still missed, and their counts are
approximate because a state machine's lines can serve more than one group.

| Group | Lines | Case or reason |
|---|---|---|
| Power meter, gain calculator, calibration status (`power_meter`, `gain_calculator`, `corridor_top`) | 84 reached | `calibration` |
| Register reads and writes that no case made: version, `anchor_second`, `second_set`, `oscillator_trim`, `calibrate_status`, loop registers, `adc_spi`, track staging words, power registers (`register_file`, `readback`, `timebase`) | 57 reached | `register_map`, `calibration` |
| ARP request and reply, padding of a short frame (`mac_rx`, `rgmii_tx`) | 10 reached | `register_map` |
| Host commands: retask and its dwell length, acquire refused as busy, commands to an idle track (`scheduler_pipeline`) | 21 reached | `retask_short`, `register_map` |
| `adc_tap` write outside a training (`adc_control`) | 6 reached | `register_map` |
| Hand-off assembler and constant tables, run only at elaboration (`handoff` 445, `carry_fold` 14, `lane_mux` 10) | 469 | none, see below |
| Lines in functions that run but that Verilator never counts (`pfb`, `requantizer`, `engine`, `loop_processor`, `handoff`, `handoff_grid`) | 28 | none, see below |
| Time base over whole seconds: synthetic seconds in holdover, the second measured from two anchors, the 10 MHz second count (`timebase`, `reference_monitor`, `pps_output`) | about 40 | needs runs of 1 s or more |
| Ring refusals of stale or overwritten words, refused banks (`ring_ctrl`, `track_seq`, `acq_record`, `result_assembler`) | about 50 | needs blocks older than the 42 ms ring, or fetches that meet a reload |
| Loss of lock, narrow search and lost dwells (`loop_processor`, `scheduler_pipeline`) | about 40 | `narrow_retask` and `gap_short`, outside CI |
| Wide hand-off searches (thresholds for 144 and 208 to 496 cells) and cold searches over every lag group (`handoff_threshold`, `acq_group`) | 22 | needs blocks 0.6 to 2 s old, or the cold searches of `full_acq48` |
| Fault flags and illegal-state defaults: overflows, overruns, protocol error, `default` arms of fully decoded state machines | about 30 | unreachable in the product, reached only by forcing |
| Other rare paths: a cut or withdrawn hand-off offer, the scheduler's spare track candidate, a calibration broken by a missing frame, SRAM delay moves and clock feedback loss, a missed PPS anchor | about 45 | not attempted |
| Memory initialization from a file or to zero (`simple_dual_port_ram`) | 6 | parameters that the top level does not use |
| `adc_spi` frame cut by a ctl reset | 6 | the ADC model fails a short frame, see below |

## Lines that no run can count

The hand-off program is assembled at elaboration by the functions
`build_constants`, `assemble`, `build_image`, `program_of` and the small
functions that encode operands and instructions, and `carry_fold` and
`lane_mux` build their LUT tables the same way. Verilator
gives their lines coverage points, which no simulation can reach. They are
469 of the 746 lines still missed.

Verilator 5.046 also never counts a `return` inside an `if` or `case` of a
function. A module of 30 lines whose function returns from either arm of an
`if` showed both arms at zero after 20 calls, while the function's first
statement counted 20. The saturation functions of `pfb`, `requantizer`,
`engine`, `loop_processor` and `handoff_grid` and the operand decoder of
`handoff` lose 23 lines this way. Every line of `pair_sums` in `engine` reads
zero as well, although each engine calls it on every cycle, which makes 28.
Note that the saturation of `pfb` cannot trigger either, because the largest
branch sum of the coefficient magnitudes (28,528) times 2,048 is 3,566 after
the shift of 14, below the limit of 4,095.

Without the elaboration lines the figure with every new case is 95.4%
(5,761 of 6,038), and 95.9% (5,761 of 6,010) without the 28 lines as well.
`coverage.sh` leaves none of these lines out, so the figure that the release
is judged by stays at 88.5%.

## New cases

| Case | Simulated | Wall time | Checks |
|---|---|---|---|
| `register_map` | 0.9 ms | 12 s | loop register defaults and widths, `second_set` in the next anchor and in every header time after it, `adc_spi` busy and the MISO byte, an `adc_tap` write in the delay line and `deskew_pair`, track staging words, idle-track commands, ARP replies |
| `calibration` | 42.8 ms | 623 s | the 64 power sums against the model's power meter, the gains against the specification's formula, calibration status, a gain write and a second `calibrate` while it runs |
| `retask_short` | 33 ms | 531 s | every record against the model through a retask, an acquire to a tracking track refused (state 3 kept, no new search) |

The wall times are those of the profile-guided build on a machine with a load
of 10 to 14, where `vehicles8` took 734 s against the 305 s of its README
entry. Only `register_map` was put in the CI set. The power meter of the image
always sums 2^16 frames, so `calibration` cannot be shortened, and both long
cases run by name.

`calibration` ran 1,021 s on the coverage build. The image's sums matched
the model from frame 448, the only aligned start between the request and
its response:

```
check_case: calibration command between frames 448 and 448, image sums match the model from frame [448]
check_case: calibrated gains 515 to 65535, 58 at the limit
95 passed, 0 failed
```

The first run of `retask_short` placed the retask 122 us after a dwell's
issue, and the second right at one, so the model could not decide them. The
retask now arrives in the middle of dwell 1 of track 1 (25,630 us):

```
tracker: track 1: 4 dwells, 0 lost, 1 retasks, 6 records, stopped: end of data
expect: records compared with the model: 2 acquisition, 2 hand-off, 8 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
194 passed, 0 failed
```

## Checks seen to fail

Each new check was run once on a damaged input and failed:

* a power sum one higher in the capture ("image sums match the model from
  frame none"), a gain one higher, a power high word with bit 47 set, the PPS
  position moved by 8,192 samples so that the window no longer holds frame
  448, and `calibrate_status` with two calibrations counted,
* `first_second` left at 0 after a `second_set` write (header times of every
  packet after the PPS fail),
* `anchor_second` one higher, `cn0_threshold` expected unmasked, a track
  staging word changed, and `track_state` of `retask_short` at 4,
* an ARP reply with another device MAC, and a reply expected to the request
  sent before `address` and to the one for another address.

## Coverage by file

| File | Missed before | Missed after |
|---|---|---|
| `handoff.sv` | 461 | 461 |
| `scheduler_pipeline.sv` | 61 | 40 |
| `timebase.sv` | 30 | 28 |
| `ring_ctrl.sv` | 30 | 28 |
| `loop_processor.sv` | 27 | 27 |
| `track_seq.sv` | 17 | 17 |
| `carry_fold.sv` | 14 | 14 |
| `acq_group.sv` | 12 | 12 |
| `reference_monitor.sv` | 11 | 11 |
| `adc_capture.sv` | 11 | 11 |
| `lane_mux.sv` | 10 | 10 |
| `handoff_threshold.sv` | 10 | 10 |
| `adc_control.sv` | 13 | 7 |
| `power_meter.sv` | 33 | 5 |
| `gain_calculator.sv` | 54 | 3 |
| `rgmii_tx.sv` | 7 | 1 |
| `mac_rx.sv` | 5 | 1 |
| `register_file.sv` | 42 | 1 |
| `readback.sv` | 14 | 0 |
| `corridor_top.sv` | 5 | 0 |
| other files | 59 | 59 |
| All (`coverage.sh` count) | 926 of 6,460 | 746 of 6,507 |

| Set | Coverage |
|---|---|
| CI set on 5c6e1ae | 85.5% (5,435 of 6,354) |
| CI set on this tree, before | 85.7% (5,534 of 6,460) |
| CI set with `register_map` | 87.0% (5,646 of 6,488) |
| CI set, `register_map`, `calibration`, `retask_short` | 88.5% (5,761 of 6,507) |
| the same with `gap_short` and `short_acq12` | 89.2% (5,827 of 6,534) |

The two older cases that run by name passed on the coverage build (`gap_short`
in 1,430 s, `short_acq12` in 1,528 s) and reach 66 more lines, in the
ring refusals after the clock gap (`ring_ctrl`, `track_seq`), the lost dwells
of the scheduler and the loop processor's handling of them. `narrow_retask`,
`track48` and `full_acq48` were not run on the coverage build, because each
would take well over an hour there.

The total changes from one set to the next because `coverage.sh` leaves out
every line that Verilator marks as partly covered.

## Not run or unchecked

The figures after the change were merged from the data files of the CI run
above and of one coverage run of each new case, with the commands and the
counting of `coverage.sh`, not from one `coverage.sh` run over the whole
list. The CI run and the new cases used the same coverage build. The CI set
was not run again in the profile-guided build after the `make_case.py`
changes, so the wall times of the existing cases were not measured again.

An `adc_spi` frame cut by a ctl reset was tried in `register_map`, and the
ADC model of the testbench failed the run on the 6- and 7-bit frames that the
resets left, which the specification allows. The case no longer does it, and
the ADC serial port's own testbench keeps covering those resets. With the
resets placed after the PPS anchor, the header time check also failed every
packet after them: the image's headers restarted from second 0 while the
check's model kept the anchor. Which of the two the specification wants was
not examined.
