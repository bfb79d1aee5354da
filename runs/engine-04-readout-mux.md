# Engine 04: lane readout and oscillator timing

The lane readout of each engine picks one of 16 lane accumulators (25 bits
of I and of Q) with a one-hot AND-OR, about 11 LUT4 per bit. It was first
made a 16-to-1 multiplexer per bit in `rtl/pool/lane_mux.sv`, selected by the binary
lane counter: 8 LUT4 pick within lane pairs and force zero between readouts,
then 4 PFUMX and 3 L6MUX21 pick among the pairs, one group of four slices per
bit. The whole design is synthesized with `-nowidelut`, so the wide-function
muxes are instantiated under `SYNTHESIS` and only here. The picked value is
zero between readouts as before, so the beat outputs match in every cycle,
valid or not. The one-hot select register (16 FFs) and the 5-bit overrun
window counter went, the window being the OR of the readout busy flag and the
valid flags of the first two readout stages. The first sample is added or
subtracted in one carry chain with the sign on the carry input, where Yosys
had built an adder, a subtractor and a multiplexer.

Out of context the engine missed 167 MHz because Yosys took the `theta`
register into the read port of the carrier table (`memory_dff`: "merged
address FF to cell"), which put the phase adder, its load multiplexer and a
six-input table into one cycle. The table output is now registered in the
fabric and enters the mixer multipliers' B inputs with their B register
bypassed, so the table reads straight from `theta`. The code NCO holds `psi`
one step ahead with its carry, which takes the 32-bit carry chain out of the
epoch, dump and end-state enable decode at the cost of a second 33-bit adder
for the start sample. The saturation in front of the energy squares was next
(five LUT levels into the multiplier input register), and its 17-bit zero
test now runs on a carry chain. The limit is now the lane energy
accumulation through the distributed RAM.

## Whole-design placement

The wide-function readout did not survive placement of the whole design.
On the netlist of commit 162482f (65,737 slice logic cells, 78.6%), the
static placer stayed in its final strict legalization for more than 30
minutes on two seeds and was stopped, where the netlist of commit 76df52e
without the wide multiplexers placed completely in 12 minutes. The heap placer
stopped at once:

```
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Each bit of the readout is a macro of four slices, 672 whole tiles for the 14
engines. A second form built each bit from five LUT5 shapes (10 LUT4 and 5
PFUMX, one slice each), proven equal to the indexed multiplexer by
`scripts/netlist_equiv.py`. The static placer stayed in strict legalization
for 27 minutes on two seeds with it too. `lane_mux.sv` now decodes the lane
counter to a one-hot select and picks with the AND-OR again, so the engine
keeps its timing changes and the readout its old size. `tb/unit/lane_mux`
proves it equal to `enable ? lanes[select] : 0` and refuses a copy that
leaves lane 15 out. The L6MUX21 and PFUMX models and their bench stay in the
primitive models.

## Result

Out of context, `make pnr-ooc UNIT=engine FREQ=167 PLACER=static SEED=n`
(synthesis `-abc9 -nowidelut`, router1, two threads):

| Engine | LUT4 | CCU2C | PFUMX | L6MUX21 | LUT4 positions | FF | Slice logic cells | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| b11b3a2 | 1,183 | 720 | 0 | 0 | 2,683 | 2,826 | 2,738 | 136.1 MHz | 141.7 MHz |
| Wide-function readout | 996 | 728 | 200 | 150 | 2,512 | 2,807 | 2,566 | 170.0 MHz | 177.4 MHz |
| Engine 04, AND-OR readout | 1,167 | 728 | 0 | 0 | 2,683 | 2,807 | 2,745 | 175.5 MHz | 175.7 MHz |

Seeds 3 and 4 of the wide-function form with one thread gave 176.1 and 177.0
MHz. Every engine has 10 DPR16X4, one EBR and six multipliers. The slice
logic cells of the last row include the local constant drivers of run record
*Netlist 01*, which `make pnr-ooc` now adds. Its seed 1 is limited by the
readout (lane counter, select decode and AND-OR into the R1 register, 4.4 ns
of routing), seed 2 by the lane energy accumulation.

Whole design, `make synth`, then `scripts/carry_chain_ends.py` and
`nextpnr-ecp5 --pack-only` as the pack step runs them:

| Whole design | LUT4 positions | Engines | FF | Slice logic cells | TRELLIS_FF |
|---|---|---|---|---|---|
| b11b3a2 | 67,124 | 34,948 | 62,353 | 68,110 (81.4%) | 62,083 |
| Wide-function readout | 64,734 | 32,630 | 62,087 | 65,737 (78.6%) | 61,817 |
| Engine 04, AND-OR readout | 67,181 | 35,041 | 62,087 | 68,547 (82.0%) | 61,817 |

The wide-function readout would have saved 2,373 slice logic cells. With the
AND-OR readout the engines keep their size, and the design gains 266 fewer
flip-flops and the timing below. The last row also holds the 360 local
constant drivers of *Netlist 01*. The carry-chain zero test costs about 300
LUT4 positions across the 12 acquisition engines.

```
Info: Max frequency for clock 'clk_pool': 169.95 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk_pool': 177.37 MHz (PASS at 167.00 MHz)
Info:      setup  0.00  5.88 Source energy_table.0.9$DPRAM_COMB3.WD
Info: 	        TRELLIS_COMB:   65737/  83640    78%
Warning: MULT18X18D pool.g_engine[1].unit.g_product[0].multiplier has unsupported mixed input register modes (reg_inputa_clk=CLK0, reg_inputb_clk=NONE)
Warning: Timings for MULT18X18D pool.g_engine[1].unit.g_product[0].multiplier will be calculated as though neither input were registered
```

nextpnr 0.11 times a multiplier with one registered input as if neither
were registered, which is pessimistic for the sample on the A input. Its
bitstream writer sets the two input registers separately.

Two other changes were tried and dropped. A fabric register for the
saturated values in front of the squares, with the square multipliers'
input registers bypassed, gave 182.9 and 178.8 MHz and 23 fewer slice logic
cells than the carry-chain zero test, but 36 more FFs per acquisition
engine. Computing the first-lane chip of the priming with one adder saved
nothing after synthesis.

## Checks

- `make lint`: clean.
- Engine unit testbench: `70 passed, 0 failed`.
- Lockstep against the committed engine (renamed, in the build folder only),
  every output in every cycle, random jobs, streams with 5 to 33% stalls,
  starts shortly after final dumps and resets: seven seeds of 10 million
  cycles each with the behavioural branch and with the `SYNTHESIS` branch
  (the project's PFUMX and L6MUX21 models and the multiplier model of the
  Icarus flow), 0 mismatches. Seed 1 gave 23,797 beats, 735 final dumps, 341
  pass results and 18 overruns. With `MIXER_IN_LUTS` set, two seeds of 5
  million cycles, 0 mismatches.
- Planted differences in the lockstep: PFUMX inputs swapped in the
  `SYNTHESIS` branch, 1,930,689 mismatches in 2 million cycles (the
  behavioural build of the same tree passes); no carry into the first-sample
  chain, 3,070,949 to 3,560,467 mismatches per seed; `psi` advancing one too
  far, 4.6 to 4.8 million; the overrun window without the second readout
  stage, 100 and 39 mismatches on seeds 1 and 2 and none on seed 3.
- The random jobs never reach the saturation of the energy squares, so the
  new saturation, the first-sample chain and the lane multiplexer were each
  proven equal to the committed form with `sat -prove` in Yosys. Each proof
  failed on a planted change (zero test constant, missing carry, swapped
  PFUMX inputs).
- `vehicles8`: `469 passed, 0 failed`, 0 different, 0 missing, 0 extra
  records, in 534 s.
- `make sim-prims`: `8 passed, 0 failed`, including the new PFUMX and
  L6MUX21 bench and the parameter pruning case. The bench failed with 4
  errors against a PFUMX with its inputs swapped and against an L6MUX21 with
  its inputs swapped. The pruning case failed against the committed
  `tb/top/prune_parameters.py`, which lost CEMUX and LSRMODE of TRELLIS_FF
  because it did not read declarations with a packed range. On the
  gate-level netlist of the smoke test the committed script removed 126,327
  parameters, every CEMUX among them, and the fixed one 2,085.
- `make faults-run`: `5 passed, 0 failed`, F004 caught by the engine unit
  testbench in 12 s.
- Icarus reset check (`reset_idle`): the behavioural netlist now holds the
  readout's PFUMX and L6MUX21, which the primitive models serve. Its log and
  capture are identical to those of the committed tree, and both fail as
  before on SRAM DQ unknown after power-up (564 unknown output checks).
  Yosys imports the two muxes through the blackbox file of the top-level
  flows, as the synthesis flow does through the cell library.

With the final AND-OR readout (commit a7a1f3b): engine unit testbench
`70 passed, 0 failed`; `vehicles8` `469 passed, 0 failed` in 502 s; `tb/unit/lane_mux`
`2 passed, 0 failed`.

## Not checked

The lockstep runs and the planted differences above were made with the
wide-function readout and its behavioural branch, not with the final AND-OR
form, which is covered by its proof against the indexed form, the engine
unit testbench and `vehicles8`. Of the gate-level smoke test only the
synthesis and the parameter pruning were run, and the Icarus compile of the
Yosys cell library with the project's models was checked for clashing
modules; the netlist simulation was not run. No multiplier with mixed input
registers has run in hardware.
