# Time base testbench 01: the unit bench from the specification

The time base now has a unit testbench, `tb/unit/timebase`, that drives
`timebase` and `pps_output` through their ports at full size (62.5 MHz
`clk_ctl`, 125 MHz `clk_pool`, a real 10 MHz and a divided ADC clock, 1 s
seconds) and checks every output against a reference written from the
*Time base* specification, not from the RTL. It found one fault in the time
base and one in the shared `sample_time` function. Both stay in as listed
misses. The top-level checker now also compares the header time and flags of
every packet type with the model.

## How the bench works

`timebase_bench.py events` steps `reference.py` through a scenario
of `tests/cases/timebase` and writes an event file and the expected outputs.
The Verilator testbench plays the events a `clk_ctl` cycle at a time and
logs every change of an output. The checker then holds the log to the
reference. A C++ clock driver places every edge of the four clocks from the
start of its run, so a 10 MHz with a ppm offset keeps its phase over seconds.
The 10 MHz and divided-clock edges are applied on the next rising `clk_ctl`
edge, because only `clk_ctl` synchronizers sample them. That saves their
own evaluations (about a quarter of the run time) and changes nothing that the logic can see. A simulated second
takes 20 to 30 s of wall time on one core of the shared machine.

Each output is checked as a level over every interval in which the
specification fixes it, with a guard band at each transition:

| Transition | Guard band (clk_ctl cycles) |
|---|---|
| Anchor taken, synthetic anchor made, register write, PPS lost | 2 |
| ADC clock lost, reload request, synchronized inputs | 8 |
| 10 MHz gate end | 8 |
| ADC clock present again | 16 |
| Release of the hold | 200 to 240 after the clock returns or the request |
| `pps_out` edge | 0 to 8 after the reference's edge |

The current time must be within 3 ticks, `index_load` within 4 samples of the
rule computed at the release cycle seen in the log, `index_load` must be
stable for the 74 cycles before the release and held until the next hold, and
`valid_from_frame` must be exactly ceil(`index_load` / 64) + 8.

| Scenario | Simulated | What it covers |
|---|---|---|
| `anchors` | 4.4 s | tap rule, second numbering and `second_set`, `pps_phase`, current time, conversions through `sample_time`, `pps_out` |
| `holdover` | 6.7 s | synthetic anchors from the trim, the samples-per-second window at +12,206 (taken) and -12,207 (refused), a PPS 0.3 s late that replaces its synthetic anchor and takes `second_set` |
| `reference` | 6.4 s | 10 MHz loss and return, trim kept and measured again, holdover on the 10 MHz alone and on both, `pps_out` period from the trim |
| `resets` | 6.5 s | ctl reset without a tap write (review S3), tap write in the first cycle after a ctl reset, reference point kept across a ctl reset, pool reset, reload by request, loss of PLL lock |
| `gap` | 5.4 s | ADC clock gap of 0.9 s with holdover across it, reload from a synthetic anchor, reload by request |
| `wrap` | 4.4 s | reload to 2^48 - 30 (`valid_from_frame` wraps to 8), synthetic anchor and real anchor across the 48-bit wrap |

## Faults found

**Current time after a late synthetic anchor.** When the local oscillator
is slow, the cycles per second are below 62,500,000, and the synthetic anchor
waits for the PPS-lost window (62,562,500 cycles after the last edge) rather
than one second plus the margin. The time base still sets `time_ticks` to
100,000 (one margin) when it makes the anchor, so the current time of status
packets and register responses runs low by 1.6 ticks for every cycle of the
wait. In `holdover` (oscillator 15 ppm slow, trim 62,499,062):

```
timebase check: holdover: FAIL time: current time at cycle 218746735 is (3, 19998187), expected second 3 and 19999691 +-3 ticks
```

The anchor's index and second and the `pps_out` phase are right, because
they use the measured lateness. The error is 1,504 ticks (15 us) here and up
to about 12,000 ticks at the 120 ppm edge of the trim window. The RTL is
unchanged and the bench is listed as a known miss.

**`sample_time` across the 48-bit wrap.** The function compares the sample
index with the latest anchor as a plain number. A record taken 6 samples
before the wrap and converted after the first anchor beyond it gets the
latest second and 4,194,967,300 ticks instead of the previous second and 4
ticks, and a record just after the wrap is timed from the previous anchor.
The model's `epoch_time` makes the same comparison, so the top-level
comparison cannot see it. `tb/unit/sample_time` now takes the specification's
rule, read on the wrapping index as every other index comparison is, for the
15 vectors that lie within 4 s of their anchor on the other side of the wrap,
and 8 of them failed. The fix followed in the next commit: the function in
`corridor_pkg` and the model's `epoch_time` now take the latest anchor when
the index minus its index, modulo 2^48, is below 2^47, the time base
specification says so, and the bench closes with 2139 passed, 0 failed.

## Planted faults

Each check group was seen to fail on a fault planted in a scratch copy of the
RTL (`run.sh --rtl`), and the same run on the unchanged RTL passes it.

| Plant | Scenario | Groups that failed |
|---|---|---|
| second + 2, anchor index + 1, rising and falling samples swapped, 2 ticks every cycle | `anchors` | second, seconds, index, previous_index, pps_phase, time, conversion |
| `sample_time` with `>` for `>=` | `anchors` | conversion (2 of 14) |
| `tap not set` left out of the accept rule, `anchor_ready` tied high | `resets` | index, second, previous_index, seconds, unanchored, anchor_ready |
| `present` sticky once set, `second_clean` never cleared | `reference` | reference_lost, reference_present, holdover, trim, pps_out |
| PPS window 1,000 cycles longer, `pps_out` period 64 pool cycles longer | `holdover` | pps_lost, pps_present, holdover, previous_second, pps_out and the anchors |
| samples-per-second window doubled | `holdover` | index, previous_index, conversion |
| same-second window at 1/8 s | `holdover` | previous_index, previous_second, conversion |
| gap count not incremented, settling 9 frames, reload addend 210, hold does not set unanchored | `gap` | gaps, index_load, valid_from, unanchored |
| silence limit 356 cycles | `gap` | adc_hold, adc_clock_present, gaps, unanchored |
| release 150 cycles ahead | `gap` | release, adc_hold, valid_from |
| `tap not set` flag masked until the first anchor | `anchors` | tap_not_set |

A trace cut short fails the `run` group (`the run played None of 36 events`).
The checker's own first version counted the cycle in which `index_load`
changed as inside the 74 stable cycles, and failed `gap` twice for that
before it was fixed:

| Run of `gap` | index_load group |
|---|---|
| first checker | 4 passed, 2 failed (change 74 cycles before the release) |
| fixed checker | 6 passed, 0 failed |

## Header times at the top level

`tb/top/check_case.py` now checks the header of every packet the image sends
against the model's time base (`corridor.timebase`, `corridor.tracker.Anchors`
built from the status anchors, each of which must lie within 2 samples of a
testbench PPS edge):

| Packet | Expected header time |
|---|---|
| measurement, telemetry | `epoch_time` of the record's sample index with the anchors in effect between that index and the departure |
| acquisition result | the same for the block start (frame x 64) |
| hand-off result | the same for the hand-off frame x 64 |
| raw snapshot | the same for the snapshot's first index |
| register response, status | second of the anchor in effect, ticks between the trigger (request, PPS edge or `status_request` write) and the departure at the oscillator's rate, less up to 300 ns of anchor path |

The flags must be those of the anchor, with `PPS tap not set` following ctl
resets and `pps_tap` writes and `10 MHz lost` set for the first 1 ms gate
after each ctl reset. The ticks of a current time before the first anchor
are not specified, so only its second and flags are checked.

A copy of the `snapshot` capture with one header field changed in one
packet of each kind fails each time:

| Packet | Ticks | Seconds | Flags |
|---|---|---|---|
| raw snapshot (ticks and seconds +1, flag bit 0) | fails | fails | fails |
| register response after the anchor (ticks +200) | fails | fails | fails |
| status (ticks +200) | fails | fails | fails |

A change of one tick or one flag in a
current-time packet that lies inside its window, or before the first anchor
where the ticks are not specified, is not caught.

The same case run on an RTL copy whose raw snapshot time starts one sample
late and whose network gets the current time 500 ticks late fails every
snapshot packet and the one register response built after the anchor:

```
FAIL capture line 7: snapshot header time 0.20020 flags 0xe for sample index 20019, the model allows [(0, 20019, [14])]
FAIL capture line 26: register response header time 0.20641 flags 0x3, built between 700000.0 ns and 702033 ns, the model allows [(0, (19963, 20200), [3])]
31 passed, 17 failed
```

## Results

`bash flow/run_tests.sh tb/unit/timebase/run.sh` with one scenario at a time
(`TIMEBASE_JOBS=1`) took 733 s beside two top-level cases:

| Scenario | Checks passed | Failed |
|---|---|---|
| `anchors` | 72 | 0 |
| `holdover` | 103 | 1 (current time after a late synthetic anchor) |
| `reference` | 90 | 0 |
| `resets` | 145 | 0 |
| `gap` | 101 | 0 |
| `wrap` | 85 | 0 |
| total | 596 | 1 |

`tb/unit/sample_time/run.sh` closed with 2131 passed, 8 failed (the wrap
vectors) before the fix and 2139 passed, 0 failed after it, `tb/unit/loop/run.sh` with 9468 passed, 0 failed after the loop
processor took the shared `sample_time`. The holdover miss is listed in `tests/known_failures.txt` with its closing
line.

The top-level checks with the header times added:

| Case | Header times checked | Result |
|---|---|---|
| `registers` | 15 register responses | 179 passed, 0 failed |
| `snapshot` | 8 register responses, 16 snapshot, 1 status | 48 passed, 0 failed |
| `pll_loss` | 26 register responses | 80 passed, 0 failed |
| `resets` | 52 register responses, 31 snapshot | 200 passed, 0 failed (the simulation's listed response deadline miss remains) |
| `vehicles8` | 8 acquisition, 8 hand-off, 47 measurement, 15 register responses, 8 snapshot, 1 status | 557 passed, 0 failed |
| `telemetry8` | 8 acquisition, 8 hand-off, 447 measurement, 8 telemetry, 15 register responses, 8 snapshot, 1 status | 3415 passed, 0 failed |

`telemetry8` simulated in 1,853 s and `vehicles8` in 529 s, both ending in
`tb_top: PASS`. Their `run.sh` shells were ended before the capture checks,
so `check_case.py` was run on their run folders afterwards. With the
measurement, acquisition, hand-off and telemetry header ticks of one packet
changed by one, each of those copies fails:

```
FAIL capture line 65: measurement header time 0.3297320 flags 0x0 for sample index 3397248, the model allows [(0, 3297321, [0])]
FAIL capture line 29: acquisition header time 0.16385 flags 0x0 for sample index 16384, the model allows [(0, 16384, [12, 14]), (0, 16384, [0, 3])]
FAIL capture line 49: hand-off header time 0.1981928 flags 0x0 for sample index 2081856, the model allows [(0, 1981929, [0])]
FAIL capture line 438: telemetry header time 0.9303976 flags 0x0 for sample index 9403904, the model allows [(0, 9303977, [0])]
```

## Not checked

- The PPS phase sweep of review case R7 is not built.
- The specification gives no window for the cycles between two anchors; the
  scenarios keep the oscillator within 40 ppm, where any window agrees.
- "Within 12,207" is read as strictly within, and the bench tests 12,206 and
  12,207 on either side of that reading.
- A ctl reset clears `index_load` in the RTL; the specification only says it
  is held until the next gap, so the bench does not check it across a ctl
  reset.
- The top-level cases have one PPS edge, no holdover and no ADC gap with
  tracks, so header times in holdover and after a reload are checked only in
  the unit bench.
