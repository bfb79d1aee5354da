# Area 04: the engine's carry-chain forms

The three carry-chain forms of *Area 03* are now in the RTL. The engines
took 34,920 of the design's 67,909 LUT4 positions on the tree before this
change (`make synth`, `-abc9 -nowidelut`), and the study had shown three
patterns that waste them: operand gating and load multiplexers mapped into
LUT4s beside a CCU2C whose own LUT4 has two spare inputs, a lane readout
that spends three LUT4 levels per bit on an AND-OR, and a 40-bit peak
compare that abc9 maps to 20 CCU2C and 27 LUT4.

## Change

The cells are instantiated in `rtl/pool/carry_chain.sv`, a chain of CCU2C
halves with one 16-bit table each. Every chain starts from a head half that
reads C and D high, where its entries are zero, so it ignores the chain's
constant carry in and generates the carry of bit 0 from A, and the netlist
step needs no feed-in slice for it.

- Readout (`lane_mux.sv`, ports unchanged). Each bit ORs its 16 lanes along
  nine halves, two bits to a chain of nine CCU2C, 113 CCU2C for a 25-bit
  word. Lane selects go on A and B, because the generate of a half reads
  only those.
- Operand logic (`carry_fold.sv`). The psi load is `take ? psi_first :
  psi_next + code_rate`, the energy clear `(r6_first ? 0 : table) + power`
  and R2's first sample `part + (minus ? -first : first)`. Each bit's half
  reads its four operand bits.
- Peak compare (`carry_compare.sv`). `beat.energy > peak_energy` is the carry
  out of `beat.energy + ~peak_energy`, 41 halves with C high so that the
  propagate and generate come from different entries.

The same cells run in simulation on a CCU2C model added to the primitive
models, so the unit and pool benches run the real tables. Verilator indexes
the tables directly and Icarus reads them as a multiplexer tree, which
resolves unknown inputs as the library's gate-level model does. With the
tree in Verilator too, the engine bench ran 3.63 s against 1.62 s for the
previous engine, and with the direct index it runs 1.92 s. Synthesis reads a
one-module declaration of CCU2C (`flow/ccu2c_bb.v`) with `read_slang -v`,
because read_slang sees no parameters of the library cell. The declaration
stays a black box and the netlist holds the library's CCU2C.

abc9 optimizes through the library's CCU2C model. Without `keep` on the
cells it dropped the peak compare from the clock enable of `peak_lane` and
`peak_energy` (the enable became `peak_valid` and the lane 0 test only), and
an equivalence check of a 40-bit compare before and after abc9 failed on the
enable. With `keep` the check passes, but the energy path of both tracking
engines, which the pool does not read, then stayed in the netlist (32,014
FF, 84 MULT18X18D and 182 DPR16X4 in the engines against 31,760, 80 and
162). The flow therefore unsets `keep` on CCU2C after `synth_ecp5` and cleans
the netlist before it is written, in `make synth`, `make pnr-ooc` and the
netlist smoke run.

The netlist proof treated a cell with unchanged parameters as a boundary
and refused the chain heads, whose table the netlist step leaves as it is
while it cuts the constant carry in:

```
local proof: FAIL: pool.g_engine[0].unit.energy_adder.chain.g_cell[0].pair.CIN[0] differs: constant 0 in the source, free rewritten pool.g_engine[0].unit.energy_adder.chain.g_cell[0].pair.CIN[0] in the rewritten netlist
```

LUT4 and CCU2C cells whose inputs were rewired are now evaluated like
changed cells.

## Checks

`tb/unit/carry_chain` proves each block equal to the expression it replaces
with Yosys `sat` on the library's LUT4, LUT2 and CCU2C models, then proves it
again with one LUT entry flipped, which must give a counterexample. In the
compare, entries 0 and 3 of a bit's half are the generate where both inputs
are equal, where the half always propagates, so a flip there still proved
and entry 4 is planted instead.

```
carry_chain test: peak_compare_proof proven equal
carry_chain test: peak_compare_proof with block.chain.g_cell[4].pair INIT1 entry 4 flipped (0000000010010010 to 0000000010000010) refused
10 passed, 0 failed
```

| Check | Result | On a planted fault |
|---|---|---|
| `make sim-prims` (CCU2C over all 512 inputs of five cells, also on the library model) | 11 passed, 0 failed | generate read with C high: 768 errors |
| `tb/unit/carry_chain` | 10 passed, 0 failed | every flipped entry refused |
| `tb/unit/lane_mux` (synthesized readout against the indexed form) | 2 passed, 0 failed | copy without lane 15 refused |
| `tb/unit/engine` | 70 passed, 0 failed | readout head entry 3 cleared: 4 passed, 66 failed |
| `tb/unit/pool` | 5 passed, 0 failed | |
| Lockstep against the previous engine, four seeds of 4,000,000 cycles | 0 mismatches in 16,000,107 compared cycles | compare entry 4 cleared: 259,362 mismatches in 300,004 cycles |
| `make lint`, `make check-pins` | clean, PASS | |
| `vehicles8` through the pins (multiplexer-tree model in Verilator) | 564 passed, 0 failed, 8 acquisition, 8 hand-off and 48 measurement records equal to the model, 842 s of simulation | |
| `telemetry8` through the pins (same model) | 3,422 passed, 0 failed, 8 acquisition, 8 hand-off, 448 measurement and 8 telemetry records equal to the model, 3,010 s of simulation | |
| `make four-state` (4,382 CCU2C lines in the behavioural netlist, on the model) | 0 unknown output checks, 1 passed | |
| `make netlist` local proof | 494,709 pins, 10,419 proven on up to 10 sources, PASS | a readout cell with entry 5 flipped after the rewrite fails |
| `make flow-selftest` | 0 unexpected results | its planted rewrites still fail the local proof |

The lockstep bench compared every output port of the new and the previous
engine in every cycle, over random jobs of both kinds with stalls, restarts
and resets. Each seed took 222 to 273 tracking and 232 to 256 acquisition
jobs and read out every lane for both kinds (at least 150 pass results and
358 peak updates past lane 0 each). Seeds 1 to 3 ran on the
multiplexer-tree model and seed 4 on the direct index. The bench ran from
`build/` with a copy of the previous RTL and is not committed.

## Results

Before is commit 92149d3 and after is this branch. Engine alone,
`synth_ecp5 -abc9 -nowidelut`, and `make pnr-ooc UNIT=engine FREQ=167`
(13 DPR16X4 and 2,622 FF in both):

| Engine | LUT4 | CCU2C | LUT4 positions | Packed LUT4 and carry halves | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| before | 1,143 | 726 | 2,673 | 2,734 | 178.89 MHz | 172.41 MHz |
| after | 446 | 954 | 2,432 | 2,488 | 187.02 MHz | 192.75 MHz |

```
before seed 1  setup  0.00  5.59 Source peak_energy_TRELLIS_FF_Q_39.CE
before seed 2  setup  0.00  5.80 Source r1_chip_i_TRELLIS_FF_Q_16.DI
after seed 1   setup  0.04  5.35 Source g_product[5].multiplier.B13
after seed 2   setup  0.00  5.19 Source energy_table.0.8$DPRAM_COMB3.WD
```

The two paths that limited the old engine (the peak compare into the
`peak_energy` enable and the readout into R1) no longer limit it. The new
limits are the saturation into the square multiplier and the energy
accumulation through the distributed RAM.

Whole design, `make synth`:

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | 14 engines | Acquisition engine | Tracking engine | FF | MULT18X18D |
|---|---|---|---|---|---|---|---|---|---|
| before | 37,393 | 13,665 | 531 | 67,909 (81%) | 34,920 | 2,521 to 2,537 | 2,285 and 2,289 | 58,489 | 113 |
| after | 28,081 | 16,853 | 531 | 64,973 (78%) | 31,897 | 2,298 to 2,309 | 2,134 and 2,126 | 58,489 | 113 |

The engines lose 3,023 positions (8.7%) and the design 2,936. After the
netlist step `make pack` gives 66,329 slice logic cells (79%) against
69,328 (82%):

```
before  Info: 	        TRELLIS_COMB:   69328/  83640    82%
after   Info: 	        TRELLIS_COMB:   66329/  83640    79%
```

The other units hold the same RTL and moved by up to 312 positions between
the two runs (87 in all), so only the engine figures are the saving.

## Not checked

The whole design was not placed or routed with the change, so congestion in
the engine rows is not measured. The out-of-context runs used seeds 1 and 2
only, with two threads, and gave the same figures on the flow before and
after the keep release, whose engine netlist has the same cells and
connections. Of the CI stages, lint, the primitive models, the flow
self-test, the pin check, the four-state run, the planted faults (5 of 5
caught) and the unit benches of the engine, pool, readout and carry chain
were run, and of the top-level cases only `vehicles8` and `telemetry8`. The
netlist smoke run, `make netlist-proof` and the other unit benches were not
run, and the CI time of the top-level stage with the direct-index model was
not measured.

The CCU2C model follows the Yosys cell library, including its reading of
`INJECT1 "YES"`, which the engine does not use, and no hardware behaviour
was checked. The block proofs cover the blocks' own ports, and their wiring
in the engine is covered by the benches and the lockstep run, not by a
proof. Whether abc9 changes the function of the adders that Yosys maps to
CCU2C itself elsewhere in the design was not checked, because the local
netlist proof starts from the synthesized netlist. The readout and the
engine's timing table in the RTL section of the specification still
describe the AND-OR readout and the previous limiting paths.
