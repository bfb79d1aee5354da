# Ring 01: ring packing, ring fetches and the acquisition result path

The routed design of *Place and route 05* reached 301 clk_pool endpoints of
the acquisition records and 164 of the ring packing later than 7.7 ns, with
latest arrivals of 10.39 and 10.44 ns. Both units took their inputs from
across the die straight into logic. `acq_record` wrote every result that
the scheduler took into a four-deep queue, whose write enables decoded
`acq_result_valid && acq_result_ready` from two other units, and
`ring_pack` used the slot FIFO's RAM output as the address of its
even-sample RAM and in a 41-bit pair compare.

## Changes

`ring_pack` now registers the slot word where it arrives. The pair compare
and the 64-way select of the present bits are made from that register one
cycle ahead, against the state before the previous entry's update, and the
update is applied afterwards from three registered flags, so that the wide
compares stay off the enables of the present bits. A slot word reaches the
ring write port three cycles after it is taken, one more than before.

The ring arbiter lands every request in a register of its own, and
`source_ready` is a flip-flop gated only by the resets. The ring
controller's `request_ready` is a registered room flag. A request reaches
the controller one cycle later than before.

The pool side of `acq_record` holds one result in registers that take the
result bus and the take strobe directly. The scheduler's result crossing
takes a result only in a `pool_phase` cycle outside both resets, which is
when the unit's own crossing launches the held result, so the queue never
held more than one result. A simulation assertion fails if a result is
taken while the held one still waits. It was seen to fail in a scratch
testbench that took three results in consecutive pool cycles:

```
%Error: acq_record.sv:58: Assertion failed in tb.dut: acq_record: result taken at 148000 while the held result waits
```

Registers that datapath logic alone reads had no reset in these units
already. `slot` and `read_pair` of the ring controller keep theirs, because
they drive the SRAM address pins, which must be known after a reset.

## Ring fetches across a ctl reset

A ctl reset resets the tracking sequencer and the acquisition groups
through `rst_engines`, and their fetch tags restart at 0, while the ring
controllers ran on. A fetch queued before the reset still wrote its staging
bank and returned a done whose tag could match a new fetch. `rst_engines`
now reaches the arbiter and both controllers as `fetch_abort`. While it is
high no request port is ready, the arbiter drops its held requests and
undelivered dones, each controller empties its queue and its read return
pipeline, and the fetch on the SRAM bus runs to its end without staging
writes or done. The rule is in *Clocks, resets and crossings*, section
*Ring fetches across an abort*.

The ring testbench's new `abort` group reuses the old tags for new fetches
on the same and the other bus after a 20-cycle and a one-cycle abort. On
the previous RTL, with a `fetch_abort` port added and left unused, it
failed 8 of 15 checks:

```
ring tb: ERROR at 2050540000 ps: staging write on bus A to idle destination 4
ring tb: ERROR at 2050708000 ps: old tag on the other bus after an abort: staging write for slot 11 came from bus A
ring tb: ERROR at 2050724000 ps: old tag of a queued fetch after an abort: staging word 229 is 9cc6e545, expected 34573c90
ring abort: FAIL no staging write or done from an aborted fetch (391 errors)
7 passed, 8 failed
```

With the fix the whole ring testbench passes, 85 checks in five groups
(`bash tb/unit/ring/run.sh`).

## Unknown SRAM write data

`tb/top/icarus_reset_check.sh` failed with every SRAM write carrying
unknown data and DQ driven unknown:

```
sram_a: ERROR at 8235340 ps: write of 00004 with unknown data 0xxxxxxxx
tb_top: ERROR at 53.540 us: SRAM B DQ unknown while the SRAM is off the bus: 0000xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx
tb_top: ADC 9999 samples 0 gaps, PHY 0 errors 0 MDIO accesses, 564 unknown output checks
```

A probe of the four-state run showed the slot gain RAM reading unknown
(`gain=xxxx`) while the filter bank output was known, so every requantized
sample was unknown. The gain RAM is read before the first calibration or
host write. Block RAM configures to zero, and `simple_dual_port_ram` now
states that with `INIT_ZERO`, which the requantizer's gain RAM sets. After
the fix the check passes:

```
tb_top: ADC 9999 samples 0 gaps, PHY 0 errors 0 MDIO accesses, 0 unknown output checks
icarus: passed, no output pin unknown or floating after reset
```

A scratch probe in the same run sampled the ring, arbiter, packing and
acquisition record control outputs on every clk_pool cycle from 20 us and
found none unknown in 10,000 samples. That probe was not committed and was
not shown to fail on a planted unknown.

## Out of context

`make pnr-ooc` took `OOC_CLOCKS` for a unit with several clocks (now `CLOCKS`) and
writes each clock into a `--pre-pack` file (`ctx.addClock("clk_pool",
167)`). On one clock, `FREQ=167` had set clk_ctl of `acq_record` to 167 MHz
too. The target stops in its carry step on a unit without CCU2C, so
`ring_pack` and `ring_arbiter` were run by hand with the same commands and
the carry step left out. Every run used nextpnr-ecp5 0.11, seed 1, the
static placer and router1.

```
make pnr-ooc UNIT=acq_record CLOCKS="clk_pool=167 clk_ctl=83"
```

gives "all checks met", and with `clk_ctl=200` it fails with "clock
clk_ctl reaches 133.99 MHz of 200.00 MHz". The hand runs gave `pnr_report.py`
the clocks, which makes it fail every out-of-context run because no clock is
on a global network, so only its MHz figures are used here.

| Unit | Clock | Target MHz | Before MHz | After MHz | LUT4 and carry halves | FF |
|---|---|---|---|---|---|---|
| `ring_pack` | clk_pool | 167 | 169.41 | 218.20 | 446 to 472 | 269 to 341 |
| `ring_arbiter` | clk_pool | 167 | 225.94 | 217.77 | 422 to 431 | 241 to 596 |
| `acq_record` | clk_pool | 167 | 305.72 | 358.17 | 1,453 to 1,132 | 855 to 1,047 |
| `acq_record` | clk_ctl | 83 | 129.02 | 133.99 | | |

The packing's critical path before ran from the entry register through six
LUT levels to the enables of the present bits:

```
Info:      setup  0.00  5.90 Source even_present_TRELLIS_FF_Q_48.CE
Info: 1.48 ns logic, 4.43 ns routing
```

and after from the input register through the 64-way select:

```
Info:      setup  0.00  4.58 Source held_present_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 3.29 ns routing
```

`ring_ctrl` cannot be placed out of context, because nextpnr refuses the
DQ input delays of `sram_io` on pins that have no site:

```
ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'pins.g_dq[9].input_delay').
```

## Whole-design synthesis

`make synth` on commit 4cb2aa7 and on this tree, from `build/synth/usage.md`
(LUT4 positions count each CCU2C as two and each DPR16X4 as six):

| Unit | LUT4 positions | FF | EBR | DPR16X4 |
|---|---|---|---|---|
| acquisition records before | 1,377 | 856 | 6 | 62 |
| acquisition records after | 1,067 | 1,033 | 6 | 12 |
| ring packing before | 428 | 269 | 0 | 16 |
| ring packing after | 475 | 341 | 0 | 16 |
| ring arbiter before | 213 | 223 | 0 | 0 |
| ring arbiter after | 224 | 508 | 0 | 0 |
| ring controllers A and B before | 1,487 and 1,445 | 1,368 and 1,324 | 0 | 39 each |
| ring controllers A and B after | 1,491 and 1,450 | 1,370 and 1,326 | 0 | 39 each |
| design before | 67,181 | 62,087 | 207 | 503 |
| design after | 66,971 | 62,625 | 207 | 453 |

The four-deep pool-side queue of the acquisition records was 50 DPR16X4,
300 positions, for four 198-bit results. Synthesized alone (`-abc9`), the
unit's remaining 767 LUT4 and 137 CCU2C are mostly the record word
multiplexer (16 words of 32 bits, with separate hand-off and search
inputs), the two shift-and-add products with their 80-bit compare, and
`sample_time`. Cutting the multiplexer further would mean building the
record in another form, and was not tried.

## Tests

`make lint` is clean. `bash tb/unit/ring/run.sh` passes 85 of 85 checks,
and `make faults-run` catches all five planted faults, F005 in
`ring_ctrl.sv` among them, on an anchor line that did not change.
`bash tb/unit/channelizer/run.sh` still passes 6 of 7 cases, the listed
`index_jump` miss.

`make top-short` (two cases at a time) ends on the listed miss alone,
`resets` with its 17th register response. telemetry8 compares 8
acquisition, 8 hand-off, 447 measurement and 8 telemetry records with the
model, "0 different, 0 missing, 0 extra, 0 out of order", in 2,173 s, and
vehicles8, registers, snapshot and pll_loss pass. A first run of the set
lost telemetry8 after 880 s at 48.5 ms of simulated time, with no closing
line from the simulation or from `tb/top/run.sh`. The cause was not found,
and the second run above is the one counted. The acquisition record
assertion did not fire in either acquisition case.

## Not done

The whole device was placed but not routed with these changes (`make
netlist`, then nextpnr-ecp5 with the arguments of `make pnr`, seed 1, one
thread and `--no-route`, 832 s of placement). Its estimate before routing
is 70.11 MHz for clk_pool, and nextpnr writes no path or endpoint detail
for an unrouted design, so the late endpoints of *Place and route 05* are
not known to be gone and closure at 125 MHz is not shown. The clk_ctl
path of `acq_record` still starts at the arrival queue's block RAM read
port without its output register (4.10 ns clock-to-output) and goes through
the track code RAM into `current_codes`, 7.46 ns against the 12 ns of
83 MHz.
