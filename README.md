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
| `make synth`, `make pack` | whole-design synthesis with resources per unit, the netlist step (carry chain ends, global buffer sinks, local constant drivers), and nextpnr packing | yes |
| `make netlist-proof` | equivalence proof of the netlist step on the whole design (hours) | no |
| `make check-pins` | LPF against the Trellis database and the top-level ports, plus its bad-input cases | yes |
| `make faults-run` | plants every fault of `faults/table.csv` in a copy and checks it is caught | yes |
| `make -j4 pnr SEEDS="1 2 3 4"` | full place and route per seed (static placer, router1), timing, hold, global clock and crossing checks, placement pictures | no |
| `make pnr-ooc UNIT=engine FREQ=167` | one unit out of context | no |
| `make model` | Murphi models of the context protocol and scheduler pipeline, hand-off search included (needs rumur) | no |
| `make release` | every full-size result from a clean checkout: netlist proof, four seeds, checks, bitstream | no |

`build/` is a link to a folder under `/var/cache` on the development machine
and an ordinary folder elsewhere. Every stage is redone when the content of
its inputs changes.

## Status

This page describes the tree of commit a7a1f3b unless a row names another.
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
| Unit testbenches against the model | engine, loop processor, ring, network, sample time, scheduler (37 checks and eleven directed cases) pass; the lane readout multiplexer is proven equal to its indexed form; channelizer passes 6 of 7 cases | `make unit-tests` |
| Top-level testbench through the pins | telemetry8 (eight vehicles to their first telemetry record: 8 acquisition, 8 hand-off, 447 measurement and 8 telemetry records) and vehicles8 match the model record for record in CI; registers, snapshot and PLL loss pass; resets fails | `runs/tb-top-02-telemetry.md`, `make top-short` |
| Whole-design synthesis | see the table below | `runs/pnr-05-global-buffers.md` |
| Netlist step | the carry chain ends, global buffer sinks and local constant drivers are proven on the self-test cases, each with planted faults that the proof catches; the proof of the whole design is not finished (known issue 2) | `make flow-selftest`, `runs/netlist-01-local-constants.md` |
| Whole-device place and route | routed once at commit 76df52e (81% of the slice logic cells, router1 in 5,993 s): clk_pool 70.91 MHz against 125 (missed), clk_ctl 72.98 against 62.5, ADC clock 103.17 against 100, rgmii_rxc 131.44 against 125, hold met, clk_pool and clk_ctl crossings 6.07 and 5.61 ns within 7.7 ns, ADC to pool crossing 8.91 ns against 8 ns (missed). This tree has placed but not routed (known issue 1) | `runs/pnr-05-global-buffers.md` |
| Engine out of context | met: 175.5 and 175.7 MHz against 167 MHz with the whole-design synthesis (`-abc9 -nowidelut`) | `runs/engine-04-readout-mux.md` |
| Planted faults | 5 of 5 caught (CI) | `faults/table.csv`, `make faults-run` |

Whole-design synthesis (`make synth`, `synth_ecp5 -abc9 -nowidelut`) and
packing after the netlist step (`make pack`):

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | EBR | MULT18X18D | Slice logic cells after packing |
|---|---|---|---|---|---|---|---|---|
| 52a965d | 39,715 | 14,462 | 518 | 71,747 (86%) | 64,779 | 207 | 113 | 76,898 (91%), before unhooking |
| 7576a0a | 39,768 | 14,467 | 518 | 71,810 (86%) | 64,789 | 207 | 113 | 74,619 (89%) |
| bef37d7 | 37,089 | 13,646 | 503 | 67,399 (81%) | 62,692 | 207 | 113 | 70,050 (83%) |
| 76df52e | 36,841 | 13,627 | 503 | 67,113 (80%) | 62,353 | 207 | 113 | 68,101 (81%), carry inputs absorbed, three global buffers |
| a7a1f3b | 36,743 | 13,710 | 503 | 67,181 (80%) | 62,087 | 207 | 113 | 68,547 (82%), with 360 local constant drivers |

LUT4 positions count each CCU2C as two and each DPR16X4 as six (four RAM and
two write-port LUTs), as nextpnr's "Total LUT4s" does; the device has 83,640.
`make synth` also writes the resources of each unit to `build/synth/usage.md`.

## Known issues

Each item is open at the commit of this README. Testbenches that fail today
run in CI as known misses: `tests/known_failures.txt` holds their exact
closing lines, so any new failure in them still fails CI.

1. **Whole-device timing.** One placement of the whole design has routed:
   commit 76df52e, seed 1, static placer and router1 in 5,993 s, at 81% of
   the slice logic cells. clk_pool reaches 70.91 MHz against 125 MHz, limited
   by block RAM read ports without their output register (4.26 ns
   clock-to-output from the scheduler's job queue, then 7.19 ns of routing
   to the tracking sequencer). clk_ctl (72.98 against 62.5 MHz), the ADC
   clock (103.17 against 100) and rgmii_rxc (131.44 against 125) are met,
   hold is met (worst slack 0.090 ns), and both clk_pool and clk_ctl
   crossings are within 7.7 ns (5.61 and 6.07 ns), but the ADC to pool
   crossing reaches 8.91 ns against 8 ns. That path runs from the filter
   bank's history RAM to a channelizer multiplier whose registers are on the
   ADC clock in the netlist, and nextpnr times its capture against clk_pool
   for a reason not yet found. That
   route was resumed from a written placement, and the LPF clock targets did
   not reach the global clock nets, so it was not timing-driven against the
   real targets (`runs/pnr-05-global-buffers.md`); the same netlist placed and
   routed in one run with the targets was still routing when this page was
   written. The tree of this page (commit a7a1f3b, 82%) has placed but not
   routed; router2's overuse on it turns upward after its fifth iteration,
   and router1 on two seeds still had about 160,000 arcs to route after
   6,140 s. The four-seed release run and a bitstream from a
   design that meets timing are not shown. Four attempts stand behind the
   routing: heap at 98% and 91% (place and route 03), heap and static at 89%
   (04), and static at 81 to 82% with global buffers for the widest control
   nets, local constant drivers and absorbed carry inputs (05), of which
   only the last routed. Router2's congestion map puts the overuse over the
   scheduler, the loop processor, the acquisition records, the network and
   the time base, which are dense in control nets with many distinct inputs
   per LUT, and not over the engines.
2. **Proof of the netlist step.** The rewrites of the netlist step are proven
   equal to the synthesized netlist on the self-test cases, but the proof of
   the whole design (`make netlist-proof`) proves about 400 of 142,283
   matched nets a minute and has never been run to its end. Only the release
   runs it (`runs/pnr-05-global-buffers.md`).
3. **Sizes above the plan.** At commit a7a1f3b the 14 engines take
   35,041 LUT4 positions (26,600 in the plan), about 2,500 each, and
   their delay line, accumulators and readout are near their minimum for
   this architecture. Trading the readout multiplexer for per-lane read
   registers saves about 4,150 slice logic cells but needs 10,500 more
   flip-flops, and because nextpnr takes one LSR net per tile the design
   would run short of flip-flop tiles instead (`runs/engine-02-flip-flop-trade.md`,
   `runs/engine-03-read-registers.md`). A readout built from wide-function
   multiplexers saves 2,373 slice logic cells but left neither placer a
   legal placement (`runs/engine-04-readout-mux.md`). The scheduler takes
   5,816 positions (4,000 in the plan), the loop processor 4,241 (3,500),
   the network 3,992 (4,000), the acquisition record unit 1,377 (not in the
   plan) and the time base 1,825 (800), from `build/synth/usage.md`. The
   block RAM is nearly all used (207 of 208 EBR). Function was not cut.
4. **Reset top-level case fails** (`resets`). Each domain reset alone, the
   ADC clock gap and the snapshot restart behave as specified, but the 17th
   register response waits behind a restarted 8-part snapshot and leaves
   334 us after its request, past the case's own 40 us deadline. The
   specification gives no response deadline, and the case was left as
   written.
5. **Channelizer index jump** (`tb/unit/channelizer`, case `index_jump`).
   Frames in the pipeline take another frame's index when the input index
   jumps by other than a multiple of 512 without a gap. The capture unit holds
   the adc domain in reset across every gap, so the product does not drive
   such a jump.
6. **Narrow search after loss of lock.** A track that loses lock, and a
   retasked track, runs 16-lane dwells through the loop processor. The model
   stops a track at loss of lock, so this path is not compared with the model.
7. **Network clk_pool margin.** With its I/O cells replaced by fabric
   registers, the network unit reached 139.7 to 146.5 MHz on clk_pool out of
   context on four seeds against 167 MHz (125 MHz plus a third), and met
   167 MHz on clk_ctl and rgmii_rxc, at commit bef37d7. `make pnr-ooc` cannot
   time this unit as it stands, because nextpnr requires its DELAYF cells to
   sit on top-level pins.
8. **Mixer multipliers with one input register.** The engine's mixer
   multipliers register their A input and take the carrier table on B
   without a register. nextpnr 0.11 warns that it does not support the mixed
   mode and times both inputs as unregistered, which is pessimistic for A.
   Its bitstream writer sets the two input registers separately. The mode
   has not been checked in hardware (`runs/engine-04-readout-mux.md`).
9. **Coverage and four-state checks.** Line coverage of the top-level cases
   was about 72% against 90%, last measured before the hand-off search was built. The
   four-state Icarus reset run (`tb/top/icarus_reset_check.sh`) still shows
   SRAM DQ write data unknown after power-up. The gate-level smoke test did
   not finish (Icarus was still compiling the netlist after 49 minutes). Its
   parameter pruning had dropped every TRELLIS_FF CEMUX and LSRMODE, which is
   fixed and tested in `make sim-prims`, but the smoke test was not run again.
   None of these three runs is in CI.
10. **Full-length runs not built.** No make target yet runs the 1 s
   acquisition set with 48 tracks, gap recovery or long tracking in
   Verilator, so the stated rates are shown by the model and by unit
   testbenches, not at pin level. The PPS phase sweep of design review case R7
   and the 52- and 64-track aligned runs of R9 are not built.
11. **Time base tests.** The PPS tap rule (review case S3), holdover and the
    ADC clock-gap reload are exercised only at pin level by the reset case;
    the time base has no unit testbench in the repository.
12. **Beacon mode and 52 tracks** (the second release) are not built.
13. **Crossing details.** A gain written by the host can meet a read of the
    same slot in the dual-clock gain RAM and give one mixed word. A ring
    fetch queued before a clk_ctl reset can complete after it, and its tag
    can match a new fetch. The `pool_phase` sample is now on the rising
    clk_pool edge, and its hold margin (earliest arrival above 0.62 ns) is
    checked only in a routed run, which has not finished.
14. **Registers and status.** MDIO and PHY reset have no register yet. Any
    register response, not only the one that asked for it, releases a
    pending clk_ctl reset. Gain registers read back the host's value, not the
    calibrated one. The status record does not count tracks in tracking.
    The ADC input delay training sweep and the SRAM read training are not
    built; the taps are register values.
15. **CI time.** `.ci/run` took 1,792 s on a clean clone of commit a7a1f3b
    (11 stages passed, resets the listed known miss), about one and a half
    times the twenty-minute aim, because the telemetry case must simulate
    140 ms (1,743 s); a telemetry record needs bit sync (16 bit transitions)
    and eight more bits. The other stages run beside it, synthesis the
    longest of them at 297 s.
16. **Model gaps.** Detection probability and false-alarm rate of the full
    search are analytic (chi-square) and were cross-checked on a few cells of
    the bit-exact engine, not measured by full searches.
17. **Header time checks.** The acquisition record, the raw snapshot and the
    telemetry framer now share one `sample_time` function with the model's
    previous-anchor fallback, tested against the model in
    `tb/unit/sample_time`, but the top-level checker compares the header time
    of measurement and telemetry packets only. The loop processor still
    computes the measurement time with its own copy of the fallback.
18. **Specification details.** The scheduler specification lists an
    ENGINE_BUSY input that the RTL does not have (the job table plays its
    part), and says the loop processor writes the context on port B, where
    the RTL writes it at S3 of the write-back. The scheduler's directed case
    `issue_behind_issue` cannot reach its own fault window, because the ready
    scanner spaces two tracks' issues 65 cycles apart.
