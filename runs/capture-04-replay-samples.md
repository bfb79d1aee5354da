# Capture 04: samples during the tap replay after an adc reset

After every adc reset `adc_control` writes all 14 taps again, the PPS tap
first and then data pairs 0 to 12 (*ADC capture and deskew*, section
*Registers*). Each write reloads the line at tap 0 and steps it up one tap
every two ADC cycles. The capture unit restarts `sample_valid` at the index
load, which does not wait for the replay. This run asks whether the valid
samples in that time still carry the ADC's words when an eye does not reach
tap 0. They do not. The RTL was not changed. The figures are those of
a23b310 and, after the merge of bb15710 (the replay kept across a ctl reset),
of the merge commit f7f2ffe, which gave the same wrong samples.

## Scenarios

Two scenarios were added to the capture bench on 9211766 and 5faf0e2.
`replay` uses the eyes of `spread` (DCO insertion 2.0 ns, skews from -1.4 to
1.4 ns), in which four pairs have eyes that start above tap 0. `replay_late`
places the DCO 2.6 ns late, the upper end of the clock insertion in *I/O
timing budgets*, section *ADC capture*, with skews within the budget's
±0.35 ns (0.3 ns at the ADC and 0.05 ns of trace mismatch). There eight pairs
have eyes that start at taps 2 to 19, with trained taps of 80 to 97.

In both, `pps_tap` is set to 127 after the start-up training. The bench
compares every valid sample with the word that the model sent for the DCO
edge three `adc_clk` edges earlier, over-range bit included, and counts the
wrong samples of each pair. It does this in five windows: at the trained
taps, after an adc reset with every line steady (a case that would need no
replay), after that replay, after an adc reset that cuts a rewrite of the
tap in use of the pair whose eye starts highest (pair 0 in both, cut at
tap 15), and after that replay. Each window must show no wrong sample, and
the windows outside the replay must hold more than 3,000 valid samples. The
reset windows run from the release until 20 quiet ctl cycles and 100 more
after the replay.

## Results

Both scenarios fail in the two reset windows, and pass in the three others:

```
capture test: FAIL replay after a release with every line steady: 100 of 1977 valid samples differ from the model's words, from 2.750 to 15.590 us after the start, pairs (wrong samples): 0 (34) 3 (19) 8 (39) 11 (8)
capture test: FAIL replay after a release that cut a tap write: 248 of 1978 valid samples differ from the model's words, from 0.190 to 15.640 us after the start, pairs (wrong samples): 0 (176) 3 (23) 8 (40) 11 (9)
capture test: FAIL replay_late after a release with every line steady: 104 of 2552 valid samples differ from the model's words, from 2.770 to 20.890 us after the start, pairs (wrong samples): 0 (18) 1 (8) 3 (17) 4 (5) 6 (13) 8 (22) 9 (6) 11 (15)
capture test: FAIL replay_late after a release that cut a tap write: 235 of 2552 valid samples differ from the model's words, from 0.120 to 20.880 us after the start, pairs (wrong samples): 0 (153) 1 (10) 3 (17) 4 (2) 6 (16) 8 (24) 9 (3) 11 (10)
```

| Scenario | Window | Valid samples | Wrong | After the release (us) | Pairs |
|---|---|---|---|---|---|
| `replay` | trained taps | 3,200 | 0 | | |
| `replay` | release, lines steady | 1,977 | 100 | 2.75 to 15.59 | 0, 3, 8, 11 |
| `replay` | release, write cut | 1,978 | 248 | 0.19 to 15.64 | 0, 3, 8, 11 |
| `replay` | after each replay | 3,200 | 0 | | |
| `replay_late` | trained taps | 3,200 | 0 | | |
| `replay_late` | release, lines steady | 2,552 | 104 | 2.77 to 20.89 | 0, 1, 3, 4, 6, 8, 9, 11 |
| `replay_late` | release, write cut | 2,552 | 235 | 0.12 to 20.88 | 0, 1, 3, 4, 6, 8, 9, 11 |
| `replay_late` | after each replay | 3,200 | 0 | | |

The wrong pairs are exactly those whose eye starts above tap 0, and the
wrong samples of each lie in its own replayed load, up to three cycles after
the line reaches the start of its eye. Valid samples start 0.12 to 0.14 us
after the release, and the data replay starts at 2.7 us, behind the 254
steps of the PPS tap. For example, in `replay`:

```
capture test: replay after a release with every line steady: pair  0 eye from tap  37, tap 115, reloaded 2.710 us and at its tap 5.030 us after the start, 34 wrong samples from 2.750 to 3.490 us
capture test: replay after a release with every line steady: pair  8 eye from tap  27, tap 105, reloaded 11.730 us and at its tap 13.850 us after the start, 39 wrong samples from 11.770 to 12.300 us
```

A pair is wrong in about half of the cycles below its eye, because the
model moves each half-word's edges early or late at random and a sample
taken past the next edge is right whenever that edge is late. With the lines
steady no replay is needed, yet it runs and gives the same wrong samples.
Where a write was cut, the cut line also stays below its eye from the first
valid sample until its replayed load, which gives most of the 176 and 153
wrong samples of pair 0. Once the replay has ended every sample is right.

## Cause

The tap port reloads a line at tap 0 for every write, and the replay after
an adc reset is unconditional. The capture unit sets `sample_valid` from
`running`, the index load and the training hold only, so nothing holds the
samples while data lines are stepped. The requirement of no dropped sample
at 100 MS/s and the rule that a valid sample carries the ADC word are
therefore broken for up to 21 us after every adc reset, in both the gap
reload and the requested reset. In the top level *Time base*, section *ADC
clock gaps*, refuses dwells only up to `valid_from_frame`, eight frames
(5.12 us) after the index, so most of these samples would reach the rings as
valid frames. That last point follows from the figures and was not run in
the top-level testbench.

The RTL is left as it is. The two checks of each scenario are listed in
`tests/known_failures.txt`, and the capture bench closes with 1665 passed,
4 failed after the merge of bb15710, which removed the four misses of
`pps_reset`. A scratch copy in which the capture unit keeps `sample_valid` low
while any tap write is in flight and for 100 cycles after it passes both
scenarios (see the table below). It drops about 1,900 to 2,500 samples per
reset, against the 512 of the refused frames, so it shows the cause but is
not a fix.
Options that were not tried are to replay only a line whose load the reset
cut, or to step each line from its present tap instead of from tap 0.

## Runs

`bash tb/unit/capture/run.sh` with three jobs, and `bash flow/run_tests.sh
tb/unit/capture/run.sh`, which reports the bench as a known miss with the
listed closing line (26 s with two jobs). Each new scenario simulates about
260 us in 2.3 s.

| Bench | a23b310 | 5faf0e2 | f7f2ffe |
|---|---|---|---|
| capture | 1462 passed, 4 failed, 46 s | 1662 passed, 8 failed, 45 s | 1665 passed, 4 failed, 41 s |

The four misses of a23b310 are those of `pps_reset`, which bb15710 fixed,
so f7f2ffe has only the four replay misses.

## Planted faults

Each fault was planted in a scratch copy of 5faf0e2 and run on `replay` and
`replay_late`. They were not repeated after the merge, whose `adc_control`
change touches only the ctl reset. Without a fault they give 200 passed, 4 failed.

| Fault | Result | First failing line of interest |
|---|---|---|
| word expected from two edges earlier in place of three (bench) | 194 passed, 10 failed | `FAIL replay at the trained taps: 3200 of 3200 valid samples differ from the model's words` |
| Q bit 5 held low | 178 passed, 26 failed | `FAIL replay at the trained taps: 1600 of 3200 valid samples differ from the model's words ... pairs (wrong samples): 5 (1600)` |
| `sample_valid` on every other sample | 188 passed, 16 failed | `FAIL replay: 1600 valid samples at the trained taps` and `FAIL replay: 1600 valid samples after the replay` |
| replay writes tap 0 to every data pair | 196 passed, 8 failed | `FAIL replay after the replay: 2373 of 3200 valid samples differ from the model's words` |
| one step too many per tap write | 172 passed, 32 failed | `FAIL replay pair 0 delay line at 116 after the replay, register 115` |
| replay of the PPS tap only | 198 passed, 6 failed | `FAIL replay pair 0 delay line at 15 after the replay, written 115` and `FAIL replay after the second replay: 1589 of 3200 valid samples differ` |
| `sample_valid` low while a tap write is in flight | 204 passed, 0 failed | no failure |

With the replay of the PPS tap only, the window after a release with every
line steady passes, and with `sample_valid` held during tap writes both
reset windows pass. Every check of the new scenarios has therefore failed on
some fault, and each check that fails today has been seen to pass when no
valid sample meets a reload. The per-pair delay line checks do not catch a
replay of a wrong value, because the tap in use follows the value sent
through the tap port, and the word checks catch it instead.

## Not checked

* The top-level testbench was not run, and no top-level case compares
  samples across an adc reset, so the path through the channelizer, the
  rings and `valid_from_frame` is argued from the figures above.
* Only seed 1 ran. The two new scenarios take fixed skews, and the model's
  random edges use its own fixed seed, so other seeds would give the same
  figures.
* Pair 12 (over-range) has its eye from tap 0 in both sets, so a false
  over-range flag from the replay was not exercised.
* A host write of a tap in use outside a training also reloads its line at
  tap 0 with the samples valid. Before the cut reset, the partial load of
  pair 0 gave 12 (`replay`) and 13 (`replay_late`) wrong of 41 valid
  samples. This is reported by the bench and not checked.
* No earlier scenario compared samples after an adc reset or a tap write.
  The sample check of the bench runs only in the 2,000 ctl cycles after the
  start-up training, and `written` checks only the delay lines after its adc
  reset, so the gap was not visible before.

## Later

The tap replay after an adc reset that these runs test was removed in
ef2241c: the tap port and the delay-line stepper take no adc reset, and the
bench was brought to that rule (*Capture 05*, `runs/capture-05-tap-port-reset.md`).
