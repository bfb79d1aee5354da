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
| `doc/lockstep.rst` | the lockstep benches that compare a unit with its RTL at another commit, cycle by cycle |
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
| `make four-state` | the four-state reset run of the behavioural netlist in Icarus (case `reset_idle`), failing on any unknown or floating output after reset | yes |
| `make synth`, `make pack` | whole-design synthesis with resources per unit, the netlist step (carry chain ends, global buffer sinks, local constant drivers) with its cone-by-cone proof, nextpnr packing, and the floorplan check of the packed design (every region within its fill limit and its EBR and multiplier sites) | yes |
| `make netlist-smoke` | the gate-level smoke test: case `netlist_register` through the pins on the netlist of `make netlist`, in Verilator (about 20 minutes) | no |
| `make netlist-proof` | the slower Yosys equivalence proof of the netlist step on the whole design (hours) | no |
| `make check-pins` | LPF against the Trellis database and the top-level ports, plus its bad-input cases | yes |
| `make faults-run` | plants every fault of `faults/table.csv` in a copy and checks it is caught | yes |
| `make -j4 pnr SEEDS="1 2 3 4"` | place and route in one run per seed with the floorplan of `scripts/floorplan.py` (static placer, router1, no allow-fail option), then the timing, hold, clock target, global clock, crossing and floorplan checks and placement pictures | no |
| `make pnr-ooc UNIT=engine FREQ=167` | one unit out of context; `CLOCKS="clk_pool=167 clk_ctl=83"` gives several clocks | no |
| `make full-runs` | the full-length top-level cases (48 tracks with four cold searches) | no |
| `make lockstep UNIT=sched REF=<commit>` | the scheduler or the loop processor (`UNIT=loop`) beside its RTL at a reference commit, every output compared in every cycle under the unit bench and random traffic; `CHANGED=<tree>` compares another working tree, and `COMMANDS_IN_SEARCH=1` also sends commands to tracks under hand-off search; a random run fails when a command has not ended within 3.03 million pool cycles | no |
| `make lockstep-faults` | plants seven faults in copies of the scheduler and the loop processor and checks that the lockstep bench reports each | no |
| `make model` | Murphi models of the context protocol and scheduler pipeline, hand-off search included (needs rumur) | no |
| `make release` | every full-size result from a clean checkout: netlist proof, four seeds, checks, bitstream | no |

`build/` is a link to a folder under `/var/cache` on the development machine
and an ordinary folder elsewhere. Every stage is redone when the content of
its inputs changes.

## Status

Each row names the commit its figures come from. The whole-design synthesis
figures are those of 175389b (`make synth netlist pack` on a clean clone),
whose RTL is that of this page, and the placement figures those of the same
netlist with the floorplan of 80b68b3 (`runs/pnr-12-tap-count.md`). No
netlist since 76df52e has routed.
Every figure below names the run record in `runs/` (or the specification
section) that holds it, and every run record names the commit it was made on.

| Item | State | Figure and record |
|---|---|---|
| Pin and bank plan | met: 185 pins, banks 32/48, 15/32, 67/72, 71/80, checked against the Trellis database; `rgmii_rxc` on the upper-left PLL input (C2) | `make check-pins`, `doc/pins.rst` |
| Channelizer | bit-exact with the model; 45.2 dB total alias rejection, 0.18 dB ripple; host and calibration gains cross whole into the idle bank of a two-bank gain RAM and take effect at a frame end | `runs/model-channelizer.md`, `runs/engine-05-multiplier-mode.md` |
| ADC deskew | each of the 13 data pairs trained from the ADC test pattern at start-up and on request; the unit bench finds every eye within one tap over nine scenarios; a tap written during a training wins over the trained tap; a training no longer sets the over-range fault; the delay lines, their stepper and the tap port take no adc reset, so no tap is written again after one, and every valid sample matches the ADC model across adc resets, with the samples held after a reset that meets a data load (up to 6.4 us); a data tap write steps its line from the tap that it has, so a write within the eye gives no wrong sample (`tap_in_eye`, where the reload at tap 0 gave 42 to 65 wrong valid samples per write); the tap port is reset only at configuration, so every `deskew_pair` shows the tap of its line after a ctl reset that cuts tap writes (`tap_ctl_reset`, 24 trials); SRAM read capture meets its budget with a fixed setting | `runs/capture-01-deskew.md`, `runs/capture-02-status-and-taps.md`, `runs/capture-04-replay-samples.md`, `runs/capture-05-tap-port-reset.md`, `runs/capture-06-tap-step.md`, `doc/io_budget.rst` |
| Acquisition search | 161 x 2,048 cells in 0.70 s with hand-off in 0.72 s (model); a pass change now costs 8 cycles, a full search 0.699 s | `runs/model-acquisition.md`, `runs/area-01-pool-control.md` |
| Fine hand-off search | built in the scheduler on a microcoded 16-bit datapath, bit-exact with the model: 125 Hz bins over 16 lanes and four periods, hand-off record (codes 4 and 5) | *Hand-off search* and *Hand-off controller* in the scheduler specification, `make unit-sched` |
| Tracking | no telemetry bit error in 3,095,528 bits at 45 dB-Hz with rates up to 500 Hz/s (bit error rate below 9.7e-7 at 95%, model) | `runs/model-detection.md`, `runs/model-tracking.md` |
| Detection and false alarm | measured over full bit-exact searches at the reset threshold: 10,000 of 10,000 vehicles found at 45 dB-Hz (miss rate below 3.0e-4 at 95%), 26 alarms in 30,000 noise-only searches (8.7e-4 per search, 95% interval 5.7e-4 to 1.27e-3, analytic 9.97e-4) | `runs/model-detection.md` |
| Context protocol | both Murphi models pass (2,769,825 and 2,251,330 states); the pipeline's stages, stalls and bypasses did not change with the registered pool ports | `runs/model-checking.md`, `runs/sched-01-pipeline.md` |
| Unit testbenches against the model | engine, loop processor, ring (with fetch aborts), network and register readback (63 checks, the marked response that a pool reset meets, register requests to 0.0.0.0 while unaddressed, no ARP reply for 0.0.0.0 and MDC phases through ctl resets included), sample time (index wrap included), pool control, capture and deskew (19 scenarios, 2,225 checks, tap writes in a training, tap writes within the eye with every valid sample against the model, tap writes cut by ctl resets, over-range while held, the PPS tap and steady bit of every anchor, the unsteady window of each PPS load, PPS and data loads that run on through adc resets, one of them released inside a ctl reset and one in a DCO stop, and every valid sample against the model across adc resets, included), Gray-coded count crossing, acquisition record (zero-energy search included), time base (17 scenarios, 1,582 checks, unsteady anchors refused, holdover, reload race, catch-up run, ADC clock stops of 15 ns, 65 ns and 1 us, gap reloads with drifting clocks and no measured second, the five scenarios of the gap restart review, and every reload within 36 samples of the true index included) pass; scheduler (59 checks, no result taken while the ctl side is in reset, zero-energy acquisition and fine grid, the dwell after a lost one, and host commands to a track in its hand-off search included) passes; channelizer passes 7 of 8 cases (known issue 3); ADC serial port (21 checks, ctl resets of 1 to 16 cycles at every phase of a frame) passes | `make unit-tests`, `runs/timebase-04-catch-up.md`, `runs/timebase-05-short-stop.md`, `runs/net-03-marked-response.md`, `runs/net-04-small-defects.md`, `runs/capture-02-status-and-taps.md`, `runs/gap-01-track-return.md`, `runs/timebase-07-true-index.md`, `runs/capture-03-pps-tap-steady.md`, `runs/capture-06-tap-step.md` |
| Lockstep benches | the scheduler and the loop processor of d920b8f against their own RTL: 0 mismatches in 144 million scheduler and 61 million loop processor samples (unit benches and three random seeds each, resets in mid-traffic); seven planted faults reported, two of them by the random runs alone | `make lockstep`, `make lockstep-faults`, `runs/lockstep-01-main-against-itself.md` |
| Top-level testbench through the pins | telemetry8 (8 acquisition, 8 hand-off, 448 measurement and 8 telemetry records) and vehicles8 match the model record for record; registers, snapshot, resets (every domain reset alone with an access at the first edge after it), PLL loss, RXC loss (receive PLL unlocked in mid-frame), reset_release, reset_then_request and phy_management pass; register_map (registers that no other case reads, ARP) passes; ADC clock stops of 1 and 3 us after an anchor (timestamps against the true sample time and the model, gap counted), a second snapshot trigger during a capture (refused and counted, busy from the trigger), fifo_overflows and fault bits across pool, adc and ctl resets, and deskew trainings with tap writes pass; a second snapshot trigger in every ctl cycle around the hand-over is refused (snapshot_handover), and register_map (register defaults and widths, staging words, ARP) passes; calibration (64 power sums against the model, gains against the specification, 95 checks) and retask_short (194 checks) pass outside CI on 19d4d48, whose RTL is that of this page; the header time and flags of every packet type are compared with the model's time base, also after a ctl reset that follows an anchor (ctl_reset_anchor); calibration_reset, snapshot_pool_reset, adc_spi_reset and adc_tap_reset (a calibration abandoned by an adc reset, a snapshot resent from part 0 after a pool reset, a serial frame cut by a ctl reset, a tap write during the adc reset of its own request) pass in CI; narrow_retask (loss of lock, narrow search and retask) matches the model outside CI on 19d4d48 (1,602 checks, 209 measurement records), and gap_short (a 10 us gap with drifting clocks, both tracks back 3.5 and 2.6 ms after it, 367 checks) outside CI on 19d4d48 (known issue 4) | `runs/tb-top-02-telemetry.md`, `runs/coverage-01-top-level.md`, `runs/net-01-registers.md`, `runs/timebase-01-unit-bench.md`, `runs/model-narrow-search.md`, `runs/gap-01-track-return.md`, `runs/coverage-01-top-level.md`, `runs/coverage-02-ctl-reset-and-cases.md`, `make top-short` |
| Line coverage | not met: 88.6% of the RTL lines (6,372 of 7,189, every file counted) by the 22 CI cases of the top-level testbench, against 90% (tree of the merged coverage cases on 049a0cd); 469 of the 817 missed lines run only at elaboration, and without them the figure is 94.8% (known issue 7) | `tb/top/coverage.sh`, `runs/coverage-02-ctl-reset-and-cases.md` |
| Full-length runs | `make full-runs` with the 48-track case: its first 175 ms (48 tracks, 1,943 measurement records, no missed update) and a 12-vehicle cold-search case pass; the whole 1.2 s case and the gap, reference-loss and aligned-epoch runs are open (known issue 6) | `runs/tb-top-04-full-length.md` |
| Four-state reset run | met: case `reset_idle` in Icarus on the behavioural netlist, 0 unknown output checks, now a CI stage (about 5 to 10 minutes); it had stopped compiling, and two register-file requests now start at zero | `make four-state`, `runs/fourstate-01.md` |
| Gate-level smoke test | met for one case: `netlist_register` passes on the netlist of `make netlist` in Verilator (12 passed, 0 failed, also on 175389b) and fails on two planted netlist faults; outside CI, about 20 minutes (known issue 7) | `make netlist-smoke`, `runs/netlist-02-gate-smoke.md`, `runs/capture-06-tap-step.md` |
| Whole-design synthesis | see the table below | `build/synth/usage.md` |
| Netlist step | met: every rewritten netlist is proven equal to the synthesized one cone by cone in `make netlist` (549,368 pins, about 6 s); the proof fails on the ten planted wrong rewrites of the flow self-test; the receive PLL's feedback and the RX capture clocks are checked on the hand-placed clock buffer, with four rewired bad cases | `scripts/netlist_local_proof.py`, `scripts/check_rx_feedback.py`, `make flow-selftest` |
| Units out of context at a third above their clock | met except one seed: engine 187.02 and 192.75 MHz against 167 (carry-chain forms, `runs/area-04-engine-carry.md`); tracking sequencer 189.93, acquisition group 219.49, pool control with engine shells 162.36 on seed 1 (missed) and 178.19 on seed 2; scheduler 186.43 (clk_pool) and 94.38 (clk_ctl, against 83); network core 177.94, 176.62, 171.29 and 170.39 on four seeds; loop processor 91.48 against 83; channelizer 158.00 against 133; acquisition records 401 and 111 (clk_ctl); time base 91.73 against 83; PPS output 190.33 | `runs/area-01-engine.md`, `runs/area-01-pool-control.md`, `runs/area-02-ram-bypass.md` (scheduler figures from the review fix of row P1), `runs/area-01-network-capture.md`, `runs/area-01-dsp-units.md`, `runs/timebase-04-catch-up.md` |
| Whole-device place and route | not met: the design places but does not route. On 175389b (floorplan of 80b68b3) router1 had 201,292 and 210,547 arcs left after 1,797 s and 1,914 s on seeds 1 and 2, with placement estimates of clk_pool 78.03 and 71.14 MHz, clk_ctl 54.20 and 54.00, ADC clock 76.11 and 76.83 (`runs/pnr-12-tap-count.md`). On 505a2af router1 had 199,992 arcs left after 1,793 s and router2's overuse stayed at about 50,500 wires from its fifth iteration; the fan-out cuts of the scheduler and loop processor moved the overuse by 2%, and router2's alternate weights, engine regions and band blockages did not help (known issue 1). The last routed design is commit 76df52e: clk_pool 70.91 MHz against 125, clk_ctl 72.98 against 62.5, ADC clock 103.17 against 100, rgmii_rxc 131.44 against 125, hold met | `runs/pnr-12-tap-count.md`, `runs/pnr-11-fanout-cuts.md`, `runs/pnr-10-congestion-trials.md`, `runs/pnr-05-global-buffers.md` |
| Planted faults | 5 of 5 caught (CI) | `faults/table.csv`, `make faults-run` |

Whole-design synthesis (`make synth`, `synth_ecp5 -abc9 -nowidelut`) and
packing after the netlist step (`make pack`):

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | EBR | MULT18X18D | Slice logic cells after packing |
|---|---|---|---|---|---|---|---|---|
| 76df52e | 36,841 | 13,627 | 503 | 67,113 (80%) | 62,353 | 207 | 113 | 68,101 (81%), carry inputs absorbed, three global buffers |
| a7a1f3b | 36,743 | 13,710 | 503 | 67,181 (80%) | 62,087 | 207 | 113 | 68,547 (82%), with 360 local constant drivers |
| df3e3b4 | 38,519 | 13,771 | 469 | 68,875 (82%) | 69,242 | 207 | 113 | 70,317 (84%), units pipelined, ADC deskew |
| 4968eb8 | 38,711 | 13,794 | 469 | 69,113 (83%) | 69,286 | 207 | 113 | 70,565 (84%) |
| 138c6c1 | 37,721 | 13,665 | 531 | 68,237 (82%) | 59,364 | 207 | 113 | 69,655 (83%), flip-flop copies removed |
| cdd0b61 | 37,325 | 13,658 | 531 | 67,827 (81%) | 58,489 | 207 | 113 | 69,244 (82%), block RAM bypasses removed |
| d41da31 | 37,865 | 13,671 | 531 | 68,393 (82%) | 58,545 | 207 | 113 | 69,533 (83%), Gray-coded counts, snapshot busy, second PLL |
| bc3aaf7 | 28,449 | 16,848 | 531 | 65,331 (78%) | 58,545 | 207 | 113 | 66,433 (79%), engine readout, operand selects and peak compare on CCU2C chains |
| 505a2af | 28,663 | 16,979 | 531 | 65,807 (79%) | 58,519 | 207 | 113 | 66,915 (80%), scheduler and loop processor select copies, pool reset copies, gap restart from the counted samples |
| e277f42 | 28,717 | 16,989 | 531 | 65,881 (79%) | 58,548 | 207 | 113 | 66,989 (80%), command parking, gap restart count since a release; floorplan check met |
| 049a0cd | 28,615 | 16,992 | 531 | 65,785 (79%) | 58,587 | 207 | 113 | 66,892 (80%), PPS tap in use and steady bit in the anchor word; floorplan check met |
| faed69f | 28,662 | 16,992 | 531 | 65,832 (79%) | 58,576 | 207 | 113 | 66,942 (80%), ctl reset started on a clk_ctl edge, tap port outside the adc reset with the sample hold; floorplan check met |
| 175389b | 28,857 | 17,049 | 531 | 66,141 (79%) | 58,710 | 207 | 113 | 67,238 (80%), tap count of the data lines; floorplan check met with the capture region one column wider (80b68b3) |

LUT4 positions count each CCU2C as two and each DPR16X4 as six (four RAM and
two write-port LUTs), as nextpnr's "Total LUT4s" does; the device has 83,640.
`make synth` also writes the resources of each unit to `build/synth/usage.md`.
The rows of df3e3b4 and 4968eb8 come from the CI runs on clean clones of those commits, 138c6c1 and cdd0b61 from `make synth pack` on clean clones (`runs/pnr-08-flip-flops-cut.md`), and d41da31 and bc3aaf7 from `make synth pack` in the working trees of those commits, 505a2af from `make netlist pack` on a clean clone, e277f42, 049a0cd and faed69f from the CI runs on clean clones, and 175389b from `make synth netlist pack` on a clean clone (`runs/capture-06-tap-step.md`). The 566 positions over cdd0b61 are the mends of this round: the Gray-coded counts, snapshot busy and tap-write logic (about 240, `runs/capture-02-status-and-taps.md`), the zero-energy compares, the MDC tail and the SCLK finish.

## Known issues

Each item is open at the commit of this README. Testbenches that fail today
run in CI as known misses: `tests/known_failures.txt` holds their exact
closing lines, so any new failure in them still fails CI.

1. **Whole-device timing.** No routed timing of the pipelined design
   exists. The design places in 5 to 17 minutes and does not route. On the
   netlist of 175389b (66,141 LUT4 positions, 79%, floorplan of 80b68b3)
   router1 still had 201,292 arcs to route after 1,797 s on seed 1 and
   210,547 after 1,914 s on seed 2 (`runs/pnr-12-tap-count.md`), and on
   505a2af 199,992 after 1,793 s, the course of every netlist since
   138c6c1, which in *Place and route 08* gained about 5,000 arcs per
   1,000 s after its first 80 minutes (about nine more hours), and router2's
   overused wires fell to 50,523 at its fifth iteration and then stayed
   (`runs/pnr-11-fanout-cuts.md`). The overuse lies over the control units
   (the scheduler holds 17% of it with 8% of the positions) and is spread
   over many nets: the 25 largest hold under 3%, and splitting the largest
   selects and `rst_pool` into local copies moved the total by 2%. Router2's
   alternate weights, engine logic held to its floorplan rectangles (the
   static placer did not converge) and placement blockages in the lower band
   did not help (`runs/pnr-10-congestion-trials.md`). A routed result needs a
   much larger cut of the control units' wiring than any of these. The
   placement estimates, about 15% below routed figures on earlier netlists,
   are clk_pool 78.03 and 71.14 MHz, clk_ctl 54.20 and 54.00 MHz and ADC
   clock 76.11 and 76.83 MHz on 175389b (seeds 1 and 2), so routing alone
   would not meet the clocks either. The last
   routed design, commit 76df52e, was not timing-driven and reached clk_pool
   70.91 MHz against 125 (`runs/pnr-05-global-buffers.md`). nextpnr-ecp5
   times every multiplier of a DSP block against the block's first clock,
   and the floorplan gives each unit whole DSP blocks
   (`runs/pnr-06-floorplan.md`). The four-seed release run and a bitstream
   from a design that meets timing are not shown.
2. **Sizes above the plan.** The 14 engines take 31,905 LUT4 positions
   (26,600 in the plan), about 2,280 each, after their lane readout,
   operand selects and peak compare moved onto CCU2C chains (34,915 before,
   `runs/area-04-engine-carry.md`); the lane accumulators and readout
   arithmetic make up most of the rest (`runs/area-01-engine.md`). The
   scheduler takes 5,311 positions (4,000 in the plan), the loop processor
   4,372 (3,500), the network 4,070 (4,000) and the time base 2,061 (800),
   most of it the 48-bit index and anchor arithmetic that the time base
   specification requires (`runs/timebase-02-size.md`) and, since the gap
   restart counts samples, about 350 more out of context
   (`runs/gap-01-track-return.md`, `runs/gap-02-restart-faults.md`).
   The whole design takes 66,141 LUT4 positions against about 50,700 LUTs
   in the plan (synthesis of 175389b). The block RAM is nearly all used
   (207 of 208 EBR). Function was not cut. `build/synth/usage.md` charges
   cells to units by Yosys's generated cell names, which moves hundreds of
   positions between units; `scripts/lut_constructs.py` charges them by
   construct instead. Its study of the control units ranks cuts worth about
   1,000 to 1,500 positions in all (`runs/area-03-control-luts.md`). The
   fan-out cuts of the scheduler and the loop processor are made
   (`runs/area-05-scheduler-fanout.md`, `runs/area-06-loop-fanout.md`);
   they split the congested selects and `rst_pool` into local copies and
   save almost no positions. The cuts of ranks 3 to 7 are not made, and
   rank 4 was found not to apply (the hand-off already reads the result
   from its block RAM).
   The engine's CCU2C cells carry `keep` through abc9, which without it
   dropped the peak compare from a clock enable, and whether abc9 treats the
   adders that Yosys itself maps to CCU2C the same way was not checked: the
   netlist proof starts from the synthesized netlist, and the gate-level
   smoke test runs only register access (known issue 7).
3. **Channelizer index jump** (`tb/unit/channelizer`, case `index_jump`).
   The channelizer specification refuses an input index jump of other than a
   multiple of 512 unless 160 idle cycles or an adc reset come first, and a
   simulation assertion stops the run at such a jump; the case makes one and
   stays listed. The capture unit loads an index only while capture is not
   running, so the product does not make such a jump.
4. **Track return after an ADC clock gap.** The time base counts the
   samples up to a stop on the divided ADC clock and extrapolates only the
   gap, at the ratio of the two clocks over the last clean window of 2^26
   `clk_ctl` cycles or, before the first window ends, over the count since
   the PLL locked, and a lost dwell moves the carrier frequency by the
   carrier rate. In `gap_short` (two tracks, a 10 us gap 35 ms after the only
   PPS, oscillator at -250 ppm, ADC at +45 ppm) the index restarts 26 samples
   low, where it was 1,058 low, and both tracks are back 3.5 and 2.6 ms after
   the gap, every record matching the model. The model returns every track
   3.9 ms after gaps of 10 us, 100 ms and 1 s at three points of the second
   with rates up to 500 Hz/s, also 0.75 s after the PLL locks
   (`runs/gap-01-track-return.md`). Without a clean window the ratio comes
   from the changes counted since the lock or the latest release, and a ctl
   reset during a hold no longer ends it without its reload
   (`runs/gap-02-restart-faults.md`). A gap within 67 ms (2^22 cycles) of the
   lock or of a release, before any clean window, is still extrapolated at the
   measured second, nominal until measured, because a shorter count gives no
   better ratio than 1.2 ppm. With the drifting clocks a 1 s gap 40 ms after
   the lock restarts 29,514 samples low in the time base bench, and a 20 ms
   gap 618 low in the model, and their tracks do not return. No top-level
   case runs a ctl reset in a hold. Gaps longer than 10 us run in the model
   and the time base bench only. The
   narrow search keeps only lanes 0, 7, 8, 9 and 15 of its 16-lane readout,
   so it does not search (`runs/model-narrow-search.md`). Out of context the
   fix costs 354 LUT4 positions in the time base (32 of them for the count
   since a release) and 245 in the scheduler.
   `gap_short` and `narrow_retask` run by name outside CI. On 19d4d48,
   whose RTL is that of this page, `narrow_retask` matched the model (1,602
   checks, 209 measurement records, 3,909 s on a shared machine) and
   `gap_short` passed (367 checks). The time base testbench holds
   every reload to the true index within 36 samples, and its scenarios for
   rows G1 to G3 of the review of the gap restart pass (0, 0, -10 and +4,
   -5 and -11 samples), where before the fix `gap_window_end` restarted
   29,513 samples low, `gap_window_end_referenced` 3,989 high,
   `gap_second_reload` 26,551 low, and in `gap_reset_return` and
   `gap_reset_request` a ctl reset dropped the hold with no reload
   (`runs/timebase-07-true-index.md`).
5. **Timing detail not modelled by nextpnr.** The 28 multipliers of the
   channelizer register their inputs and output but not the product;
   nextpnr times them as fully registered, so the path through the
   multiplier array is not checked by the timing report (the engines' energy
   squares now use their pipeline register and are timed).
   `ring_ctrl` cannot be timed out of context, because nextpnr places its DQ
   input delays only at top-level pins. The hand-off search's own block RAMs,
   the result assembler's sums and the acquisition records' track-code
   lookup (7.46 ns against 12 ns on clk_ctl) still read block RAM without an
   output register. Out of context the pool control with engine shells
   missed 167 MHz on seed 1 (162.36) and met it on seed 2 (178.19), on the
   shared pass planner's paths; the loop processor keeps 10% over 83 MHz
   (queue RAM into the multiplier), and the scheduler's clk_ctl 14%
   (94.38), after this round's cuts. The ring controllers' new distributed RAM read path is
   untimed like the rest of `ring_ctrl`, and `adc_capture` (the deskew
   trainer) cannot be placed out of context either.
6. **Full-length runs.** `make full-runs` runs the 48-track case with four
   cold searches, whose first 175 ms pass. No run of the whole 1.2 s case
   has finished. The first was ended from outside and left no result. A
   second, on 69613a1 on a machine shared with four other simulations,
   simulated 166 ms in 56 minutes (0 testbench errors up to then), which
   puts the whole case at about 6.8 hours, past its 5-hour limit, and was
   stopped; the case checks its records only at the end. The ADC clock gap runs with 48 tracks (1 s
   and 10 us; a 10 us gap with two tracks is `gap_short`, known issue 4),
   the reference-loss run and the 52- and 64-track aligned-epoch runs of
   design review R9 are not built: the model has no 10 MHz-loss flag in its
   record headers, and the loop update time is not visible at the pins. The design has no counter of
   missed loop updates; missed updates are found from the records.
7. **Coverage and gate level.** Line coverage of the 22 CI cases of the
   top-level testbench is 88.6% against 90% (6,372 of 7,189 lines), counted
   over every RTL file. The earlier figures (87.0%, 88.5% with
   `calibration` and `retask_short`) left out the files with no missed
   line and were about 1.2 points low; the same count gives 88.3% for the
   17 cases before the five new ones. The two longest cases kept their
   coverage data from the earlier run rather than a run on this tree
   (`runs/coverage-02-ctl-reset-and-cases.md`). Of the 817 lines still
   missed, 469 lie in functions that run only at elaboration (the hand-off
   assembler and two LUT tables), which Verilator counts but no simulation
   reaches, and without them the figure is 94.8%. Most of the rest are loss
   of lock, narrow search, refusals and wide searches, which need longer
   runs than CI holds, and the end of a calibration (42.8 ms).
   The gate-level smoke test (`make netlist-smoke`) passes on the netlist of
   `make netlist` in Verilator, but runs only the register case
   `netlist_register` (12 checks), with no timing, and takes about 20
   minutes beyond synthesis, mostly the Verilator build, so it is not in CI
   (`runs/netlist-02-gate-smoke.md`). The netlist step's output needs a
   conversion before Yosys reads it back (its 372 local constant drivers
   share their nets' names, and the carry rewrite leaves 3,066 outputs
   unconnected), and the pads are simulated with the project's `BB` model.
8. **Beacon mode and 52 tracks** (the second release) are not built.
9. **Time base corners.** A ctl reset during an ADC hold now keeps the
   hold and ends in its reload (time base scenarios `gap_reset_return` and
   `gap_reset_request`), and no top-level case runs one. A ctl reset or a refused edge in the
   middle of a catch-up run was not simulated (`runs/timebase-04-catch-up.md`).
   An ADC clock stop that ends before the release of a reload is not
   counted (the index stays right because the capture is held), and stops
   between 15 and 65 ns, whose outcome depends on the phase, were not run
   (`runs/timebase-05-short-stop.md`). The anchor overrun flag travels in the
   anchor handshake word, so an overrun from before a ctl reset can show with
   the first anchor after it. Read from the RTL and not simulated:
   `timebase.sv` gives an accepted edge within half a second of the latest
   anchor that anchor's second whether the anchor was heard or synthetic,
   where the specification keeps the second only after a synthetic anchor,
   so an accepted PPS glitch would not step the second as specified.
10. **Register request rate.** The register document allows one request
    outstanding at a time, because back-to-back requests keep a response
    always waiting ahead of telemetry until loop updates are missed. The
    bound of about 390 us on telemetry's wait was worked out from the frame
    times and not run.
11. **CI time.** `.ci/run` took 1,618 s on a clean clone of commit cae55c0
    (all 12 stages passed), 2,640 s on 486961a, 2,671 s on eaf2c7e,
    2,713 s on e277f42, 2,447 s on 049a0cd, 2,454 s on df90ba0,
    2,590 s on faed69f and 2,276 s on 5672ad8 (12 passed each time, with
    other simulations and place-and-route runs on the same machine),
    against the twenty-minute aim. The top-level
    stage is the longest, now 22 cases side by side, with telemetry8
    simulating 140 ms through the pins on one core; the profile-guided
    build made it 1.74 times as fast (`runs/tb-top-03-ci-time.md`). The
    CCU2C model makes the engine bench about 18% slower in Verilator
    (`runs/area-04-engine-carry.md`).
12. **Model gaps.** The detection, false-alarm and bit error runs use white
    Gaussian noise at the target level at slot level, without the channelizer
    in the path, and bit errors were counted at 45 dB-Hz only
    (`runs/model-detection.md`). The tracker's own bit error study
    (`tracker.py --study ber`) dates its records without code Doppler, so at
    large Doppler over long runs it compares the wrong bits. The PPS phase
    sweep of design review R7 is not built.
13. **Simulation models.** The shared DELAYF model in `sim/prims` drops an
    edge that comes sooner than its delay under Verilator (Icarus keeps it);
    the capture bench uses a queued model of its own. The EHXPLLL model does
    not move its outputs to cancel a feedback delay (known issue 16). The
    track staging registers read zero after configuration only because the
    device clears its RAM then; the simulation starts them undefined. The crossing table of the
    resets specification is kept by hand; no script compares it with the
    RTL. The top-level testbench's ADC model stops the run on the 6- or
    7-bit serial frame that a ctl reset leaves, which the specification
    allows, so `register_map` leaves that out; `adc_spi_reset` names the
    cut frames that it expects instead. The case checker follows *Time
    base*, section *Resets*, after a ctl reset that follows an anchor, but
    the comparison of track records with the model does not, and no case
    with tracks has such a reset (`runs/coverage-02-ctl-reset-and-cases.md`).
14. **Ctl reset sequence in the unit benches.** Rows P1, P2 and P3 of
    *Review of the flip-flop reductions* in the design review are fixed. A
    requested ctl reset now starts as a clk_ctl register output, which the
    routed crossing check would bound at every pool-side sampler, but no
    routed design exists to show it (known issue 1), and a zero-delay
    simulation does not tell the new structure from the old. The scheduler
    bench checks P1 with a procedural model of the reset sequence, not with
    `clock_reset` itself. The scheduler's lockstep bench, whose random runs
    model the new sequence the same way, found 0 mismatches against 049a0cd
    over its 17 unit-bench runs and three seeds of 20 million pool cycles
    with eight ctl resets (`make lockstep UNIT=sched REF=049a0cd`, 20 passed
    on 01c9591); the loop processor's lockstep bench was not run.
15. **Block RAM collisions left undefined.** Six scheduler, loop, filter
    bank and register file RAMs and the tracking sequencer's RAMs no longer
    carry a read-during-write bypass, on written arguments that no used read
    meets a write. Simulation returns an inverted word on such a collision
    in `simple_dual_port_ram` (not in the tracking sequencer's own RAMs), so
    a used collision shows only where a testbench compares its effect; two
    planted collisions (the ready scan, a staged register write) went
    undetected. With `NO_RW_CHECK` set the RAM ignores `rd_clk`, and nothing
    checks that a user has one clock. The scheduler specification says a
    colliding read of an epoch-frame register returns either frame, which a
    DP16KD does not promise (`runs/area-02-ram-bypass.md`).
16. **RGMII receive budget.** The receive capture uses a PLL on `rgmii_rxc`
    (C2, ULC_GPLL0T_IN) whose feedback is taken from the global buffer of
    `clk_rx`, with no DELAYF. *I/O timing budgets*, section *RGMII*, gives
    it 0.44 ns of setup and 0.15 ns of hold margin (x = +0.20 ±0.45 ns,
    design review row X2). That rests
    on three assumed figures that neither nextpnr nor its timing database
    covers: the PLL static phase error from input to feedback (±0.1 ns), the
    skew from the PLL feedback to the RX I/O cells (±0.2 ns) and jitter
    (0.1 ns). They stay open until part data or a board measurement
    replaces them. Packing places the PLL on the upper-left site. Because
    the whole design does not route (known issue 1), there is no routed
    confirmation of `clk_rx` on its global network or of its 125 MHz
    timing. The receive side works at 1000 Mb/s only, and at 100 or 10 Mb/s
    the PLL does not lock and the image cannot be reached. In the PLL model
    a stopped RXC drops LOCK at the first edge after the stop, where a real
    lock detector drops it during the stop. The model keeps LOCK low while
    CLKFB does not follow CLKOP within a quarter period, so an open feedback
    or one taken from another clock fails in simulation. It does not move
    CLKOP to cancel a feedback delay, and the top-level testbench gives
    `clk_rx` no clock-network delay, so no simulation shows the capture phase
    that a feedback from the wrong point of the clock network would give
    (design review row X3). Only the packed netlist shows where CLKFB is
    connected.
17. **Sample hold after an adc reset.** After an adc reset that meets a
    data load, the samples stay invalid until no data load runs or waits,
    so each data tap write that arrives during the hold extends it by its
    load (up to 2.54 us each). A host that keeps writing data taps keeps the
    samples held (*ADC capture and deskew*, section *Tap writes*).
