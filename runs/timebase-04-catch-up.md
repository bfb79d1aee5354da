# Time base 04: pps_out after a catch-up run of synthetic anchors

Anchors that are heard but refused (tap not set, or another tap) keep the
PPS present, so the time base makes no synthetic anchor while they arrive.
When the PPS is then lost, `synthesize` holds for one cycle per missed
second, and the run ends when the count since the latest start is no more
than one second plus the margin. The last anchor of the run can therefore
be made up to one second plus the margin after its own second started.
Each anchor of the run loaded `second_offset` with the low 17 bits of its
lateness and sent it to `pps_output`, which restarted its count at twice
that value. Every lateness above 131,071 cycles wrapped, so the run left
`pps_out` at a wrong place until the next synthetic anchor, one second
later, put it back.

## Fix

Only the last anchor of a run is announced. A synthetic anchor sets
`unannounced`, and `second_valid` follows in the first cycle after it in
which the count since the latest start is no longer above one second plus
the margin. An accepted anchor or a ctl reset clears the flag. In that cycle
the count is below one second plus the margin (62,570,129 cycles at the
widest window), so one 27-bit subtraction of the cycles per second takes it modulo the
second. `second_offset` is now 26 bits, and `pps_output` loads it into its
33-bit count. The offset register is loaded only while `unannounced` is set,
because loading it in every cycle left `clk_ctl` at 80.10 MHz out of
context (see below). A refused edge heard in the middle of a run stops the run
without an announcement, and the rest of the run and its announcement
follow when the PPS is lost again.

`pps_output` compared its count with the period minus one, which put a
33-bit subtraction in front of the compare on the path to the count's
synchronous reset. With the wider load the placer gave that path 148.17 MHz
against 167, so the period minus one is now registered. The register is one
cycle behind the crossing's output, in the cycle in which the count is
loaded and the compare is not used.

The specification (*Holdover* and *PPS output*) now describes the run, one
anchor a cycle, the announcement of its last anchor and the offset modulo
the second. The unit testbench's reference makes the anchors of a run one
cycle apart, as the specification now says. It already placed `pps_out`
from the start of each second modulo the period, so its pulse rule did not
change. Because `second_valid` also triggers the status packet, a run now
sends one status packet where it sent one per anchor.

## New scenario

`tests/cases/timebase/catch_up.json` (oscillator 8 ppm fast) takes two
anchors, then hears an edge with tap 36 against a register of 37 at 2.2995 s.
The PPS is lost at 3.3005 s, 0.5 ms after second 3 started, and second 2 is
synthesized 1.0005 s after its start, so its offset before the modulo is
above one second. The PPS then returns for one anchor at 5.3 s, and refused
edges at 5.8 s and 6.8 s are followed by a loss at 7.8 s, where seconds 6
and 7 are made in consecutive cycles, the last 31,312,251 cycles after its
start.

On the tree before the fix (commit e75db37, run from a scratch copy with the
new reference and scenario, before the announcement check was added):

```
timebase check: catch_up: FAIL pps_out: no rising edge of pps_out in cycles 518754171 to 518754179
timebase check: catch_up: FAIL pps_out: pps_out edges that the reference does not make: [(487565926, 1), (493698811, 0), (518816675, 1)]
104 passed, 2 failed
```

At the loss (cycle 487,565,922) the wrapped offset of second 7 restarted
the count inside the pulse, so `pps_out` rose there and fell 98 ms later,
and the rise of second 8 came one margin late, at its synthetic anchor. The
first loss, at 3.3005 s, does not show at the pins, because `pps_out` was
high in both designs until the synthetic anchor of second 3 realigned it
about 31,750 cycles later, which the announcement check added later does
see. After the fix:

```
timebase check: catch_up: pps_out: 19 passed, 0 failed
106 passed, 0 failed
```

A first run of the fixed RTL against the old reference failed five checks
of `index`, `second` and the previous anchor, because the reference made
both anchors of the second run in one cycle and the RTL makes them one
cycle apart. That rule is now in the specification and in the reference.

## Results

`TIMEBASE_JOBS=2 bash tb/unit/timebase/run.sh`, with the announcement check
described under *Equivalence with the reference copy*:

| Scenario | Before the fix | After |
|---|---|---|
| `anchors` | 72 passed (without the new check) | 79 passed |
| `catch_up` | 117 passed, 5 failed | 123 passed |
| `gap` | 101 passed (without the new check) | 114 passed |
| `holdover` | 104 passed (without the new check) | 121 passed |
| `reference` | 90 passed (without the new check) | 105 passed |
| `reload_race` | 76 passed (without the new check) | 87 passed |
| `resets` | 145 passed (without the new check) | 156 passed |
| `wrap` | 85 passed (without the new check) | 96 passed |
| total | | 881 passed, 0 failed |

The figures before the fix for the seven older scenarios are those of time
base 03. Before the announcement check was added, the whole bench was run on
each of the three RTL versions of this record (offset loaded in every cycle,
offset loaded while unannounced, and with the registered period in
`pps_output`), each with 779 passed, 0 failed. `catch_up` on the tree
before the fix with the announcement check adds three failures to the two
above:

```
timebase check: catch_up: FAIL second_start: second_offset 9907 at cycle 206282424 (period 62500500), expected 30753 +-3 for the second that started at cycle 143751171
timebase check: catch_up: FAIL second_start: 2 second starts announced in cycles 487565923 to 487565939, expected one
117 passed, 5 failed
```

## Size and timing

Out of context, `make pnr-ooc UNIT=timebase FREQ=83` and
`make pnr-ooc UNIT=pps_output CLOCKS="clk_pool=167 clk_ctl=83"`, seed 1:

| Build | Unit | LUT4 and carry halves | FF | Clock | Achieved | Hold slack |
|---|---|---|---|---|---|---|
| Before (e75db37) | timebase | 1,716 | 996 | clk_ctl | 97.52 MHz | 0.316 ns |
| Offset loaded in every cycle | timebase | 1,766 | 1,006 | clk_ctl | 80.10 MHz (missed) | 0.316 ns |
| Offset loaded while unannounced | timebase | 1,763 | 1,006 | clk_ctl | 91.73 MHz | 0.316 ns |
| Before (e75db37) | pps_output | 158 | 137 | clk_pool | 170.33 MHz | 0.450 ns |
| Wider offset | pps_output | 167 | 155 | clk_pool | 148.17 MHz (missed) | 0.450 ns |
| Registered last count | pps_output | 167 | 187 | clk_pool | 190.33 MHz | 0.450 ns |

The critical path of the time base is the same in every build: the anchor
count, the 49-bit excess subtraction, the margin compare, `synthesize` and
the 29-bit tick-group adder. Its delay moved with placement by up to 2.5 ns,
so the 91.73 MHz leaves less margin than the 97.52 MHz before. The
whole-design usage table was not regenerated.

## Equivalence with the reference copy

`tb/equiv/timebase/timebase_equiv.sv` now predicts the announcement from the
reference copy's own state: `second_valid` one cycle after the last
synthetic anchor of a run, or after an accepted anchor, and for a synthetic
one the copy's count since the start of the second taken modulo its cycles
per second. `bash tb/equiv/timebase/run.sh`:

```
timebase equiv: config small, seed 1, 40000000 cycles
timebase equiv: 63 synthetic seconds made later than one margin, 62 index reloads moved by an anchor during the arithmetic
40000000 passed, 0 failed
timebase equiv: config full, seed 1, 260000000 cycles
timebase equiv: 1 synthetic seconds made later than one margin, 0 index reloads moved by an anchor during the arithmetic
260000000 passed, 0 failed
```

Two faults were planted in scratch copies of the RTL and run with
`run.sh --rtl` in the small configuration for 10,000,000 cycles:

| Plant | Equivalence run | Unit testbench, `catch_up` |
|---|---|---|
| `second_valid` for every synthetic anchor | first mismatch at cycle 325,067, 37 cycles failed | 111 passed, 7 failed |
| offset not taken modulo the second | passed | 121 passed, 2 failed |

The equivalence stimulus never makes a synthetic anchor more than one
second after its start, so it cannot see the second plant. At the pins that
plant shows only as a one-cycle drop of `pps_out` (the count starts above
the period and is cleared in the next cycle), and the anchor one margin
later realigns it. The unit testbench therefore now also logs every
`second_valid` with its offset and period, and checks each against the
reference: one announcement for each accepted anchor and for each run of
synthetic ones, within 16 cycles, with the offset within 3 cycles of the
cycles since the second's start modulo the period, and below the period. In
the runs below the offset is 2 cycles below that count in every case. The
unit testbench's lines for the two plants:

```
timebase check: catch_up: FAIL pps_out: pps_out edges that the reference does not make: [(487565926, 1), (487565927, 0), (518816675, 0), (518816676, 1)]
timebase check: catch_up: FAIL second_start: 3 second starts announced in cycles 487565923 to 487565939, expected one
timebase check: catch_up: FAIL pps_out: pps_out edges that the reference does not make: [(206282427, 0), (206282428, 1)]
timebase check: catch_up: FAIL second_start: second_offset 62531252 at cycle 206282425 (period 62500500), expected 30754 +-3 for the second that started at cycle 143751171
```

## Not done or not checked

- A ctl reset in the middle of a run, and a refused edge heard in the
  middle of a run, are not in a scenario.
- The top-level cases `resets`, `pll_loss`, `reset_release` and
  `reset_then_request` passed with this change and the network change of
  the same branch (255, 80, 33 and 29 checks, none failed). They have no
  catch-up run. `make synth` and the other top-level cases were not run.
