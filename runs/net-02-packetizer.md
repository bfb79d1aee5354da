# Network 02: packetizer header pipeline

## Cause

On tree 867b3a6, `make pnr-ooc UNIT=network_core FREQ=167 SEED=3` gave
155.42 MHz on clk_pool, as in *Network 01*. The worst path ran from a byte
position flop through five LUT levels of the header multiplexer into
`data_byte`, three quarters of it routing:

```
Info:   clk-to-q  0.40  0.40 Source builder.udp_position_TRELLIS_FF_Q_74.Q
Info:    routing  1.12  1.52 Net builder.u[36] (53,36) -> (54,35)
...
Info:      setup  0.00  6.43 Source builder.data_byte_TRELLIS_FF_Q_3.DI
Info: 1.48 ns logic, 4.96 ns routing
```

The multiplexer could not simply be registered a byte ahead, because the
IPv4 checksum pass read header words 7 to 16 through it in the odd byte
cycles.

## Fix

The checksum now has a multiplexer and adder of its own. The constant words
start the sum at 0xC511, and the six variable words (total length,
identification, device and destination addresses) are added in the first
six cycles of the frame, with two folding steps after them. A one's
complement sum with an end-around carry of words that are not all zero
always ends between 1 and 0xFFFF, where each residue has a single form, so
the new order gives every checksum that the old order gave.
The host address and the return address of a register response now share
one destination register, which the response overwrites at descriptor
steps 7 to 9.

With the odd cycles free, the header multiplexer selects word k at byte
position 2k - 1 and registers it, so only an OR and the byte select sit in
front of `data_byte`. Each change exposed the next path on the way, and
each was fixed in turn:

| Tree | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst clk_pool path |
|---|---|---|---|---|---|---|
| 867b3a6 | none | 162.4 | 168.2 | 155.4 | 168.6 | header multiplexer into `data_byte` |
| step a | header in two registered halves, own checksum path | | | 166.39 | | `step` through `descriptor_done` and `load_byte` into the position enables |
| step b | `descriptor_done` from a flop, set a cycle ahead | | | 172.12 | | `state` through the `tx_data` select into the FCS of `rgmii_tx` |
| step c | `framing` flop selects `tx_data` | 159.06 | 180.54 | 156.32 | 169.72 | counter RAM read into the header half (seeds 1 and 4), `record_link` (seed 3) |
| step d | counter word registered, read two bytes ahead | 172.53 | 171.00 | 158.55 | 171.47 | six LUT levels in the IPv4 half (seed 1), `record_link` (seeds 3 and 4) |
| 66d7bea | header in three registered parts | 175.19 | 182.32 | 170.68 | 174.49 | `record_link` (seeds 1, 3 and 4), `load_byte` enables (seed 2) |

Steps a to d were working trees and were not committed. Every figure comes
from `make pnr-ooc UNIT=network_core FREQ=167 SEED=<n>` with one nextpnr
thread (`PNR_THREADS=1`) and the clock targets of
`flow/ooc/network_core_clocks.py`. Because the placement changes with every
netlist, a seed's figure moves by several MHz between steps even where the
change does not touch its worst path. On 66d7bea rgmii_rxc reaches 180.4 to
194.5 MHz and clk_ctl 174.2 to 180.8 MHz, and hold is met with 0.09 ns on
every seed:

```
Info: Max frequency for clock  'clk_pool': 170.68 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 182.75 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_ctl': 175.41 MHz (PASS at 83.00 MHz)
```

The unit grew by 99 LUT4 and shrank by 35 flip-flops (2,560 LUT4 and 3,635
flip-flops from Yosys, 3,310 LUT4 positions). The split multiplexer cannot
share terms between its parts, and the checksum multiplexer is new. The
destination merge saves 96 flip-flops.

## Bytes at the pins

The change adds no latency. With every frame's end time added to its line
in the unit bench's frame log, the 40 frames of `tb/unit/net` on 867b3a6 and
on 66d7bea are identical, time included. The captures of the top-level
cases `registers` (15 frames), `snapshot` (25), `resets` (110) and
`vehicles8` (88), which hold every frame with its start time in ns, are
identical between the two trees, and every case passes against the model.
`make lint` is clean and `make faults-run` catches all five faults.

The new `framing` flop repeats `state == P_FRAME`. A simulation check
reports any cycle where the two disagree, and it was seen to fail on a copy
that did not clear the flop at the end of the frame.

## Not checked or still open

- The record links now set the clk_pool limit on three of four seeds: the
  slot compare of `first` into the `freed` and `write_pointer` adders
  (5.73 to 5.86 ns), and a storage EBR read without output register into
  `word_data` (5.71 ns, 4.26 ns of it the EBR's clock to output). Seed 3
  keeps 2.2% over the target and no more.
- The high sequence word of a packet is never nonzero in any test, because
  no case sends 65,536 packets of one type, so its read two bytes ahead is
  covered only by the same timing as the low word.
- The header parts, the counter register and the payload path all rely on
  the transmitter taking every byte after the first without a stall. The
  existing simulation check covers this in every bench, and no proof does.
- The readback part of `tb/unit/net` fails on 867b3a6 as on 66d7bea
  (`gains read the calibrated value in use (50 differ)`). Its sources hold
  no network file, and the failure is not in the list of known failures.
- The four-state reset run (`tb/top/icarus_reset_check.sh`) was not run.
  `descriptor_done` has no reset and is cleared by the first cycle in
  `P_IDLE`, and every use of it is qualified by the state.
- The whole device was not placed and routed with this change.
