# Place and route 12: the design with the tap count of the data lines

Commit 175389b after `make synth netlist pack` on a clean clone (66,141 LUT4
positions, 79%, 58,710 FF, 67,238 LUT4s after packing), with the floorplan
of 80b68b3 (the capture region one column wider), nextpnr-ecp5 0.11.1,
static placer, router1, seeds 1 and 2 side by side with two threads each,
on 2026-12-26. The machine also ran a CI check and the gate-level smoke
test build meanwhile. Against the netlist of 505a2af in *Place and route
11*, this one adds the command parking, the gap restart count, the PPS
steady bit, the tap port outside the adc reset and the tap count with its
stepper (`runs/capture-06-tap-step.md`), 334 LUT4 positions in all.

## Placement

Routing began 15 minutes (seed 2) and 17 minutes (seed 1) after the start,
with 426 s and 563 s of simulated annealing. The floorplan check of both
runs was met (capture 88%, loops 87%).

| Clock | Target | 505a2af, seed 1 | 175389b, seed 1 | 175389b, seed 2 |
|---|---|---|---|---|
| clk_pool | 125 MHz | 71.37 | 78.03 | 71.14 |
| clk_ctl | 62.5 MHz | 55.68 | 54.20 | 54.00 |
| adc_clk | 100 MHz | 67.23 | 76.11 | 76.83 |
| clk_rx | 125 MHz | 164.99 | 159.57 | 133.17 |

```
Info: Max frequency for clock '$glbnet$adc_dco_p$TRELLIS_IO_IN': 76.11 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pool': 78.03 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 54.20 MHz (FAIL at 62.50 MHz)
```

`pnr-12-placement.png` is seed 1, from a `--no-route` run with the same
options and floorplan settings, whose annealing took the same course.

## Routing

router1 started on 326,523 arcs (seed 1) and 326,555 (seed 2). Both runs
were stopped, seed 1 at 1,797 s of routing and seed 2 at 1,914 s.

| Routing time | 505a2af, seed 1 | 175389b, seed 1 | 175389b, seed 2 |
|---|---|---|---|
| about 660 to 770 s | | 228,715 (663 s) | 229,827 (768 s) |
| about 1,040 to 1,250 s | | 216,940 (1,042 s) | 218,714 (1,246 s) |
| about 1,800 s | 199,992 (1,793 s) | 201,292 (1,797 s) | 210,547 (1,914 s) |

```
Info:     313000 |    83192     229611 |  410   590 |    201292|       5.99    1797.47|
Info:     278000 |    70379     207433 |  317   677 |    210547|      21.29    1913.55|
```

## Result

The new netlist places with the floorplan met and follows the course of
every netlist since 138c6c1: about 200,000 arcs are left after 30 minutes of
routing, and no routed result exists. The placement estimates of clk_ctl
(54.0 to 54.2 MHz against 62.5) and of clk_pool on seed 2 (71.14 against
125) stay as far from their targets as before. The stepper and the tap
count did not change the routing picture, which the control units' wiring
decides (README known issue 1). The last routed design remains 76df52e.
No timing, hold, crossing or bitstream check ran, because they need a
routed design.
