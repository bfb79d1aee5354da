# Netlist 02: gate-level smoke test

The smoke test runs the case `netlist_register` (power-up, a session, a
write of `board_id` and a read of `id` and `board_id` in one request)
through the pins of the synthesized `corridor_top`, and checks the capture
with `tb/top/check_case.py`, as the RTL run does. You start it with `make
netlist-smoke` or `bash tb/top/netlist_smoke.sh`.

## Cause

The earlier `tb/top/netlist_smoke.sh` ran its own `synth_ecp5 -abc9`
(without `-nowidelut` and without the port deletion of the flow, so not the
flow's netlist) and compiled the result in Icarus, which had not finished
after 49 minutes. The testbench also waited on `dut.net.core.rx_link_rst`,
`dut.rst_ctl` and the other resets in `frame_at_release`, counted
`dut.clk_ctl`, and read the delay taps and snapshot triggers through the RTL
hierarchy. The flattened netlist keeps none of these scopes.

Three things stopped Yosys and Verilator from reading the netlist of `make
netlist` as it is:

```
ERROR: Assert `count_id(cell->name) == 0' failed in /.in/yosys/kernel/rtlil.cc:2881.
ERROR: Output port corridor_top.acquisition_records.outcome_TRELLIS_FF_Q_1_DI_LUT4_Z_..._CCU2C_COUT.S0 (CCU2C) is connected to constants: 1'x
%Error-UNSUPPORTED: build/tb-top/gate/netlist.v:1253267:6: Unsupported: tristate in top-level IO: 'T'
```

The first comes from `scripts/local_constants.py`, which names each of its
372 LUT4 drivers after the net that it drives. The second comes from the
3,066 carry outputs that `scripts/carry_chain_ends.py` leaves unconnected.
nextpnr accepts both. The third is the `T === 1'bz` test in the library's
TRELLIS_IO model, which Verilator takes as a tristate on T.

## Fix

The smoke test now simulates `build/netlist/corridor_top.json`, the netlist
that goes to packing, in Verilator. It runs `make netlist` first, which
reuses the synthesized and rewritten netlists when their inputs have not
changed. `tb/top/netlist_for_simulation.py` then renames the 372 drivers,
gives the 3,066 outputs dangling nets and turns the 72 TRELLIS_IO pads (all
bidirectional, the SRAM data pins) into the project's BB model, which has
the same ports and function. No other cell changes. Yosys restores the three
LVDS complement ports that the flow deletes, unconnected, and writes the
Verilog netlist, and `tb/top/prune_parameters.py` drops parameters that the
models do not declare.

The cell models are read in place from `yosys-config --datdir`
(`common_sim.vh` and `ccu2c_sim.vh`, for LUT4, TRELLIS_FF, CCU2C,
TRELLIS_DPR16X4, PFUMX and L6MUX21), with `sim/prims/ecp5_prims.sv` (pads,
DCCA, DDR cells, DELAYF, PLL) and `tb/top/netlist_cells.v` (DP16KD,
MULT18X18D, `$_TBUF_`). The testbench is built with `GATE_NETLIST`, which
leaves out every probe into the image, so that the run sees the pins only.
A `frame_at_release` step fails in that build, and the ctl cycle count reads
0. The RTL builds are unchanged: `verilator -E` of `tb/top/tb_top.sv` before
and after, and `iverilog -E -DBEHAVIOURAL_NETLIST`, give the same source
once comments and blank lines are removed.

The test passes only when the simulation prints `tb_top: PASS` with no
runtime warning and `check_case.py` passes.

## Results

Run on the tree of 10d7208 (base 049a0cd), Yosys 0.69, Verilator 5.046, on a
machine shared with three other jobs, with at most 4 cores:

```
netlist_for_simulation: 372 cells renamed that had a net's name, 3066 unconnected outputs given dangling nets, 72 pads simulated as BB
gate: netlist build/tb-top/gate/netlist.v from build/netlist/corridor_top.json (106345 cells)
gate: built in 1100 s, peak memory 6.5 GB
tb_top: cycles osc_25m 3250, adc_clk 13000, clk_pool 16168, clk_sram 16167, clk_ctl 0, rgmii_rxc 16250
tb_top: frames from the image 3 good, 0 bad (0 allowed), to the image 3
tb_top: SRAM A 0 reads 1256 writes 0 errors, SRAM B 0 reads 1256 writes 0 errors
gate: simulated in 30 s
12 passed, 0 failed
gate: netlist_register passed on the netlist
```

| Run | Result | Checks | Wall time |
|---|---|---|---|
| Icarus, earlier script | compile not finished | none | over 49 min |
| RTL, `tb/top/run.sh netlist_register` | passed | 12 passed, 0 failed | 2.4 s simulation, 267 s build |
| Netlist, `make netlist-smoke` | passed | 12 passed, 0 failed | 30 s simulation, 1,100 s build |

The pin activity of the two runs agrees: the same clock counts at the pins,
three frames each way and 1,256 SRAM writes on each bus.

| Step | Wall time | Peak memory |
|---|---|---|
| `make synth` (synth_ecp5 -abc9 -nowidelut) | 424 s | 1.9 GB |
| `make netlist` (carry, global and constant rewrites, local proof) | 49 s | |
| Verilog netlist (names, Yosys, parameter pruning) | 18 s | |
| Verilator front end, single-threaded | about 570 s | 6.5 GB |
| C++ compile and link, 4 jobs | about 530 s | |
| Simulation of 130 us | 30 s | |

A second run reuses the netlist, the Verilog and the binary, and takes about
one minute.

## CI

The CI synth stage already writes `build/synth/corridor_top.json`. Beyond it
the smoke test needs about 20 minutes (the netlist step, the conversion, the
Verilator build and the run), twice the 10 minutes that CI can take for it,
and most of that is the build. It is left out of CI and runs as `make
netlist-smoke`.

## Planted faults

Two faults were planted in scratch copies of `build/tb-top/gate/netlist.v`
and run with `GATE_NETLIST_V=<copy> GATE_WORK=build/plant/<name>
GATE_JOBS=2 bash tb/top/netlist_smoke.sh`. Neither copy is committed.

| Copy | Change | Result |
|---|---|---|
| swap | the data inputs of `board_id` bits 2 and 3 exchanged (`registers.board_id_TRELLIS_FF_Q_2` and `_Q_3`) | FAILED, 11 passed, 1 failed |
| lut | every INIT bit of the LUT4 before `reg_read_data[0]` inverted (`registers.mdio_busy_LUT4_C_Z_LUT4_D_Z_LUT4_Z_2`, 16'h40ff to 16'hbf00) | FAILED, 10 passed, 2 failed |

Each copy was built in 1,374 to 1,377 s with two jobs, side by side, and ran
to its end with three good frames each way. The capture check then failed:

```
gate: simulating the given netlist build/plant/netlist_swap.v
FAIL register 0x0002 reads 4664, expected 4660
11 passed, 1 failed
gate: capture check FAILED (see build/plant/swap/netlist_register/check.log)
gate: netlist_register FAILED on the netlist

gate: simulating the given netlist build/plant/netlist_lut.v
FAIL register 0x0000 reads 1129470000, expected 1129470001
FAIL register 0x0002 reads 4661, expected 4660
10 passed, 2 failed
gate: capture check FAILED (see build/plant/lut/netlist_register/check.log)
gate: netlist_register FAILED on the netlist
```

The swapped bits turn 0x1234 into 0x1238, and the inverted LUT flips bit 0
of both reads. The script exits with status 1 in both cases. The same
`make netlist-smoke` on the unchanged netlist then passed again in 40 s,
reusing the build.

`netlist_for_simulation.py` was also given a one-cell netlist with an
output-only TRELLIS_IO, and a top name that the file does not hold. It
stopped with status 1 on both:

```
netlist_for_simulation: pad pad is not a bidirectional TRELLIS_IO with B, I, O and T
netlist_for_simulation: module other_top not found in build/conv/bad_pad.json
```

## Not covered

- Timing is not simulated. The models have no delays (Verilator ignores the
  library's specify blocks), so setup, hold and clock skew of the routed
  design are not checked here.
- Verilator is two-state. Unknowns after reset are the four-state run's
  concern (`make four-state`, Icarus on the behavioural netlist).
- Only `netlist_register` was run. Reads from SRAM, snapshots, the
  channelizer output, tracks, MDIO and the reset cases were not simulated on
  the netlist. The SRAM buses were written during the run but not read.
- The cases that use `frame_at_release`, `delay_taps` or the snapshot
  hand-over window cannot run in this build, because they need probes into
  the image.
- The PLL, pads, DDR cells, delay lines, EBR and multipliers are the
  project's models, not the library's, so a fault in how Yosys maps to them
  is found only as far as those models follow the device.
- Of the RTL cases only four were run again after the testbench change,
  on the RTL build of the changed file: `netlist_register` (12 passed),
  `resets` (257 passed, with `frame_at_release` at every reset),
  `deskew_request` (272 passed, with `delay_taps`) and `snapshot_handover`
  (1,776 passed, with the trigger and hand-over probes), each with 0 failed.
  The other cases rest on the unchanged preprocessed source.
- The single LUT fault inverts the whole table, so that it is seen on
  every read. A single flipped INIT bit on the same path was not tried.
