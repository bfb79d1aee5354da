# Place and route 10: where the overuse comes from, and three placement trials

Netlist of commit 6d8e7c3 after `make netlist` (the RTL of bc3aaf7, 65,331
LUT4 positions), nextpnr-ecp5 0.11.1, static placer, seed 1, on 2026-12-24.
Each trial ran by hand with the options of `make pnr` and one change.

## Router2 on the same placement

| Run | Change | Overused wires, iteration 1 / 3 / 5 / last |
|---|---|---|
| e4 | router2, default weights | 119,288 / 63,033 / 53,945 / 61,790 at 8 (rising from 6) |
| e1 | router2 `--router2-alt-weights` | not kept / 60,298 / 54,667 / 49,070 at 13 (about 1% less per iteration) |
| h1 | router2, four threads, placement of e9 with `--router2-heatmap` | 115,417 / 60,081 / 51,008 / 51,315 at 6 |

Neither weighting comes near zero. The alternate weights keep the count
falling, but at about 500 wires an iteration and 3 to 5 minutes an
iteration. The runs were stopped.

## Overuse by unit

The heat map of h1 charges overused wires to nets. At iteration 5 the total
was 111,490 on 39,742 nets. Charged by the net's unit:

| Unit | Overuse | Share | Share of LUT4 positions |
|---|---|---|---|
| engines | 25,395 | 23% | 49% |
| sched | 20,634 | 19% | 8% |
| loops | 8,176 | 7% | 6% |
| net | 7,641 | 7% | 6% |
| chan | 7,179 | 6% | 6% |
| pool.acquisition | 3,741 | 3% | 6% |

In the scheduler, `sched.pipeline` holds 6,832 and `sched.search` 4,158.
The nets with the most overuse are the selects and resets of
*Area 03*, section *Congested nets*: the `loop_entry` load select
(`sched.handoff_writeback_valid`, 255 and 110), the constant net (238),
`clocks.ctl_reset_local` (202), `rst_pool` (126), `loops.context_held`
(124, 123), the context write select (`sched.acq_pop`, 120), `loops.lost`
(117) and `pool.acquisition.pick_group` (116, 103, 101). Together the 25
largest nets hold under 3% of the overuse. Nets with five or more overused
wires held 66% of it at iteration 1, so the overuse is spread over the
control units, not held by a few nets. By wire type at iteration 1 the
length-2 and length-6 wires held most of it (V02 25,600, H06 17,000,
H02 12,000, V06 10,000 wires shared by two or more nets), against 46 to 52%
use of those wires over the die.

`pnr-10-congestion.png` is the heat map at iteration 5 (104,337 overused
wire-tiles, 10%, 30% and 60% in the top, middle and bottom thirds of the
rows, peak 59). The lower band and the channelizer's corner are hot, as on
138c6c1.

## Trials that did not help

| Trial | Result |
|---|---|
| Engine logic constrained to its floorplan rectangles, rows 5 to 56 (89% fill) so that the lower band gets seven more rows | Static placer did not converge: overlap stayed at 18% of LUTs and 22% of FF after 1,140 iterations. Stopped. |
| Engine logic constrained to the unchanged rectangles (79% fill) | Same: overlap 15% and 19%, stopped. |
| Placement blockages: every fourth logic row of the lower band (6,888 LUT sites) held by unconnected LUTs with a fixed BEL | Router2 worse: 122,053 / 84,444 at iterations 1 and 2 against 119,288 / 80,882; clk_pool estimate 58.40 MHz against 69.64. Stopped. |
| Area-oriented LUT mapping (`abc9` with `&if -a` in place of the default delay mapping) | 28,273 LUT4 and 16,842 CCU2C against 28,449 and 16,848, 188 positions fewer. Not placed. |

The static placer fills every part of the die to about the same density,
so pushing logic out of the lower band only raised the density elsewhere.
It does not honour logic regions well enough to give the engines a denser
share. Blocking rows in the band made the placement longer and the routing
no easier, which shows that the band's overuse is not only local pin
demand: the control units are wired more densely than the engines at any
spacing.

## Consequence

Routing needs fewer wires in the control units, not a new floorplan. The
fan-out cuts of *Area 03* address the largest nets of the scheduler and
the loop processor, and the scheduler deserves most of the effort. A
routed result needs a larger reduction than any of these trials gave.
The placer's estimates of this netlist (clk_pool 69.64 MHz, clk_ctl
53.96 MHz, ADC clock 72.09 MHz) are also far below their targets, so
routing alone would not close timing.

Not run: router1 on any trial (its course on this netlist is in
*Place and route 09*), heap placement, and any trial to completion.
