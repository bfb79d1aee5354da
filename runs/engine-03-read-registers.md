# Engine 03: lane read registers instead of the AND-OR readout

The lane readout of each engine picks one of 16 lane accumulators (25 bits of
I and of Q) with a one-hot AND-OR, about 11 LUT4 per bit and 530 LUT4 per
engine. As an experiment it was replaced by one read register per lane that
takes its lane's sum in the lane's restart cycle and is cleared by its
synchronous reset in every other cycle, so that the pick is an OR of 16
registers (about 5 LUT4 per bit). The select register was made one-cold, so
that it drives the registers' LSR without inverters. `r1_chip` holds the same
value in the same cycle as before, so no output of the engine moves.

The change was built on commit b063149 and kept out of the tree.

## Result

| Synthesis (`-abc9 -nowidelut`) | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF |
|---|---|---|---|---|---|
| Engine, committed | 1,183 | 720 | 10 | 2,683 | 2,826 |
| Engine, read registers | 879 | 720 | 10 | 2,379 | 3,577 |

| Whole design, packed | Slice logic cells | FF | Tiles needed for FF | Tiles needed for logic |
|---|---|---|---|---|
| Committed engine | 70,050 (83%) | 62,422 (74%) | 8,258 (79.0%) | 8,757 (83.8%) |
| Read registers | 65,905 (78%) | 72,936 (87%) | 9,741 (93.2%) | 8,239 (78.8%) |

The whole-design figures are from a tree with the smaller hand-off search and
network then in progress. Tile counts are lower bounds with eight logic cells
or eight flip-flops to a tile. nextpnr-ecp5 0.11 takes one LSR net per tile,
which the placed engines confirm (none of 773 tiles with flip-flops had two),
so the 16 read registers of each engine, each with a reset of its own, need
whole tiles. The design would become short of flip-flop tiles (93%) instead of
logic (84%), and the change was not adopted.

## Checks

- Engine unit testbench: `70 passed, 0 failed`; with lane 15 left out of the
  OR, `4 passed, 66 failed`.
- Lockstep against the committed engine, every output in every cycle, seven
  seeds of 5 million cycles with 7 to 35% stalls: 0 mismatches. A rotating
  select gave 3,574,833 mismatches and a missing lane 792,343.
- `vehicles8`: every record matched, `469 passed, 0 failed`.
- A mapping check confirmed that the 800 read registers map to TRELLIS_FF with
  the select on LSR and no LUT in front, and failed on an active-high select
  and on an LSR shared with `rst_pool`.

## Engine timing out of context

Both engines were placed and routed out of context at 167 MHz with the static
placer and router1:

| | Seed 1 | Seed 2 |
|---|---|---|
| Committed engine | 150.5 MHz | 151.2 MHz |
| Read registers | 138.7 MHz | 147.0 MHz |

The limiting paths of both are in the oscillators (`frequency` and `theta` to
the carrier table, the code phase carry to the dump and `active`), not in the
readout. The 175.7 and 168.9 MHz in the engine specification came from `synth_ecp5`
without `-abc9 -nowidelut`, and the present synthesis gives about 151 MHz. `make pnr-ooc` stopped before its summary whenever a clock failed,
because nextpnr exits with an error then; both nextpnr runs of the Makefile
now take `--timing-allow-fail` and leave the verdict to the report checks.
