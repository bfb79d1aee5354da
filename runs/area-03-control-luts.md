# Area 03: LUT4 positions of the control units

*Place and route 08* places the design and cannot route it. Most overused
wires lie in the lower band of rows, which holds the scheduler, loop
processor, pool control, records, time base and capture. This record charges
the LUT4 positions of those units to the RTL constructs that make them and
ranks the ways to cut them. No RTL is changed here. Four cuts, one
synthesis option and two bounds were tried in scratch copies and measured
with Yosys.

## Method

`make synth` on commit cdd0b61 gave 37,325 LUT4, 13,658 CCU2C and 531
DPR16X4, which is 67,827 LUT4 positions and 58,489 FF. These are the same
figures as the cdd0b61 row of *Place and route 08*. `scripts/lut_constructs.py`
charges every LUT4 (one position), CCU2C (two) and DPR16X4 (six, as in the
usage table) to the net that it drives, if the RTL named that net. When the
output has no RTL name, the script follows it through the LUTs that it feeds
to the first named nets or flip-flops. A flip-flop is charged by its Q net,
tagged `(ce)` or `(lsr)` when the path ends at that pin. The charge is split
evenly between the targets found. Cells that reach nothing named are charged
to their named inputs and counted as fan-in. Names made by the autoname pass
are not treated as RTL names.

```
python3 scripts/lut_constructs.py build/synth/corridor_top.json --top corridor_top \
    --unit sched --unit loops --unit time_base --unit pool.acquisition --unit net \
    --unit register_reads --unit registers --unit capture_control --unit pps_generator \
    --nets sched.acq_pop sched.handoff_writeback_valid loops.count clocks.ctl_reset_local refusal_a_held \
           acquisition_records.arrival_read_next loops.cn0_pass loops.lost sched.pipeline.store.read_enable
```

`scripts/test_lut_constructs.sh` synthesizes a small counter and word select
(`tests/cases/lut_constructs/tally.sv`) and checks that all 33 positions go to
the two registers. It also checks that a missing module, unit or net, a
truncated netlist and a netlist with wide-function muxes are refused. It
failed as it should with CCU2C counted as one position (25 of 33 charged), and
again with unnamed outputs not followed (nothing charged to `chosen`). It is
run by hand and is not part of a make target.

The usage table charges each cell to the first part of its name. After ABC
that name comes from the autoname pass, which can name a cell after a
neighbouring unit's net, so the usage table moves positions between units.
Charged by construct, the split is as follows:

| Unit | Usage table | Charged by construct | Plan |
|---|---|---|---|
| sched | 5,341 | 5,390 | 4,000 |
| loops | 4,094 | 4,344 | 3,500 |
| net | 4,174 | 3,810 | 4,000 with the register bridge |
| pool.acquisition | 3,731 | 3,752 | (pool) |
| time_base | 1,859 | 1,732 | 800 |
| registers | 793 | 1,410 | (register bridge) |
| register_reads | 557 | 77 | (register bridge) |
| capture_control | 378 | 522 | 1,200 with capture |
| pps_generator | 164 | 161 | (time base) |
| lock_sync | 141 | none | |

In this netlist the 141 positions named after `lock_sync` belong to the
register read-back (94 and 13) and to the status snapshot (33), and none of
them belong to the loop processor. Also, 600 of the positions charged to `net`
(`net.core.merged_data`) belong to the acquisition record's word select.
ABC merged that select into the three-way record merge, and
`acq_record.record_data` is no longer a net of its own.

## Constructs

These are the largest constructs of the units, with the proposed cuts ranked
by saving per unit of effort. A saving marked "measured" comes from a trial
below. The other savings are estimates from the charged positions.

| Rank | Construct | Positions | What it does, and the width it needs | Cut | Saving | Cost and risk |
|---|---|---|---|---|---|---|
| 1 | `loops.state` | 939 | Holds the 430-bit loop state of one track. The state is shifted in and out of the state RAM 72 bits a cycle, cleared for a started track and updated in place. Every field is used. | Clear the state with priority over the `rst_ctl` hold, so that the clear maps onto the flip-flops' LSR (trial 3). | 115, measured | No FF and no latency. The 430 state flip-flops gain one LSR net, and the slice bound by control set is unchanged. |
| 2 | `sched.pipeline.loop_entry`, `sched.pipeline.store.table_ram.wr_data` | 526, 379 | Assemble a 340-bit context write-back from the lent context, the loop write-back, the hand-off write-back and the divider. The table write then selects between it and a new predict context. | Keep the five fields that a loop write-back never changes (slot, code, carrier rate and both predicts, 134 bits) in their own block RAMs, which a loop write-back does not write (trial 2). | 159 and 107 FF, measured | Still 10 EBR, because the 134 and 206 bits need 4 and 6. A loop write-back carries none of the five fields (`loop_writeback_t`). The write-back no longer rewrites them from the lent copy, so a command that wrote them while the loop processor held the track would now keep its value. The ownership rules should exclude that case, but only the scheduler bench checked it. |
| 3 | `registers.reg_read_data` (register read-back) | 1,015 | Selects a register value from about 38 sources by the read code, including the 13-word deskew and ADC tap arrays, the staged RAM and the read-back unit's gain and power RAMs. | Write the host-written configuration words into a 32 x 32 distributed RAM (16 DPR16X4) as well, and keep only the status words on the multiplexer. | 150 to 250, from a measured bound of 360 less the RAM (96) and its reset and address logic | One more ctl cycle inside a register read, which `reg_done` absorbs. Each configuration register must still keep its own flip-flops for its consumers. The RAM cannot be reset, so a read after a ctl reset needs a valid bit per word (32 FF) and the reset value. Moderate effort. |
| 4 | `sched.search.outside_word` | 289 | The hand-off's 16-bit window onto the held result, the lent context and the ring frame, with about 25 sources. | Read the result chunks from the acquisition result block RAM, which already holds them, and not from the register copy `current.result`. | 150 to 200 | The hand-off program needs one more cycle per read from the result. The Murphi model of the pipeline is not affected. |
| 5 | `net.core.merged_data` (acquisition record word select) | 600 | Selects the record's 32-bit words by `index`, 16 words. Words 7 to 14 come either from the hand-off record (passed in parallel) or from the record unit's own result. | Bring both results into one set of registers with one layout, so that each word has a single source. | under 140, measured as a bound | Synthesized alone, `acq_record` went from 1,130 to 990 positions with the own-result alternative removed. The shared registers need a load path of their own, which takes back part of that. Changes the interface between the hand-off and the acquisition record. |
| 6 | `pool.acquisition.g_group[].group.compare_sum`, `compare_energy`, `compare_greater` | 440, 356, 210 | In each of the four groups, select one of three engine results (84 bits), compare 40-bit energies and accumulate a 59-bit energy sum. The widths follow the record. | Share one compare and accumulate stage between the four groups, because each group compares at most one engine result every two pool cycles. | 400 to 600 | High. The shared stage is at 125 MHz and must arbitrate, and the pool control timing margin (167 MHz out of context) may not hold. |
| 7 | `pool.acquisition.result` | 564 | Selects the result of one of four groups (about 190 bits) into the result register. | Pass group results over a narrow word bus, because they are rare next to the pool clock. | about 300 | High. Changes the pool's result port and the crossing. |
| 8 | `loops.measurement_memory`, `loops.telemetry_memory` | 417, 182 | Write the 512-bit measurement record and the 192-bit telemetry record a word a cycle into distributed RAM, through 16:1 and 6:1 word selects. | None proposed. The select costs about 0.8 LUT per record bit, and wide-function muxes made it larger (trial 4). | | |
| 9 | `time_base.since_reference`, `time_base.stamp_step` | 147, 124 | Two 48-bit counts of ctl cycles since the latest anchor, with reloads. | Merge them. They differ only at an edge that is heard with the tap unset, at the index reload and at the unlocked reset. | 100 to 150, and 48 FF | High. Needs a proof that the reload arithmetic and holdover behave the same way, and fixed latency is a customer target. |
| 10 | `time_base.work`, `time_base.time_anchor`, `time_base.reference_index` | 248, 200, 120 | The 108-bit serial multiply and divide of the index reload, and the 48-bit anchor history. | Move the reload multiply onto free MULT18X18D (43 are free). The divide stays serial. | under 100 | Moderate. The reload schedule (phases 15 to 215) must keep its cycles. |
| 11 | `sched.pipeline.selected`, `decided`, `track_active` | 204, 179, 138 | The S0 select with its interlock compares, and 64 per-track active bits with four read ports. | None large. `track_active` stays in flip-flops so that a ctl reset clears it at once. | | |
| 12 | `capture_control.tap_value` | 205 | Selects the tap to send from the replay, restore, PPS and ADC sources. | Share one 13:1 read of `tap_in_use` between replay and restore (trial 5). | 4, measured | Not worth a change. |

## Congested nets

Router2's list of nets by overused wires (*Place and route 08*) names nets
after the autoname pass. In this netlist they are the following:

| Router2 net | Here | What it is | Sinks | Why | Fix |
|---|---|---|---|---|---|
| `sched.acq_pop_LUT4_Z_D_LUT4_D_1_Z[2]` | `sched.acq_pop_LUT4_Z_D_LUT4_D_Z`, 4 bits | Select of the context table's write data (`s3.kind == OP_WRITEBACK`), named after `acq_pop` because `acq_pop` is one of its inputs | 350 per bit, 340 of them in `table_ram.wr_data` | Fan-out. One select for the whole 340-bit word | Decode the kind one stage earlier and register one copy for each EBR's 36 bits (10 FF, no added latency) |
| `sched.handoff_writeback_valid_LUT4_B_Z[0]` | same, 2 bits | Load select of `loop_entry` (loop or hand-off write-back, P_IDLE) | 466 (397 `loop_entry`, 64 divider operands) | Fan-out. Trial 2 turns 134 of the selected bits into plain enabled loads | After trial 2, build the select once per field group (about four LUT4, kept apart with a `keep` attribute, no latency) |
| `loops.count[1]` | `loops.count`, 4 bits | Step counter of the loop sequencer | 246 (137 in the measurement record word select) | Fan-out. The record write indexes the 512-bit record with the sequencer's count | Give the record write its own 4-bit count next to the measurement memory (4 FF) |
| `clocks.ctl_reset_local` | same | Output of the ctl reset synchronizer into its DCCA | 1 | Length, not fan-out. The synchronizer is placed far from the DCCA, and the wire crosses the lower band | Place the synchronizer next to the DCCA, with a region of the floorplan or a `BEL` attribute |
| `refusal_a_held...` | `refusal_a_held_CCU2C_CIN_A0`, 2 bits | `rst_pool`, named after a carry chain that it enters. It stays on general routing because no global network is left | 539 (pack 64, ring frame 42, ring_a 41, ring_b 41 and others) | Fan-out across the die | Drive each unit's share from its own copy of the synchronizer's last stage, placed with the unit (four to eight FF, same release cycle) |
| `acquisition_records.arrival_read_next_LUT4_Z_D[2]` | `acquisition_records.arrival_read_next`, 3 bits | Read pointer of the arrivals queue (DPR16X4) | 8 | Neither wide nor long. It is overused because it lies in the hottest tiles | None on the net. The cuts above give the band room |
| `loops.cn0_pass...` | `loops.cn0_pass_LUT4_C_Z`, `_LUT4_C_1_Z`, 4 bits each | Shift and hold selects of the loop state, from `entry_taken` and the state RAM write | 256 per bit (253 state bits) | Fan-out. One select for all 430 state bits | Put the shift on the flip-flops' CE, one CE net per 72-bit word, after trial 3 |
| `loops.lost` | same | Lost flag, the inverse of `loop_writeback.updated` | 155 (82 `sched.pipeline.loop_entry`, 64 divider operands in the scheduler) | Fan-out from the loop processor into the scheduler | Drive the scheduler's selects from two or three copies of the flag register in the loop processor, kept apart with a `keep` attribute (no latency) |
| `sched.pipeline.store.read_enable` | same | Read enable of the context table | 10 (CEB of the ten EBRs) | Length. The EBRs are spread over the block RAM rows | Tie the enable high if every consumer samples the word only at its timed valid, or register one copy for each pair of EBRs |

## Trials

Each unit was synthesized alone (`synth_ecp5 -abc9 -nowidelut -top <unit>`)
on a copy of cdd0b61, with and without the change. LUT4 positions are LUT4 +
2 CCU2C + 6 DPR16X4.

| Trial | Unit | Before | After | FF before, after | Bench |
|---|---|---|---|---|---|
| 1. Time base windows as range compares with constants | timebase | 1,734 | 1,842 | 1,006, 1,006 | not run, and not kept |
| 2. Context table in two parts, and the five command fields not carried through `loop_entry` | scheduler | 5,471 | 5,312 | 5,029, 4,922 | `tb/unit/sched` 48 passed, 1 failed (the listed miss) |
| 3. Loop state clear with priority, on the flip-flop reset | loop_processor | 4,478 | 4,363 | 2,503, 2,503 | `tb/unit/loop` 9,468 passed |
| 4. Wide-function muxes (`-abc9` without `-nowidelut`) | scheduler, loops, timebase, register_file | 5,471, 4,478, 1,734, 1,418 | 6,008, 4,592, 1,813, 1,598 (and 1,014, 411, 267, 303 PFUMX and L6MUX21) | same | not run |
| 5. One read of `tap_in_use` for replay and restore | adc_control | 609 | 605 | 471, 471 | not run |
| 6. Bound: the 20 host-written sources (19 words and the ADC tap array) removed from the read multiplexer | register_file | 1,418 | 1,058 | 877, 877 | not run, changes function |
| 7. Bound: words 7 to 14 of the acquisition record taken from the hand-off record only | acq_record | 1,130 | 990 | 658, 642 | not run, changes function |

Trials 6 and 7 remove function and only bound what ranks 3 and 5 can
save. Trial 1 moved the two 48-bit windows from a subtraction to compares with
constants. Yosys maps each compare onto a full-width carry chain (396 to 460
CCU2C), which is what the comment above the window constants warns about.
Trial 2 kept the same 55 EBR in the scheduler. Trial 3 left the loop
processor at 78 control sets and the slice bound by control set at 1,268.
For trial 4, *Place and route 08* reported for the whole design that the
total positions stayed the same. Unit by unit, the LUT4 count rose in every
control unit tried, before the PFUMX are counted.

Each trial's bench was shown to catch a fault in the changed logic. The loop
bench with the state clear removed gave 9,203 passed and 265 failed. The
scheduler bench with hand-off write-backs kept out of the command fields'
RAM gave 46 passed and 3 failed (`first tracking dwell after a hand-off
matches the model`).

Trials 2 and 3 were then synthesized together in the whole design
(`make synth` on the trial tree). The flip-flops fell by 107 and the slice
bound by control set went from 71.2% to 71.1%, but the LUT4 positions went
from 67,827 to 67,843. Charged by construct, the scheduler fell by 115
(5,390 to 5,275) and the loop processor by 37 (4,344 to 4,307), with
`loops.state` at 890 against 939. The units that did not change moved by
about 170 together (registers 40, engines 24, time base 14, pool.acquisition
13 and others), because ABC maps the whole netlist at once and its result
shifts with any change. Cuts of about a hundred positions per unit therefore
do not show in the total. The cuts of ranks 3 to 7 are estimated at about
1,000 to 1,500 positions together. That is less than half of the 3,800
needed to reach 64,000, so the engines (34,915 positions against 26,600 in
the plan) must give the rest.

| Whole design | cdd0b61 | Trials 2 and 3 |
|---|---|---|
| LUT4 | 37,325 | 37,327 |
| CCU2C | 13,658 | 13,665 |
| LUT4 positions | 67,827 | 67,843 |
| FF | 58,489 | 58,382 |
| FF slices by control set | 71.2% | 71.1% |
| EBR | 207 | 207 |

## Not measured

The savings of ranks 3 to 10 are estimates and were not built, and ranks 3
and 5 rest on measured bounds. No trial was placed or routed, and `make pnr-ooc` was not run for any of them, so their
effect on timing margins is not known. The top-level cases, `make lint`,
`make faults-run` and the model tests were not run on the trial trees,
because their RTL is not committed. Trials 1 and 4 to 7 were only
synthesized. The analysis is of commit cdd0b61. It does not include the
scheduler's cleared result readies of commit df30743, which is 15 changed
lines of `scheduler.sv`. The router2 net names come from the placement of
138c6c1 in *Place and route 08* and are matched here by name and function,
not by a new routing run. The usage-table figures of this record differ from
those of c8ce1a0 in *Place and route 08*, because cdd0b61 has the time base
catch-up fix and autoname splits cells differently between runs.
