# Area 03: where the engines' LUT4 positions go

After the flip-flop cuts the 14 engines hold 34,914 of the design's 67,827
LUT4 positions (`make synth` on commit cdd0b61, `-abc9 -nowidelut`). That is
2,523 to 2,533 for each acquisition engine and 2,285 and 2,293 for the two
tracking engines, against about 1,900 in the estimate. The flip-flop count
(58,489) is unchanged by everything below.

`scripts/charge_luts.py` charges every LUT4, CCU2C (two positions) and
DPR16X4 (six) of one instance to an RTL signal. Yosys names most mapped cells
and nets after a neighbour, so only names without a cell type in them are
taken as RTL signals. A cell whose output carries such a name is charged to
it, any other cell to the signals first reached through its fan-out, and
failing that through its fan-in. The script fails on an unreadable netlist, a
missing module, an instance without logic cells and any cell that reaches no
RTL signal. `bash scripts/test_charge_luts.sh` synthesizes a small unit and
checks the charge and those four refusals. It failed on a copy of the script
that let an unreachable cell pass (`1 failed`) and on one that charged half
shares (`1 failed`).

```
python3 scripts/charge_luts.py build/synth/corridor_top.json --top corridor_top --prefix "pool.g_engine[0]." --out build/study/whole_base_e0.md
charge: 2532 positions, by output name 146, fan-out 1599, fan-in 19, memory 13 cells
```

## Constructs

The signals were grouped by construct. The figures are from the whole-design
netlist, with every engine charged separately and the 14 added up. A cell
that reaches several signals is shared between them, and the rounded rows
add up to 34,918 where the netlist has 34,914.

| Construct | 14 engines | Acquisition engine 0 | Tracking engine 12 | Width needed | Cut found |
|---|---|---|---|---|---|
| Lane accumulators (`chip_sum_i`, `chip_sum_q`, 32 x 25-bit CCU2C) | 11,872 | 848 | 848 | yes | split, upper bits in DPR16X4 (estimate) |
| Lane readout multiplexers (`picked_i`, `picked_q`, select decode) | 8,083 | 577 | 577 | yes | OR on the carry chain (measured) |
| Energy sum, table and power (`energy_next`, `energy_table`, `r6_power`) | 2,198 | 182 | 7 | two bits spare | clear in the carry chain (measured), power sum in an ALU54B (estimate) |
| Code NCO and dump control (`psi_first`, `psi_next`, `processed`, `half_chip`) | 2,068 | 144 | 166 | yes | `psi` load in the carry chain (measured) |
| Readout R1 to R3 (`r2_sum_i`, `r2_sum_q`, `r1_minus`) | 2,060 | 146 | 154 | yes | first-sample sign in the carry chain (measured) |
| Code priming (`g1_chip`, `g2_chip`, `shadow_g1`, `shadow_g2`, counters) | 1,983 | 140 | 151 | yes | one primer for an engine pair (estimate) |
| Peak compare and energy total (`peak_energy`, `energy_total`) | 1,363 | 120 | 0 | total two bits spare | compare as one carry chain (measured) |
| Lane code and enables (`lane_code`, `lane_chip`, enable RAMs, G1 and G2 states) | 1,176 | 84 | 84 | yes | none |
| Phase and frequency NCO (`theta`, `frequency` and their load multiplexers) | 1,102 | 65 | 161 | yes | none, see below |
| Saturation for the energy squares (`product_a`) | 984 | 82 | 0 | yes | none |
| Shared sum (`total_i`, `total_q`) | 728 | 52 | 52 | yes | none |
| Carrier table (`carrier_cos`, `carrier_sin`, 64 x 12 bits) | 644 | 44 | 44 | yes | quarter-wave table (not checked) |
| Mixer sums (`s3_mixed_i`, `s3_mixed_q`) | 392 | 28 | 28 | yes | ALU54B beside the mixer multipliers (estimate) |
| Beat outputs and other control | 265 | 20 | 13 | yes | none |

The lane accumulators and the readout take 1,425 positions of every engine
(56% of an acquisition engine, 62% of a tracking engine), three quarters of
the 1,900 that the estimate gives a whole engine. The lane
sums need their 25 bits, because `A[j] = S - 2 B[j]` is formed modulo 2^26.
Lane and readout widths follow the 26-bit dump. The energy table and total
are two bits wider than seven dumps of two saturated squares need, which is
worth about 6 positions an engine and was left alone.

Three patterns waste positions. Yosys puts an operand's gating or a load
multiplexer into LUT4s in front of a CCU2C or behind it, although the CCU2C's
own LUT4 has two spare inputs. The AND-OR readout spends three LUT4 levels
per bit where a carry chain can do the OR. abc9 maps the 40-bit peak compare
to 20 CCU2C and 27 LUT4 that read `peak_energy`, where 21 CCU2C suffice.

## Trials

Each trial was built in a scratch copy of `rtl/` and synthesized alone
(`read_slang --top engine`, `synth_ecp5 -abc9 -nowidelut`), then placed and
routed out of context at 167 MHz with the flow of `make pnr-ooc` (carry-chain
trimming, local constants, static placer, router1, one thread). The CCU2C
cells are instantiated under `SYNTHESIS`. `read_slang` cannot see the
parameters of CCU2C in the cell library that the flow reads, so the trials
passed a one-module declaration of CCU2C with its four parameters to
`read_slang -v`.

- Readout on the carry chain. Each bit ORs its 16 lanes along nine CCU2C
  halves: a head half that generates lane 0 and ignores its carry in, seven
  halves that pass the carry or force it high for two lanes, and a last half
  whose sum is lane 15 XOR the carry. That XOR is the OR because at most one
  lane is selected. The carry-generate LUT2 of each half is its LUT4 with C
  and D low, so a middle half takes the data bits on C and D and the selects
  on A and B. A chain holds two bits (nine CCU2C), and a 25-bit word takes
  113 CCU2C where the AND-OR took 286 LUT4.
- Operand logic in the carry chain. A `carry_fold` adder takes four operand
  bits per half. The `psi` load becomes `(take ? 0 : psi_next) + (take ?
  psi_first : code_rate)`, the energy clear `(r6_first ? 0 :
  table) + power`, and R2's first sample `part + (first ^ minus) + minus`,
  each with its whole function in the CCU2C halves.
- Peak compare on the carry chain. `beat.energy > peak_energy` is the carry
  out of `a + ~b`, 40 halves with C tied high so that propagate and generate
  come from different LUT4 entries, one head and one half that brings the
  carry out.

Every new block was proven equal to the expression it replaces over all
inputs with Yosys `sat -prove`, using the CCU2C model of the Yosys cell
library: `SAT proof finished - no model found: SUCCESS!`. A wrong LUT entry
planted in each made its proof fail (`model found: FAIL!`). The first energy
form gated the power with the clear and failed its proof. One planted entry
in the compare (entry 0) left the proof passing, because that entry is the
carry generate of a half that always propagates there, so a second plant
(entry 4) was used.

| Engine alone | LUT4 | CCU2C | LUT4 positions | Packed LUT4 and carry halves | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| cdd0b61 | 1,143 | 726 | 2,673 | 2,734 | 178.89 MHz | 172.41 MHz |
| Readout on the carry chain | 586 | 952 | 2,568 | 2,629 | 164.80 MHz | 167.70 MHz |
| Operand logic in the carry chain | 1,035 | 727 | 2,567 | 2,626 | 177.46 MHz | 177.90 MHz |
| Both | 484 | 953 | 2,468 | 2,527 | 188.64 MHz | 185.36 MHz |
| Both and the peak compare | 455 | 954 | 2,441 | 2,497 | 182.12 MHz | 179.47 MHz |

Every row has 13 DPR16X4 and 2,622 FF. The readout trial's seed 1 is
limited by the saturation into the square multiplier and seed 2 by the
energy accumulation through the distributed RAM, neither of which the change
touches:

```
Info:      setup  0.04  6.07 Source g_product[4].multiplier.A15
Info: 1.78 ns logic, 4.29 ns routing
Info:      setup  0.00  5.96 Source energy_table.0.8$DPRAM_COMB3.WD
```

With the carry-chain readout the readout was not the limiting path on any
seed, where it limits both seeds of the operand trial and seed 2 of
cdd0b61 (`read_lane` to `r1_chip_i`). The two rows with both changes are
limited by the priming (`shadow` to `g1_chip`) and the lane enable address.
The spread between seeds is as large as most differences between rows, so
the table shows no timing cost but no proven gain either.

| Whole design, `make synth` flow | LUT4 positions | 14 engines | Acquisition engine | Tracking engine | FF |
|---|---|---|---|---|---|
| cdd0b61 | 67,827 | 34,914 | 2,523 to 2,533 | 2,285 and 2,293 | 58,489 |
| Readout and operand logic in the carry chain | 65,244 | 32,273 | 2,329 to 2,343 | 2,134 and 2,132 | 58,489 |
| Both and the peak compare | 64,844 | 31,898 | 2,300 to 2,314 | 2,128 and 2,128 | 58,489 |

The engines lose 2,641 positions (7.6%) with the first two changes and 3,016
(8.6%) with all three. Outside the engines the same RTL moved by up to 379
positions per unit between runs (register read-back 557, 936 and 663,
registers 793, 508 and 612), so only the engine figures are the saving.

## Whole-design placement

The netlist with all three changes was taken through the steps of
`make netlist` (without its local proof) and placed with the floorplan in
sites mode, the static placer, seed 1, one thread and `--no-route`. It packed
to 66,203 slice logic cells (79%), legalized all its cells and placed in 21
minutes:

```
Info: 	        TRELLIS_COMB:   66203/  83640    79%
Info: Strict legalising 59304 cells...
Info: SA placement time 532.06s
Info: Program finished normally.
```

The same steps on the `make synth` netlist of cdd0b61 from this run stopped
in the floorplan check, because the time base had mapped to 1,859 positions
and filled its region to 93%:

```
- region time_base is overfilled: 93% of its slices against at most 92%
```

With the limit raised to 0.93 for this comparison only, it packed to 69,244
slice logic cells (82%) and placed in 18 minutes (SA 483 s). The two runs
shared the machine with other jobs, so the times only show that the carry
chains did not stall the legalizer. Neither placement was routed.

## Ranking

By saving per unit of effort the measured changes come first. Each needs one
small module of CCU2C cells, a behavioural branch for simulation and the
CCU2C declaration in the synthesis flows, and none costs a flip-flop or a
cycle.

1. Operand logic in the carry chain: 106 positions per engine alone, about
   1,300 in the design (three call sites, each proven). Low risk, since the
   chains are ordinary adders.
2. Readout on the carry chain: 105 per engine, about 1,470 in the design.
   The extra chains legalized in the one placement above, but routing and
   other seeds are open.
3. Peak compare on the carry chain: 375 in the design, acquisition engines
   only.

The other options follow, in the same order.

| Option | Estimated saving | Cost and risk |
|---|---|---|
| Mixer sums and the sum of the two energy squares in the ALU54B beside their multipliers | 392 + 432 positions, about 810 FF if the ALU's output register stands in for the fabric register (not checked) | The nextpnr-ecp5 Primitive Support List gives ALU54B "limited support, must be manually placed". The nextpnr change "ECP5 ALU54B placement support" added placement beside the multipliers, and nextpnr 0.11 lists 78 ALU54B sites. Yosys does not infer it, the simulation needs a model of its own, and its timing and modes have not been checked in nextpnr or in hardware. |
| One code primer and code table for each engine pair | about 100 positions per pair, 7 EBR | A second job of the pair waits up to 31 cycles, so `job_ready` changes at the port, with the schedulers, the specification and the model's timing. |
| Lane sums with their low 18 bits in carry chains and the upper 7 bits per lane in DPR16X4, updated from a pending carry | about 200 positions and 160 FF per engine, with the narrower readout | A pending carry meeting a restart or a readout is a new hazard that needs a proof. |
| Quarter-wave carrier table | a few positions per engine | Only if the table is exactly symmetric, which was not checked. |

The `theta` and `frequency` load multiplexers (77 positions in a tracking
engine) cannot go into their carry chains in the same way.
`end_carrier_phase` and `end_carrier_frequency` take the plain sums in the
cycle of the final dump, and a take can come in that cycle, so the plain sums
would need adders of their own. The saturation in front of the squares is
needed at 18 bits and has no cheap cut.

## Not run

No RTL was committed. The trials were not simulated. The unit benches, the
lockstep against the committed engine, the top-level cases and
`make faults-run` were not run on them, and the trees have no behavioural
model of the new blocks outside their proofs. The trial netlist was placed
once and not routed, so congestion in the engine rows was not measured.
Each engine has 26 more carry chains of up to nine CCU2C, and the
wide-function readout of run record *Engine 04* synthesized smaller and then
could not be legalized, so more seeds and a routed run are needed before the
readout change is adopted. The ALU54B, the shared primer and the split
lane sums were not built. The out-of-context runs used one thread where
`make pnr-ooc` uses two, and only seeds 1 and 2.
