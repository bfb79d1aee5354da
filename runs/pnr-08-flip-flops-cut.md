# Place and route 08: the flip-flops cut, the design places and does not route

*Place and route 07* left the pipelined design unplaced: its flip-flops alone
needed 83.9% of the slices. This round took out registers that only copied
or delayed a word, unit by unit (records *Area 01* and *Area 02*), without
changing what a port or the model sees. The design now places in about ten
minutes on every seed, but neither router finishes on it. All runs used
nextpnr-ecp5 0.11.1 with the arguments of `make pnr` (static placer, router1,
floorplan of `scripts/floorplan.py` in sites mode, no allow-fail option) and
one thread per seed, on 2026-12-23.

## Synthesis

`make synth` and `make pack`, whole design. Commit ce7b8c4 is the tree of
*Place and route 07* (same RTL as 4968eb8).

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | FF slices by control set | Total LUT4s after packing |
|---|---|---|---|---|---|---|---|
| ce7b8c4 | 38,711 | 13,794 | 469 | 69,113 | 69,286 | 83.9% (netlist of 1fac751) | 70,565 (84%) |
| 138c6c1 | 37,721 | 13,665 | 531 | 68,237 | 59,364 | 72.3% | 69,382 (82%) |
| c8ce1a0 | 37,356 | 13,668 | 531 | 67,878 | 58,429 | 71.1% | 69,024 (82%) |
| cdd0b61 | 37,325 | 13,658 | 531 | 67,827 | 58,489 | not counted | 68,973 (82%) |

Commit 138c6c1 holds the cuts of *Area 01*; c8ce1a0 adds the block RAMs
without a read-during-write bypass of *Area 02* and the four-state fixes,
and cdd0b61 the time base catch-up fix of *Time base 04*, which was
synthesized and packed but not placed.
The flip-flops fell by 10,857 and the LUT4 positions by 1,235.

| Unit | FF before | FF after (c8ce1a0) | LUT4 positions after | Record |
|---|---|---|---|---|
| engines (14) | 34,926 | 31,760 | 34,915 | *Area 01 engine* |
| scheduler | 7,010 | 4,939 | 5,165 | *Area 01: scheduler crossing registers*, *Area 02* |
| pool.acquisition | 4,603 | 2,967 | 3,751 | *Area 01: pool control registers* |
| pool.tracking | 2,636 | 1,521 | 938 | *Area 01: pool control registers* |
| net | 3,627 | 3,242 | 4,107 | *Area 01: network, capture and record units* |
| capture | 1,287 | 984 | 925 | *Area 01: network, capture and record units* |
| loops | 2,970 | 2,480 | 4,079 | *Area 01: flip-flops of the loop processor, channelizer, ring controllers and time base* |
| chan | 2,571 | 1,969 | 4,005 | *Area 01: flip-flops of the loop processor, channelizer, ring controllers and time base* |
| ring_a, ring_b | 1,370, 1,326 | 1,233, 1,189 | 1,534, 1,496 | *Area 01: flip-flops of the loop processor, channelizer, ring controllers and time base* |

## Placement

Every seed of 138c6c1 (1 to 4, and seed 1 again with `--no-route`) and of
c8ce1a0 (1 and 2) finished placement, strict legalisation of 68,907 and 68,360
cells included, in 406 to 629 s (the `SA placement time` line). Estimates after
placement, seed 1 to 4 of 138c6c1, in MHz:

| Seed | clk_pool | clk_ctl | ADC clock | rgmii_rxc |
|---|---|---|---|---|
| 1 | 55.67 | 52.77 | 69.37 | 102.01 |
| 2 | 61.16 | 50.41 | 63.67 | 124.30 |
| 3 | 58.71 | 50.09 | 65.96 | 138.66 |
| 4 | 62.50 | 51.59 | 59.01 | 132.47 |

These are the placer's estimates before routing, which on netlist d of
*Place and route 05* were about 15% below the routed figures.
`pnr-08-placement.png` is seed 1 of 138c6c1. The ring controllers sit in the
middle of the engine columns, and the engines spill into the lower band,
because sites mode binds only block RAM and multipliers.

## Routing

Router1 did not come near the end on any seed. Its queue of arcs fell from
325,000 to about 170,000 in the first 80 minutes and then by about 5,000
every 1,000 s, so about nine more hours would be needed:

```
Info:     161000 |    29488     131499 |  346   654 |    238039|       8.74     454.32|
Info:     321000 |    85041     235720 |  411   589 |    199412|       7.77    1651.09|
Info:     481000 |   152160     328021 |  305   693 |    175087|       7.95    3850.96|
Info:     532000 |   174530     356398 |  467   533 |    168082|      27.11    4901.29|
Info:     573000 |   193426     378404 |  471   529 |    163928|       8.12    5924.28|
```

(seed 1 of 138c6c1, stopped at 5,924 s; seeds 2 to 4 were stopped at about
3,500 s with 186,000 to 193,000 arcs left, and seeds 1 and 2 of c8ce1a0 at
4,393 and 4,570 s with 162,530 and 168,940 left). Netlist d, which did
route, had 59,541 arcs left at 2,169 s.

Router2 (four threads) on the written placement of seed 1, with its settings
changed to router2 in the file, turned upward after its fifth iteration, as
on netlist g:

```
iter=1 overused=114506  iter=3 overused=58874  iter=5 overused=49299  iter=6 overused=49921
```

`scripts/congestion_map.py` on the fifth iteration counted 100,762 overused
wire-tiles, 8%, 26% and 66% of them in the top, middle and bottom thirds of
the rows, with a peak of 61 in one tile (`pnr-08-congestion.png`, brighter
is more overuse, row 0 at the top). The nets with the most overused wires
belong to the control units of the lower band:

```
sched.acq_pop_LUT4_Z_D_LUT4_D_1_Z[2],175
sched.handoff_writeback_valid_LUT4_B_Z[0],166
loops.count[1],153
clocks.ctl_reset_local,144
acquisition_records.arrival_read_next_LUT4_Z_D[2],129
loops.lost,121
sched.pipeline.store.read_enable,118
```

## Cause and next step

The flip-flops no longer limit the design; the LUTs do. At 82% of the LUT4
positions the control units, which are dense in wide nets, get no room to
spread in the lower band, while the engines in the upper two thirds route
with little overuse. The next round must take LUT4 positions out, first in
the control units of the lower band (scheduler, loop processor, time base,
pool control, network) and in the engines (34,915 positions against 26,600
in the plan), and give the lower band more rows. No routed timing of this
design exists, so no clock figure of this round replaces those of netlist d
in *Place and route 05*.

## Other trials

Two cheaper ways out were tried on the tree of ce7b8c4 before the cuts, and
neither helped:

* Synthesis with wide-function muxes (`-abc9` without `-nowidelut`) gave
  38,661 LUT4 and 3,570 PFUMX against 38,711 LUT4, and the same 69,063 LUT4
  positions by unit, so the flag stays.
* The simulated-annealing placer (`--placer sa`) on netlist q of *Place and
  route 07* stopped progressing in its initial placement at 95,000 of
  140,099 cells and was stopped after about 12 minutes.

Counting the control sets under a stricter rule, with every two slices
sharing clock and LSR, moved the bound on netlist q only from 83.9% to
84.6%, so the number of flip-flops, not their control sets, was the limit.

## Not run

No run of this round reached routing's end, so the checks of `make pnr`
(summary, crossings, floorplan verification on the routed design) and the
bitstream were not run on it. The trial merge of the unit branches before
commit 138c6c1 (60,556 FF) placed the same way and is not reported further.
