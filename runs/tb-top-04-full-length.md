# Top-level testbench 04: full-length runs

The release needs full-length runs through the pins that show the stated
rates: 48 tracks kept while four cold searches run, recovery from an ADC
clock gap, holdover on reference loss, and the loop processor's budget with
aligned epochs. This record says how far the case generator, the model and
the checker support each of them, what was built and run, and what is left.

## Support

| Run | Testbench and generator | Model | Checks | State |
|---|---|---|---|---|
| 48 tracks, four cold searches | yes, after this work | yes | yes, after this work | built, opening passed, full run not finished |
| ADC clock gap of 1 s and of 10 us | `adc_gap` step, scene gaps | stops a track at its first dwell over missing samples, no narrow search | none for recovery or flags | not built |
| 10 MHz and PPS loss | `ref` step, PPS left out | PPS loss and holdover flags, no 10 MHz loss flag | header flags only through the model | not built |
| 52 and 64 tracks, aligned epochs | a scene holds at most 52 vehicles | per track | no probe of the update time | not built |

The design has no counter of missed loop updates, and the register map has
none to read at the end of a run. Missed updates are therefore found from the
measurement records alone. With a measurement record every dwell, each
track's records must carry consecutive dwell numbers, lie 200,000 samples
(within 400) apart, and go on to within three dwells of the end of the run.

## What was built

`tb/top/make_case.py` takes a cold `acquire` step, which searches all 161
bins and 128 lag groups around a predict that is `carrier_error_hz` off the
truth and leaves the block to the image. `tb/top/check_case.py` checks the
loop updates as above (`update_check`) and the time from each listed
track's `acquire` command to its confirmed hand-off record
(`handoff_within_us`). `tb/top/make_full_cases.py` writes three cases:

| Case | Content | Simulated |
|---|---|---|
| `full_acq48` | 48 narrow searches in twelve groups of four, 12 ms apart, then four cold searches, each to hand off within 1 s | 1.2 s |
| `track48` | the first 175 ms of `full_acq48`, without the cold searches | 175 ms |
| `short_acq12` | twelve vehicles of the same kind, each to hand off within 30 ms | 58 ms |

Every vehicle is at 45 dB-Hz with a Doppler rate within +/-500 Hz/s, two sit
at the slot edges and one has a 2 ms dropout while it is tracked. `make
full-runs` runs `full_acq48` (or the cases in `FULL_CASES`) side by side.

## Runs

Both shorter cases passed on the profile-guided build, with the files of
commit d04b9eb, on one core each of a machine with a load of 9 to 14:

```
$ bash tb/top/run.sh short_acq12
run: short_acq12 simulated in 418.1 s of wall time
expect: records compared with the model: 12 acquisition, 12 hand-off, 108 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
961 passed, 0 failed

$ bash tb/top/run.sh track48        (run as cut_acq48, the same case file)
run: track48 simulated in 1387.1 s of wall time
check_case: loop updates of 48 tracks checked, 1943 measurement records
expect: records compared with the model: 48 acquisition, 48 hand-off, 1943 measurement, 1 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
12637 passed, 0 failed
```

In `short_acq12` the twelve hand-offs left 13.3 to 15.2 ms after their
commands. In `track48` all 48 tracks were in track by 175 ms and none missed
an update. A first 45 ms version of `short_acq12` failed because its last
group of four could not hand off before the end, and the case was lengthened
to 58 ms.

The new checks were run on copies of the 45 ms capture with a planted fault,
and each failed:

| Planted fault | Failing line |
|---|---|
| measurement packet of track 0, dwell 4, removed | `FAIL track 0: dwell 3 at index 3546432 is followed by dwell 5 399936 samples later` |
| hand-off limit of track 0 set to 10 ms | `FAIL track 0 handed off 14834 us after its acquire command, limit 10000 us` |
| capture cut at 38 ms | `FAIL track 0: last update (dwell 4) at index 3746368, 7.5 ms before the end of the run` |

## Wall time of the full run

`track48` simulated at 126 us per second of wall time with 48 tracks, and
writing its stimulus of 52 vehicles took 49 s for 17.7 million samples. From
these figures the 1.2 s of `full_acq48` were estimated at about 9,500 s of
simulation, 330 s of stimulus and a few minutes of model checking, about
2.8 hours in all on one core of this machine, and the run was started:

```
$ make full-runs
composite: wrote build/tb-top/runs-sim/full_acq48/stimulus.bin (120200000 words) ... in 368.8 s
run: full_acq48 simulating (limit 18000 s)
tb_top: 220.500 ms: ...        (2,075 s after the simulation started)
```

With all 48 tracks running and a load of about 13, the simulation ran at
106 us/s up to 220 ms and at 91 us/s from there to 248 ms, while the cold
searches ran, not at 126 us/s. The whole run will therefore take about 3.5 to
4 hours, more than the three hours planned. It was left running, and its result is not in
this record. Threads do not shorten it (run 03), and it stays within the
five-hour limit without a checkpoint.

## Not built or not checked

* The four cold searches have not yet been seen to hand off in any run, so
  the time that the model takes for a full-window search is also unmeasured.
* The ADC clock gap, reference loss and aligned 52- and 64-track runs have no
  case. The model would need the narrow search after a refused dwell, and the
  10 MHz loss flag in its record headers, before their records can be
  compared, and the budget run needs a probe of the loop processor's update
  time, which is not seen at the pins.
* The missed-update counter that the pass rule reads over the port does not
  exist in the design.
