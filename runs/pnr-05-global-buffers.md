# Place and route 05: global buffers, local constants and the congested control units

The designs below were placed with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG554,
with the static placer, two threads and seeds side by side. Each placement
was written with `--no-route --write`, and the routers ran on the written
placement in runs of their own, with the `router` setting in the file changed
where router2 was wanted (see the traps in *Place and route 04*).

| Netlist | Tree | Netlist step | Slice logic cells | FF | Placement | Wirelength |
|---|---|---|---|---|---|---|
| b | commit 76df52e with four DCCA | carry | 68,139 (81%) | 62,083 | 12.0 and 12.7 minutes | 832,224 and 826,168 |
| d | commit 76df52e | carry, global sinks | 68,101 (81%) | 62,083 | 12.4 minutes | 784,872 |
| g | commit a7a1f3b | carry, global sinks, local constants | 68,547 (82%) | 61,817 | 14.4 and 15.5 minutes | 891,213 and 878,071 |

## Global buffers

Router2's congestion map in *Place and route 04* named `rst_ctl`,
`rst_engines` and `pool_phase` among the nets with the most overused wires,
after the constant nets. In this tree they reach 2,209, 1,581 and 996 cell
pins, and `rst_pool` 708. Netlist b drove all four through a DCCA, and two
things went wrong:

- nextpnr-ecp5 gives a net that reaches any fabric pin one of the eight
  global networks 0 to 7, and counts block RAM and multiplier clock pins as
  fabric pins, so every clock of this design needs one of them too. With nine
  such nets the ADC clock was left on general routing without a warning:
  ```
  Info:     routing clock net $glbnet$clk_ctl using global 7
  ```
  was the last global line, and `adc_dco_p` had none.
- Both routers stopped at once on ordinary arcs:
  ```
  Warning: Failed to find a route for arc 1 of net pool.job_valid[8].
  ERROR: Failed to route arc 139.0 of net 'pool.acquisition.g_group[3].group.search_start', from X78/Y57/F6_SLICE to X65/Y48/D0_SLICE.
  ```
  nextpnr routes every sink of a global from the global network, and for a
  LUT input it locks a path of general wires down from the tile's global
  wire, which took the only way into other pins.

Commit 76df52e keeps three global buffers (`rst_pool` stays on general
routing), and `scripts/global_fabric_sinks.py` in the netlist step moves
every sink other than a flip-flop clock, LSR or CE pin back to the buffer's
input: 4,205 control pins stay on the globals and 553 other sinks move. The
place and route summary now fails any expected clock that is not on a global
network. On netlist d both routers ran normally, with all eight globals
used:

```
Info:     routing clock net rst_engines using global 0
Info:     routing clock net pool_phase using global 1
Info:     routing clock net rst_ctl using global 2
Info:     routing clock net $glbnet$adc_dco_p$TRELLIS_IO_IN using global 7
```

## Router2 on netlist d

Router2 (four threads, `--router2-heatmap`) went lower than on any earlier
netlist and turned upward again after its sixth iteration, at about half a
minute an iteration. It was stopped after the sixteenth:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 8 | 10 | 12 | 14 | 16 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 112,142 | 72,310 | 53,182 | 43,555 | 39,221 | 37,846 | 39,254 | 44,321 | 51,751 | 61,118 | 69,650 |

For comparison, bef37d7 reached 49,519 at its fifth iteration (*Place and
route 04*). At the sixth iteration `scripts/congestion_map.py` counted 76,594
overused wire-tiles, 13%, 33% and 54% of them in the top, middle and bottom
thirds of the rows, with a peak of 45 in one tile. The overused wires were
general wires of lengths 2, 6 and 1 and the tiles' local wires:

| Wire type | V02 | NONE (local) | H06 | H02 | H01 | V06 | H00 |
|---|---|---|---|---|---|---|---|
| Wires used by two or more nets | 9,097 | 6,769 | 6,378 | 5,562 | 3,018 | 2,154 | 2,130 |

The constant net still led the nets with overused wires (272), followed by
control nets of the scheduler, the loop processor and the acquisition
records:

```
$PACKER_GND_NET,272
sched.pipeline.state_written_LUT4_Z_7_D[2],161
clocks.ctl_reset_local,136
writeback_valid,120
loops.cn0_pass_LUT4_C_Z[3],116
acquisition_records.result_LUT4_Z_100_D[2],108
```

Set beside the placement map, the congestion sits over the scheduler, the
loop processor and the acquisition records in the lower rows and over the
network and time base on the left, not over the engines, which fill most of
the array. The control units are dense in nets with many distinct inputs per
LUT, and at 81% the placer has no room to spread them. `pnr-05-congestion.png`
is the map of the sixth iteration (brighter is more overuse, row 0 at the
top), drawn by `scripts/congestion_map.py`.

## Local constants and netlist g

Netlist g adds the local constant drivers of run record *Netlist 01*, which
take 3,634 of 3,765 sinks off nextpnr's constant nets for 360 LUT4, and the
engine of *Engine 04*. Its wide-function readout had left the static placer
in strict legalization for over 30 minutes and the heap placer without a
legal placement; commit a7a1f3b returned the readout to the AND-OR, and g
placed in 14 to 16 minutes. Estimates after placement, in MHz and ns:

| Run | clk_pool | clk_ctl | adc_clk | rgmii_rxc | clk_ctl to clk_pool | clk_pool to clk_ctl |
|---|---|---|---|---|---|---|
| d, seed 1 | 60.8 | 51.6 | 79.6 | 85.7 | 8.05 | 9.11 |
| g, seed 1 | 58.1 | 64.6 | 74.6 | 124.0 | 5.70 | 4.51 |
| g, seed 2 | 53.0 | 58.7 | 82.6 | 147.0 | 7.03 | 6.07 |

Router2 on g, seed 1, started higher than on d and turned upward after its
fifth iteration, and was stopped after the seventh:

```
iter=1 overused=120326  iter=3 overused=67340  iter=5 overused=60849  iter=7 overused=65575
```

Netlist g's placements have 13% more wire than d's (891,213 against
784,872 for seed 1). Which of its changes costs the wire was not found.

## Router1 on netlist d: the first routed design

Router1 (one thread) routed the placement of netlist d, commit 76df52e,
seed 1, in 5,993 s. Its queue fell steadily, unlike every earlier run:

```
Info:     261000 |    55707     204119 |  300   684 |    180772|       1.56     293.70|
Info:     848000 |   305641     529213 |  461   532 |     59541|       5.57    2169.02|
Info:    1365000 |   580148     771453 |  295   685 |     13533|       9.35    5348.22|
Info: Routing complete.
Info: Router1 time 5993.43s
```

`scripts/pnr_report.py` and `scripts/check_crossings.py` on its report and
log (`--clock adc_dco_p=100 --clock clk_pool=125 --clock clk_ctl=62.5
--clock rgmii_rxc=125 --sync-pair clk_pool:clk_ctl`):

| Clock | Target MHz | Routed Fmax MHz | Result |
|---|---|---|---|
| clk_pool | 125 | 70.91 | missed |
| clk_ctl | 62.5 | 72.98 | met |
| adc_dco_p (ADC clock) | 100 | 103.17 | met |
| rgmii_rxc | 125 | 131.44 | met |

| Crossing | Max delay ns | Limit ns | Result |
|---|---|---|---|
| clk_ctl to clk_pool | 5.61 | 7.70 | met |
| clk_pool to clk_ctl | 6.07 | 7.70 | met |
| adc_dco_p to clk_pool | 8.91 | 8.00 | missed |
| every other pair | 2.57 to 6.73 | 8.00 | met |

Hold: worst slack 0.090 ns at a network RAM address pin on clk_pool, earliest
arrival 0.413 ns against the 0.323 ns largest hold time of the speed grade.
The `pool_phase` sampler `toggle_at_pool` is reached at 1.18 ns at the
earliest, above its 0.62 ns bound. `ecppack --compress` wrote a bitstream
from the routed configuration in 2.5 s; it was not loaded into a device.

The clk_pool path starts at a block RAM read port without its output
register, whose 4.26 ns clock-to-output leaves 3.7 ns of the 8 ns period:

```
Info:   clk-to-q  4.26  4.26 Source sched.track_job_queue.memory.0.5.DOB14
Info:    routing  1.49  5.75 Net track_job[212] (116,70) -> (116,54)
Info:                          Sink pool.tracking.bank_state_TRELLIS_FF_Q.DI
Info:      setup  0.00  14.10 Source pool.tracking.bank_state_TRELLIS_FF_Q.DI
```

It has 2.66 ns of logic and 7.19 ns of routing, from the scheduler's job
queue to the tracking sequencer's bank state. The clk_ctl critical path also
starts at a block RAM read (`sched.pipeline.ready_ram`, 13.70 ns), The ADC to
pool crossing that misses is a path inside the ADC domain, from the filter
bank's history RAM (4.26 ns clock-to-output) through 4.4 ns of routing to
the A inputs of channelizer multiplier 11. That multiplier's registers run on
`adc_clk` (CLK0) in the netlist, yet nextpnr times the capture against
clk_pool. Why was not found; one multiplier of the pool sharing its DSP
block's clock selection is a possible cause. `pnr-05-placement.png` is this routed design drawn by
`scripts/placement_map.py`.

Counted from the report's endpoint arrivals (clock-to-output and routing,
without the setup time), 3,438 clk_pool endpoints are reached later than
7.7 ns. Most lie in the pool's control:

| Unit | Endpoints over 7.7 ns | Latest arrival ns |
|---|---|---|
| tracking sequencer | 1,002 | 14.10 |
| acquisition groups | 507 | 12.26 |
| acquisition records | 301 | 10.39 |
| scheduler (pool side) | 168 | 10.76 |
| ring packing | 164 | 10.44 |
| network | 133 | 10.01 |
| engines 13, 12, 2, 11, 7 | 76 to 159 each | 9.02 to 9.67 |

Resources of this netlist by unit, from `build/synth/usage.md` of its
synthesis (LUT4 positions count each CCU2C as two and each DPR16X4 as six):

| Unit | LUT4 positions | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| engines (14) | 34,965 | 35,136 | 14 | 80 |
| scheduler | 5,856 | 5,770 | 55 | 2 |
| loop processor | 4,199 | 2,967 | 4 | 1 |
| channelizer | 4,000 | 2,502 | 12 | 30 |
| network | 3,908 | 3,588 | 9 | 0 |
| acquisition groups | 3,020 | 2,423 | 0 | 0 |
| ring controllers (2) | 2,926 | 2,692 | 0 | 0 |
| time base | 1,686 | 1,070 | 0 | 0 |
| acquisition records | 1,393 | 856 | 6 | 0 |
| tracking sequencer | 844 | 676 | 18 | 0 |
| total | 67,113 | 62,353 | 207 | 113 |

After the netlist step and packing: 68,101 slice logic cells (81.4%),
62,083 flip-flops (74.2%), 207 of 208 EBR, 113 of 156 multipliers, 171 I/O.

Two limits of this run: it was resumed from a written placement, which
packs the PLL again (*Place and route 04*), and the clock constraints of the
LPF did not reach the global clock nets of the resumed netlist, so the router
and the timing report worked against nextpnr's default 12 MHz target (the
summary's "constrained to 12.00 MHz" lines). The Fmax figures above are the
timing analysis of the routed design and do not depend on the target, but a
timing-driven route against the real targets has not been run. A run that placed
and routed netlist d in one nextpnr call, with the targets applied
(`--seed 1 --placer static --router router1`, the arguments of `make pnr`),
was still routing when this record was written, with 42,119 arcs left after
4,929 s against 31,687 at the same point of the resumed run. Router1 on
netlist g (commit a7a1f3b), seeds 1 and 2, had 162,893 and 154,976 arcs left
after 6,140 s, far behind netlist d.

## Proof of the netlist step

`scripts/netlist_equiv.py` on the whole design first stopped on the missing
SAT model of a tristate buffer, and then on memory: two proofs of about
18 GB each at once ran the machine out, and the kernel killed one. With the
pads and every cell without a logic model cut out, equiv_make matched 863,841
nets on netlist b, and equiv_simple with two time steps had tried 35,020 of
them after about 35 minutes. On netlist g, with the RAMs cut out too,
`equiv_struct` first, short cones and one time step, 142,283 were left to
prove after the merge, and equiv_simple tried them at about 400 a minute, so
the whole proof would take about six hours. The
proof is therefore its own target, `make netlist-proof`, which `make release`
runs, and CI proves each rewrite on the self-test cases, with planted faults
that the proof catches. The rewrites of the whole design have not been
proven.

## Not done

Only netlist d has routed. Region constraints and placer density settings
were not tried on these netlists.
