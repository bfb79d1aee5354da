# Area 05: fan-out of the scheduler's context table and write-back selects

*Place and route 08* routes the design with router2 until the overuse turns
upward, and three of the nets with the most overused wires belong to the
scheduler's context table and write-back entry (*Area 03*, section
*Congested nets*). In the tree of commit d920b8f they are still there,
under other autonamed names:

| Net in *Area 03* | Net at d920b8f | What it is | Sinks |
|---|---|---|---|
| `sched.acq_pop_LUT4_Z_D_LUT4_D_1_Z[2]` | `acq_pop_LUT4_Z_D_LUT4_D_Z[1]` | `s3.kind == OP_WRITEBACK`, select of the 340-bit table write | 348 (340 `table_ram.wr_data`) |
| `sched.handoff_writeback_valid_LUT4_B_Z[0]` | `pipeline.length_rate_TRELLIS_FF_Q_10_DI[2]` | loop write-back taken, select of `loop_entry` and the divider operands | 465 |
| (same construct) | `writeback_valid_LUT4_A_Z_LUT4_C_Z[2]` | clock enable of `loop_entry` | 306 |
| `sched.pipeline.store.read_enable` | same | read enable of the context table | 10 CEB pins on EBRs spread over the block RAM rows |

No logic was removed. Each change makes several copies of a select or
enable that one gate drove before, so that no net has to reach the whole
word. Synthesis merges identical flip-flops and ABC rebuilds identical gates
from their inputs, and a `keep` on a wire was seen to keep neither apart, so
every copy is a flip-flop in an `always_ff` block that carries `(* keep *)`.
`read_slang` puts that attribute on the flip-flop cell, and the copies then
reach the netlist one by one.

## Changes

1. The S3 write data of the context table picks the write-back or the new
   predict context with `s3_writeback_block`, ten flip-flops loaded in S2
   from `decided.kind == OP_WRITEBACK`. Copy k steers bits 36k to 36k + 35,
   which are the data pins of the table's EBR k. The s3 register takes its
   kind from `decided` in the same edge and no reset touches the kind, so
   every copy equals the old decode in every cycle.
2. `loop_entry` and the divider operands are loaded in five field groups.
   Each group has its own copy of `writeback_step == P_IDLE` and of
   `!divider_for_command`, set a cycle ahead from the next step and the next
   divider owner, and forms its own load selects from them. The ready ports
   are computed as before.

   | Group | Fields | Bits |
   |---|---|---|
   | 0 | track, dwell, mode, lost, slot, code, frame, samples | 84 |
   | 1 | code phase and rate | 64 |
   | 2 | carrier phase and frequency | 80 |
   | 3 | carrier rate, both predicts, dwell count, start | 129 |
   | 4 | divider operands `length_phase`, `length_rate` | 64 |
3. The context table is split into five RAMs of 72 bits (52 in the last),
   two EBRs each. The read request (enable and track) is registered one
   cycle ahead of the read, with one kept enable flip-flop per pair, and the
   word is taken from the EBR output in place of the 340-bit fabric
   register. A word still reaches S3 and port B two cycles after its
   request. Port A now reads in S2. The S0 interlock keeps S2 off the track
   that S3 writes, as it kept S1 before, and port B still never reads a
   track that S3 writes, so every read returns the word it returned before.
   The simulation check of a colliding read now looks at the registered
   request.

The enable could not simply be registered where it was. It depends in the
same cycle on `context_request_valid`, the loop processor's request, and
tying it high would change `context_data` in the cycles between reads,
which the loop processor's port shows.

## Not done: the hand-off's outside word

Rank 4 of *Area 03* proposed reading the result chunks of
`search.outside_word` from the accepted-result block RAM instead of a
register copy `current.result`. There is no register copy. `current` is the
read register of `accepted`, merged into the EBR (`Checking read port
\search.accepted'[0] ... merging output FF to cell`, and all 196 used bits
of `current` are driven by DP16KD outputs), so the select already sits on
the block RAM output. Moving the chunk choice into the RAM address needs one
16-bit chunk per RAM word. A result arrives whole in one cycle at
`result_push` and is kept nowhere else afterwards (its `acq_held` entry is
popped in the same cycle), so it would take 14 write cycles or a write port
14 chunks wide, and an ECP5 EBR narrows at most from 36 bits to 18 between
its ports. Copying the chunks into the controller's register file by program
instead adds cycles to every search. The program reads the ring head to
choose the hand-off frame, so extra cycles change both when the hand-off
offers its dwells and sends its write-back and record and, near an epoch
boundary, which frame it chooses. That is seen at `track_job` and
`handoff_record`, so the step was not made.

## Results

The scheduler synthesized alone with the flow's own commands (`read_slang`
with `flow/rtl_files.txt`, `synth_ecp5 -abc9 -nowidelut -top scheduler`,
the CCU2C `keep` released). LUT4 positions are LUT4 + 2 CCU2C + 6 DPR16X4.

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | EBR |
|---|---|---|---|---|---|---|
| d920b8f | 4,545 | 278 | 49 | 5,395 | 5,029 | 55 |
| 1. write select copies | 4,607 | 278 | 49 | 5,457 | 5,039 | 55 |
| 2. `loop_entry` in groups | 4,603 | 278 | 49 | 5,453 | 5,049 | 55 |
| 3. registered table read | 4,605 | 278 | 49 | 5,455 | 4,720 | 55 |

The 60 more LUT4 do not belong to the changed logic. Charged by construct
(`scripts/lut_constructs.py`), the table write data stays at 379 positions
and `loop_entry` with the divider operands goes from 608 to 608 (528 + 80
before, 544 + 64 after). The rest moves between unchanged constructs
(`search.next_pc` 81 to 123, `pipeline.result_head_take` 5 to 30,
`pipeline.sweep_select` 59 to 35), because ABC maps the whole unit at once,
as *Area 03* found for the trials of its ranks 2 and 3. The flip-flops fall
by 309: the 340-bit read register goes, and 10, 10 and 5 copies and the
6-bit registered track come in.

Largest fan-out of each net, from the unit netlists:

| Net | d920b8f | After |
|---|---|---|
| context table write select | 348 | 36 (ten copies, 16 on the last) |
| `loop_entry` load select | 465 | 130 (others 81, 76, 65) |
| `loop_entry` clock enable | 306 | 128 (others 80, 64, 33, 32) |
| context table read enable | 1 gate to 10 CEB | 5 flip-flops, 2 CEB each |

Out of context (`make pnr-ooc UNIT=scheduler CLOCKS="clk_pool=167
clk_ctl=83" FREQ=83`, seed 1, one thread):

| Clock | Target | d920b8f | After step 3 |
|---|---|---|---|
| clk_ctl | 83 MHz | 94.38 MHz | 92.30 MHz |
| clk_pool | 167 MHz | 186.43 MHz | 184.57 MHz |
| worst hold slack | | 0.316 ns | 0.316 ns |

The critical clk_ctl path after step 3 runs from `pipeline.generation` into
the hand-off's dispatch and `search_state` (10.83 ns, eleven LUT levels),
not through the context table. The paths from the table's EBR outputs now
start with the EBR's clock-to-output time of about 4.3 ns. Out of context
their far ends (the loop processor's context register) are ports and are not
timed, so only a whole-design route can tell how much of the 16 ns they
use.

Whole design, `make synth`:

| Whole design | d920b8f | After step 3 |
|---|---|---|
| LUT4 | 28,449 | 28,414 |
| CCU2C | 16,848 | 16,845 |
| DPR16X4 | 531 | 531 |
| LUT4 positions | 65,331 | 65,290 |
| FF | 58,545 | 58,236 |
| EBR | 207 | 207 |
| `sched` in `usage.md`, LUT4 positions and FF | 5,264, 4,939 | 4,975, 4,630 |
| `sched` charged by construct, LUT4 positions | 5,411 | 5,424 |

The design loses 309 flip-flops and 41 LUT4 positions. The usage table's
drop of 289 positions in `sched` is a move, because `loops`, which did not
change, rose from 4,113 to 4,404 in the same table. Charged by construct the
scheduler gains 13 positions and the loop processor loses 33, which is the
spread that *Area 03* saw for unchanged units.

## Benches

`bash tb/unit/sched/run.sh` passed 53 of 53 (42 checks of the main scenario
and 11 directed cases) on d920b8f and after each of the three steps. The
file of known failures lists nothing for this bench. `make lint` was clean
after each step.

For each step the same testbench was also built with a monitor bound into
`scheduler` that hashes every output port at each `clk_pool` edge where
any of them changed. The main scenario and the 11 cases gave the same
number of changes and the same hash as d920b8f, for example 32,153,095
changes in the main scenario and 1,792,306 in `handoff_issue_starvation`,
so over these runs every port showed the same values in the same cycles.
The monitor is not part of the repository.

Each new simulation check was seen to fail on a planted fault, with the
main scenario stopping at its first error:

| Fault | Check that stopped it |
|---|---|
| copy 3 of the write select loaded from `OP_COMMAND` | `table write select 0000001000 disagrees with S3 kind 4` at 1.77 us |
| the divider copies blind to `prepare_start` | `write-back load copies 11111 11111 disagree with step 0` at 197.7 ms |
| port A also reads the track of a write-back in S2 | `context_store: read and write of track 0 in one cycle` at 19.2 ms |

With the first fault in place and its check removed, the main scenario
itself failed 2 of its 42 checks (`first tracking dwell after a hand-off
matches the model`, 143 errors), and the port hash parted from that of
d920b8f at the checkpoint of the 1,320,000th change (10.56 ms).

On the tree after step 3 all fifteen top-level CI cases passed, run two at
a time (`TB_TOP_CASE_JOBS=2 bash tb/top/run_all.sh` with the cases named):

| Case | Checks | Wall time |
|---|---|---|
| telemetry8 | 3,422 passed (8 acquisition, 8 hand-off, 448 measurement and 8 telemetry records as the model's) | 2,381.8 s |
| vehicles8 | 564 passed (8 acquisition, 8 hand-off and 48 measurement records as the model's) | 846.6 s |
| snapshot_refusal | 298 passed | 26.2 s |
| deskew_request | 272 passed | 19.6 s |
| resets | 257 passed | 33.0 s |
| registers | 183 passed | 15.1 s |
| fault_counts | 113 passed | 19.9 s |
| clock_stop_1us | 89 passed | 17.8 s |
| clock_stop_3us | 89 passed | 17.2 s |
| pll_loss | 80 passed | 7.2 s |
| snapshot | 48 passed | 14.0 s |
| phy_management | 38 passed | 7.1 s |
| reset_release | 33 passed | 9.5 s |
| reset_then_request | 29 passed | 6.8 s |
| rxc_loss | 18 passed | 4.8 s |

No case failed a check.

`make four-state` passed (no output pin unknown or floating after reset,
386 s), and `make pack` packed the netlist after the local proof of the
netlist step passed.

## Not run

The design was not placed or routed, so the effect on router2's overuse and
on the EBR-output paths in the whole design is not known. `make faults-run`
and the model tests were not run, and the top-level cases were not run on
d920b8f for comparison. The Murphi pipeline model was not changed. Port A
reading in S2 in place of S1 returns the same words, as argued above, and
the model has no read latency of the context table. The lockstep comparison
with the scheduler of the main branch was not available.

## Lockstep

`make lockstep UNIT=sched REF=d920b8f CHANGED=<this tree>` (seeds 1 to 3)
compared every output of this scheduler with that of d920b8f: 0 mismatches
in the main scenario and the eleven cases of the unit bench (48,229,741
samples in the main scenario) and in three random runs of 30,000,002
samples each, with pool and ctl resets in mid-traffic. The owner check of
README known issue 17 fired in both units alike (2 and 3 times in seeds 2
and 3).
