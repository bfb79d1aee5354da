# Place and route 07: the pipelined design does not place

The units were pipelined for 125 MHz at their boundaries, and each now meets
its clock with a third to spare out of context (see the unit records named in
the README). This record covers the first attempts to place the whole design
with those changes. All runs used nextpnr-ecp5 0.11.1 with two threads, side
by side with other work on a loaded machine, on 2026-12-22; the times of
day below are from that machine's clock. Runs q1 to q3 took the arguments of
`make pnr` (q1 and q2 by hand on a copy of netlist q, with the floorplan
of commit b9e3786), and none of them was stopped by a limit of its own.

## Netlists

| Netlist | Tree | FF | Slice logic cells after packing (TRELLIS_COMB) |
|---|---|---|---|
| g | commit a7a1f3b (*Place and route 05*) | 62,087 | 68,547 (82%) |
| p | commit 33cffa8, pool, scheduler, ring and network pipelined | 68,302 | 68,648 (82%) |
| q | commit 1fac751, p with ADC deskew and the reset rule of review row L3 | 69,243 | 70,337 (84%) |

The flip-flops grew by 7,156 from g to q: the registers at the pool
control's unit boundaries (pool.acquisition 2,423 to 4,603, pool.tracking
676 to 2,636), the scheduler's registered reads and ports (5,767 to 7,006),
the staging reads (123 to 483) and the deskew trainer (capture 728 to
1,287). A slice holds two flip-flops that share clock, LSR and CE, so a
lower bound on the slices the flip-flops need is the sum over control sets
of half their size, rounded up (`scripts/control_sets.py` on each netlist
after the netlist step):

| Netlist | FF | Control sets | Sets of one FF | Slices needed | Share of 41,820 |
|---|---|---|---|---|---|
| g | 62,087 | 1,646 | 444 | 31,419 | 75.1% |
| p | 68,302 | 1,737 | 489 | 34,555 | 82.6% |
| q | 69,243 | 1,868 | 537 | 35,074 | 83.9% |

## Runs

| Run | Netlist | Placer | Floorplan | Result |
|---|---|---|---|---|
| q1 | q | static, seed 1 | sites bound (`make pnr` default) | in strict legalisation from about 23:08 until 00:15, over an hour, not finished |
| q2 | q | static, seed 2 | sites bound | in strict legalisation from about 23:08 until 00:15, over an hour, not finished |
| q3 | q | static, seed 1 | none (`FLOORPLAN=`) | in strict legalisation from about 22:59 until 00:15, 76 minutes, not finished |
| q4 | q | heap, seed 1, no attempt limit | none | stopped: `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` |
| p1 | p | static, seed 1 | none | reached strict legalisation of 76,277 cells after about 13 minutes and was still in it at 00:15, about 30 minutes later |

The static placer ended its spreading on netlist q at about the same
overlap as on g (COMB 10%, FF 7% against COMB 10%, FF 5% on g), after about
630 iterations, and then began strict legalisation of 78,131 cells:

```
Info: iter=630 steplen=1.670078 a=317.436340 penalty=[84.01, 84.01, 84.01, 84.01]
Info: overlap: COMB=10.0%, FF=7.1%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 78131 cells...
```

On netlist g the same step legalised 69,914 cells within a placement of 13
to 19 minutes in all (*Place and route 06*).

```
$ python3 scripts/control_sets.py build/netlist/corridor_top.json --top corridor_top
control sets: 69243 FF in 1868 control sets, 537 of one FF
control sets: 705 LSR and 1482 CE nets
control sets: at least 35074 of 41820 slices (83.9%)
```

## Cause and next step

Placement, not routing, now limits the design. Netlist p, without the
deskew trainer, stalls in the same step, so the pipelining alone is enough
to cause it. The flip-flops alone need
84% of the slices even if every control set packs perfectly, the LUTs need
84%, and both must share slices, so the placer has almost no slack. The
pipelining of this round bought clock margin out of context with flip-flops
that the device does not have room for. The next round must take flip-flops
out before any more are added: registers that only delay a word (staging
and job words) into block RAM output registers or distributed RAM, the
per-engine copies of broadcast words shared between engine pairs, wide
holding registers in the tracking sequencer and acquisition groups
narrowed to what each consumer reads, and fewer distinct LSR and CE nets,
so that flip-flops of one unit share slices. The deskew trainer (about 560
flip-flops and 1,150 LUT4) can sweep one pair at a time instead of all 13
at once.

No routed timing of the pipelined design exists. The last routed figures
remain those of netlist d in *Place and route 05*.
