# Narrow search and retasks compared with the model

Until this work the tracker model stopped a track at loss of lock and at its
first refused dwell, so the records that the image sends from narrow search,
after a lost dwell and after a retask were never compared. The model now runs
every track to the end of its data, and the top-level case `narrow_retask`
compares those records with the image bit for bit.

## Rules taken from the RTL

The loop processor section already gave the loss-of-lock rule. The scheduler
section did not say what context a lost dwell or a retask leaves, so these
rules were read from `scheduler_pipeline.sv` and `loop_processor.sv` and
written into the specification (*Context store and scheduler*, section
*Write-back of a tracking or narrow dwell*, and *Loop processor arithmetic*,
section *Lost dwells and the first dwell*).

* A lost or refused dwell advances the frame by its planned length and
  carries the code phase over the epoch that ends it. The carrier phase,
  carrier frequency and code rate stay as the lost dwell started, and the
  carrier rate does not move them.
* A narrow dwell is a tracking dwell with all 16 lanes read out. The loop
  processor uses lanes 0, 7, 8, 9 and 15 of it as usual.
* A retask writes code phase 0 at half-chip 0 on the command's block frame,
  the command's carrier word and rates, carrier phase 0, dwell number 0 and
  the start flag. Because the start flag clears the count of low dwells, a
  retasked track runs one narrow dwell and then tracks.
* A retask is applied only while the context store owns the track, so it
  replaces the first dwell that would be issued after it arrives.

The model (`corridor.tracker.track`) follows these rules. It places a retask
by the sample index of the command's send time and refuses to decide one
that lands within 200 us of a dwell's issue. Measurement records are now
matched by dwell number and by how many records of that dwell number came
before, because a retask starts again from dwell 0.

A retask needs a frame at which the vehicle's code reaches an epoch of
lane 0. Frame `f` carries the signal of ADC sample `64 f` less the
channelizer's delay, which the model gives as 2.0 half-chips (196 samples)
at frames 3,000 to 324,222 of two vehicles. The first version of the case
took 98 samples, from a half-chip rate twice too high, and the model put the
retasked prompt 1.0 to 1.6 half-chips off the signal.

## The case

`narrow_retask` tracks two vehicles at 50 dB-Hz with `cn0_threshold` set to
40 dB-Hz. The C/N0 average then falls below the threshold about 60 ms into a
dropout, where the default of 30 dB-Hz would take about 140 ms (71 dwells of
the 1/16 average for 20 dB, an estimate). Vehicle 0 has a dropout from 28 ms to 210 ms, and both
tracks are retasked, track 1 at 70 ms with 20 Hz and about 0.1 half-chip of
error and track 0 at 222 ms after it has returned. The case simulates 235 ms,
too long for CI, and runs with `bash tb/top/run.sh narrow_retask`.

```
$ bash tb/top/run.sh narrow_retask
run: narrow_retask simulated in 2019.5 s of wall time
expect: track 0: captured 1 acquisition, 1 hand-off, 105 measurement, 0 telemetry; model 1, 1, 105, 0
expect: track 1: captured 1 acquisition, 1 hand-off, 104 measurement, 3 telemetry; model 1, 1, 104, 3
expect: records compared with the model: 2 acquisition, 2 hand-off, 209 measurement, 3 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
1609 passed, 0 failed
```

| Track | Event | Dwell | Record at | State | C/N0 |
|---|---|---|---|---|---|
| 0 | first dwell | 0 | 23.5 ms | tracking | 50.9 dB-Hz |
| 0 | code lock lost in the dropout | 33 | 89.5 ms | tracking | 39.8 dB-Hz |
| 0 | narrow search | 82 | 187.5 ms | narrow | 25.7 dB-Hz |
| 0 | back in track after the dropout | 96 | 215.5 ms | tracking | 40.2 dB-Hz |
| 0 | first retasked dwell | 0 | 225.5 ms | tracking | 48.8 dB-Hz |
| 1 | first dwell | 0 | 24.6 ms | tracking | 43.8 dB-Hz |
| 1 | first retasked dwell | 0 | 74.6 ms | tracking | 46.3 dB-Hz |

Fourteen narrow dwells of track 0 and the two retasked sequences matched the
model in every field, and so did the records around them.

## Planted faults

| Planted fault | Where | Result |
|---|---|---|
| a retask leaves the start flag clear | `scheduler_pipeline.sv`, scratch copy, the first 80 ms of the case | 3 different, 497 passed, 3 failed |
| the model stops a track at loss of lock, as before | `tracker.py`, scratch copy, checked on the capture above | 22 extra, 1543 passed, 23 failed |
| the model does not restart the loop state at a retask | `tracker.py`, scratch copy, checked on the capture above | 86 different, 1514 passed, 89 failed |
| the model advances the carrier over a lost dwell | `tracker.py`, scratch copy | `test_lost_dwell_carries_the_code_and_keeps_the_carrier` fails |
| the model keeps the loop state at a retask | `tracker.py`, scratch copy | `test_retask_replaces_the_next_dwell` fails |
| the model stops at loss of lock | `tracker.py`, scratch copy | `test_loss_of_lock_goes_on_in_narrow_search` fails |

The RTL copy with the planted fault was built without the profile
(`TB_TOP_VARIANT=fault TB_TOP_PROFILE=0` and `RTL_LIST` naming the copy) and
failed on the first retasked record, as below. The model's planted faults
were checked with `tb/top/check_case.py` on the capture of the passing run.

```
FAIL line 73: track 1 measurement record ('measurement', 0, 1): cn0 11787 expected 12426, carrier_frequency -54874019 expected -54869452, ...
FAIL line 189: unexpected measurement record of track 0 (not in the model, key ('measurement', 83, 0))
```

## ADC clock gap of 10 us

The first gap run used the clocks of the other cases (oscillator -250 ppm,
ADC +45 ppm) and one PPS at 1 ms, with a 10 us gap at 30 ms. The image
restarted its index 880 samples low, 120 samples after the last one before
the gap instead of 1,000. This is the time base's extrapolation from its only
anchor at the nominal clock ratio, 295 ppm over 29 ms, as the *Time base*
section describes, but the testbench's own limit between snapshots is
64 samples.

```
check_case: raw snapshot at index 3299287 matches stimulus word 3299244, offset -957
FAIL sample index moved by -880 samples between the first snapshot and the one at index 3299287
```

Before the fix every record after the gap differed, first because the model
counted the gap at its true length, and then in its time flags (unanchored in
the image). The model now takes three rules for a gap:

* The checker gives the gap the length that the image's index gives it, from
  the raw snapshots on either side, and fails when a side has none.
* Frames from the gap to `valid_from_frame` = ceil(`index_load` / 64) + 8 are
  refused, so a dwell that starts before it is lost.
* Records are unanchored from the gap's release to the next PPS.

With these the same capture matched the model in every record, the dwell
over the gap lost on both sides, and only the two index checks above failed
(`2 acquisition, 2 hand-off, 20 measurement, 0 telemetry; 0 different`).
That capture was deleted before it was committed as a case, and the figures
come from its check log.

At 880 samples the prompt lies about 9 half-chips from the signal, outside the
16 lanes of a narrow dwell and far outside the code loop's pull-in, and no
step of narrow search looks at the other lanes. The model, run on 560 ms of
the same scene with the image's gap length and hand-off timing, predicts that
neither track returns, although it was checked against the image for only the
first 15 ms after the gap:

| Track | Code lock lost | Narrow search from | At 560 ms |
|---|---|---|---|
| 0 | 83.5 ms | 181.5 ms | narrow, C/N0 0 |
| 1 | 60.6 ms | 158.6 ms | narrow, C/N0 0 |

The requirement that every track returns within 500 ms of a gap of up to 1 s
therefore fails whenever the reloaded index is off by more than about one
half-chip (100 samples), which one PPS and a 1 ppm clock error reach after
about 1 s. The gap recovery check (`gap_recovery_us`) failed on that capture
with `track 0 is not back within 10000 us of the clock gap at index 3000043`.

The case `gap_short` runs the same two vehicles with the clocks at their
nominal rates, a 10 us gap at 36 ms, a snapshot on each side and a limit of
500 ms.

```
$ bash tb/top/run.sh gap_short
run: gap_short simulated in 487.4 s of wall time
check_case: raw snapshot at index 25018 matches stimulus word 25095, offset -77
check_case: raw snapshot at index 3999995 matches stimulus word 3999095, offset -100
check_case: clock gap at stimulus word 3600000 is 977 samples in the image, which restarts at index 3600900
check_case: track 0 back 3.5 ms after the clock gap at index 3600900
check_case: track 1 back 2.6 ms after the clock gap at index 3600900
expect: records compared with the model: 2 acquisition, 2 hand-off, 30 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
367 passed, 0 failed
```

With nominal clocks the index restarted 23 samples low. Each track lost the
dwell across the gap, its next record carried the lost-dwell flag, and every
record after the gap was flagged unanchored, as the model has them.

| Clocks | Index step over the gap | Records after the gap | Tracks back |
|---|---|---|---|
| -250 ppm and +45 ppm, before the fix | -880 samples | all different | not checked |
| -250 ppm and +45 ppm, after the fix | -880 samples | 0 different | never (model, 560 ms) |
| nominal (`gap_short`) | -23 samples | 0 different | 3.5 ms and 2.6 ms |

## Not covered

* Only the dwell across a gap is refused in a top-level case. A dwell that
  ends within the ready margin before a gap is issued after it and refused by
  the ring's valid-from, while the model serves it, and the frames lost in the
  channelizer's pipeline at a gap are not modelled. Neither occurred in the
  runs.
* Gaps of more than 10 us, a gap in a track's narrow search, and the return
  to an anchored time at the next PPS were not run.
* A retask to another slot or code is modelled but not run, and the checker
  matches every record of a track against the slot of its first predict.
* The reclaim after a pool reset is not modelled. The sweep leaves the
  context and its ready frame as they were, so the dwell is run again from
  the same frame, while the model has no pool reset at all.
