# Area 01: network, capture and record units

## Cause

The pipelined design of ce7b8c4 does not place (*Place and route 07*), and
flip-flops are the first resource to cut. The flip-flops of each unit were
grouped by the net on their Q pin in `build/synth/corridor_top.json`. In the
units covered here most of the excess was copies of a word that another
register already held:

| Group (ce7b8c4) | FF | Held as well in |
|---|---|---|
| `net.core.config_to_pool.launch_data`, `net.core.config_pool` | 386 | the register file, and again in the packet builder |
| `acquisition_records.current`, `acquisition_records.result_ctl` | 385 | the queue RAM's output register, the launch register |
| `anchor_crossing` (launch and capture) | 300 | the time base |
| capture deskew runs (`run_start`, `best_low`, `best_length`, `in_run`, `report_word`) | 325 | no other register, but a tap lasts 41 cycles, so one set of logic can serve all 13 pairs |
| `refusal_crossing` (launch and capture) | 128 | the pool-side counters |
| `valid_from_crossing` (launch and capture) | 86 | the time base |

## Fix

The deskew trainer keeps each pair's open run, run start and longest run in
a 16-word distributed RAM (six TRELLIS_DPR16X4). The error flags of all 13
pairs are still collected together at every tap, but one set of comparators
updates the runs one pair per cycle during the move, settle and check of the
next tap. The report word is read from the same RAM while the result
crossing takes it. The training takes 26 adc cycles longer, and the unit
bench reports the same runs and taps for every pair of all nine scenarios as
before, and the same training end times.

The packet builder copies the network settings straight from the register
file's flops on the mid-cycle pool edge while it is idle, so the
`ctl_to_pool` launch and capture copies went. `net_enable` keeps a flop of
its own. The anchor copy, the valid-from frame and the acquisition result
are now 2:1 transfers written in place (launch only on the mid-cycle edge,
or capture only on it), and the refusal counters step only on the mid-cycle
edge so that clk_ctl reads them directly. The acquisition record unit reads
the result that it is recording from the queue RAM's output register, and
the queue grew from four to eight words in the same six EBR, so that it
still holds four waiting results beside that one. Each in-place transfer
reaches its consumer one ctl cycle earlier than through the port it
replaces.

A first version cleared the refusal counters only on a mid-cycle edge that
saw `rst_pool`. Its simulation check never armed in the `registers` case,
because at power-up `rst_pool` ends before `pool_phase` runs, so the
counters there started from their configuration value and were never reset.
The counters now also take a reset that only a shared edge saw
(`refusal_clear`), and the check arms on any edge that sees `rst_pool`.

## Figures

Whole design, `make synth` (Yosys `synth_ecp5 -abc9 -nowidelut`):

| Unit | LUT4 positions before | after | FF before | after |
|---|---|---|---|---|
| net | 4,078 | 4,083 | 3,627 | 3,242 |
| capture | 1,408 | 938 | 1,287 | 984 |
| acquisition_records | 514 | 536 | 1,033 | 649 |
| anchor_crossing | 1 | 0 | 300 | 0 |
| refusal_crossing | 0 | 0 | 128 | 0 |
| valid_from_crossing | 1 | 0 | 86 | 0 |
| top level | 366 | 565 | 318 | 513 |
| registers | 623 | 476 | 949 | 948 |
| status | 17 | 16 | 561 | 561 |
| whole design | 69,113 | 68,766 | 69,286 | 67,896 |

The top level now holds the in-place anchor copy (168 FF), the valid-from
copy (43) and the refusal counters, whose clear multiplexer and three-input
adders take about 64 LUT4 positions more than the old increments. LUT4
figures of one unit move by up to about 150 positions between whole-design
runs of the same source (`registers` and the top level here, and the net
unit gave 4,069 and 4,216 in two runs with the same network source), so the
out-of-context figures below compare the network unit's LUT4 more closely.

Out of context, `make pnr-ooc UNIT=network_core FREQ=167 CLOCKS="clk_ctl=83"
SEED=<n> PNR_THREADS=1`, nextpnr-ecp5 0.11, static placer, router1:

| Tree | LUT4 and carry halves | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| ce7b8c4 | 3,409 | 3,636 | 172.32 | 168.38 | 174.79 | 169.75 |
| settings in place | 3,425 | 3,247 | 169.41 | 163.96 | 177.56 | 166.28 |
| and `arp_finishing` | 3,425 | 3,248 | 177.94 | 176.62 | 171.29 | 170.39 |

The figures are clk_pool MHz against a 167 MHz target. With the settings in
place, seed 2 missed on the enable of the ARP crossing's 80-bit word
register, which `arp_ready` drove through the packet state decode and the
handshake's logic, most of it routing:

```
Info:   clk-to-q  0.40  0.40 Source builder.state_TRELLIS_FF_Q_1.Q
Info:                          Sink arp_to_pool.dst_data_TRELLIS_FF_Q_59.CE
Info: 1.12 ns logic, 4.98 ns routing
```

`arp_ready` now comes from a flop (`arp_finishing`) that repeats
`state == P_FINISH && is_arp` one cycle ahead, as `framing` does for
`P_FRAME`, and a simulation check reports any cycle in which the two
disagree. On the last row every seed meets 167 MHz, and the worst clk_pool
paths are the record links' slot compare into the `freed` and
`write_pointer` adders (seeds 1, 2 and 4) and `state` into the `payload_bytes`
reset (seed 3). rgmii_rxc reaches 184.37 to 192.23 MHz and clk_ctl 164.26 to
181.59 MHz, and hold is met with at least 0.09 ns on every seed, as before.

`make pnr-ooc UNIT=acq_record CLOCKS="clk_pool=167 clk_ctl=83" SEED=1
PNR_THREADS=1` gives all checks met on both trees:

| Tree | LUT4 and carry halves | FF | clk_pool MHz | clk_ctl MHz |
|---|---|---|---|---|
| ce7b8c4 | 1,125 | 1,047 | 343.29 | 132.28 |
| this tree | 1,137 | 658 | 401.12 | 111.27 |

The clk_ctl margin over 83 MHz drops from 59% to 34%, because the record
stamp now starts at the queue RAM's output (4.26 ns from its clock) instead
of the `current` register:

```
Info:   clk-to-q  4.26  4.26 Source arrivals.0.3.DOB17
Info:                          Sink record_time_TRELLIS_FF_Q_44.DI
Info: 6.39 ns logic, 2.60 ns routing
```

## Checks

`make lint` is clean. `tb/unit/capture/run.sh` passes 765 checks, and its
pair lines and training end times are identical to those of ce7b8c4. A copy
that ended each pair pass one pair early failed 52 checks. `tb/unit/net/run.sh`
passes 55 checks, and its frame log (every transmitted frame with its end
time) is identical to that of ce7b8c4. A copy that never cleared
`arp_finishing` stopped on the new check ("ARP finish flag 1 in state
P_IDLE").

`TB_TOP_CASE_JOBS=2 bash tb/top/run_all.sh` ran the nine CI cases, and
every one passed ("9 passed, 0 failed"). `telemetry8` and `vehicles8` matched
the model record for record:

```
expect: records compared with the model: 8 acquisition, 8 hand-off, 448 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
```
 The captures of `registers`, `snapshot`,
`resets`, `reset_release`, `reset_then_request`, `pll_loss` and
`phy_management`, which hold every frame with its time, are byte for byte
those of ce7b8c4. In `vehicles8` every frame is the same, and the six
acquisition result packets leave 16 ns (one ctl cycle) earlier, from the
in-place result transfer (this tree first, ce7b8c4 second):

```
< 11297130 02000000000202000000000108004500006c001340004011266c...
> 11297146 02000000000202000000000108004500006c001340004011266c...
```

The new refusal check compares zero counts in every case, since no case
refuses a ring request (every status record of `vehicles8` and `snapshot`
shows 0 and 0). A copy whose bus A counter also stepped on every mid-cycle
edge stopped the `registers` case 0.7 us after power-up ("refusal counts 1
and 0, expected 0 and 0").

## Not checked or still open

- `adc_capture` cannot be placed out of context, because nextpnr requires
  each DELAYF to connect to a top-level port, so the trainer's adc_clk
  margin was not measured. The pass adds one 8-bit subtract and compare
  between a RAM read and a RAM write.
- No case refuses a ring request, so the refusal counts are checked only at
  zero.
- `status` (561 FF) was left alone. Its record is a snapshot of 18 fields
  taken in one cycle, which a distributed RAM with one write port cannot
  take, and a static snapshot with a read multiplexer saves about 120 FF for
  about 150 LUT4.
- Each acquisition result (193 bits) is still held by two units at once:
  `acquisition_records.held` and `launch_data` (386 FF), and the
  scheduler's `acq_result_held`, `acq_result_crossing.launch_data` and
  `ctl_acq` (579 FF). The network unit holds each ARP request four times
  (80 FF each). Neither was changed.
- The four-state reset run (`tb/top/icarus_reset_check.sh`) fails to
  compile on this tree and on ce7b8c4 alike, because `tb_top.sv` waits on
  `dut.net.core.rx_link_rst`, which the flattened behavioural netlist does
  not keep ("Unable to bind wire/reg/memory"). It is not in the list of
  known failures. So the new `initial` values and the uncleared pair RAM
  were not checked in four states.
- `make model-tests` passes (233 tests). `make faults-run` and the netlist
  smoke test were not run. No file of a planted fault was changed.
- The whole device was not placed and routed with these changes.
