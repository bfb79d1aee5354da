# Place and route 11: the design after the scheduler and loop processor fan-out cuts

Commit 505a2af after `make netlist pack` on a clean clone (65,807 LUT4
positions, 79%, 58,519 FF), with the floorplan of 9fcb56f (the time base
region two columns wider), nextpnr-ecp5 0.11.1, static placer, seed 1, on
2026-12-24. This netlist carries the kept select copies of the scheduler
(`runs/area-05-scheduler-fanout.md`), the loop processor cuts and the six
`rst_pool` copies (`runs/area-06-loop-fanout.md`) and the gap restart of
9d50444, against the netlist of 6d8e7c3 in *Place and route 10*.

## Placement

The static placer took 330 s and 325 s on two runs of the same seed (486 s
for bc3aaf7 in *Place and route 09*, with more load on the machine). The
estimates rose a little:

| Clock | Target | 6d8e7c3 | 505a2af |
|---|---|---|---|
| clk_pool | 125 MHz | 69.64 | 71.37 |
| clk_ctl | 62.5 MHz | 53.96 | 55.68 |
| adc_clk | 100 MHz | 72.09 | 67.23 |
| clk_rx | 125 MHz | 153.49 | 164.99 |

`pnr-11-placement.png` is this seed, from a `--no-route` run with the same
options.

## Routing

| Router | 6d8e7c3 | 505a2af |
|---|---|---|
| router2 overused wires, iterations 1 / 2 / 5 / 6 | 115,417 / 77,272 / 51,008 / 51,315 (h1, four threads) | 118,644 / 80,091 / 50,523 / 50,537 (four threads) |
| router2 overuse charged to nets at iteration 5 | 111,490 | 108,872 |
| router1 arcs left at about 1,800 s | 201,034 at 1,783 s (*Place and route 09*, bc3aaf7) | 199,992 at 1,793 s |

Charged by unit at iteration 5, the scheduler fell from 20,634 to 18,919
and the loop processor from 8,176 to 6,937, and the engines rose from
25,395 to 26,778. The nets that the cuts split left the top of the list
(the `loop_entry` select, the table write select and `rst_pool`). The
largest are now `clocks.ctl_reset_local` (211), the constant net (194),
`pool.acquisition.pick_group` (186, 154) and
`sched.handoff_context_data_valid` (124). The heat map (102,968 overused
wire-tiles at iteration 5) keeps 55% of them in the bottom third of the
rows.

## Result

The cuts moved the overuse by about 2%, as *Place and route 10* predicted
for cuts of single nets: the overuse is spread over the control units. Both
runs were stopped (router2 after iteration 6, router1 at 1,807 s with
199,449 arcs left). No routed result exists for this netlist.
