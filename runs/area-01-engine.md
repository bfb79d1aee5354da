# Area 01 engine: lane enables in distributed RAM and a shorter readout

The pipelined design does not place (*Place and route 07*), and the 14 engines hold half
of its flip-flops. Grouping the engine's flip-flops by the net on their Q pin
showed that most of them are the lane sums, the delay line and the shadow
job, which the arithmetic needs, but about 220 per engine only delayed or
copied a word. The engine's ports and their cycle timing are unchanged, and
its results are bit-exact against the model as before.

## Changes

- Lane enables. The enable of lane j is its gated chip delayed j + 1 cycles,
  which took 136 flip-flops in triangular chains. Lane 4g + r is now skewed
  by r flip-flops, and each group of four shares one delay of 4g + 1 cycles,
  a flip-flop for group 0 and a DPR16X4 read 4g + 1 words behind a
  free-running write address for groups 1 to 3 (18 FFs, 3 DPR16X4 and a
  4-bit counter).
- First-sample chip. Each lane stores its enable in its restart cycle, which
  is the chip of the new period's first sample, and the readout reads that
  bit with the lane. This replaces the 16-bit code copies `first_code` and
  `hold_code` and the R1 lane number.
- Lane sums. `A[j] = S - 2 B[j]` is formed modulo 2^26, so `B[j]` needs 25
  bits (32 FFs).
- Readout. R2 now forms `S - 2 B[j]` and adds the held first sample in two
  chained carry chains. R3 holds the sum for the tracking beat, and the
  energy squares take the saturated sum into their input registers in the
  same cycle and use the multiplier's pipeline register, so the energy beats
  keep their cycle. In the whole design a tracking engine keeps only R3 and
  an acquisition engine only the multiplier registers, which removes 52 FFs
  from every acquisition engine. The dump flags go from their hold registers
  straight to R3, and R3 and R6 count lanes instead of carrying the lane
  number down the pipeline. The stage valid flags behind s0 went, because
  the start flag already includes valid.
- Energy total. The total is cleared by the flip-flop reset with the lane 0
  energy beat, one cycle ahead of its first addition, instead of through a
  44-bit multiplexer (49 LUT4 positions). `result_sum` then reads zero for
  one cycle in the cycle of the lane 0 beat, well after the final dump up to
  which the result outputs are specified to hold.
- Priming. The first G1 chip is formed in one adder, the G2 chip from two
  sums side by side instead of a compare and subtract behind the adder, and
  the priming counter has 4 bits. Both reductions were proven equal to the
  old expressions over every input with `sat -prove` in Yosys, and a planted
  wrong constant failed each proof (scratch modules, not committed).

With the G2 compare and subtract still in place, seed 2 reached only
167.25 MHz, on the G1 chip, its G2 adder, the compare and the subtract:

```
Info:   clk-to-q  0.40  0.40 Source g1_chip_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.98 Source g2_chip_TRELLIS_FF_Q_6.DI
Info: 2.23 ns logic, 3.75 ns routing
```

The side-by-side sums took that path off the list.

## Result

Out of context, `make pnr-ooc UNIT=engine FREQ=167 SEED=n` (static placer,
router1). The before figures were taken again from a clean export of
ce7b8c4.

| Engine | LUT4 positions | FF | DPR16X4 | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| ce7b8c4 | 2,679 | 2,801 | 10 | 172.59 MHz | 176.06 MHz |
| Area 01 engine | 2,673 | 2,622 | 13 | 178.89 MHz | 172.41 MHz |

Seed 1 is limited by the peak compare into the clock enable of
`peak_energy` (5.59 ns, 4.30 ns of it routing) and seed 2 by the lane
readout into R1 (5.80 ns, 4.51 ns routing), against 5.99 ns. Seed 1 keeps
0.40 ns of slack where it had 0.19 ns, and seed 2 0.19 ns where it had 0.31
ns. The readout path has the same logic as before, but the lane counter now
also drives the 16-to-1 selection of the first-sample chip.

Whole design, `make synth` (`-abc9 -nowidelut`), ce7b8c4 from the same clean
export:

| | LUT4 positions | FF | DPR16X4 |
|---|---|---|---|
| 14 engines, ce7b8c4 | 34,871 | 34,926 | 120 |
| 14 engines, Area 01 engine | 34,899 | 31,856 | 162 |
| Acquisition engine (`g_engine[0]`), before and after | 2,516 and 2,519 | 2,451 and 2,226 | 10 and 13 |
| Tracking engine (`g_engine[12]`), before and after | 2,248 and 2,274 | 2,621 and 2,444 | 0 and 3 |
| Whole design, ce7b8c4 | 69,113 | 69,286 | 469 |
| Whole design, Area 01 engine | 69,157 | 66,216 | 511 |

The engines lose 3,070 flip-flops and gain 28 LUT4 positions. The three
enable RAMs add 18 positions per engine, which the energy total and the
priming logic pay back in the acquisition engines but not in the tracking
engines. Outside the engines the LUT4 positions of the same RTL moved by up
to 255 per unit between the two runs (time base 1,856 to 1,630, registers
623 to 878), so whole-design LUT4 differences of that size are mapping
noise.

## Checks

- `bash tb/unit/engine/run.sh`: `70 passed, 0 failed`. In scratch copies the
  bench failed on an enable RAM read one word late (`4 passed, 66 failed`),
  the first chip taken undelayed (66 failed), a skew taken from the
  neighbouring lane (66 failed), the R6 lane counter starting at 1 (27
  failed), the first sample's sign inverted (66 failed), the energy squares
  fed from R3 (27 failed), the G2 chip left unreduced (45 failed) and the G1
  constant fixed at the value for half-chips of 15 and above (6 failed).
- Lockstep against the engine of ce7b8c4, every port compared in every cycle
  where it is defined (handshakes, `job_final`, `overrun`, `result_energy`
  and `result_lane` always, beats with `beat_valid`, `result_sum` with
  `result_valid`, the end state with `job_final`). Random jobs favour
  half-chips below 15 and near the epoch, half of them run one dump, and
  half of the starts follow a final dump at once. Overruns are followed by a
  reset. Three seeds of 30 million cycles (15, 0 and 30% stalls) gave 0
  mismatches over 208,382 beats, 7,400 final dumps and 3,396 pass results,
  with 52 readouts that began within 6 cycles of the previous one and 315
  overruns. A run of 10 million cycles with `SYNTHESIS` defined and the
  multiplier model of the netlist testbench gave 0 mismatches. In scratch
  copies the lockstep found 5 mismatches in 4 million cycles with the final
  flag read from its hold register one stage too late, and 3,899,728 in 2
  million with the energy squares' pipeline register left off. The lockstep
  testbench stayed in the build folder.
- `make lint`: clean. `bash tb/unit/lane_mux/run.sh`: `2 passed, 0 failed`.
- `make faults-run`: `5 passed, 0 failed`, F004 caught in 15 s at its
  unchanged line.
- Synthesis log: "address FF has fully-defined init value" is still reported
  for `carrier_table`, and the three enable RAMs map to DPR16X4.
- Top-level cases, two at a time, `TB_TOP_CASE_JOBS=2 bash tb/top/run_all.sh
  telemetry8 vehicles8 short_acq12 gap_short`, every record compared with
  the model and 0 different, missing, extra or out of order:

  | Case | Closing line | Records | Wall time |
  |---|---|---|---|
  | `telemetry8` | `3422 passed, 0 failed` | 8 acquisition, 8 hand-off, 448 measurement, 8 telemetry | 1,706 s |
  | `vehicles8` | `564 passed, 0 failed` | 8 acquisition, 8 hand-off, 48 measurement | 601 s |
  | `short_acq12` | `1122 passed, 0 failed` | 12 acquisition, 12 hand-off, 108 measurement | 657 s |
  | `gap_short` | `367 passed, 0 failed` | 2 acquisition, 2 hand-off, 30 measurement | 561 s |

- The four-state reset run (`tb/top/icarus_reset_check.sh`) does not compile,
  on this tree and on a clean export of ce7b8c4 alike: Icarus cannot bind
  `dut.net.core.rx_link_rst`, which `tb_top.sv` waits on at line 401, in the
  behavioural netlist. The engine's new registers without reset (lane
  counters, first chips, enable RAM words) were therefore not checked in
  four states.

## Not run

`registers`, `snapshot`, `resets`, `pll_loss`, `reset_release`,
`reset_then_request` and `phy_management` were not run, nor the full-length
cases and the netlist smoke test. The whole design
was not placed. The lockstep has no case where the enable RAMs hold words
from before a reset while a job starts within 16 cycles of it, which
priming rules out (31 cycles). No multiplier mode has been run in hardware.
