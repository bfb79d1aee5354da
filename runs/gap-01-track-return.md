# Track return after an ADC clock gap

The commits named in this record were made on a working branch. Their
changes reach main together as commit 9d50444.

The requirement is that every track returns within 500 ms after an ADC clock
gap of up to 1 s. Before this work the first drifting-clock gap run restarted
the index 880 samples low, and the model predicted that neither track came
back (*Narrow search and retasks compared with the model*).

## Cause

The reload extrapolated the whole span from the last reference point to the
release with samples per second over `clk_ctl` cycles per second. Until both
are measured those are nominal, so the error is the difference of the two
clocks' offsets over the whole span, not over the gap. The oscillator of the
drifting cases is 250 ppm slow, outside the 122 ppm window in which a PPS pair
measures `clk_ctl`, so without the 10 MHz it is never measured. The ADC is
45 ppm fast. The reference point can lie up to a second before the stop, and a
synthetic anchor moved it to an index that was itself extrapolated.

| Gap | Stop after the point | Span | Error, 295 ppm | Half-chips |
|---|---|---|---|---|
| 10 us | 29 ms | 29.1 ms | -856 (-880 with the fixed part) | 9.0 |
| 10 us | 35 ms (`gap_short`) | 35.1 ms | -1,035 (-1,058 seen) | 10.8 |
| 10 us | 0.99 s | 0.99 s | -29,200 | 299 |
| 1 s | 0.035 s | 1.035 s | -30,535 | 312 |
| 1 s | 0.99 s | 1.99 s | -58,700 | 600 |

A half-chip of the 0.5115 Mchip/s code is 97.75 samples at 100 MS/s. The
specification gives no tolerance for the 25 MHz oscillator or the ADC clock
other than the 0.1% for which the gap detector's bounds hold (*Time base*,
*Reference monitors*). At 0.1% each the nominal ratio can be 2,000 ppm off,
200,000 samples over 1 s. With both references present for two seconds the
old reload was a few samples off, but not in the first seconds, not without
the PPS, and not with the oscillator of the drifting cases unless the 10 MHz
was present.

A second cause showed in the model once the index was right. A lost dwell
kept the carrier frequency it started with, so after 500 lost dwells a vehicle
at 500 Hz/s was 500 Hz off, beyond the 250 Hz that the frequency
discriminator sees between 2 ms dwells, and the track did not return.

## Fix

Of the three options the restart index was the smallest change. A narrow
search that searches would need a lane search in the loop processor and the
scheduler, and a cold acquisition takes 0.7 s before its hand-off.

* The time base counts the changes of the divided ADC clock (8 samples each)
  from the reference point to the end of normal running, so only the gap and
  the 69 us from the clock's return to the release are extrapolated.
  Synthetic anchors no longer move the reference point.
* The ratio for that span is the ADC clock's count over the last clean window
  of 2^26 `clk_ctl` cycles (1.07 s), exact to one change, 0.075 ppm. A window
  with a silence, hold or ctl reset is not kept, and the last clean one stays
  until the PLL loses lock. Before the first window ends, the first reload
  takes the ratio from the changes counted since the lock, if they span at
  least 2^22 cycles (67 ms, 1.2 ppm). Otherwise the measured second is used as
  before.
* A lost dwell moves the carrier frequency by the carrier rate times its
  length (`F + N r`), as the engine would have. The carrier phase still stays.

The reload keeps its schedule, so `index_load` and the release come in the
same cycles as before, and the latency from the pins to a timestamp does not
change. The model follows both rules (`timebase.reload_index`,
`tracker.lost_dwell`).

After the fix the error is the fixed anchor path (23 to 26 samples low in the
testbench), up to 2 samples at the ends of the count, and at most 8 samples
per second of span from the window, 36 samples or 0.37 half-chips for a 1 s
gap. A track returns within 0.1 s when its restart index is within about 100
samples, within 0.4 s at -250, and not at all at -300 (model, 10 us gap,
45 dB-Hz).

## Runs

Before is commit d920b8f. After is the tree of the commit that adds this
record for `gap_short`, the time base bench, the equivalence check, lint, the
four-state run, the time base synthesis and the model. The scheduler bench,
the other top-level cases and the scheduler synthesis ran on commit 6284a3b,
whose RTL lacks only the count since the lock. None of them reaches it, since
every reload in those cases comes within 67 ms of the lock.

`gap_short` now runs with the drifting clocks (oscillator -250 ppm, ADC
+45 ppm), a 10 us gap 35 ms after the only PPS:

```
before: check_case: raw snapshot at index 3999139 matches stimulus word 3999274, offset -1135
before: FAIL sample index moved by -1058 samples between the first snapshot and the one at index 3999139
before: FAIL the image's index steps by -58 samples over the clock gap at stimulus word 3600000
before: 59 passed, 30 failed
after:  check_case: clock gap at stimulus word 3600000 is 974 samples in the image, which restarts at index 3600897
after:  check_case: track 0 back 3.5 ms after the clock gap at index 3600897
after:  check_case: track 1 back 2.6 ms after the clock gap at index 3600897
after:  expect: records compared with the model: 2 acquisition, 2 hand-off, 30 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
after:  367 passed, 0 failed
```

Each track lost the dwell over the gap, and the next record, after a dwell
that started from the frequency moved by the rate, matched the model.

Time base unit bench, new scenario `gap_drift` (no 10 MHz, one PPS, the
drifting clocks, a 10 us stop 35 ms after the anchor, a 0.95 s gap across
three synthetic anchors after a clean window, and a request):

```
before: FAIL index_load: index_load 13161438 at the release in cycle 3441603, expected 13162474 +-4
before: FAIL index_load: index_load 332580564 at the release in cycle 203078557, expected 332675852 +-12
before: FAIL index_load: index_load 347570247 at the release in cycle 212447109, expected 347669957 +-5
before: 96 passed, 3 failed
after:  99 passed, 0 failed
```

The bench now expects the reference index plus the true samples from the
point to the stop plus the span at the window's ratio, the ratio since the
lock or the second's, within 4 samples plus one change per counted span.

A second new scenario, `gap_early`, stops the clock for 0.2 s 0.8 s after the
lock, with the same clocks and no 10 MHz, and requests a reload later. With
the window alone (commit 6284a3b) the first reload fell back to the nominal
second:

```
6284a3b: FAIL index_load: index_load 133000286 at the release in cycle 81229922, expected 133006190 +-4
6284a3b: 68 passed, 2 failed
after:   release after gap at about cycle 62488712: ... 80003600 samples in 49987500 cycles after it, index 103011407
after:   70 passed, 0 failed
```

Scheduler unit bench, new check: four tracking dwells refused on tracks with
rising and falling carrier rates, and the next job of each compared with the
write-back of a lost dwell.

```
before: FAIL lost dwell carries the code and moves the carrier frequency by the rate (4 tracks with a rate, 4 dwells after a lost one checked, 4 wrong)
after:  PASS lost dwell carries the code and moves the carrier frequency by the rate (4 tracks with a rate, 4 dwells after a lost one checked, 0 wrong)
```

Model study (`python3 -m corridor.tracker --study gap`), 45 dB-Hz, gaps of
10 us, 100 ms and 1 s, the stop 35 ms, 500 ms and 990 ms after the anchor,
rates of 0, +250, -500 and +500 Hz/s, the window one change off in the worse
direction. Every one of the 36 runs returned 3.9 ms after the release, where
every run at the old restart error stayed out:

| Gap | Stop after the anchor | Restart error before | after | Back before | after |
|---|---|---|---|---|---|
| 10 us | 35 ms | -1,061 | -26 | never | 3.9 ms |
| 10 us | 990 ms | -29,233 | -26 | never | 3.9 ms |
| 100 ms | 500 ms | -17,728 | -27 | never | 3.9 ms |
| 1 s | 35 ms | -30,561 | -34 | never | 3.9 ms |
| 1 s | 990 ms | -58,733 | -34 | never | 3.9 ms |

```
tracker: largest restart error after the fix 34 samples (0.35 half-chips), 0 runs not back within 500 ms
tracker: 1 s gap with the reloaded index right, a lost dwell keeping its carrier frequency
tracker:  +250 Hz/s: back   3.9 ms
tracker:  -500 Hz/s: back never
tracker:  +500 Hz/s: back never
tracker: gap 0.75 s after PLL lock, ratio from the count since the lock against the nominal one
tracker: gap    0.010 ms: nominal     -28 samples, back   3.9 ms; since the lock   -26 samples, back   3.9 ms
tracker: gap   20.000 ms: nominal    -618 samples, back never; since the lock   -26 samples, back   3.9 ms
tracker: gap  100.000 ms: nominal   -2978 samples, back never; since the lock   -27 samples, back   3.9 ms
tracker: gap 1000.000 ms: nominal  -29528 samples, back never; since the lock   -37 samples, back   3.9 ms
```

The other top-level cases with a clock stop or an ADC reload pass on the new
tree: `clock_stop_1us` and `clock_stop_3us` (89 passed each, both restarting
25 samples low), `resets` (257), `reset_then_request` (29), `fault_counts`
(113) and `deskew_request` (272). The four-state reset run passes (no output
unknown after reset) and `make lint` is clean. `make model-tests` gives 241
passed, and the whole time base bench 1,152 passed over its 11 scenarios.

The time base equivalence check against the reference copy
(`tb/equiv/timebase/run.sh`) now requires `index_load` to change in the same
cycles as the copy's and the valid-from frame to follow from it, and leaves
the value to the unit bench. It gives 40,000,000 and 260,000,000 cycles
passed, with 4,481 reloads in the small configuration.

## Size

Out of context (`synth_ecp5 -abc9 -nowidelut`), LUT4 positions counting a
CCU2C as two and a TRELLIS_DPR16X4 as six:

| Unit | Positions before | after | FF before | after |
|---|---|---|---|---|
| timebase | 1,726 | 2,048 | 1,000 | 1,182 |
| scheduler | 5,395 | 5,640 | 5,029 | 5,090 |

Of the time base's 322 positions, the count since the lock takes about 80
(1,967 without it). The scheduler's 245 are the 48-bit shift-and-add and the
wider load of the write-back's carrier frequency.

## Checks seen to fail

| Planted fault | Caught by |
|---|---|
| old time base RTL | `gap_drift`, 3 failed; `gap_short`, 30 failed |
| the lead-in of the first counted change applied the wrong way round | time base bench, `resets`, 1 failed |
| a window kept through a silence or hold | time base bench, `gap` and `gap_drift`, 4 failed |
| window without the count since the lock (commit 6284a3b) | time base bench, `gap_early`, 2 failed |
| old scheduler RTL | scheduler bench, 2 failed |
| `index_load` written one cycle late | equivalence check, small configuration, 404 cycles failed |
| `reload_index` without the counted samples, `restart_error` extrapolating the whole span | `test_gap_return.py`, 3 failed |
| `lost_dwell` keeping the frequency | `test_gap_return.py`, 2 failed; `test_narrow.py`, 1 failed |

## Not covered

* A gap within 67 ms of the PLL lock, and a second reload before the first
  clean window ends, are extrapolated at the measured second, nominal until
  measured. With the drifting clocks a 20 ms gap there restarts 618 samples
  low and the track does not return (model). No track can be in lock 67 ms
  after the lock, because an acquisition takes 0.7 s, but a second gap in the
  first window falls back to the second. A narrow search that moves its prompt to the
  best of its 16 lanes would reach 8 half-chips, gaps up to about 25 ms there.
* Gaps longer than 10 us run only in the model and the time base bench, not
  through the pins, because a 1 s top-level case would take hours. The model
  study uses slot-level signals without the channelizer.
* `narrow_retask` was not run again. The case has no clock gap, and the model
  refuses a dwell only over frames missing at a gap, so the new write-back
  rule does not reach its records.
* The plan extrapolates the index from the local oscillator, calibrated
  against the 10 MHz. Counting the ADC clock departs from that, and the change
  has not had the design review that the requirements ask of architecture
  changes.
* Whole-design synthesis, packing and place and route, `make unit-tests` as a
  whole and the other top-level cases were not run.
