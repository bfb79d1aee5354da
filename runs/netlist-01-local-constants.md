# Netlist 01: local constant drivers

nextpnr-ecp5 0.11 makes one LUT for constant 0 (`$PACKER_GND`) and one for
constant 1 (`$PACKER_VCC`) and routes every constant pin that it cannot fold
into its cell from them. It folds constants into LUT4 inputs and most CCU2C
inputs (INIT, or the input's tie-high), FF clock enables and inactive resets
(CEMUX, LSRMUX), all DP16KD pins and the data pins of MULT18X18D. Every other
constant pin is routed, from wherever the placer puts the two LUTs. None of
the CCU2C pins of this design was left on the constant nets. Router2's congestion on the
earlier placements named the GND net as the net with the most overused wires.

## Cause

After the carry step (`scripts/carry_chain_ends.py`) the packed whole design
still had 3,765 sinks on the two constant nets:

| Sink | GND | VCC |
|---|---|---|
| Distributed RAM (read address LUTs, write port, write enable tied high) | 1,647 | 144 |
| MULT18X18D (CLK1-3, CE0-3, RST0-3, SIGNEDA/B, SOURCEA/B) | 1,312 | 328 |
| FF with constant data | 45 | 82 |
| I/O registers (LSR of IREG_OREG) | 126 | 0 |
| DDR and input delay cells (LSR, DIRECTION, MOVE, LOADN, TXDATA) | 56 | 8 |
| PLL | 9 | 3 |
| Output pads tied constant | 4 | 1 |
| Total | 3,199 | 566 |

Most distributed RAMs are shallower than 16 words, so their upper address
bits are tied low. Each such bit is one pin in the Yosys netlist but five
sinks after packing (four RAM LUTs and the write port).

## Fix

`scripts/local_constants.py` runs after the carry step in `make netlist`. It
moves every constant pin of the kinds that nextpnr routes (all inputs of
TRELLIS_DPR16X4, the non-data pins of MULT18X18D, FF data, and the inputs of
EHXPLLL, DELAYF, IDDRX1F and ODDRX1F) onto a LUT4 with INIT all zeros or all
ones. One such LUT serves each value used in a group of at most
`CONSTANT_GROUP` cells (4 by default):

- Distributed RAMs are grouped by their write port (write clock, write enable
  and write address nets), which puts one memory and its read-port copies
  together, and each memory is cut into runs of four cells by name.
- Multipliers are grouped by shared operand bits, then cut into runs of four.
- Every other cell has its own driver. A FF's driver is the only load of its
  LUT, so nextpnr pairs the two in one slice.

The grouped cells are ones that the placer keeps together because they share
nets, so the placer puts each driver among its sinks. A driver per cell
would cost 630 LUT4, the default 360:

| CONSTANT_GROUP | 1 | 2 | 4 | 8 |
|---|---|---|---|---|
| Drivers for distributed RAM | 219 | 117 | 67 | 43 |
| Drivers for MULT18X18D | 226 | 142 | 108 | 100 |
| All LUT4 drivers | 630 | 444 | 360 | 328 |

Constant resets of the `syn_useioff` registers (126 sinks) and the five
output pads tied constant are left on the shared nets. These registers
become IOLOGIC only inside nextpnr, and the registers of one pad must share
one LSR net, so a driver would have to be shared by pad and not by cell. All
of these sinks lie on the I/O ring.

## Equivalence proof

`scripts/netlist_equiv.py` compares the synthesized netlist with the netlist
after all rewrites of the netlist step. Before this change the proof of the
carry step alone stopped on the whole design after 5 minutes 41 seconds:

```
equiv: not proven (...; ERROR: No SAT model available for cell phy_mdio_$_TBUF__Y ($_TBUF_).)
```

Yosys has no SAT model of a tristate buffer. Every cell without a simulation
model of a logic cell (the I/O cells and tristate buffers, the PLL, the
multipliers, the delay and DDR cells, gated global buffers, and both kinds of
RAM) is now cut out of both netlists before the comparison: its inputs become
module outputs, which are compared, and its outputs become module inputs,
shared by instance name. No rewrite changes a RAM's contents or the function
of any port, so comparing the pins of these cells is what the rewrites need.
`tribuf -formal` was not used because it replaces a lone tristate buffer with
its data input and drops the enable.

With only the tristate pads handled, the proof ran for 42 minutes and was
stopped: equiv_simple had tried 32,896 of 856,296 `$equiv` cells, at about
30 a minute near the end, most of the time in the read ports of the RAM
models, whose memory words get no names after `memory_map`. Cutting out the
RAMs, running `equiv_struct` first, so that structurally equal cones merge,
and proving with `equiv_simple -short` and one time step, which the rewrites
need because none of them touches a flip-flop, bring the proof of the whole
design down to the figure in *Place and route 05*.

## Results

Both netlists come from the tree of commit b11b3a2 with the carry step of
commit c359936, and were packed with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --lpf constr/corridor.lpf --pack-only --write`, and the sinks were
counted in the written netlist with `scripts/constant_sinks.py`.

| Netlist | Sinks on $PACKER_GND_NET | Sinks on $PACKER_VCC_NET | LUT4 in the netlist | Slice logic cells (TRELLIS_COMB) |
|---|---|---|---|---|
| Carry step only | 3,199 | 566 | 37,589 | 68,110 (81%) |
| Carry step and local constants | 130 | 1 | 37,949 | 68,470 (81%) |

The 3,634 sinks that moved now hang on 360 local drivers with at most 60
sinks each (a group of four RAMs with three tied address bits). What is left
is the I/O ring:

```
sinks: $PACKER_GND_NET SIOLOGIC IREG_OREG LSR: 63
sinks: $PACKER_GND_NET IOLOGIC IREG_OREG LSR: 63
sinks: $PACKER_GND_NET TRELLIS_IO I: 4
sinks: $PACKER_VCC_NET TRELLIS_IO I: 1
sinks: 130 on $PACKER_GND_NET, 1 on $PACKER_VCC_NET, 131 in all
```

The flip-flop count after packing is unchanged (62,083), and the 360 new
logic cells are 0.4% of the device.

## Checks

`flow/selftest/run.sh` synthesizes `tests/cases/flow/local_constants.sv`
(an eight-word memory, a four-word delay line written every cycle, an
inferred multiplier, `registered_multiplier` and a sticky flag) and
`tests/cases/flow/tristate_pad.sv` (an inferred tristate pad and a BB
primitive), and expects:

| Case | Expected | Seen |
|---|---|---|
| Rewrite of the constant cases, proof | pass | pass, 649 matched nets, 183 driven output bits |
| Packed constant cases, no constant sink left (`--limit 0`), before the rewrite | fail | fail, 44 sinks |
| The same after the rewrite | pass | pass, 0 sinks |
| Delay line write enable driven low | proof fails | fails, 1 unproven |
| Multiplier CE0 and SIGNED pins driven low | proof fails | fails, 1 unproven |
| Rewrite behind both tristate pads, proof | pass | pass, 45 matched nets, 7 driven output bits |
| Enable of the inferred pad or of the BB pad broken | proof fails | both fail, 2 unproven |

The whole self-test (`bash flow/selftest/run.sh`) ended with
`selftest: 0 unexpected results`, and the carry cases still pass and fail as
before. With the script as it was, the tristate case stops on the missing SAT
model, as the whole design did. A RAM address driver tied high instead of
low, tried by hand with an earlier version of the proof script and not part
of the self-test, failed the proof; it was not tried again with the present
script.

Yosys has no simulation model of MULT18X18D, EHXPLLL, DELAYF, IDDRX1F or
ODDRX1F. These cells are cut out and their inputs compared, which is how a
wrong constant on a multiplier pin is caught.

## Not done

- Netlist g of *Place and route 05* carries these drivers together with
  the engine changes of *Engine 04*, so their effect on router2's overuse
  was not measured apart.
- The upper address bits of a distributed RAM could instead be tied to a
  lower address bit that is already routed to the RAM, with INITVAL permuted
  to match. That saves the 67 RAM drivers, but the proof cannot see through
  the changed memory layout and would need a simulation testbench, so it was
  not done.
- The I/O register resets and constant output pads listed above remain on
  the shared nets.
- The read-back of a tristate pad is free in the proof, so a design that
  relies on reading its own driven value would fail the proof rather than
  pass it.
