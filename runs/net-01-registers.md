# Network 01: register responses, resets and clk_pool timing

## Register responses behind a snapshot

The top-level case `resets` failed at commit 4cb2aa7 because the packetizer
served the single-record link (register responses, status and acquisition
records) in a round robin with telemetry, snapshot parts and ARP replies. A
pool reset restarted an 8-part snapshot just as twelve burst requests
arrived, and each response then waited for one raw part of 9.07 µs:

```
tb_top: ERROR at 294.500 us: no register response to sequence 17
```

The 17th response left at 333.2 µs, 78.7 µs after its request. Measurement
packets and the single-record link now take turns ahead of everything else,
and telemetry, raw parts and ARP replies take turns after them. The
specification derives the response time from the frame times (*Network
unit*, section *Register response time*): 19.4 µs for a one-operation
request and 37.6 µs for 64 operations, from one raw part on the wire and one
measurement packet of 16 records. In the same case the burst's last response
now leaves at 269.7 µs, 15.2 µs after its request, and every response before
it follows without a raw part between them. `tb/unit/net` checks the order
(`prrrrppppppp`, four queued responses ahead of the remaining parts).

## Reset release on any response

`response_sent` pulsed for every register response, so a response still
queued from an earlier request released a pending clk_ctl reset, and the
reset then cleared the link holding the response to the request that asked
for it. The new case `reset_release` reads a register while a snapshot part
is on the wire and asks for the ctl reset 0.8 µs later. On commit 4cb2aa7:

```
tb_top: ERROR at 265.800 us: no register response to sequence 6
FAIL request 6 (reset ctl) at 225.8 us has no response
```

The bridge now marks every response that it builds while the reset waits
(bit 6 of the first descriptor word), and only a marked response releases
it. The case passes, and `tb/unit/net` checks that of four queued responses
only the last, built while the reset waited, pulses `response_sent`.

## Resets at their release

`resets` now also sends a request whose preamble meets the first
`rgmii_rxc` edge after each reset ends (the testbench waits on the reset net
and queues the frame): after a pool reset in the middle of a snapshot, after
an ADC reset (a snapshot command, checked word for word and for index
continuity), after a receive reset (new bit 3 of `reset_request`), and after
a ctl reset, both at the end of `rst_ctl`, where the frame starts while the
request path is still held and must be dropped, and at the end of the joint
reset of the request path, where it must be answered. The receiver
`rgmii_rx` now leaves reset with the filter, because before it could pass
the middle of a frame to a filter that had just left reset. RGMII transmit
runs on clk_pool, so the pool reset covers it, and the case allows the frame
that each pool reset cuts. Every network port is checked in simulation for a
transfer during its reset, and the check was seen to fail on a copy whose
transmitter kept its frame enable through the reset.

## clk_pool out of context

`make pnr-ooc UNIT=network` cannot pass nextpnr's packer, because a DELAYF
must sit at a top-level pin. The unit is now split into `network`, which
holds only the DELAYF, IDDRX1F and ODDRX1F cells and the MDIO buffer, and
`network_core`, which is timed as a module of its own. The clock targets were
given in a pre-pack file (167, 167 and 83 MHz), now
`CLOCKS="clk_pool=167 rgmii_rxc=167 clk_ctl=83"`. On the first
split tree the slowest path ran from `is_raw` through the counter index of
the packet type, the counter RAM's asynchronous read and the header
multiplexer (6.84 ns). The type index and the counter address are now
registered, the packetizer's choice of source is registered and used from a
whole idle cycle, and the filter keeps the IPv4 length less 20 for its UDP
length compare.

| Tree | Method | clk_pool | rgmii_rxc | clk_ctl |
|---|---|---|---|---|
| bef37d7 | I/O cells replaced by hand, seeds 1 to 4 | 139.7 to 146.5 | 167.6 to 187.4 | 171.1 to 177.2 |
| f47e73b | `network_core`, 167 MHz on every clock, seed 1 | 146.2 | 184.9 | 172.4 |
| ee0edcd | `network_core`, per-clock targets, seed 1 | 162.4 | 189.8 | 167.5 |
| ee0edcd | seed 2 | 168.2 | 181.5 | 174.3 |
| ee0edcd | seed 3 | 155.4 | 191.6 | 173.8 |
| ee0edcd | seed 4 | 168.6 | 172.9 | 182.4 |

```
Info: Max frequency for clock  'clk_pool': 168.55 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 172.89 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock   'clk_ctl': 182.38 MHz (PASS at 83.00 MHz)
```

clk_pool meets 167 MHz on two of four seeds, with 1% margin, so it is not
closed. The remaining paths run from a byte position flop through five LUT
levels of the header multiplexer into `data_byte` or `header_low`, three
quarters of it routing. Registering the multiplexer one byte ahead conflicts
with the IPv4 checksum pass, which uses the same multiplexer in the odd byte
cycles, and was not tried.

## Not checked

The gain registers are checked against the requantizer's gain RAM after a
calibration in `tb/unit/net` (readback bench, 4-frame power measurement),
not at pin level, because a calibration takes 42 ms of simulated time. The
track count of the status record is checked in the same bench with a
scheduler stand-in, and no top-level case compares it. A write to
`phy_reset` is checked in `tb/unit/net`, while at pin level the PHY is still
in its 16.8 ms power-up reset throughout `phy_management`. The whole device
was not placed and routed with these changes.
