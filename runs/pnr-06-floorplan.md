# Place and route 06: clock targets, the ADC multiplier on the pool clock, and a floorplan

All runs used the netlist of commit 4cb2aa7 after `make netlist`, which
places exactly as netlist g of *Place and route 05* (same wirelength and
estimates on seed 1), with nextpnr-ecp5 0.11.1, two threads per run and up to
three runs side by side.

## One run per seed, without allow-fail

A clock that misses its target makes nextpnr 0.11 print the `Max frequency`
line as an error, but it still writes the routed design and the report,
prints `Program finished normally` and exits with status 1. `make pnr` now
runs without `--timing-allow-fail` and keeps that status in
`nextpnr.status`. The routed design is kept when the report exists and the
log ended normally, the summaries are written, and the summary then fails on
the status with the error lines of the log:

```
Result: FAILED
- clock rd_clk reaches 197.36 MHz of 400.00 MHz
- nextpnr exited with status 1:
-   ERROR: Max frequency for clock 'wr_clk': 205.51 MHz (FAIL at 400.00 MHz)
```

That is `make pnr-ooc UNIT=async_fifo CLOCKS="wr_clk=400 rd_clk=400"`, one of
the self-test cases. A run that stops before writing its report (a floorplan
error, a crash) fails at once.

The summary also fails every clock whose target was not given to it by the
LPF, a pre-pack script or a PLL (the `constraining clock net` and `Derived
frequency constraint` lines of the log). On the resumed route of netlist d in
*Place and route 05* it gives:

```
- clock adc_dco_p is timed against a default target of 12.00 MHz, not one given to it (100.00 MHz)
- clock clk_pool is timed against a default target of 12.00 MHz, not one given to it
- clock clk_sram has no paths and no target of 125 MHz in the log
```

and the self-test repeats this on a resumed route of the two-clock design.
In one run the PLL outputs keep their derived targets behind the global
buffers (`Max frequency for clock '$glbnet$clk_pool': ... at 125.00 MHz`),
so `make pnr` places and routes in one nextpnr call per seed. `clk_sram` is
now an expected clock too.

`make pnr-ooc` takes `CLOCKS="clk_pool=167 clk_ctl=83"` and gives each net
its target with `ctx.addClock` in `scripts/ooc_clocks.py` (`--pre-pack`).
`FREQ` gives the other clock nets one target, and a clock net left without a
target, or a named clock that is not a net, stops the run.

## The ADC multiplier timed on clk_pool

The 8.91 ns ADC to pool path of *Place and route 05* ends at the A inputs of
channelizer multiplier 11, whose registers run on the ADC clock. In the
routed design that multiplier sits at `X18/Y10/MULT18_5` with
`REG_INPUTA_CLK = CLK2`, `CLK2` on the ADC clock and `CLK0` on clk_pool. Its
DSP block (columns 13 to 20, two DSP slices, four MULT18X18D) also holds
multiplier 0 of engine 11 on clk_pool.

nextpnr-ecp5 lets the cells of one DSP block share four CLK nets. When a
second clock arrives, `Arch::remap_dsp_blocks` moves it to a free CLK pin and
rewrites the `REG_*_CLK` parameters, which the bitstream follows, so the
hardware is right. The timing model, `Arch::getPortClockingInfo`, clocks
every MULT18X18D register from CLK0 ("If this port is clocked at all, it must
be clocked from CLK0"), so every moved multiplier is timed against the other
clock. The same file also times a multiplier with one registered input as if
neither were registered (the warning on every engine multiplier).

The two-clock test design `flow/selftest/dsp_clocks.sv` shows it: with a pool
and an ADC multiplier bound into one block, the report holds an ADC to pool
crossing that the design does not have and times the ADC multiplier's inputs
on clk_pool. In two blocks both keep their own clock.

`scripts/check_crossings.py` now compares the launch and capture clock of
every register pin in the report with the clock of that cell in the netlist
(the register's own CLK pin, the EBR port's clock, the multiplier's selected
CLK pin, and for I/O registers merged by the packer the routed cell's clock),
and fails every DSP block of the routed design whose multipliers select two
clocks. On the routed netlist d of *Place and route 05*:

```
check_crossings: 173689 register pins compared with the netlist, 500 differ
- pool.g_engine[7].unit.g_product[4].multiplier.B0 captures on adc_dco_p in the report and on clk_pool in the netlist
- DSP block X13/Y10 holds chan.filter_bank.multiplier[11].block.block on adc_dco_p, ... pool.g_engine[11].unit.g_product[0].multiplier on clk_pool
```

Nine DSP blocks held both clocks. Six engine multipliers (engines 7, 9 and
11) were timed against the 10 ns ADC period instead of 8 ns, so their paths
were never checked at 125 MHz, and eight channelizer multipliers against
clk_pool. The 8.91 ns path is therefore an ADC path with a 10 ns period, not a
crossing.

The floorplan gives every region whole DSP blocks, so no block holds two
clocks, and `scripts/floorplan.py` fails a clocked multiplier outside every
region.

A second DSP limit came up on the way. A block takes at most four distinct
nets on its CE and on its RST pins, and the netlist step gives every group
of up to four multipliers its own local constant drivers, so each group
brings two enable nets. The first floorplan claimed single multiplier sites,
and the static placer's EBR and DSP legalization ran for about 20 minutes
without placing them. Binding the same claims site by site failed at
engine 6, whose claimed sites could not take its three constant groups. Claims are now whole blocks, at most two groups a
block, and a binding that `isBelLocationValid` refuses stops the run.

## Floorplan trials

The floorplan of `scripts/floorplan.py` (regions, sizes and their derivation
in *Resource plan*, section *Floorplan*) passed its checks: every prefix
matches, the fullest region is at 87%, every region holds its EBR and DSP
blocks. Placement-only runs, seed 1, static placer unless stated:

| Run | Floorplan | Result | Wall time |
|---|---|---|---|
| base | none | placed, SA 34 iterations | 13 min |
| fp1 | regions, single multiplier sites | EBR and DSP legalization did not end, stopped | |
| fp1 | regions, whole DSP blocks | overlap stayed at 27 to 30% for 3,165 iterations (base reaches 10% at 633), stopped | 36 min |
| fp2 | regions, EBR and DSP bound first | overlap 26% at iteration 2,435, stopped | |
| fp3 | regions widened by 3 tiles | overlap 22% at iteration 1,102, stopped | |
| fp5 | regions widened by 8 tiles | overlap 23.5% at iteration 1,080, stopped | |
| fp6 | engines and channelizer only | overlap 30% at iteration 630, stopped | |
| fp4 | regions, heap placer | still in the first analytical iteration after 60 minutes | |
| fp7 | EBR and DSP bound to region sites, logic free | placed, SA 28 iterations | 19 min |

With the logic constrained, the static placer's overlap falls to between 22
and 30% and stays there however wide the regions are, so it never reaches
the legalizer. The static placer of 0.11 is not usable with logic regions on
this design. The heap placer honours regions, but it had not finished its
first iteration when this record was written.

Binding only the EBR and multipliers to the sites of their unit's region
(fp7, now `FLOORPLAN_MODE=sites`, the default of `make pnr`) anchors the
analytical placement. After placement, against no floorplan:

| | base | fp7 |
|---|---|---|
| Wirelength | 891,213 | 766,873 |
| clk_pool estimate MHz | 58.08 | 52.11 |
| clk_ctl estimate MHz | 64.57 | 56.56 |
| adc_dco_p estimate MHz | 74.55 | 67.72 |
| rgmii_rxc estimate MHz | 123.99 | 145.20 |
| clk_ctl to clk_pool ns | 5.70 | 8.89 |
| clk_pool to clk_ctl ns | 4.51 | 6.07 |

Router2 on each placement (two threads, `--router2-heatmap`, resumed from
the written placement, for congestion only):

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| base, overused wires | 120,427 | 83,235 | 67,050 | 61,313 | 60,222 | 62,571 | 65,764 |
| fp7, overused wires | 109,527 | 71,459 | 54,128 | 45,629 | 42,187 | 41,166 | 41,558 |

At the fifth iteration `scripts/congestion_map.py` counts 123,404 overused
wire-tiles for base (24%, 53% and 23% in the top, middle and bottom thirds of
the rows, peak 61 in one tile) and 86,077 for fp7 (11%, 28% and 61%, peak
63). The overuse of fp7 gathers in the bottom third, where the scheduler,
loop processor and acquisition records now sit together around EBR rows 70
and 82.

The bound sites cut the wire by 14% and the overuse by about a third, but
the placer's timing estimates fell on three of the four clocks. These are
single-seed estimates before routing, which moved by 5 MHz between seeds in
*Place and route 05*, and the clk_ctl to clk_pool estimate of fp7 is above
the 7.7 ns bound of the crossing check. `placement_map.png` of fp7 shows
the scheduler, loop processor and acquisition records settled under their
regions, while engine logic still spreads over the whole array.
`pnr-06-placement.png` is that placement drawn by `scripts/placement_map.py
--floorplan`, with the region outlines and the bound EBR and multiplier
sites, and `pnr-06-congestion.png` its router2 map at the fifth iteration.
Both come from the placement-only run, not from a routed design.

## Not done

The timing-driven route of the floorplan in one run (`make pnr`, seed 1,
fp7 settings) placed exactly as fp7 and was routing when this record was
written (271,115 arcs left after 175 s of router1). No routed
timing of a floorplanned design exists yet, so the routed crossing and
netlist clock checks have run only on netlist d and the test designs. The
heap placer with logic regions has not finished a placement.
