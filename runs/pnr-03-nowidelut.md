# Place and route 03: the design with the hand-off search, placed at 98%

Three netlists were placed with nextpnr-ecp5 0.11 on the LFE5U-85F-8BG554,
each run logging fully to its own folder, seeds side by side with two
threads each, `--router router2`.

| Netlist | Synthesis | LUT4 positions before packing | TRELLIS_COMB after packing | FF | EBR |
|---|---|---|---|---|---|
| commit dc2b155 | `-abc9` | 73,945 (88%) | 79,034 (94%) | 64,459 | 148 |
| commit dc2b155 | `-abc9 -nolutram` (experiment) | not placed | not packed | 74,176 | 224 |
| commit b30f530 | `-abc9 -nowidelut` | 76,782 (92%) | 82,025 (98%) | 64,481 | 161 |
| commit 52a965d | `-abc9 -nowidelut` | 71,747 (86%) | 76,898 (91%) | 64,779 | 207 |

## dc2b155

The heap placer without its per-cell limit stayed in the strict legalization
of its second iteration for an hour, and the static placer stayed in
`Strict legalising 70767 cells...` for 50 minutes. Both were stopped. A
synthesis with `-nolutram` showed that moving every distributed RAM to block
RAM does not fit: 224 EBR of 208, and 7,400 more LUT4 and 9,700 more FF for
the asynchronous reads that fall back to flip-flops. Memories were therefore
moved one by one, where the reader could take a registered read.

## b30f530

This tree has the fine hand-off search and the first cuts outside the
engines, and was synthesized without wide-function multiplexers, because a
PFUMX or L6MUX ties its LUTs to one slice and the legalizer has no room for
that. The new scheduler logic outweighed the cuts, and the packed design
filled 98% of the slice logic cells.

| Seed, placer | Result |
|---|---|
| 1, heap | still in the first iteration's legalization after 50 minutes, stopped |
| 2, heap | placed: HeAP 3,855 s (3,481 s of it strict legalization) |
| 3, heap | placed: HeAP 2,834 s (2,431 s strict legalization), SA refinement 1,456 s |
| 1, static | still in strict legalization after 40 minutes, stopped |
| 1, simulated annealing | initial placement stopped at 105,500 of 147,563 cells, stopped after 20 minutes |

Seed 3 after placement:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 121.34 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$adc_dco_p$TRELLIS_IO_IN': 77.29 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pool': 35.48 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 42.94 MHz (FAIL at 62.50 MHz)
Info: Max delay posedge $glbnet$clk_ctl                 -> posedge $glbnet$clk_pool               : 10.22 ns
Info: Max delay posedge $glbnet$clk_pool                -> posedge $glbnet$clk_ctl                : 10.41 ns
```

| Clock | Target | Estimate after placement |
|---|---|---|
| clk_pool | 125 MHz | 35.5 MHz |
| clk_ctl | 62.5 MHz | 42.9 MHz |
| adc_clk | 100 MHz | 77.3 MHz |
| rgmii_rxc | 125 MHz | 121.3 MHz |

The worst endpoint slack is about -20.2 ns. The clk_ctl and clk_pool
crossings are estimated at 10.2 and 10.4 ns against the 7.7 ns bound of the
crossing check. nextpnr prints no critical path after placement, so the
limiting paths are known only once routing ends.

Router2 started with 151,269 overused wires, came down to 111,066 by its
third iteration and then rose again with each iteration, which took longer
each time (about 3 minutes at first, more than 20 for the seventh). The run
was stopped after 74 minutes of routing:

```
Info:     iter=1 wires=1660851 overused=151269 overuse=185803 archfail=NA
Info:     iter=3 wires=1778083 overused=111066 overuse=120585 archfail=NA
Info:     iter=5 wires=1831312 overused=118284 overuse=126939 archfail=NA
Info:     iter=7 wires=1875728 overused=135334 overuse=145240 archfail=NA
```

`pnr-03-placement.png` is the seed 3 placement from `--placed-svg`, reduced
to 800 pixels. As in place and route 02, the logic fills the whole array and
only the SRAM I/O sites stand out.

## 52a965d

The scheduler's distributed RAM went to block RAM and the network and loop
processor were cut (commits 32dd49d and 52a965d), which brought the packed
design to 91% of the slice logic cells at 207 of 208 EBR. Heap seeds 1 and 3
were started side by side. Seed 1 placed in 59 minutes (HeAP 2,062 s, of it
1,861 s strict legalization, then SA refinement 1,510 s), and seed 3 was in
its SA refinement when this record was written.

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 145.45 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$adc_dco_p$TRELLIS_IO_IN': 76.02 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_pool': 45.36 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_ctl': 53.59 MHz (FAIL at 62.50 MHz)
Info: Max delay posedge $glbnet$clk_ctl                 -> posedge $glbnet$clk_pool               : 6.97 ns
Info: Max delay posedge $glbnet$clk_pool                -> posedge $glbnet$clk_ctl                : 6.13 ns
Info:     iter=1 wires=1569894 overused=140098 overuse=171645 archfail=NA
```

| Clock | Target | b30f530, seed 3 | 52a965d, seed 1 |
|---|---|---|---|
| clk_pool | 125 MHz | 35.5 MHz | 45.4 MHz |
| clk_ctl | 62.5 MHz | 42.9 MHz | 53.6 MHz |
| adc_clk | 100 MHz | 77.3 MHz | 76.0 MHz |
| rgmii_rxc | 125 MHz | 121.3 MHz | 145.5 MHz |

These are still estimates after placement. The worst endpoint slack is about
-14.0 ns, and the clk_ctl and clk_pool crossings are estimated inside the
7.7 ns bound. Router2 began with 140,098 overused wires, 11,000 fewer than on
the b30f530 placement. The packing overhead of about 5,200 slice logic cells
above the LUT4 count was not traced to its cause.

Not reached in these runs: routed timing, hold, the routed crossing check,
I/O register placement of the PPS input and the bitstream.
