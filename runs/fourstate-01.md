# Four-state 01: reset run in Icarus

## Netlist path to the receive link reset

`tb/top/icarus_reset_check.sh` writes a behavioural netlist of `corridor_top`
with `read_slang`, `proc` and `write_verilog`, and compiles it in Icarus with
the top-level testbench. On commit ce7b8c4 the compile stopped:

```
tb/top/tb_top.sv:401: error: Unable to bind wire/reg/memory `dut.net.core.rx_link_rst' in `tb_top.frame_at_release'
4 error(s) during elaboration.
icarus: FAILED, the netlist does not compile
```

`read_slang` flattens most of the hierarchy into `corridor_top`, but keeps
the network unit (`net`) and both ring controllers and their pin modules as
modules of their own. The network core inside `net` is flattened, so its
wires are there under escaped names that hold the instance path
(`\core.rx_link_rst`), and no scope `net.core` exists. The testbench now
waits on `dut.net.\core.rx_link_rst` when `BEHAVIOURAL_NETLIST` is defined,
which the script passes to `iverilog`, and on `dut.net.core.rx_link_rst` in
Verilator. The script also names the unknown pins of the first failing check
instead of printing only the 72-bit vector.

## Unknown outputs after reset

With the netlist compiling, the case `reset_idle` runs to its end at 100 µs
and fails every one of its 2,000 output checks from 20 µs on:

```
tb_top: ERROR at 20.020 us: output pins unknown or floating: 0100000000x1xxxxxxxxxxxxxxxxxxxx0x0x0xxxx1xxxxxxxxxxxxxxxxxxxx0x0x0xxxx0
tb_top: ADC 9999 samples 0 gaps, PHY 0 errors 0 MDIO accesses, 2000 unknown output checks
icarus: first unknown outputs phy_reset_n=x sram_a_addr=xxxxxxxxxxxxxxxxxxxx sram_a_we_n=x sram_a_ce_n=x sram_a_bw_n=xxxx sram_b_addr=xxxxxxxxxxxxxxxxxxxx sram_b_we_n=x sram_b_ce_n=x sram_b_bw_n=xxxx
```

The SRAM models also report unknown control and address pins in selected
cycles from 3.747 µs on. Probes of the netlist traced both groups of pins to
two request pulses of the register file, `phy_reset_request` and
`deskew_request` (`rtl/regs/register_file.sv`, ports at lines 50 and 70,
reset at lines 429 and 439). They have a reset but no power-up value, and
each is sampled at the first clk_ctl edge (0.668 µs) by a register that has
no reset, while rst_ctl is still asserted and the register file is only then
being cleared.

| Pins | Register that takes the unknown | First unknown | Path to the pins |
|---|---|---|---|
| `phy_reset_n` | `phy_reset_count`, `phy_reset_n` in `rtl/net/network_core.sv` lines 538 to 545 | 0.668 µs | The count never becomes known again, so `phy_reset_n` stays unknown. |
| SRAM A and B `addr`, `we_n`, `ce_n`, `bw_n` | `deskew_wanted` in `rtl/top/adc_control.sv` lines 204 to 208 | 0.668 µs | `deskew_valid` (0.844 µs), the deskew handshake to the adc domain (0.877 µs), the capture unit's `hold_wanted`, `train_state` and `hold` (2.08 µs), `sample_valid` (2.09 µs), the channelizer's frame tags, `slot_valid_adc` (3.66 µs), the slot FIFO, `ring_pack`, and the ring controllers' `write_count` and bus command |

On the device every flip-flop without an initial value configures to zero,
so both pulses start low and the unknowns do not occur there. The four-state
run cannot show that. The causes are in RTL, which is left unchanged here.
An initial value of zero on the two register file outputs, as `ring_ctrl`
gives its command registers, would state the configured value.

## Checks on scratch copies

Three scratch copies of the tree were run to confirm the causes and to show
that the check fails on a planted unknown. None of these edits is
committed.

| Copy | Change | Unknown output checks | Script result |
|---|---|---|---|
| Committed tree (8e5dc8c) | none | 2,000 | FAILED |
| Register file fix | initial value 0 on `phy_reset_request` and `deskew_request` | 0 | passed |
| Power-up zero | every netlist register without an initial value starts at 0, as the device configures it | 0 | passed |
| Planted unknown | power-up zero, and `pps_out` driven unknown | 2,000 | FAILED |

The planted copy failed with

```
tb_top: ADC 9999 samples 0 gaps, PHY 0 errors 0 MDIO accesses, 2000 unknown output checks
icarus: first unknown outputs pps_out=x
icarus: FAILED (exit 1, see build/tb-top/icarus-plant/reset_idle/sim.log)
```

and the register file fix alone, with the script as committed, passed:

```
tb_top: ADC 9999 samples 0 gaps, PHY 0 errors 0 MDIO accesses, 0 unknown output checks
icarus: passed, no output pin unknown or floating after reset
```

## Verilator cases

The testbench change keeps the Verilator path, with the testbench rebuilt
(237 s, 0 warnings). `bash tb/top/run.sh registers` passed with `183 passed,
0 failed` after 6.3 s of simulation, and `bash tb/top/run.sh resets`, which
sends requests at the end of the receive, ctl, pool and adc resets through
`frame_at_release`, passed with `255 passed, 0 failed` after 16.4 s.

## Run time

One run takes 8 to 10.5 minutes of wall time on one core: about 10 s for
Yosys, 3.5 to 4.8 minutes for the Icarus compile of the 200,000-line netlist
and 290 to 333 s for the 100 µs of simulation. Neither `.ci/run` (through
`make test`) nor `flow/run_tests.sh` runs the script, and at this length it
is not added to the test command.

## Not done or not checked

- The RTL causes above are not fixed, so the four-state run still fails on
  the committed tree.
- `tb/top/netlist_smoke.sh` compiles the same testbench against the
  synthesized netlist, where `synth_ecp5` flattens the whole design, and it
  does not define `BEHAVIOURAL_NETLIST`. It was not run, and its path to the
  receive link reset was not checked.
- The four-state row of the README's sign-off table still says that the
  run shows no unknown output after reset, which is not true of this tree.
- Only `reset_idle` was run in Icarus. The cases that use `frame_at_release`
  (`resets`) were run in Verilator only.
