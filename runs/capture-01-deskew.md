# Capture 01: ADC deskew training

Before this change the 13 ADC data pair taps were register values, written
by the host, and the top-level cases wrote 64 to every pair. The capture
unit now trains them itself at configuration and on a write of
`deskew_start`. It holds the sample stream on frame pair boundaries, puts the
ADC into its test pattern over SPI, sweeps all 13 pairs together through the
128 DELAYF taps, sets each pair to the centre of its longest clean run, and
returns the ADC to normal output. *ADC capture and deskew* in the
specification gives the sequence, the choice of tap, the failure rule and the
duration.

## ADC model

The model of `tb/models` now has the serial port (a write of register 0x00D
switches the pattern), a skew per pair that a testbench can set, and a data
edge that comes either at its skew or 1.1 ns later, picked at random for each
word. A sample between the two is wrong whenever its bit changes, so the eye
closes to 3.9 ns (156 taps), the figure of the I/O budget. The DCO now runs
in its own process from queued edge times, so the insertion delay no longer
has to stay inside the data window.

The first try showed the pair complement during the 1.1 ns instead. With the
test pattern every bit changes, so the complement is the old bit and the eye
only moved. A random bit in that window failed next, because the shared
DELAYF model delays with an intra-assignment delay, which Verilator runs as
a blocking wait: a pulse shorter than the delay is lost. A standalone test
showed it (Icarus kept all four edges, Verilator two). The late edge keeps
one edge per bit, and the unit bench brings its own DELAYF that queues
every edge, so that its narrow eye can be swept past 2.9 ns.

## Unit bench

`bash tb/unit/capture/run.sh`, eight scenarios on two cores:

| Scenario | Result |
|---|---|
| spread (skews -1.4 to 1.4 ns, insertion 2.0 ns) | 75 passed |
| narrow (2.9 ns eye, both edges in range) | 75 passed |
| random, seeds 1 to 3 (insertion 1.65 ns) | 3 x 75 passed |
| stuck (pair 5 held low, then a training on request) | 136 passed |
| no_pattern (the ADC ignores its serial port) | 35 passed |
| request (tap writes, then a training on request) | 143 passed |
| interrupted (adc reset at tap 40, ctl reset at tap 60) | 76 passed |
| Total | 765 passed, 0 failed |

Some lines of the spread scenario (run, model run, tap, rule, true centre):

```
pair 0 skew  -1400 ps, run  37..127 (model  37..127), tap 115, expected 115, eye centre  114.0
pair 5 skew   1400 ps, run   0.. 79 (model   0.. 80), tap   1, expected   2, eye centre    2.0
pair 9 skew      0 ps, run   0..127 (model   0..127), tap  63, expected  63, eye centre   58.0
```

and of the narrow one, where both edges lie in range:

```
pair 0 skew   -100 ps, run   9..123 (model   9..124), tap  66, expected  66, eye centre  66.0
pair 4 skew    -67 ps, run   8..122 (model   7..122), tap  65, expected  64, eye centre  64.7
```

A scratch copy of the RTL with the one-edge rule off by two taps
(`high - (HALF_EYE - 2)`) fails the bench:

```
capture test: FAIL spread pair 2 tap 22, expected 20
capture test: spread: 72 passed, 3 failed
capture test: random 1: 69 passed, 6 failed
```

The `interrupted` scenario found a fault in the first version. An adc reset
cleared the hold while the ADC still sent its pattern, so the index reload
let pattern words through as samples until the training started again:

```
capture test: FAIL 33 valid samples carried the test pattern
capture test: interrupted: 75 passed, 1 failed
```

The hold now survives an adc reset, and `adc_control` counts a training as
ended only when it sees the hold released (a new two-flop synchronizer),
so a reset between *resume* and the release starts the training again
instead of leaving the samples held.

## Top-level cases

The case setup no longer writes `adc_tap`, so the cases run on trained taps.
In the top-level testbench the ADC was in its pattern from 7.0 us to
69.1 us, and the samples were held for about 75 us. `registers` now reads
`deskew_status` and requires 0x102 (one training, every eye found).

| Case | Before | After |
|---|---|---|
| registers | 179 passed | 183 passed (deskew status added) |
| snapshot | not run here | 48 passed |
| resets | not run here | 255 passed |
| vehicles8 | not run here | 557 passed, 40 ms in 741 s (55.1 us/s) |
| telemetry8 | not run | not run |

`vehicles8` compared 8 acquisition, 8 hand-off and 47 measurement records
with the model, with none different, missing, extra or out of order. The
`resets` case has an adc reset and an ADC clock gap after the training, and
the trained taps were written back after each without a new training.

The `registers` simulation ran at 65.6 us/s before and 57.1 us/s after, on a
machine whose load was not the same in the two runs, so the cost of the
model change is not measured to better than that. The frames held at start
(up to about frame 117) lie far ahead of the acquisition blocks at frame
256 in `vehicles8` and `telemetry8`, and the index of each stimulus word is
still found from the snapshots, so neither case should change.

## SRAM read capture

The read budget already covers every stated skew at a fixed 39 taps. With
an assumed ±30% tap spread over process, voltage and temperature, the worst
margin is 1.65 ns of hold (17.5 ps taps) and 1.66 ns of setup (32.5 ps
taps). Read training is therefore not built, and *I/O timing budgets*,
section *Read data*, now says so.

## Not checked

* `telemetry8` was not run. `make synth` was not run, so the size of the
  trainer is not measured.
* The serial frames and pattern words are assumed until the ADC is chosen.
* A pair whose normal data matched the pattern in every sample of the sweep
  would pass without the pattern. The model's fallback count steps by 0x9E5
  so that this cannot happen in the bench, and ADC noise does not do it.
* When the run covers the whole range the tap is 63, up to 14 taps from the
  eye's centre on the budget's figures (58.0 for pair 9 above).
* `vehicles8` ran on the RTL before the hold fix above. `registers`,
  `snapshot`, `resets` and the unit bench ran on both versions and pass.
* At the rate of `vehicles8`, `telemetry8` (140 ms) would take about 42
  minutes of wall time.
* A ctl reset between *resume* and the release, and an adc reset during the
  tap setting, are not simulated.
