# Capture 05: the capture bench under the tap port rule

In deab1f9 the tap port (`tap_crossing`) and the stepper of the delay lines
take a ctl reset only. `adc_control` no longer writes the 14 taps again after
an adc reset, and the capture unit keeps `sample_valid` low after an adc reset
(`resume_hold`) until every data load that the reset left running or waiting
in the port has ended. It then restarts at an index of 64 mod 128. The rule
is given in *ADC capture and deskew*, sections *Tap writes*, *PPS tap in use*,
*Tap writes during a training*, *Registers* and *Crossings*, and in *Resets*
(the capture unit row and the tap write rows). The capture bench still read
`control.replay` and no longer built. This run brings the bench to the rule.
The RTL is that of deab1f9 and was not changed.

## Changes to the bench

The bench builds again. Its checks of the replay were rewritten as follows.

* The check that the PPS tap is the first tap sent after every adc reset
  was replaced by a check of the tap port in every scenario. Outside a
  training a tap may leave `adc_control` only while a write of its pair is
  waiting, so no tap is sent again after a reset.
* The PPS line watcher no longer ends a load at an adc reset. A load met by
  a reset is only marked, and its anchors are judged by the same window as
  any other load (unsteady from its start until 7 cycles after its last
  step).
* `pps_reset` keeps its 13 resets and their cases, with the waits now for the
  tap port to go idle. It adds a reset during a PPS load that is released
  inside a ctl reset, next to the existing one with a data load of pair 3.
  After each release an edge is aimed 0.4 to 0.6 us later. Every PPS load met
  by a reset must end at its tap, and after a reset that met no PPS load the
  first anchor must be steady and judged within 2 us of the release, unless
  a new load started first. The summary check needs both kinds of reset and
  an unsteady anchor judged after some release.
* `replay` and `replay_late` were renamed `resume` and `resume_late`,
  because no replay is left. Each window compares every valid sample with
  the model's word as before. The windows are the trained taps, a release
  with every line steady, a release during a PPS load, a release that met a
  data load of the pair whose eye starts highest (cut after about 15 steps),
  the same with a `pps_tap` write in the first ctl cycle after the release,
  a release 3 ctl cycles after a load of tap 127 started, with a second
  write of tap 127 behind it, a reset in a 3 us stop of the DCO during a data
  load, and the taps in use at the end. Where no data load was met, the
  first valid sample must carry the loaded index (0). Where one was met, no
  valid sample may come before the last data step, the first must have an
  index of 64 mod 128 and come within 1.32 us of that step (128 samples and
  4 cycles for the stepper and the output register), and the hold from the
  release must stay within 5.3 us.
* A write of the tap in use of the same pair outside a training checks the
  weakness given in *Tap writes*. Its wrong samples must lie on its own pair
  and within 2.6 us of the register write.

## Runs

`bash tb/unit/capture/run.sh` with four jobs, and `bash flow/run_tests.sh
tb/unit/capture/run.sh`, which accepts the bench as a known miss with the
listed closing line.

| Tree | Capture bench | Wall time |
|---|---|---|
| deab1f9, bench of 46f917e | `build FAILED` (`Can't find definition of 'replay' in dotted variable/method: 'control.replay'`), 0 passed, 1 failed | 0.2 s |
| 49bcbb6 | 1730 passed, 2 failed | 18 s |
| 1041245 | 1746 passed, 4 failed | 17 s |
| 7aae620 | 1746 passed, 4 failed, accepted by `flow/run_tests.sh` as the listed miss | 47 s |
| 02e5583 | 1746 passed, 4 failed, accepted by `flow/run_tests.sh` as the listed miss | 52 s |

Before deab1f9 the bench closed with 1665 passed, 4 failed (f7f2ffe,
*Capture 04*). The wall times include the Verilator build and depend on the
load of the shared machine. On 02e5583 every scenario other than `resume`
and `resume_late` passes, `pps_reset` with 132 checks, and both resume
scenarios give 133 passed, 2 failed.

### pps_reset

Of 14 resets, 9 met a PPS load and 5 met none. Each met load ran on and
ended at its tap, 0.19 to 2.31 us after the release, and 8 of them had
unsteady anchors judged after the release. Of the 5 that met none, 3 had a
steady first anchor 0.16 to 0.45 us after the release, and the other 2 were
followed by a new load (a write during the reset and in the first ctl cycle
after it). The latest unsteady anchor was judged 7 cycles after the end of
its window and the earliest steady one 8 cycles after. Pair 3, whose load was
met by a reset released inside a ctl reset, reached tap 127, and the PPS line
ended at 127.

```
capture test: pps_reset loads 1 to 1, the first to tap 127 and met by an adc reset, cycles 12122 to 12378: last steady anchor at start - 12, unsteady from start + 14 to end + 7, steady from end + 130
capture test: pps_reset release at 125.693 us: PPS load to tap 127 met by the reset, last step 2.250 us after the release (counted from 125.693 us), 9 unsteady anchors judged after the release
capture test: pps_reset: 9 resets met a PPS load, 8 of them with unsteady anchors after the release, 5 met none, 3 of them with a steady anchor within 2 us
```

### Samples after a release

| Window | `resume` first valid after the release (us) | Index | Last data step (us) | `resume_late` first valid (us) | Last data step (us) |
|---|---|---|---|---|---|
| every line steady | 0.140 | 0 | none | 0.120 | none |
| during a PPS load | 0.130 | 0 | none | 0.140 | none |
| met a data load | 2.040 | 192 | 1.690 | 2.060 | 1.330 |
| met a data load, then `pps_tap` | 4.600 | 448 | 1.690 | 4.620 | 1.330 |
| two loads of tap 127 | 5.900 | 576 | 5.090 | 5.890 | 5.100 |
| DCO stop during a data load | 2.060 | 192 | 1.970 | 2.050 | 1.610 |

No window has a wrong valid sample. Each holds 3,151 to 3,392 valid
samples, and the windows at the trained taps and at the end hold 3,200.
A write of pair 0 outside a training gave 37 wrong of 912 valid samples in
`resume` (eye from tap 37, written tap 115), the last 0.870 us after the
write, and 15 of 877 in `resume_late` (eye from tap 19, tap 97), the last
0.471 us after it, with none on other pairs. In the DCO stop the line was at
tap 15 and reached its tap after the clock returned.

## Two misses

Two checks of each resume scenario fail:

```
capture test: FAIL resume after a release that met a data load, PPS tap written after it: first valid sample 2.910 us after the last data step, allowed up to 1.320 us
capture test: FAIL resume after a release that met two data loads: samples held for 5.900 us after the release, specified up to 5.300 us
capture test: FAIL resume_late after a release that met a data load, PPS tap written after it: first valid sample 3.290 us after the last data step, allowed up to 1.320 us
capture test: FAIL resume_late after a release that met two data loads: samples held for 5.890 us after the release, specified up to 5.300 us
```

The two loads of tap 127 end 5.09 to 5.10 us after the release, which is
within the two loads that *Tap writes* counts. The same section then restarts
the samples at the next index of 64 mod 128, which can add up to 128 samples
(1.28 us), and the 5.3 us figure leaves that wait out. With the loads at
their worst the hold can reach about 5.1 + 1.28 = 6.4 us. The figure is low
rather than the RTL slow. The check keeps the figure of the specification.

`adc_capture` clears `resume_hold` only when the stepper is idle and the tap
port is empty, whatever the pair. A `pps_tap` write that reaches the port
during the hold therefore holds the samples until its PPS load has ended too
(4.60 us after the release in place of about 2.0 us), while *Tap writes*
holds them for data loads only. No valid sample is wrong in either case.
The RTL is left as it is, and the closing line `1746 passed, 4 failed` is
listed in `tests/known_failures.txt` with both reasons.

A scratch run of the bench (not committed) sent three data writes in one
request and reset the adc domain as the first load started. The third
write reached the port during the hold and was held for as well, so the
samples restarted 7.18 us after the release (`resume`) and 5.88 us after it
(`resume_late`), with every sample right. *Tap writes* counts only the loads
that the reset left running or waiting in the port. The hold therefore grows
with every write that comes in during it and has no fixed bound.

## Planted faults

Each fault was planted in a scratch copy of `rtl` (one in the bench) and run
on `pps_reset`, `resume`, `resume_late`, `written` and `interrupted` with the
bench of 1041245. Without a fault these give 625 passed, 4 failed (the four
misses above). The lines below are the first new failures.

| Fault | Result | First new failing line |
|---|---|---|
| `resume_hold` never set | 608 passed, 21 failed | `FAIL resume after a release that met a data load: no valid sample until the data load ends (first valid 0.120 us after the release, last step 1.690 us after it)` and `1 of 3388 valid samples differ from the model's words` |
| stepper reset by `rst_adc` again | 549 passed, 350 failed | `FAIL resume PPS line at tap 25 after the release, written 127`, `FAIL resume pair 0 at tap 15 in the DCO stop and at 15 after it (written 115), no step after the release`, `FAIL pps_reset: the PPS load to tap 127 met by the reset released at 148.080 us ended at tap -1`, `FAIL the tap writes ended within 20 us of 122.764 us` |
| `tap_crossing` `dst_rst` back to `rst_adc` | 618 passed, 60 failed | `FAIL pps_reset anchor at 139.784 us judged at cycle 13975: tap 5, expected 127`, `FAIL pps_reset: the PPS load to tap 127 met by the reset released at 140.601 us ended at tap -1` |
| PPS tap sent again after every adc reset (`adc_control`) | 611 passed, 18 failed | `FAIL 30 taps sent across 14 adc resets, 13 with no write waiting`, `FAIL 2 of 2 taps sent outside a training with no write waiting` |
| restart at 0 mod 128 | 619 passed, 10 failed | `FAIL resume after a release that met a data load: samples restart at index 256, 0 mod 128, expected 64 mod 128` |
| `resume_hold` also for a PPS load | 623 passed, 6 failed | `FAIL resume after a release during a PPS load: samples restart at index 192, expected the loaded index 0 with no hold` |
| a data load also reloads the next pair | 608 passed, 21 failed | `FAIL resume_late after a write outside a training: 522 wrong samples on pairs other than 0` |
| LOADN held 300 cycles longer | 621 passed, 8 failed | `FAIL resume after a write outside a training: pair 0 wrong until 3.842 us after the write, specified up to 2.600 us` |
| PPS loading flag cleared by an adc reset | 621 passed, 95 failed | `FAIL pps_reset anchor at 122.968 us judged at cycle 12293: steady 1, expected 0` and `FAIL pps_reset: 9 resets met a PPS load, 0 of them with unsteady anchors after the release, ...` |
| PPS loading flag set by an adc reset | 619 passed, 85 failed | `FAIL pps_reset: first anchor after the release at 119.134 us with no PPS load steady within 2 us (steady 0, judged 0.160 us after the release)` |
| tap port refused while the samples are held | 545 passed, 14 failed | `FAIL the tap writes ended within 20 us of 258.824 us` and `FAIL resume pairs 0 and 8 delay lines at 127 and 106 after the release, written 127` |
| no pair taken as reaching past tap 127 (bench) | 609 passed, 4 failed | `FAIL resume: two data pairs with eyes past tap 127 (-1 and -1)` |

With the port refused in the hold, the hold never ends once a write waits,
so both resume scenarios stop at the bench's time limit (`capture test: time
limit reached`, 93 passed, 7 failed each).
The fault that clears the loading flag in an adc reset, which *Capture 03*
found equivalent under the replay, is now caught, because a met load runs on
after the release and anchors are judged during it. The restart check of
1.32 us fails on the RTL itself in the window with the `pps_tap` write, and
the 5.3 us check on the two loads. Both pass in the other windows. The
fault runs were made before 7aae620 and 02e5583, which change only the text of
the restart check.

## Not checked

* The top-level testbench was not run. No top-level case resets the adc
  domain during a tap load, so the path through the channelizer, the rings
  and `valid_from_frame` after a hold was not exercised.
* The CI run uses seed 1. Seeds 2 to 4 of `pps_reset` gave 132 passed each,
  with the window ends at 7 and 8 cycles and 8 or 10 resets that met a PPS
  load, and seed 2 of `resume` gave the same two misses with the same
  figures. The resume scenarios use fixed skews, and the model's random
  edges use its own fixed seed.
* The worst phase of the two-load hold (about 6.4 us) is derived, not
  measured. The bench placed one phase, 0.8 us before the next index of 64
  mod 128.
* A ctl reset that drops a tap word which `adc_control` already counts as
  the tap in use (*Resets*, tap write row for a ctl reset) leaves
  `deskew_pair` showing a tap that the line does not have. It is documented
  and not tested here.
* The DCO stop lasted 3 us with the release 3 cycles after the clock
  returned, and no stop during LOADN or with a write waiting in the port ran.
* No coverage was measured.

## Fix of the two misses

After these runs the RTL and the specification were changed, and the bench
was run again with `bash tb/unit/capture/run.sh`:

- `resume_hold` now ends when no data load runs or waits in the tap port
  (`data_load_open`), so a PPS load no longer keeps the samples held.
- *Tap writes* now gives the hold as at most two loads of tap 127 (5.1 us)
  and the wait for the next index of 64 mod 128 (1.3 us), 6.4 us from the
  release, and says that each data tap write that arrives during the hold
  extends it by its load. The bench's limit follows the new figure.

| Tree | Capture bench |
|---|---|
| 89bd9f2 (above) | 1746 passed, 4 failed |
| with the fix | 1750 passed, 0 failed |

The capture line was removed from `tests/known_failures.txt`.
