# Time base 07: reloads held to the true index

The time base testbench checked each `index_load` against the reload rule of
*ADC clock gaps*, computed by its reference with the ratio that the rule
selects. A reload that takes the wrong ratio source passes that check,
because the reference selects the same one. This is how rows G1 and G2 of
*Review of the gap restart* stayed out of sight, and row G3 is a ctl reset
in a hold, which no scenario had.

## Change

The checker now also holds every reload of every scenario to the true
index. The true index runs from the reload's reference point at the
simulated rate of the divided ADC clock (from its half period in
femtoseconds) up to the release cycle in the trace, as if the clock had not
stopped. An anchor gives its index at the PPS edge, the end of the lock reset
gives 0, and a release gives the `index_load` of the previous release in the
trace, so that a wrong reload is counted once. The tolerance is 36 samples,
derived in *Time base*, section *Unit testbench*. The reference now keeps a
hold through a ctl reset and expects one release with its valid-from frame,
either at the cycle that the reload had fixed or 4,096 + 215 cycles after
the reset. `run.sh` takes `--case` more than once.

Five scenarios were added to the default set:

| Scenario | Case |
|---|---|
| `gap_window_end` | row G1, drifting clocks, a 1 s gap from 0.75 s |
| `gap_window_end_referenced` | row G1, 10 MHz and PPS present, +20 and -20 ppm, the same gap |
| `gap_second_reload` | row G2, a 10 us stop at 0.3 s, then a 0.9 s gap from 1.2 s |
| `gap_reset_return` | row G3, a ctl reset 30 us after the clock returns from a 0.1 s gap |
| `gap_reset_request` | row G3, a ctl reset 100 cycles after a reload request |

## Runs

All 16 scenarios on the RTL of this commit, three at a time:

```
timebase check: gap_window_end: FAIL true_index: index_load 177985278 at the release in cycle 109351994 is -29513 samples off the true index 178014791 (+-36), which runs on from index 5000090 at the anchor in cycle 1249704
timebase check: gap_window_end_referenced: FAIL true_index: index_load 178007404 at the release in cycle 109381526 is 3989 samples off the true index 178003415 (+-36), which runs on from index 32999400 at the anchor in cycle 18750391
timebase check: gap_second_reload: FAIL true_index: index_load 212989805 at the release in cycle 131221526 is -26551 samples off the true index 213016356 (+-36), which runs on from index 33009249 at the release in cycle 18750271
timebase check: gap_reset_return: FAIL adc_hold: adc_hold must be 1 over cycles 6248472 to 12503063, the trace has 0 at cycle 12498768
timebase check: gap_reset_return: FAIL release: no release of the adc hold within cycles 12503064 to 12503136 after the gap after the ctl reset at cycle 12498766 at cycle 12502880 (releases at [12498768])
timebase check: gap_reset_request: FAIL adc_hold: adc_hold must be 1 over cycles 9372675 to 9372873, the trace has 0 at cycle 9372774
timebase test: gap_reset_request: 51 passed, 3 failed
timebase test: gap_reset_return: 53 passed, 3 failed
timebase test: gap_second_reload: 82 passed, 1 failed
timebase test: gap_window_end: 62 passed, 1 failed
timebase test: gap_window_end_referenced: 60 passed, 1 failed
1474 passed, 9 failed
```

Errors against the true index, in samples:

| Scenario | Reloads |
|---|---|
| `gap` | -5, -11 |
| `gap_drift` | -13, -1, -1 |
| `gap_early` | -8, 0 |
| `reload_race`, `wrap` | -12, -10 |
| `resets` | -11, -11, -1 (from the lock) |
| `short_stop` | -12, -11 |
| `gap_window_end` | -29,513 |
| `gap_window_end_referenced` | +3,989 |
| `gap_second_reload` | -10, -26,551 |
| `gap_reset_return`, `gap_reset_request` | none, the hold drops in the reset with `index_load` 0 |

The eleven earlier scenarios pass with 1,166 checks, where they had 1,152
before this change on the same RTL. The run took 6 min 47 s of wall time and
19 min 25 s of processor time.

The figures of G1 and G2 agree with the review's (-29,511, +3,992 and
-26,551). The rule check passes all three of those reloads, because the
reference takes the nominal second as the RTL does.

## Checks seen to fail

| Input | Result |
|---|---|
| this RTL, `gap_window_end`, `gap_window_end_referenced`, `gap_second_reload` | `true_index` fails, the rule check passes |
| this RTL, `gap_reset_return`, `gap_reset_request` | `adc_hold` and `release` fail, the hold drops in the reset |
| a copy of the RTL that adds 37 to every `index_load`, `gap_early` | the second reload fails `true_index` at +37, the first passes it at +29 (anchor path -8) and fails the rule check |

The scenarios can be passed. A scratch copy of the RTL in which `gap_step`,
`adc_hold` and `index_load` take only the PLL lock reset passes
`gap_reset_return` (61 passed, -5 samples), `gap_reset_request` (59 passed,
-11 samples, released on the schedule fixed before the reset) and `resets`
(159 passed). A scratch copy in which the count since the lock closes at the
end of the first window only while the run goes on, with the reference's
`early_at` changed to match, passes `gap_window_end` (63 passed, 0 samples),
`gap_window_end_referenced` (61 passed, 0 samples) and `gap_early`
(72 passed). Neither copy is committed, and neither is the fix of G1 or G3.

## Not checked

No fix of G2 was tried, so `gap_second_reload` has not been seen to pass.
Only the time base testbench was run. The top-level cases, the equivalence
check and the model were not, because no RTL or model file changed.
