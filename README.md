# corridor-rx

Production image and pinout of the multi-vehicle telemetry demultiplexer and
tracker on an LFE5U-85F-8BG554. The image splits a 100 MS/s complex IF into 64
slots with a critically sampled polyphase filter bank, keeps about 42 ms of
every slot in two external 1M x 36 SRAMs, tracks up to 64 vehicles with a
pool of 14 correlator engines at 125 MHz while four cold acquisitions run, and
sends timestamped measurements, telemetry, register responses and raw ADC
snapshots over RGMII gigabit Ethernet.

The design is SystemVerilog, synthesized with Yosys (`synth_ecp5`, `read_slang`)
and placed and routed with nextpnr-ecp5. The bit-exact reference model is Python
with numpy.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design: datapath arithmetic, channelizer, pool, loops, scheduler, time base, network, resets and crossings, resources |
| `doc/interface.rst` | ports with pins and standards, packet formats, register map |
| `doc/pins.rst` | pin and bank plan and the rules the pin check enforces |
| `doc/io_budget.rst` | timing budgets of the ADC, SRAM, RGMII and PPS interfaces, PLL settings |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something, with report excerpts |

## Running it

The test command is `make test`, which `.ci/run` calls after installing what it
needs. It runs the stages below side by side, up to `STAGE_JOBS` (5) at a
time and the longest first, prints each stage's log whole when it ends, and
closes with a table and a `N passed, N failed` line. The top-level cases also
run side by side, one core each.

| Target | What it does | In CI |
|---|---|---|
| `make lint` | Verilator `-Wall` lint of the whole design | yes |
| `make sim-prims` | testbenches of the ECP5 primitive models | yes |
| `make flow-selftest` | the report parsers and crossing check on a small two-clock design, with one bad case each | yes |
| `make model-tests` | pytest unit tests of the model | yes |
| `make unit-tests` | every `tb/unit/*/run.sh` against the model | yes |
| `make top-short` | the short top-level cases through the pins | yes |
| `make synth`, `make pack` | whole-design synthesis with resources per unit, and nextpnr packing | yes |
| `make check-pins` | LPF against the Trellis database and the top-level ports, plus its bad-input cases | yes |
| `make faults-run` | plants every fault of `faults/table.csv` in a copy and checks it is caught | yes |
| `make -j4 pnr SEEDS="1 2 3 4"` | full place and route per seed (static placer, router1, unread carry outputs unhooked first), timing, hold and crossing checks, placement pictures | no |
| `make pnr-ooc UNIT=engine FREQ=167` | one unit out of context | no |
| `make model` | Murphi models of the context protocol and scheduler pipeline, hand-off search included (needs rumur) | no |
| `make release` | every full-size result from a clean checkout: four seeds, checks, bitstream | no |

`build/` is a link to a folder under `/var/cache` on the development machine
and an ordinary folder elsewhere. Every stage is redone when the content of
its inputs changes.

## Status

This page describes the tree of commit bef37d7 unless a row names another.
Every figure below names the run record in `runs/` (or the specification
section) that holds it, and every run record names the commit it was made on.

| Item | State | Figure and record |
|---|---|---|
| Pin and bank plan | met: 185 pins, banks 32/48, 15/32, 67/72, 71/80, checked against the Trellis database | `make check-pins`, `doc/pins.rst` |
| Channelizer | bit-exact with the model; 45.2 dB total alias rejection, 0.18 dB ripple | *Model results of the channelizer* (`runs/model-channelizer.md`) |
| Acquisition search | 161 x 2,048 cells in 0.70 s with hand-off in 0.72 s (model), R1 losses within 0.1 dB | `runs/model-acquisition.md` |
| Fine hand-off search | built in the scheduler on a microcoded 16-bit datapath, bit-exact with the model: 125 Hz bins over 16 lanes and four periods, hand-off record (codes 4 and 5) | *Hand-off search* and *Hand-off controller* in the scheduler specification, `make unit-sched` |
| Hand-off starvation (design review H1) | met: entries freed on the last beat, a waiting search set aside; the scheduler case `handoff_issue_starvation` failed before the fix and passes | `doc/design_review.rst`, `make unit-sched` |
| Tracking | no telemetry bit error in 119,544 bits at 45 dB-Hz (model) | `runs/model-tracking.md` |
| Context protocol | both Murphi models pass with the hand-off search and its entry release in the pipeline model, nineteen planted protocol faults caught | `runs/model-checking.md`, *Scheduler* specification |
| Unit testbenches against the model | engine, loop processor, ring, network, sample time, scheduler (37 checks and eleven directed cases) pass; channelizer passes 6 of 7 cases | `make unit-tests` |
| Top-level testbench through the pins | telemetry8 (eight vehicles to their first telemetry record: 8 acquisition, 8 hand-off, 447 measurement and 8 telemetry records) and vehicles8 match the model record for record in CI; registers, snapshot and PLL loss pass; resets fails | `runs/tb-top-02-telemetry.md`, `make top-short` |
| Whole-design synthesis | see the table below | `runs/pnr-04-static.md` |
| Whole-device place and route | open: no placement has routed. The static placer places the design at 89% of the slice logic cells in about 27 minutes with a sixth less wire than heap (commit 7576a0a, seed 1: clk_pool 56.4, clk_ctl 52.6, adc_clk 76.0, rgmii_rxc 108.9 MHz estimated after placement), and router1 still had 177,000 of 347,000 arcs to route after two hours | `runs/pnr-04-static.md` |
| Engine out of context | 150.5 and 151.2 MHz against 167 MHz with the present synthesis (`-abc9 -nowidelut`), limited by the oscillators | `runs/engine-03-read-registers.md` |
| Planted faults | 5 of 5 caught (CI) | `faults/table.csv`, `make faults-run` |

Whole-design synthesis (`make synth`, `synth_ecp5 -abc9 -nowidelut`) and
packing of the netlist with unread carry outputs unhooked (`make pack`):

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | EBR | MULT18X18D | Slice logic cells after packing |
|---|---|---|---|---|---|---|---|---|
| 52a965d | 39,715 | 14,462 | 518 | 71,747 (86%) | 64,779 | 207 | 113 | 76,898 (91%), before unhooking |
| 7576a0a | 39,768 | 14,467 | 518 | 71,810 (86%) | 64,789 | 207 | 113 | 74,619 (89%) |
| bef37d7 | 37,089 | 13,646 | 503 | 67,399 (81%) | 62,692 | 207 | 113 | 70,050 (83%) |

LUT4 positions count each CCU2C as two and each DPR16X4 as six (four RAM and
two write-port LUTs), as nextpnr's "Total LUT4s" does; the device has 83,640.
`make synth` also writes the resources of each unit to `build/synth/usage.md`.

## Known issues

Each item is open at the commit of this README. Testbenches that fail today
run in CI as known misses: `tests/known_failures.txt` holds their exact
closing lines, so any new failure in them still fails CI.

1. **Whole-device place and route.** No placement of the whole design has
   routed, so routed timing of every clock, hold, the routed crossing check,
   the four-seed release run and the bitstream are not shown. At commit
   7576a0a the packed design fills 89% of the slice logic cells (74,619 of
   83,640). The heap placer needs 40 to 70 minutes and leaves about 1.03
   million units of wire, the static placer 27 minutes and 0.87 million.
   On the static placement router2's overuse fell from 126,027 wires to
   66,585 by its fifth iteration and then rose, as on every heap placement,
   and router1 still had 176,819 of 347,000 arcs to route after 7,400 s, each
   thousand arcs taking longer (`runs/pnr-04-static.md`). Place and route
   03 and 04 are the three attempts on this point: heap at 98% and 91%
   (`runs/pnr-03-nowidelut.md`), and heap and static at 89%. The estimates
   after placement are far below the targets (clk_pool 56 to 61 MHz, clk_ctl
   about 55 MHz, adc_clk 58 to 76 MHz, rgmii_rxc 58 to 109 MHz on the static
   placements, and the clk_ctl and clk_pool crossings at 6.4 to 10.7 ns
   against the 7.7 ns bound), and nextpnr prints no critical path before
   routing, so the limiting paths are not known yet. Commits 7b86f5f and bef37d7 cut the
   hand-off search and the network (70,050 slice logic cells, 83%, after
   packing). Its static placement took 27 minutes with a tenth less wire
   (clk_pool 48.8, clk_ctl 60.1, adc_clk 86.8, rgmii_rxc 88.5 MHz
   estimated). On it router2's overuse fell to 49,519 wires by its fifth
   iteration and rose again at its seventh, and router1 was still routing
   when this page was written.
2. **Sizes above the plan.** At commit bef37d7 the 14 engines take
   35,037 LUT4 positions (26,600 in the plan), about 2,500 each, and
   their delay line, accumulators and readout are near their minimum for
   this architecture. Trading the readout multiplexer for per-lane read
   registers saves about 4,150 slice logic cells but needs 10,500 more
   flip-flops, and because nextpnr takes one LSR net per tile the design
   would run short of flip-flop tiles instead (`runs/engine-02-flip-flop-trade.md`,
   `runs/engine-03-read-registers.md`). The scheduler takes 5,839
   positions (4,000 in the plan), the loop processor 4,539 (3,500), the
   network 3,936 (4,000), the acquisition record unit 1,381 (not in
   the plan) and the time base 1,686 (800), from `build/synth/usage.md`.
   The block RAM is nearly all used (207 of 208 EBR). Function was not cut.
3. **Reset top-level case fails** (`resets`). Each domain reset alone, the
   ADC clock gap and the snapshot restart behave as specified, but the 17th
   register response waits behind a restarted 8-part snapshot and leaves
   334 us after its request, past the case's own 40 us deadline. The
   specification gives no response deadline, and the case was left as
   written.
4. **Channelizer index jump** (`tb/unit/channelizer`, case `index_jump`).
   Frames in the pipeline take another frame's index when the input index
   jumps by other than a multiple of 512 without a gap. The capture unit holds
   the adc domain in reset across every gap, so the product does not drive
   such a jump.
5. **Narrow search after loss of lock.** A track that loses lock, and a
   retasked track, runs 16-lane dwells through the loop processor. The model
   stops a track at loss of lock, so this path is not compared with the model.
6. **Network clk_pool margin.** With its I/O cells replaced by fabric
   registers, the network unit reached 139.7 to 146.5 MHz on clk_pool out of
   context on four seeds against 167 MHz (125 MHz plus a third), and met
   167 MHz on clk_ctl and rgmii_rxc, at commit bef37d7. `make pnr-ooc` cannot
   time this unit as it stands, because nextpnr requires its DELAYF cells to
   sit on top-level pins.
7. **Engine out of context below 167 MHz.** With the present synthesis
   (`-abc9 -nowidelut`), static placer and router1 the engine alone reaches
   150.5 and 151.2 MHz against 167 MHz (125 MHz plus a third), limited by the
   carrier and code oscillators (`frequency` and `theta` to the carrier
   table, the code phase carry to the dump). The 175.7 and 168.9 MHz in the
   engine specification came from synthesis without those options
   (`runs/engine-03-read-registers.md`).
8. **Coverage and four-state checks.** Line coverage of the top-level cases
   was about 72% against 90%, last measured before the hand-off search was built. The
   four-state Icarus reset run (`tb/top/icarus_reset_check.sh`) still shows
   SRAM DQ write data unknown after power-up. The gate-level smoke test did
   not finish (Icarus was still compiling the netlist after 49 minutes).
   None of these three runs is in CI.
9. **Full-length runs not built.** No make target yet runs the 1 s
   acquisition set with 48 tracks, gap recovery or long tracking in
   Verilator, so the stated rates are shown by the model and by unit
   testbenches, not at pin level. The PPS phase sweep of design review case R7
   and the 52- and 64-track aligned runs of R9 are not built.
10. **Time base tests.** The PPS tap rule (review case S3), holdover and the
    ADC clock-gap reload are exercised only at pin level by the reset case;
    the time base has no unit testbench in the repository.
11. **Beacon mode and 52 tracks** (the second release) are not built.
12. **Crossing details.** A gain written by the host can meet a read of the
    same slot in the dual-clock gain RAM and give one mixed word. A ring
    fetch queued before a clk_ctl reset can complete after it, and its tag
    can match a new fetch. The `pool_phase` sample is now on the rising
    clk_pool edge, and its hold margin (earliest arrival above 0.62 ns) is
    checked only in a routed run, which has not finished.
13. **Registers and status.** MDIO and PHY reset have no register yet. Any
    register response, not only the one that asked for it, releases a
    pending clk_ctl reset. Gain registers read back the host's value, not the
    calibrated one. The status record does not count tracks in tracking.
    The ADC input delay training sweep and the SRAM read training are not
    built; the taps are register values.
14. **CI time.** `.ci/run` took 3,932 s on a clean clone of commit bef37d7
    (11 stages passed, resets the listed known miss), over three times the
    twenty-minute aim, because the telemetry case must simulate 140 ms at
    about 37 us per wall second (3,813 s, on a machine busy with place and
    route); a telemetry record needs bit sync (16 bit transitions) and eight
    more bits. The other stages run beside it, synthesis the longest of them
    at 11.6 minutes.
15. **Model gaps.** Detection probability and false-alarm rate of the full
    search are analytic (chi-square) and were cross-checked on a few cells of
    the bit-exact engine, not measured by full searches.
16. **Header time checks.** The acquisition record, the raw snapshot and the
    telemetry framer now share one `sample_time` function with the model's
    previous-anchor fallback, tested against the model in
    `tb/unit/sample_time`, but the top-level checker compares the header time
    of measurement and telemetry packets only. The loop processor still
    computes the measurement time with its own copy of the fallback.
17. **Specification details.** The scheduler specification lists an
    ENGINE_BUSY input that the RTL does not have (the job table plays its
    part), and says the loop processor writes the context on port B, where
    the RTL writes it at S3 of the write-back. The scheduler's directed case
    `issue_behind_issue` cannot reach its own fault window, because the ready
    scanner spaces two tracks' issues 65 cycles apart.
