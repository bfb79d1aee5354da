# Place and route 04: unhooked carries and the static placer

The netlists of commits 6ea5895 and 7576a0a were placed with nextpnr-ecp5
0.11 on the LFE5U-85F-8BG554, seeds side by side with two threads each. Each
placement was written with `--no-route --write`, and the routers were run on
the written placement in runs of their own.

## Carry feed cells

After packing, the design took 5,148 more slice logic cells than its LUT4
count. The packed netlist showed where they came from: nextpnr had added
2,574 CCU2C cells, one feed-in at the head of each of the 1,281 carry chains
and one feed-out at the tail of 1,293 chains.

| Feed cell | Count | Cause |
|---|---|---|
| feed-in | 1,281 | every chain whose CIN is a constant (935 on GND, 334 on VCC) or a signal |
| feed-out | 1,293 | every chain whose last COUT sits on a net, 1,169 of them nets that nothing reads |

Yosys leaves the last COUT of every adder on a net of its own, and nextpnr
brings each such net out through a feed-out cell whether or not it has a
reader. `scripts/unhook_carry_out.py` (commit 44a86b0, `make netlist`) sets
the 1,169 unread COUT bits to `x` before packing:

| Commit 6ea5895 | TRELLIS_COMB after packing |
|---|---|
| as synthesized | 76,891 (91%) |
| unread carry outputs unhooked | 74,553 (89%) |

The feed-ins stay. A chain that starts on a constant needs a cell to make
its carry, and the 1,269 feed-ins that take their constant from the GND or
VCC net make those two nets the largest in the design after the clocks.

## Heap placements

| Run | Netlist | Options | Placement | clk_pool | clk_ctl | adc_clk | rgmii_rxc |
|---|---|---|---|---|---|---|---|
| h1 | 6ea5895 | seed 1 | HeAP 1,779 s, SA 1,261 s | 42.0 | 47.2 | 70.2 | 155.0 |
| h3n | 6ea5895 | seed 3, `--no-tmdriv` | HeAP 1,710 s, SA 604 s | 33.2 | 46.9 | 67.6 | 108.9 |
| u1 | 6ea5895 unhooked | seed 1 | HeAP 3,011 s, SA 1,111 s | 41.9 | 38.8 | 76.0 | 166.1 |
| u2 | 6ea5895 unhooked | seed 2 | HeAP 1,589 s, SA 773 s | 39.4 | 42.2 | 78.3 | 153.8 |
| u3n | 6ea5895 unhooked | seed 3, `--no-tmdriv` | HeAP 2,242 s, SA 605 s | 34.2 | 41.5 | 62.2 | 121.4 |

Frequencies are nextpnr's estimates after placement, in MHz. A seed 2 run
with `--placer-heap-beta 0.95` was stopped in its first iteration to free a
core, without a result. The heap placements end at a wirelength of about
1.03 million.

Neither router finished on any heap placement. Router2's overuse fell for
three or four iterations and then rose again:

```
u2   iter=1 wires=1573741 overused=140390
u2   iter=3 wires=1683438 overused=98338
u2   iter=5 wires=1733363 overused=101653
u3n  iter=4 wires=1720576 overused=94691
```

Router1 was still working through its queue when each run was stopped, with
the remaining count falling more slowly the longer it ran:

```
u2   245000 | 49643 195356 | 589 411 | 282404 | 136.41 3670.80
u3n  185000 | 23960 161039 | 225 775 | 267158 |  77.75 4400.42
```

Router2's congestion map (`--router2-heatmap`) of u2 put the overuse in the
general wires of lengths 1, 2 and 6, spread over the whole array and heaviest
in its upper middle. The nets with the most overused wires were GND (1,257),
rst_ctl (552), the hand-off write-back valid (486), VCC (414), rst_engines
(387) and pool_phase (320).

## Static placements

The netlist of commit 7576a0a, unhooked (74,619 slice logic cells, 89%), was
placed with `--placer static`, which had not left legalization on the
netlists at 94% and 98% in place and route 03:

| Run | Placement | Wirelength | clk_pool | clk_ctl | adc_clk | rgmii_rxc | clk_ctl to clk_pool | clk_pool to clk_ctl |
|---|---|---|---|---|---|---|---|---|
| st1, seed 1 | 27 minutes, SA 970 s | 865,677 | 56.4 | 52.6 | 76.0 | 108.9 | 7.12 ns | 6.44 ns |
| st2, seed 2 | SA 1,023 s | | 53.2 | 54.4 | 70.4 | 71.8 | 8.12 ns | 8.12 ns |

Seed 3 was still in strict legalization after 25 minutes and was stopped.
The static placement has about a sixth less wire than the heap placements,
and both routers do better on it, but neither finished. Router2's overuse
turned upward again after its fifth iteration and the run was stopped after
the eighth. Router1 was still running when this record was written, each
thousand arcs taking longer:

```
st1 router2  iter=1 overused=126027   iter=3 overused=72502   iter=5 overused=66585   iter=8 overused=78031
st1 router1  233000 | 53098 179657 | 455 545 | 242597 | 10.62  999.86
             343000 | 91781 250573 | 518 482 | 220405 | 401.26 2602.57
             729000 | 251719 474583 | 535 465 | 171434 | 16.22 8366.19
```

`make pnr PLACER=static ROUTER=router1` on commit b063149 (the same design
with the shared sample time function) placed both seeds in one run each:

| Seed | SA refinement | clk_pool | clk_ctl | adc_clk | rgmii_rxc | clk_ctl to clk_pool | clk_pool to clk_ctl |
|---|---|---|---|---|---|---|---|
| 1 | 1,133 s | 61.0 | 55.7 | 58.2 | 71.8 | 9.54 ns | 9.96 ns |
| 2 | 816 s | 57.3 | 55.1 | 74.1 | 58.3 | 10.22 ns | 10.72 ns |

Router1 on seed 1 had 252,664 arcs left after 4,697 s. Seed 2's router1
spent 470 s on one thousand arcs and was stopped. These estimates, and the
crossing delays above the 7.7 ns bound of the crossing check, come before
routing and show no critical path, so their causes are not known yet.

## Commit bef37d7

Commits 7b86f5f (hand-off search on a microcoded datapath) and bef37d7
(smaller network) cut the design by 4,570 slice logic cells. This netlist
comes from the clean-clone CI run of bef37d7:

| | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | Slice logic cells after packing |
|---|---|---|---|---|---|---|
| 7576a0a | 39,768 | 14,467 | 518 | 71,810 | 64,789 | 74,619 (89%) |
| bef37d7 | 37,089 | 13,646 | 503 | 67,399 | 62,692 | 70,050 (83%) |

Resources per unit, from `build/synth/usage.md` (charged by instance path):

| Unit | LUT4 positions | Share | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|
| engines (14) | 35,037 | 52.0% | 35,136 | 14 | 80 |
| scheduler | 5,839 | 8.7% | 5,767 | 55 | 2 |
| loop processor | 4,539 | 6.7% | 3,309 | 4 | 1 |
| channelizer | 4,002 | 5.9% | 2,503 | 12 | 30 |
| network | 3,936 | 5.8% | 3,588 | 9 | 0 |
| acquisition groups | 2,988 | 4.4% | 2,423 | 0 | 0 |
| time base | 1,686 | 2.5% | 1,070 | 0 | 0 |
| ring controllers (2) | 2,928 | 4.3% | 2,692 | 0 | 0 |
| acquisition records | 1,381 | 2.0% | 857 | 6 | 0 |
| tracking sequencer | 787 | 1.2% | 676 | 18 | 0 |
| total | 67,399 | | 62,692 | 207 | 113 |

Its static placement, seed 1, took 27 minutes (SA refinement 918 s) and
ended at a wirelength of 794,087, a tenth less than the 89% netlist:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 88.53 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$adc_dco_p$TRELLIS_IO_IN': 86.80 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pool': 48.76 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 60.14 MHz (FAIL at 62.50 MHz)
Info: Max delay posedge $glbnet$clk_ctl                 -> posedge $glbnet$clk_pool               : 6.32 ns
Info: Max delay posedge $glbnet$clk_pool                -> posedge $glbnet$clk_ctl                : 7.79 ns
```

Router2 on this placement went lower than on the 89% netlist and then turned
upward again at its seventh iteration, and router1 was still routing when
this record was written:

```
router2  iter=1 overused=115072   iter=3 overused=58715   iter=5 overused=49519   iter=7 overused=51465
router1  200000 | 41726 158147 | 328 672 | 233853 | 11.71  901.39
         267000 | 62520 204104 | 272 721 | 217196 | 12.21 1457.49
```

The report of a run that stops before routing holds no timing, so the paths
behind these estimates are not known either.

`pnr-04-placement.png` is the st1 placement drawn by `scripts/placement_map.py`:
each tile takes the colour of the unit with most logic cells in it, darker
when fuller. The white rows are the block RAM and multiplier rows.

## Two traps in resuming a placement

A placement written by nextpnr carries the run's settings, and those win over
the command line when the file is read again: a routing run given
`--router router2` ran router1 until the `router` setting in the file was
changed. Reading the placement back also packed the PLL again, and it was
put at `X1/Y4/EHXPLL_UL` instead of `X125/Y4/EHXPLL_UR`, so a route resumed
this way is not the same as one in a single run. `make pnr` places and
routes in one run.
