# Time base 03: current time in late holdover and the reload race

Two faults of the time base were fixed. The first was the listed miss of the
unit testbench in scenario `holdover`, the second was found by reading the
index reload and is now covered by a new scenario, `reload_race`.

## Current time after a late synthetic anchor

With the local oscillator slow, one `clk_ctl` second plus the margin ends
before the PPS-lost window, so the first synthetic anchor is made when the
PPS is declared lost. Its index, second and `pps_out` offset were already
taken from the measured lateness, but `time_ticks` was loaded with 100,000
ticks (one margin), as if the anchor had been made on time. In `holdover`
(oscillator 15 ppm slow, trim 62,499,062) the current time ran 1,504 ticks
low until the next anchor:

```
timebase check: holdover: FAIL time: current time at cycle 218746735 is (3, 19998187), expected second 3 and 19999691 +-3 ticks
```

The specification now says that a synthetic anchor's second starts one
`clk_ctl` second after the start of the second before it, for the current
time as for the index and `pps_out`, and that the ticks in the n-th cycle of
a second are floor((8 (n - 1) + 2) / 5). This keeps the current time within
the anchor path of the true time, as it is after an accepted anchor. The
bench's reference already placed the tick origin there, so its rule did not
change.

The RTL now counts the ticks as groups of five cycles (eight ticks) plus the
cycle within the group, and shows the low three tick bits decoded from that
cycle. The cycles per second are kept in the same form. `reference_monitor`
counts the cycles of each reference second in groups of five beside its
binary count and loads both together, and the anchor second is taken from
the tick count in the cycle that measures it. A synthetic anchor then
subtracts the groups of one second from the tick groups, with a borrow from
the two cycle positions, in the adder that advances the count. The result is
exact for any lateness, including a run of synthetic anchors that catches up
several seconds, and the adder is no wider than before.

## Reload race

The reload latches the elapsed count 15 cycles after the clock returns or
the request, but added `reference_index` to the quotient 126 cycles later.
An anchor heard or made in between moved the point without its count, so
`index_load` mixed a new point with the old elapsed time. In `reload_race`
the request comes 80 cycles before the synthetic anchor of second 3, and
the present RTL loads an index one second high:

```
timebase check: reload_race: FAIL index_load: index_load 435098925 at the release in cycle 206316784, expected 335099228 +-4 (334999010 at cycle 206254146, 99999700 samples in 62501250 cycles)
75 passed, 1 failed
```

Anchors are not held off at the port, because their arrival times the
current time and `pps_out`, and a synthetic anchor cannot wait. Instead the
reference point is held from the latch until `index_load` is written, and
the release replaces it right after, so no later reload needs the anchor.
This costs a few LUTs where a latched copy of the point would cost 48
flip-flops, and it gives the same `index_load`. The specification says so
under *ADC clock gaps*, and the bench's reference now keeps a point made
after the latch out of the reload. It refuses a scenario that puts an anchor
within the latch's uncertainty (2 cycles after a request, 16 after a gap).

| Scenario | Before | After |
|---|---|---|
| `holdover`, current time at 3.5 s | 3.19998187 (1,504 ticks low) | 3.19999690 (rule 3.19999691) |
| `holdover` | 103 passed, 1 failed | 104 passed, 0 failed |
| `reload_race`, `index_load` | 435,098,925 | 335,099,225 (rule 335,099,228) |
| `reload_race` | 75 passed, 1 failed | 76 passed, 0 failed |

## Equivalence with the reference copy

`tb/equiv/timebase/run.sh` still compares the new design with the copy in
`tests/cases/timebase_reference`, which stays as it was. Two differences are
intended, and the wrapper now predicts them instead of masking them:

| Port | Intended difference | Predicted as |
|---|---|---|
| `time_ticks` | after a synthetic anchor made later than one margin | floor((8 n + 2) / 5), with n counted from the copy's stamp minus its cycles per second at the anchor |
| `index_load`, `valid_from_frame` | after an anchor during the reload arithmetic, and after later reloads from a release point that it moved | the copy's `index_load` plus the points that the copy took between its latch and its index write |

Both predictions are formed from the copy's state and the specification's
rules only, never from the new design. Every other port is compared exactly
as before.

```
timebase equiv: config small, seed 1, 40000000 cycles
timebase equiv: 63 synthetic seconds made later than one margin, 62 index reloads moved by an anchor during the arithmetic
40000000 passed, 0 failed
timebase equiv: config full, seed 1, 260000000 cycles
timebase equiv: 1 synthetic seconds made later than one margin, 0 index reloads moved by an anchor during the arithmetic
260000000 passed, 0 failed
```

The count of moved reloads includes later reloads that start from a release
point already moved. One difference is not predicted: if a ctl reset aborts
a reload after such an anchor, the two designs keep different points and
counts, and the next reload would differ by the extrapolation between them.
The runs above did not reach that case.

Each prediction was seen to fail on a fault planted in a scratch copy of the
RTL (`run.sh --rtl`, small configuration, 10,000,000 cycles). The unchanged
RTL passes the same run with 18 late synthetic seconds and 17 moved reloads.

| Plant | First mismatch | Cycles failed |
|---|---|---|
| Reference point not held during the arithmetic | `index_load` at cycle 90,146 | 198,388 |
| Borrow of the tick groups taken with `>` for `>=` | `time_ticks` at cycle 466,093 | 430,836 |

A first version of the wrapper took the index difference from the new
design's own points, and the plant that removes the hold passed it with 0
moved reloads, so that version was replaced before it was committed.

## Size and timing

`make pnr-ooc UNIT=timebase FREQ=83`:

| Build | CCU2C | LUT4 | FF | LUT4 positions | clk_ctl | Hold slack |
|---|---|---|---|---|---|---|
| Before (time base 02) | 380 | 809 | 918 | 1,569 | 103.10 MHz | 0.316 ns |
| After | 391 | 905 | 996 | 1,687 | 97.52 MHz | 0.316 ns |

The 118 positions and 78 flip-flops are the group count of the reference
monitor, the measured second kept in groups twice over (anchors and trim),
and the operand select of the tick adder. The whole-design usage table was
not regenerated.

## Results

`TIMEBASE_JOBS=1 bash tb/unit/timebase/run.sh` beside one other job:

| Scenario | Checks passed | Failed |
|---|---|---|
| `anchors` | 72 | 0 |
| `gap` | 101 | 0 |
| `holdover` | 104 | 0 |
| `reference` | 90 | 0 |
| `reload_race` | 76 | 0 |
| `resets` | 145 | 0 |
| `wrap` | 85 | 0 |
| total | 673 | 0 |

The time base leaves the known failures. `make lint` is clean,
`bash tb/unit/sample_time/run.sh` closes with 2139 passed, 0 failed, and
`make faults-run` with 5 passed, 0 failed. The top-level cases
`tb/top/run.sh pll_loss`, `resets` and `registers` close with 80, 255 and 179
passed and none failed. They have no holdover and no reload race, so they
show only that nothing else moved.

## Not done or not checked

- The other top-level cases and `make synth` were not run.
- After a run of synthetic anchors that catches up several seconds (anchors
  heard but refused, then the PPS lost), the last anchor can be made up to
  one second plus the margin after its second started. The current time is
  exact there, but `second_offset` has 17 bits and wraps above 131,071
  cycles, so `pps_out` would be misplaced. No scenario reaches this.
- A ctl reset during a hold drops `adc_hold` and clears `index_load`. What
  the capture unit starts from in that case was not examined.
- The unit is now 1,687 positions against an estimate of 800.
