# Place and route 09: the design after the engine's carry-chain forms

Commit bc3aaf7 (65,331 LUT4 positions, 78%), `make -j2 pnr SEEDS="1 2"`
in a clean clone, static placer, router1, the floorplan of
`scripts/floorplan.py`. The machine also ran the CI of 29f991e at the same
time.

## Placement

Both seeds placed, in 486 s and 540 s of simulated annealing, at 79% of the
slice logic cells (66,686 TRELLIS_COMB). The placer's estimates rose against
the 55.67 to 62.50 MHz of clk_pool on 138c6c1 (`runs/pnr-08-flip-flops-cut.md`):

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| clk_pool | 125 MHz | 69.64 | 68.43 |
| clk_ctl | 62.5 MHz | 53.96 | 57.02 |
| adc_clk | 100 MHz | 72.09 | 57.21 |
| clk_rx | 125 MHz | 153.49 | 141.78 |

`pnr-09-placement.png` is seed 1, written by a separate `--no-route` run
with the same options (the flow writes its JSON only after routing). The
engines fill the upper two thirds, and the scheduler, loop processor, pool
control and channelizer share the lower band as before.

## Routing

Router1 follows the course of 138c6c1 at the same time:

```
seed 1  Info:     321000 |    84422     236422 |  385   615 |    201034|       8.21    1783.14|
seed 1  Info:     325000 |    86069     238760 |  409   591 |    200277|       7.36    1830.79|
seed 2  Info:     358000 |    99358     258238 |  340   648 |    186180|       6.52    1746.08|
138c6c1 Info:     321000 |    85041     235720 |  411   589 |    199412|       7.77    1651.09|
```

The engines were not where the overuse lay, so the 2,496 positions that
they gave up did not change the router's course in the first half hour. The
runs were still routing when this record was written and no routed result
exists. Next is the lower band: the control-unit cuts of
`runs/area-03-control-luts.md` and more rows for that band, now that the
engines need fewer.
