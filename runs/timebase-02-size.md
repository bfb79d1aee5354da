# Time base 02: size and reset fan-out

Synthesized alone (`synth_ecp5 -abc9 -nowidelut -top timebase`), the time
base at commit 769ce58 took 470 CCU2C, 760 LUT4 and 1,086 FF, which is 1,700
LUT4 positions, and 709 register bits were cleared by `rst_ctl`. In the whole
design it is charged 1,825 positions against an estimate of 800. The carry
chains of that netlist were about twenty 32- to 49-bit adders, subtractors
and compares, and the index reload alone (the 96-bit product register, the
addend, quotient, remainder and divisor registers, their adders and the
76-to-1 dividend bit select) cost about 574 positions and 368 FF, found by
synthesizing the unit with the reload removed.

## Changes

The reload now runs through one 34-bit adder. The samples per second are
the multiplicand and the elapsed cycles the multiplier, so the multiply adds
27-bit operands, and the 200-cycle release lead is added to the multiplier
bit by bit as it is shifted out, which removes the 48-bit addend adder. The
product sits under the 33-bit remainder in one 108-bit work register, so the
divide shifts it into the remainder and collects the quotient at the bottom
without a bit select. The divisor reuses the multiplicand register. One
8-bit phase counter replaces the step, hold, release and dividend-bit
counters, and every phase keeps its cycle, so `index_load` is written and the
hold is dropped in the same cycles as before. The remainder stays one bit
wider than the divisor, as it was, so that a zero divisor gives the same
quotient bits.

The holdover test subtracts the cycles per second from the incremented
anchor count, so one subtraction gives both the test (compared against the
margin plus one) and the reload value of both counts, where the old logic
subtracted and then added one again. The samples per second and the anchor
cycles are held in the bits of their windows (27 and 26 bits), which halves
the same-second compare, and the ADC silence count stops at its limit, which
turns its compare into an equality.

Registers that are loaded before they are read lost their reset: the counts
since the latest anchor and since the last edge heard, the pending second
number, `second_offset`, `valid_from_frame`, the reload registers and the
reference monitor's cycle count. `second_offset` and `valid_from_frame` are
therefore undefined until their first valid, and they are read only with it.
The anchors and current time, `index_load`, the measured seconds, `pps_phase`,
`gap_count` and `oscillator_trim` keep their reset, because records, the
capture unit or register reads show them before they are first written.

| Change | CCU2C | LUT4 | FF | LUT4 positions |
|---|---|---|---|---|
| Commit 769ce58 | 470 | 760 | 1,086 | 1,700 |
| Reload through one adder, one phase counter | 395 | 828 | 914 | 1,618 |
| Reload states decoded by equality instead of phase ranges | 380 | 831 | 918 | 1,591 |
| Monitor cycle count without reset (final) | 380 | 809 | 918 | 1,569 |

Each of the other changes, taken out of the final design alone:

| Taken out | LUT4 positions | FF | Gain of the change |
|---|---|---|---|
| Excess read from the incremented count | 1,597 | 918 | 28 positions |
| Same-second compare on 26 bits | 1,613 (at 1,591) | 918 | 22 positions |
| Saturating silence count | 1,577 | 922 | 8 positions, 4 FF |
| Datapath resets | 1,564 | 918 | none in size, 236 fewer reset bits |

The reset bits on `rst_ctl` (register bits with a synchronous clear on it
after `proc` and `opt_dff`) went from 709 to 473. In the mapped netlist, the
flip-flops whose LSR pin depends on `rst_ctl` went from 841 to 510.

A MULT18X18D was not used. The multiply is 48 by 27 bits, which needs six
18x18 products and a wide summing adder in the fabric, or one multiplier
with operand multiplexers and the same accumulator, and the serial multiply
costs only the shared adder and its operand gating.

## Equivalence

`tb/equiv/timebase/run.sh` runs the new time base and the reference copy in
`tests/cases/timebase_reference` side by side in Verilator, with the same
random ports, and compares every output in every cycle after reset.
`second_offset` is compared only with `second_valid` and `valid_from_frame`
only with `valid_from_valid`. The stimulus drives resets of both kinds,
reference dropouts and frequency errors, ADC clock gaps and `rst_adc`
pulses, PPS anchors with jitter, outliers, dropouts, stray anchors and tap
mismatches, and register writes. While no reload runs, it writes the same
random elapsed count into `since_reference` of both designs, because counts
of many days cannot be reached by simulation.

```
timebase equiv: config small, seed 1, 40000000 cycles
timebase equiv: 4475 holds, 4472 index reloads, 1248 second starts (109 synthetic), 3938 deposits, trim valid in 70.9% of cycles
40000000 passed, 0 failed
timebase equiv: config full, seed 1, 260000000 cycles
timebase equiv: 5222 holds, 5222 index reloads, 4 second starts (2 synthetic), 5133 deposits, trim valid in 41.2% of cycles
260000000 passed, 0 failed
```

The small configuration has a second of 50,000 cycles and 80,000 samples, so
its widths are smaller than those of the product. The full size runs 4.2
seconds at the real parameters. The check is random simulation, not a proof.
It covers only what the stimulus reached, with one seed, and it cannot show
that the narrowed windows hold, which follows from the window tests that
load them.

Two one-bit changes planted in scratch copies were caught in the small
configuration: bit 0 of the release lead (`index_load` differed from cycle
13,785, 4,907,568 cycles failed) and bit 0 of the margin bound of the
holdover test (a synthetic second one cycle early at cycle 466,092, 202,306
cycles failed).

## Timing

`make pnr-ooc UNIT=timebase FREQ=83` gives 103.10 MHz on `clk_ctl` with a
hold slack of 0.316 ns (1,597 LUT4 and carry halves, 918 FF).

## Not done or not checked

The unit is still about twice its estimate. What remains is the 48-bit
arithmetic that the specification asks for (index step, synthetic index,
anchor and reference counts, `index_load` and `valid_from_frame`) and the
reference monitor (185 positions). The whole-design usage table was not
regenerated, so the 1,825 of the resource plan still describes commit 769ce58.
