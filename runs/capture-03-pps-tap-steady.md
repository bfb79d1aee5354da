# Capture 03: tests of the PPS tap steady rule

The capture unit now sends the tap of the PPS delay line and a steady bit
with every anchor, the time base accepts only steady anchors, and
`adc_control` writes the PPS tap first after every adc reset (067820e and
049a0cd). The unit benches had only been adjusted to the new ports. This run
adds the tests of the rule to both benches and records what they found. The
RTL is that of 049a0cd and was not changed.

## Reading of the rule

*ADC capture and deskew*, section *PPS tap in use*, places the unsteady
window from the start of a load "until 7 ADC cycles after the last step"
without saying at which cycle an edge is seen. The bench counts an edge at its judging edge, the `adc_clk`
edge at which `sample_index` takes the index that the anchor names, three
edges after the word was on the pins. The load starts at the edge where
LOADN of the PPS DELAYF falls and ends at the edge where its last MOVE pulse
falls (LOADN rising for tap 0). An anchor must be unsteady when its judging
edge lies from the start of a load to 7 edges after the end of the first
whole load at or after it, and steady otherwise. Under this reading the RTL
matches to the cycle at both ends. A reading from the pin samples would put
the end one or two cycles later than the RTL does.

## Runs

Capture unit bench (`bash tb/unit/capture/run.sh`, three jobs) and time base
bench (`bash tb/unit/timebase/run.sh`, three jobs) on 049a0cd before the new
tests and on abd4565 after them (the time base bench on bf7d505, whose time base
files are the same). The new scenarios are `pps_path`, `pps_steady` and
`pps_reset` in the capture bench and `unsteady` in the time base bench. The
ADC model runs 150 ppm fast in the PPS scenarios, so that PPS edges meet
every phase of the anchor handshake.

| Bench | 049a0cd | abd4565 |
|---|---|---|
| capture | 1132 passed, 0 failed, 40 s | 1462 passed, 4 failed, 40 s |
| time base | 1493 passed, 0 failed, 431 s | 1582 passed, 0 failed, 432 s |

`pps_path` writes taps 0, 127, 1, 64, 126, 100, 32, 127 and 0 and sends 60
PPS edges at random phases after each load has ended. All 540 anchors are
steady at the written tap and name the sample that caught the delayed edge.

| Tap | Anchors | Pin to `anchor_valid` (ns) | Allowed (ns) |
|---|---|---|---|
| 0 | 120 | 80.171 to 101.336 | 77.000 to 103.000 |
| 1 | 60 | 78.548 to 100.595 | 77.025 to 103.025 |
| 32 | 60 | 79.453 to 101.347 | 77.800 to 103.800 |
| 64 | 60 | 80.775 to 101.431 | 78.600 to 104.600 |
| 100 | 60 | 80.812 to 102.777 | 79.500 to 105.500 |
| 126 | 60 | 82.694 to 104.470 | 80.150 to 106.150 |
| 127 | 120 | 80.602 to 103.497 | 80.175 to 106.175 |

The allowed range is the 77 to 103 ns of *Time base*, section *PPS output*,
plus 25 ps a tap, with 50 ps for the DCO jitter.

`pps_steady` makes 42 writes up, down and repeated. A third of them wait
for the load before, a third follow it by 0.3 to 2 us and a third by 3 to
40 ctl cycles, and edges are aimed at both ends of the windows.
Of 280 anchors 192 are unsteady and every steady bit and tap is as the rule
gives. The latest unsteady anchor was judged 7 cycles after the end of its
load and the earliest steady one 8 cycles after, and at the start the last
steady anchor was judged one cycle before the load and the first unsteady
one at its first cycle:

```
capture test: pps_steady loads 13 to 13, the first to tap 70, cycles 13769 to 13911: last steady anchor at start - 1, unsteady from start + 23 to end + 7, steady from end + 23
capture test: pps_steady: latest unsteady anchor judged 7 cycles after the end of its window, earliest steady 8 cycles after
```

`pps_reset` runs 12 adc resets with PPS edges throughout: with the line
steady, cutting loads of taps 127 and 40 partway and while LOADN is low, a
`pps_tap` write during the reset and in the first ctl cycle after it, a write
cut in the tap port and five resets at random points. After every release the
PPS tap is the first tap sent, with the register's value, 0.079 to 0.094 us
after the release. Anchors stay unsteady until the replayed tap has been
stepped in and 7 cycles more, and are steady after that. `adc_control` is
part of the capture bench, so the replay is tested through its own tap port,
with `pps_tap` and its write strobe driven as the register file drives them.

## Refusal after an adc reset

The same section says that each adc reset refuses anchors for up to 2.6 us
after its release. With `pps_tap` at 127 the bench measures 2.721 to
2.741 us from the release to the first delayed edge that a steady anchor can
catch (10 resets), and the first steady anchor at the pin came 2.734 to
3.117 us after the release with random edges.

```
capture test: pps_reset release at 174.876 us: PPS tap 127 sent 0.092 us after it, line steady to the anchors 2.741 us after it, first steady anchor at the pin 2.919 us and at anchor_valid 3.004 us after it
capture test: FAIL pps_reset: anchors refused for up to 2.741 us after a release with PPS tap 127, specified up to 2.600 us
```

The 254 steps of tap 127 alone take 2.54 us and the 7 settling cycles
0.07 us, so the rules of the same section already exceed 2.6 us before the
release synchronizer and the tap port are counted. Their sum is about
2.7 us, which the measurement confirms, so the sentence of the specification
is low and not the RTL slow. The check keeps the specification's figure and
is listed as a known miss.

## Tap replay lost when an adc reset ends during a ctl reset

The last case of `pps_reset` cuts a load of data pair 3 (tap 15 on its way
to 127) with an adc reset and releases it about 3 ctl cycles into a ctl
reset of about 11 cycles. No tap is written again and the pair stays partway:

```
capture test: FAIL pair 3 delay line at 16 after an adc reset released during a ctl reset, register 127
capture test: FAIL 13 tap replays for 14 adc resets
capture test: FAIL pps_reset: no PPS load after the release at 353.279 us
```

In `adc_control` the ctl reset clears `replay`, and only `adc_in_reset` sets
it again. When the adc reset ends first, `adc_in_reset` has fallen before the
ctl reset ends, so the replay that *ADC capture and deskew*, section
*Registers*, gives after every adc reset never comes. A data pair cut partway then samples at
the wrong tap while `deskew_pair` shows the written one, and a PPS load cut
the same way leaves every anchor unsteady until the next `pps_tap` write. In
the top level this needs an adc release within a ctl reset, for example a
gap reload whose release cycle was fixed before a ctl reset. With a scratch
copy in which the ctl reset also queues the replay the case passes, so the
cause is confirmed. The RTL is left as it is and the miss is listed in
`tests/known_failures.txt`.

## Time base

The reference now takes a steady flag with every PPS step, refuses an
unsteady anchor like one at a wrong tap (it is still heard, so it keeps the
PPS present and moves the reload reference point) and expects `pps_phase`
bit 15 for it. The scenario `unsteady` sends unsteady anchors before the tap
write, at the written tap 37, at taps 36 and 127 and after the last accepted
anchor, with `second_set` pending across two of them and a PPS loss at the
end. It passes with 89 checks. `pps_phase` reads 0x8001, 0xA502, 0xA401,
0xFF01 and 0xA501 for the unsteady anchors.

## Planted faults

Each fault was planted in a scratch copy of `rtl` (or of the bench) and run
on the three PPS scenarios or on `unsteady`. Without a fault `unsteady`
gives 89 passed, 0 failed, and the three PPS scenarios give 305 passed,
1 failed before the last case of `pps_reset` was added and 318 passed,
4 failed after it. The rows for the settling count and the aimed edges ran
on abd4565, those for the steady bit, the replay order, the port tap and the
loading flag on c1b13bb, and the other capture rows before it. In two runs of
that first group (`pps_tap_write` ignored, PPS line loaded with pair 0)
`pps_reset` also stopped on a negative wait of the PPS driver, which was then
fixed.

| Fault | Result | First failing line |
|---|---|---|
| steady always set | 314 passed, 368 failed | `FAIL pps_steady anchor at 115.704 us judged at cycle 11566: steady 1, expected 0` |
| settling count 1 in place of 7 | 316 passed, 25 failed | `FAIL pps_steady anchor at 118.152 us judged at cycle 11811: steady 1, expected 0 (load 1 from cycle 11548, steady from cycle 11812)` |
| PPS tap replayed last (`adc_control` of 067820e) | 315 passed, 7 failed | `FAIL 1 adc resets, 1 with another tap than the PPS register sent first`, and a refusal of 18.039 us |
| anchor tap taken from the tap port during a load | 316 passed, 170 failed | `FAIL pps_steady anchor at 131.752 us judged at cycle 13171: tap 1, expected 100` |
| one more cycle in the anchor path | 302 passed, 501 failed | `FAIL pps_path anchor at 115.272 us: 105.811 ns from the pin, allowed 77.000 to 103.000 ns` |
| anchor names the next sample | 302 passed, 552 failed | `FAIL pps_path anchor at 115.256 us names the falling sample of cycle 11519` |
| one step too many per load | 298 passed, 29 failed | `FAIL pps_path: 0 PPS loads without a tap sent, 10 steps outside a load` |
| falling-only edges ignored | 302 passed, 4 failed | `FAIL 291 anchors for 540 PPS edges, 0 overruns` |
| `pps_tap_write` ignored | 172 passed, 33 failed | `FAIL a PPS load ended within 10.0 us of 114.584 us` |
| PPS line also loaded with pair 0 | 200 passed, 11 failed | `FAIL pps_path: 1 PPS loads without a tap sent, 0 steps outside a load` |
| no aimed PPS edges (bench) | 317 passed, 5 failed | `FAIL pps_reset: anchors judged at both sides of each window edge (1 and 0 at the start, 0 and 0 at the end)` |
| loading flag cleared by the adc reset | 318 passed, 4 failed | not caught, the four known misses only |
| time base ignores the steady bit | 63 passed, 26 failed | `FAIL index: index must be 33000120 over cycles 18749892 to 206248574, the trace has 133000519` |
| `pps_phase` bit 15 held low | 84 passed, 5 failed | `FAIL pps_phase: pps_phase must be 32769 over cycles 6249979 to 18749887, the trace has 1` |
| reference ignores the steady bit | 67 passed, 34 failed | `FAIL index: index must be 133000519 over cycles 81249454 to 206248574, the trace has 33000120` |

The fault that clears the loading flag in an adc reset is not seen, because
the capture unit takes the replayed PPS tap in the same cycle as the index
load that restarts it, so no anchor is judged between the release and the
replayed load. It is equivalent under the present order of the two
crossings and would show only if the index arrived first.

## Not checked

No top-level case writes `pps_tap` during anchors or resets the adc domain
through bit 1 of `reset_request`, so the path through the register file and
the time base hold is not covered. The capture bench drives its adc reset
directly and releases it 100 ps after a DCO edge, as the release synchronizer
does. The DELAYF model of the bench changes its delay at the rising edge of
MOVE with no settling of its own, so the 7 cycles are checked against the
pipeline only and not against the silicon. The CI run uses seed 1, and
seeds 2 to 4 of the three PPS scenarios gave the same results (the same four
misses, the window ends at 7 and 8 cycles, a refusal of 2.741 us). No
coverage was measured.

## Fix of the two misses

On the merge of these tests into main (commit a23b310, which carries them
unchanged), both misses were fixed and the capture bench was run again with
`bash tb/unit/capture/run.sh`:

| Tree | Capture bench |
|---|---|
| a23b310 | 1462 passed, 4 failed (the four misses above) |
| with the fix | 1465 passed, 0 failed |

- `adc_control` keeps the replay across a ctl reset. A ctl reset in which
  `adc_in_reset` is high, or in which a replay is still running, starts the
  replay again from the PPS tap once the ctl reset ends. Pair 3 is back at
  tap 127, the replay count matches, and the PPS load follows the release.
- The capture specification now gives the refusal after an adc reset as up
  to 2.75 us (0.1 us to the tap port, 2.65 us for the load, 254 steps and 7
  settling cycles at tap 127), counted from the release or from the end of
  a ctl reset that the release falls in, and the bench counts the release
  inside a ctl reset from that end. Measured with the fix: up to 2.741 us
  after a release, and 2.730 us after the end of the ctl reset for the
  release at 353.279 us (2.851 us after the release itself, the tap sent
  0.080 us after the ctl reset ended).

The known-misses line of the capture bench was removed.

## Later

The tap replay after an adc reset that these runs test was removed in
ef2241c: the tap port and the delay-line stepper take no adc reset, and the
bench was brought to that rule (*Capture 05*, `runs/capture-05-tap-port-reset.md`).
