# Gap restart faults G1 to G3

The review of the gap restart (*Design review*, *Review of the gap restart*)
found three faults in the reload that follows an ADC clock gap. Two chose the
wrong ratio and one lost the reload altogether.

## Cause

The count since the PLL lock was closed by the end of the first window
(2^26 cycles) or by the first release. A hold that was in progress when the
window ended lost the count, and its reload fell back to the measured second,
nominal until measured (G1). After the first release no count existed until a
window ended clean, so a second gap in that time took the second as well
(G2). With the oscillator of `gap_drift` (-250 ppm) and no 10 MHz that second
stays nominal for good, about 29.5 samples off per millisecond of gap.

The hold, the reload step and `index_load` were cleared by a ctl reset. A
reset while the clock returned, or during a requested reload, released the
adc domain with no reload, and `adc_control` sent the capture unit
`index_load` = 0 (G3).

## Fix

The count now has a cycle count of its own (`run_cycle`), which starts at the
end of the lock reset and again at every release, and stops once it spans a
whole window. Changes are counted only in `G_RUN`, so a hold keeps the count
whatever window ends meanwhile. A reload without a clean window takes the
count once its last change is 2^22 cycles (67 ms) from its start. This covers
G1 and G2 with one rule. The bench reference (`count_at`) and the model
(`timebase.ratio_source`) follow it.

`gap_step`, `adc_hold`, `index_load` and `valid_from_valid` now take
`rst_unlocked` only. `gap_count` moved to a block of its own and keeps its ctl
reset. The release moves the reference point and restarts the count whether
or not a ctl reset is asserted, because the reload now runs through it. The
reload schedule is unchanged, so `index_load` and the release keep their
cycles.

A gap within 67 ms of the lock or of a release, with no clean window yet,
still takes the second. It stays in the known issues.

## Runs

Time base testbench, the 11 committed scenarios:

```
timebase test: gap_early: 70 passed, 0 failed
timebase test: resets: 156 passed, 0 failed
1152 passed, 0 failed
```

`gap_early` ends with a request 0.3 s after the release of its gap. Its
reference now expects that reload from the count since the release and no
longer from the nominal second, and the RTL gives the expected index:

```
release after request at about cycle 81229922: reference 103011407 at cycle 62488712, 29994435 samples counted to cycle 81229704, 29994435 samples in 18740992 cycles after it, index 133006190
```

The failing cases of the review were run through the same testbench with
scenarios that are not committed, and `index_load` at each release was
compared with the true index of its first sample. The clocks are those of
`gap_drift` (oscillator -250 ppm, ADC +45 ppm, no 10 MHz, one PPS at 20 ms)
unless noted. The bench leaves out the anchor path, so the figures do not
include the 23 to 26 samples of the real design.

| Case | Before (c03391a) | After |
|---|---|---|
| G1: 1 s gap from 0.75 s | -29,513 | 0 |
| G2: 1 s gap from 40 ms | -29,514 | -29,514 (known issue) |
| G2: 10 us stop at 0.3 s, first reload | -11 | -11 |
| G2: then 0.9 s gap from 1.2 s | -26,553 | +2 |
| G3: 0.1 s gap, nominal clocks, ctl reset 30 us after the return | released at the reset, `index_load` 0 | -8, released 1,879 cycles later than without the reset |
| G3: the same, ctl reset during the arithmetic | released at the reset, `index_load` 0 | -7, same release cycle as without the reset |

```
before: timebase check: g1: FAIL index_load: index_load 177985278 at the release in cycle 109351994, expected 178014783 +-15
before: timebase check: g3: FAIL release: releases at cycles [18751893] that no gap or request explains
after:  release at 109351994: index_load 178014791, true 178014791, difference 0
after:  release at 18754338: index_load 33006908, true 33006915, difference -7
```

Model study (`python3 -m corridor.tracker --study gap`), new section with the
ratio that the reload rules choose, 45 dB-Hz, 500 Hz/s:

```
tracker: gap   1000 ms from   750 ms,  0.75 s after the lock: second  -29528 samples, back never; count     -37 samples, back   3.9 ms
tracker: gap   1000 ms from    40 ms,  0.04 s after the lock: second  -29528 samples, back never; second  -29528 samples, back never
tracker: gap    900 ms from  1200 ms,  0.90 s after the release: second  -26552 samples, back never; count      -9 samples, back   3.9 ms
tracker: 1 gaps within 4194304 cycles of the lock or a release still take the second
```

The 36 runs of the earlier study are unchanged (largest error 34 samples,
every track back after 3.9 ms).

The equivalence check against the reference copy needed two changes. The
copy clears `index_load` at a ctl reset, so that change is not required of
the new design. And after a ctl reset that meets a hold or reload in either
design, the hold, the release, `index_load`, the gap count and the
unanchored flag are left out until both designs run with no hold and agree
on the last two again. Every other port is compared throughout.

```
small: timebase equiv: 3 ctl resets met a hold or reload, 3 releases of the new design compared without the copy after them
small: 40000000 passed, 0 failed
full:  260000000 passed, 0 failed
```

Top-level cases (`bash tb/top/run.sh <case>`): `clock_stop_1us` 89 passed,
`clock_stop_3us` 89 passed (restarting at index 40,197 as before) and `resets`
257 passed, 0 failed each. A copy of `clock_stop_3us`, not committed, with a
ctl reset at 430 us (during the steady count after the clock returns) and the
host's broadcast burst, session, address and setup after it, now restarts at
index 40,195. Its snapshots after the gap sit 27 samples below those before
it, where the review saw a step of -42,862:

```
check_case: raw snapshot at index 30017 matches stimulus word 30095, offset -78
check_case: raw snapshot at index 55991 matches stimulus word 55796, offset -105
check_case: clock gap at stimulus word 40000 is 273 samples in the image, which restarts at index 40195
92 passed, 39 failed
```

The 39 failures are header flags and times after the ctl reset (unanchored,
tap not set) and a gap count of 0 where the case expects 1, since the reset
clears the count. The case's host steps do not model a ctl reset, as the
review found.

The four-state reset run (`make four-state`) passes with no output pin
unknown or floating after reset, and `make lint`, `make docs` and
`make model-tests` (241 passed) are clean. A comment in `timebase.sv` was
rewrapped after these runs, with no change to the logic.

## Size

Out of context (`synth_ecp5 -abc9 -nowidelut -top timebase`), LUT4 positions
counting a CCU2C as two:

| | CCU2C | LUT4 | Positions | FF |
|---|---|---|---|---|
| before (c03391a) | 498 | 1,052 | 2,048 | 1,182 |
| after | 511 | 1,058 | 2,080 | 1,207 |

The 32 positions and 25 FF are the count of its own and its stop at a whole
window.

## Checks seen to fail

| Planted fault | Caught by |
|---|---|
| RTL of c03391a | the scenarios of the table above, G1, G2 (second gap) and both G3 cases |
| count not restarted at a release | time base bench, `gap_early`, 1 failed (`index_load` 133,006,125, expected 133,006,190 +-5) |
| `index_load` cleared by a ctl reset again | equivalence check, small configuration, 18 cycles failed in 10 million |
| `index_load` written one cycle late | equivalence check, small configuration |
| `ratio_source` taking a count of half the least span | model self-check, 1 failed |

## Not covered

* The figures above come from scenarios run on the working branch that were
  not committed. The time base scenarios `gap_window_end`,
  `gap_window_end_referenced`, `gap_second_reload`, `gap_reset_return` and
  `gap_reset_request`, written apart from this fix, compare every release
  with the true index. On the merged tree they pass (1,493 passed, 0
  failed in the 16 scenarios). No top-level case runs a ctl reset in a
  hold.
* A gap within 67 ms of the lock or of a release, with no clean window, still
  restarts about 29.5 samples off per millisecond of gap with these clocks.
* Whole-design synthesis, packing with the floorplan check and place and
  route were not run. The time base region was filled to 96% before its last
  two columns were added, and the unit grew by 32 positions.
