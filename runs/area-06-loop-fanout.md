# Area 06: loop processor selects and the pool reset net

The commits named in this record were made on a working branch. Their
changes reach main together as commit 18fde2a.

*Area 03* traced the most congested nets of *Place and route 08* to a few
wide selects in the lower band. This round takes out the loop processor's
three (the state clear, the state shift select and the record word select)
and splits `rst_pool` into six nets, four of them driven from inside their
units' floorplan regions. Every port of the loop processor and every unit's
reset release cycle stay as they were. The lost flag and the
ctl reset synchronizer were left alone, for the reasons given below. All
figures are from commit d920b8f (before) and the commits named.

## Changes

| Commit | Change | Net before | After |
|---|---|---|---|
| 630ca7c | The clear of a started track's loop state is written after the ctl reset branch, so it takes priority over the reset hold and maps onto the state flip-flops' LSR (trial 3 of *Area 03*) | state D logic | `loops.state_clear`, 432 LSR pins |
| e84d7ef | The state shift runs on six registered copies of its enable, one per 72-bit word, each in its own kept block | one shift select, 257 pins per bit | `loops.state_shift`, 74 to 79 pins each |
| bbb253f | The record buffers are written from a 4-bit word count of their own, zero outside the write step, in place of the sequencer's count | `loops.count`, 205, 173, 88 and 51 pins | `loops.count`, 13 to 16 pins; `loops.record_word`, 46 to 179 pins |
| 8c45ca0 | `reset_sync` takes a `COPIES` parameter that repeats its last stage; the pool reset has six copies, each driving one group of units, and the regions floorplan places the copies of the rings, the network and the scheduler group with their units | `rst_pool`, 536 pins | six nets of 30 to 144 pins |
| 86a5d77 | The sites floorplan binds those four copies to flip-flop sites in their units' regions (see *Placement*) | | |

The loop state is reloaded whole, six words from the state RAM, before any
update reads it. A clear or shift in the first cycle of a ctl reset, where
the old RTL held the state, therefore cannot reach a port. The record word
count equals the sequencer's count whenever the write step is active,
because both are zero on entry and step together. Each copy of the pool
reset samples the same first stage as the last stage did, so it releases on
the same `clk_pool` edge. *Clocks, resets and crossings* lists the copies and
the caveat on an asynchronous release.

The pool reset pins by copy, from the netlist of 8c45ca0:

```
rst_pool: 128 sinks          pack 69, ring frame 42, slot FIFO, capture, arbiter, snapshot
rst_pool_ring_a: 144 sinks
rst_pool_ring_b: 144 sinks
rst_pool_net: 67 sinks
rst_pool_pps: 32 sinks
rst_pool_control: 30 sinks   buffers 19, sched 7, acquisition_records 2, pool 2
```

## Results

Loop processor alone (`synth_ecp5 -abc9 -nowidelut -top loop_processor`,
LUT4 positions = LUT4 + 2 CCU2C + 6 DPR16X4, 595 CCU2C and 16 DPR16X4
throughout):

| Tree | LUT4 | LUT4 positions | FF |
|---|---|---|---|
| d920b8f | 3,192 | 4,478 | 2,503 |
| 630ca7c, clear on LSR | 3,050 | 4,336 | 2,503 |
| e84d7ef, shift enable per word | 3,043 | 4,329 | 2,509 |
| bbb253f, record word count | 3,078 | 4,364 | 2,513 |
| not kept: clear also per word | 3,175 | 4,461 | 2,519 |

The clear on the LSR saved 142 positions, where *Area 03* measured 115 on
cdd0b61. The record word count cost 35 positions, although it adds only an
incrementer and four flip-flops. ABC maps the word select differently when
it no longer shares the sequencer's count. The state clear is one net of
432 LSR pins inside the loop processor's region. Six registered copies of it,
predicted a cycle ahead from the context handshake, cost 97 positions, so
they were only synthesized and not kept.

Whole design (`make synth` on 8c45ca0, same RTL as the head of this round):

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | EBR |
|---|---|---|---|---|---|---|
| d920b8f | 28,449 | 16,848 | 531 | 65,331 (78%) | 58,545 | 207 |
| 8c45ca0 | 28,433 | 16,848 | 531 | 65,315 (78%) | 58,564 | 207 |

The usage table charges 4,035 positions to `loops` against 4,113. Of the 19
more flip-flops, 10 are in the loop processor and 5 are pool reset copies.
By their names the other 4 are crossing flops that sampled the one
`rst_pool` and were merged across units. With the scheduler and the network
on different copies they are no longer identical, so each unit keeps its
own. `reset_sync` keeps
its chain only when it has copies, because keeping every chain stopped Yosys
from merging identical synchronizers and cost 190 flip-flops in a first
build.

## Left as they were

**`loops.lost`** (159 pins in this netlist). The scheduler reads the flag
only as `writeback.updated` of its one `loop_writeback_t` port, in three
lines of the pipeline's write-back step. Copies inside the loop processor
would leave through that one port bit and meet again on one net. Splitting
the load needs new ports on the loop processor, the scheduler and its
pipeline, which is more than a change to one consumer line and changes the
loop processor's ports, so it was not done.

**`clocks.ctl_reset_local`**. The packer puts every hand-instantiated DCCA
on the top edge before placement, the ctl reset buffer at `X67/Y0/TDCC3`. On
d920b8f, seed 1 of the static placer with the sites floorplan (17 minutes,
`--no-route`) put the synchronizer at `X67/Y42`, next to the register that
requests the reset (`X64/Y37`) and the pool-side stretch logic, and not in
the lower band:

```
TRELLIS_FF clocks.ctl_reset.chain_TRELLIS_FF_Q X67/Y42/SLICEA.FF0
TRELLIS_FF clocks.ctl_reset.rst_out_TRELLIS_FF_Q X67/Y42/SLICEB.FF1
DCCA clocks.ctl_reset_buffer X67/Y0/TDCC3
TRELLIS_FF registers.ctl_reset_request_TRELLIS_FF_Q X64/Y37/SLICEA.FF0
```

Pinning the two flip-flops next to the DCCA would move the 42-row wire onto
their asynchronous set input (the PLL lock and the stretched request), and
pinning the stretch logic with them would move it onto `ctl_reset_early`,
which the scheduler reads in the lower band. Neither removes the wire, so no
constraint was added.

## Placement

The netlist of 8c45ca0 was placed with the arguments of `make pnr` (static
placer, sites floorplan, seed 1, one thread) and `--no-route`, as was
d920b8f. In sites mode the floorplan constrained no logic, and the placer put
all six pool reset flip-flops and the first stage in one tile:

```
TRELLIS_FF clocks.pool_reset.chain_TRELLIS_FF_Q X22/Y38/SLICEA.FF0
TRELLIS_FF clocks.pool_reset.g_copy[1].last_TRELLIS_FF_Q X22/Y38/SLICED.FF0
TRELLIS_FF clocks.pool_reset.g_copy[2].last_TRELLIS_FF_Q X22/Y38/SLICEC.FF1
TRELLIS_FF arbiter.rst_pool_TRELLIS_FF_Q X22/Y38/SLICEC.FF0
```

A driver anywhere inside the box of its sinks costs the placer no wire, and
the shared first stage pulls the copies together, so the six nets still
started from one point. Constraining the four copies to their regions in
sites mode was tried next. The static placer then stayed in strict
legalisation of 59,803 cells for over 20 minutes and was stopped, as it had
done with all logic constrained (*Place and route 08*). The sites floorplan
of 86a5d77 binds each of the four copies to the free flip-flop site nearest
the centre of its region, as it binds the EBR. That run placed in 19
minutes, and `floorplan.py --verify` gave `318 cells in 26 regions, 0 outside their
region`:

```
TRELLIS_FF clocks.pool_reset.g_copy[1].last_TRELLIS_FF_Q X72/Y3/SLICEC.FF0     ring_a
TRELLIS_FF clocks.pool_reset.g_copy[2].last_TRELLIS_FF_Q X123/Y47/SLICEC.FF0   ring_b
TRELLIS_FF clocks.pool_reset.g_copy[3].last_TRELLIS_FF_Q X7/Y14/SLICEA.FF1     net
TRELLIS_FF clocks.pool_reset.g_copy[5].last_TRELLIS_FF_Q X66/Y76/SLICEB.FF1    sched
TRELLIS_FF clocks.pool_reset.g_copy[4].last_TRELLIS_FF_Q X50/Y41/SLICEA.FF0    (free)
TRELLIS_FF arbiter.rst_pool_TRELLIS_FF_Q X43/Y81/SLICED.FF1                    (free)
TRELLIS_FF clocks.pool_reset.chain_TRELLIS_FF_Q X110/Y8/SLICEB.FF0             first stage
```

The first stage now reaches the network's copy 103 columns away, a
`clk_pool` path with no routed delay yet. The same check with the ring A copy
assigned to the network's region reported it outside. The loop processor's
new flip-flops were placed in its region (`state_shift` at X18 to X32, Y80
to Y87, `record_word` at X21 to X24, Y69 to Y74, in the first run).

Estimates after placement, one seed each (MHz):

| Tree | clk_pool | clk_ctl | ADC clock | clk_rx |
|---|---|---|---|---|
| d920b8f | 69.64 | 53.96 | 72.09 | 153.49 |
| 8c45ca0, copies free | 57.05 | 57.22 | 69.04 | 149.68 |
| 86a5d77, copies bound | 68.61 | 55.24 | 60.20 | 131.04 |

They come before routing, and the estimates of one netlist have moved by
more than these differences between seeds (*Place and route 08*), so they
show no gain or loss.

## Benches

| Check | Tree | Result |
|---|---|---|
| `bash tb/unit/loop/run.sh` | d920b8f, 630ca7c, e84d7ef, bbb253f | 9,468 passed, 0 failed on each |
| Lockstep with the loop processor of d920b8f | bbb253f | 0 mismatches, see below |
| `make lint` | each commit | clean |
| `make synth`, `make pack` | 8c45ca0 | as above; netlist proof `local proof: PASS`, 496,452 pins |
| Floorplan check (`FLOORPLAN_CHECK_ONLY=1`, regions mode) | 8c45ca0 | checks met, copies 1, 2, 3 and 5 assigned to ring_a, ring_b, net and sched |
| `python3 scripts/check_docs.py` | this commit | 5 passed, 0 failed |
| `make flow-selftest` | 86a5d77 | 0 unexpected results, floorplan cases as before |
| `make four-state` (`reset_idle`, Icarus) | 8c45ca0 | PASS, 0 unknown output checks |
| `make top-short` (`TB_TOP_CASE_JOBS=2`) | 8c45ca0 | 15 passed, 0 failed, `telemetry8` in 2,281 s |
| `make unit-tests` | 8c45ca0 | 15 passed, 1 known miss (channelizer `index_jump`, known issue 3) |

The lockstep bench was a scratch copy of the unit testbench, not committed,
with the loop processor of d920b8f as a second instance on the same inputs
and every output compared on every cycle. It ran the ten cases without
resets and with ctl resets of 1 to 12 cycles every 150 to 7,500 cycles. At
bbb253f all 40 runs had 0 mismatches over 1,865,091 compared cycles and
2,042 resets (the model checks of the testbench fail once resets cut
updates, which is expected). Two planted faults were seen to fail it. A
state clear without the held context gave 496 and 1,947 mismatches in the
`random` and `lost_dwells` cases without resets (planted in 630ca7c). A
record word count that is not cleared on entry to the write step passed
every run without resets, the testbench's own checks included, and gave
mismatches in 9 of the 20 runs with resets. A floorplan naming a copy that does not exist (`g_copy[7]`) failed the
floorplan check (`prefix clocks.pool_reset.g_copy[7]. matches no cell`).

## Not run

The new netlist was placed and not routed, so whether the copies and
selects ease the lower band's overuse is not known, and `make pnr-ooc` of
the loop processor was not run, so its margin over 83 MHz (91.48 MHz before) is not
known either. The path from the pool reset's first stage to a copy across the
die is an ordinary `clk_pool` path that nextpnr will time, and it has no
routed figure yet. No formal equivalence of the old and new loop processor
was run. The lockstep bench drives only ctl resets and the unit testbench's
traffic.

## Lockstep

`make lockstep UNIT=loop REF=d920b8f CHANGED=<this tree>` (seeds 1 to 3)
compared every output of this loop processor with that of d920b8f: 0
mismatches in the ten unit-bench cases of each seed and in three random runs
of 20,000,001 cycles each, with ctl resets in mid-traffic (33 passed, 0
failed).
