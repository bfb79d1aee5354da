# Time base 05: ADC clock stops shorter than the silence limit

The capture numbers its samples by counting `adc_clk` edges, so a stopped
clock stops the index. The time base declared the clock absent only after
256 `clk_ctl` cycles (4.1 us) without a change of the divided toggle. A
shorter stop raised no `adc_hold`, so there was no reload, no unanchored flag
and no gap count, and every later timestamp lagged by the stop until the next
anchor, and for good in holdover.

## Fix

The silence limit is now 7 cycles. While the clock runs, the synchronized
toggle changes at least every 7 cycles, with a cycle of synchronizer
resolution at either end, so the limit is the shortest that never trips in
running. The gap used to start one cycle after `adc_clock_present` dropped.
With a limit this short, a silence of exactly the limit would have cleared
the flag without a hold, so the gap now starts on the silence itself. The
time base specification (*Reference monitors*) derives the bounds for both
clocks within 0.1% and 0.1 ns of jitter. A stop of 65 ns or longer is always
seen, a shorter one can go unseen, and one of 15 ns or less never is.

The model's slot stream took the ring's valid-from from the first sample
after a stop. The capture is in fact held until the release, 6,900 to 6,945
samples after the clock returns (6,928 in a scratch top-level run with a
debug print in the capture unit), so the model now refuses every frame up to
that valid-from and reports a dwell that starts on the one unsure frame as
undecided. The top-level checker now places the gaps of every case, not
only of cases with tracks, because the header flags after a gap depend on
them.

## Runs

Unit testbench, new scenario `short_stop` (stops of 15 ns, 65 ns and 1 us
after accepted anchors), RTL before the fix:

```
timebase check: short_stop: FAIL adc_hold: adc_hold must be 1 over cycles 156247690 to 156251956, the trace has 0 at cycle 156247690
timebase check: short_stop: FAIL release: no release of the adc hold within cycles 218751085 to 218751157 after the gap at cycle 218750901 (releases at [])
84 passed, 10 failed
```

After the fix the 65 ns stop raised the hold 7 cycles after it began and the
1 us stop 10 cycles after, and each reload released 217 cycles after the
clock was present again:

```
156247679 present 1 0 1 1 1
156247679 gaps 1
156251994 valid_from 4562632
102 passed, 0 failed
```

A scratch copy of `gap_short` with stimulus gaps of 1 us and 3 us in place of
its 10 us gap (not committed) was run on both trees:

```
before: FAIL sample index moved by -100 samples between the first snapshot and the one at index 3999918
before: FAIL the image's index steps by 0 samples over the clock gap at stimulus word 3600000
after:  check_case: clock gap at stimulus word 3600000 is 76 samples in the image, which restarts at index 3599999
after:  expect: records compared with the model: 2 acquisition, 2 hand-off, 28 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
```

Its status packets counted 1 and then 2 gaps, and every record after the
first gap carried the unanchored flag.

| Check | Before | After |
|---|---|---|
| `tb/unit/timebase/run.sh`, `short_stop` | 84 passed, 10 failed | 102 passed, 0 failed |
| `tb/unit/timebase/run.sh`, all scenarios | 881 passed (eight scenarios) | 983 passed, 0 failed |
| `tb/equiv/timebase/run.sh` | copy with the old gap rule: mismatches from cycle 62,280 | 2 passed (40,000,000 and 260,000,000 cycles) |
| `make model-tests` | 233 passed | 234 passed |
| scratch 1 us and 3 us gaps, two tracks | 108 passed, 5 failed | 417 passed, 0 failed |
| scratch gaps without tracks | 22 header flag checks failed (old checker) | 82 passed, 0 failed |
| `gap_short`, `resets`, `pll_loss`, `registers` | 367, 255, 80, 183 passed | 367, 257, 80, 183 passed |
| `tb/unit/sample_time`, `tb/unit/capture` | | 2,139 and 765 passed |

## Not checked

Verilator resolves every synchronizer at once, so the bounds with one cycle
of resolution either way are derived, not simulated, and each bench stop
meets one phase of the toggle. Stops between 15 and 65 ns, whose outcome
depends on that phase, are not run. A stop during the reload that ends
before the release is not counted, and was not simulated. The index stays
right in that case, because the capture is held. Synthesis and timing were
not rerun. The silence count shrinks from 9 to 3 bits.

An `adc_gap` line of the top-level host script stops the clock without
telling the checker, which knows only the stimulus's gap records. The same
scratch case with 1 us and 3 us `adc_gap` lines failed 59 of 409 checks,
because the model took no gap there.

The reloaded index was low by about 24 samples with nominal clocks (76 of
about 101 samples over the 1 us gap, and 977 of 1,000 in `gap_short`).
This agrees with the fixed part that the time base specification (*ADC
clock gaps*) now gives, the anchor path plus the delay from the release to
the first sample that the capture numbers with `index_load` (23 to 26
samples in the testbench).
