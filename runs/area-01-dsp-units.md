# Area 01: flip-flops of the loop processor, channelizer, ring controllers and time base

The pipelined design of *Place and route 07* does not place, and flip-flops
are the first resource to cut. The flip-flops of the loop processor, the
channelizer, both ring controllers and the PPS generator were grouped by the
net on their Q pin in the whole-design netlist. Most of what could go was
not logic at all but registers that Yosys adds or keeps around memories and
multipliers.

## Causes

A `simple_dual_port_ram` returns the old word when a read meets a write of
the same address. Yosys cannot get that from a DP16KD, so it adds a bypass
that holds the written word and its address and multiplexes it into the
read. That bypass cost 337 flip-flops and 173 LUT4 in the filter bank's
history RAM and 303 flip-flops in the loop processor's queue and state
RAMs, although no read that is used ever meets a write in either unit.

The filter bank's coefficient read registers sat in an unpacked array.
Yosys makes such an array a memory of its own, finds no output register on
the coefficient ROM, and takes the label register into the block RAM's
address instead:

```
Checking read port `\coefficients'[0] in module `\pfb': no output FF found.
Checking read port address `\coefficients'[0] in module `\pfb': merged address FF to cell.
```

The 128 coefficient bits were therefore held twice. With one register per
generate block the read register goes into the block RAM:

```
Checking read port `\coefficients'[0] in module `\pfb': merging output FF to cell.
```

Yosys does not pack registers into MULT18X18D. The loop processor's shared
multiplier and the power meter's two squares had their operand and product
registers in the fabric (72 and 84 flip-flops). They now use
`registered_multiplier`, whose input and output registers are the
primitive's own, with the same two cycles of latency.

## Other changes

- The loop processor selects the operands of a division pass without a
  register, because every source holds still through the pass. The
  magnitudes then settle a cycle earlier and the divider starts in the same
  cycle as before. The C/N0 step reads its product from the multiplier
  output, which repeats it while the tag and operand stay.
- The power meter offers its sum and slot straight from the sum RAM's read
  register and the readout count, which hold still while the result waits.
- Each ring controller keeps the fields of its read-return delay line (28
  bits, six stages) in distributed RAM, read five writes behind into one
  register. The read and last flags stay in registers, because a reset or an
  abort clears them.
- The PPS generator reads its period from the crossing's output register,
  which changes only with a new second or during a clk_pool reset, after
  which the count is unseen until the next second.

Every unit keeps its port timing and cycle counts. In the loop testbench
`largest_update` still reaches 247 cycles.

## Results

Each unit synthesized alone (`synth_ecp5 -abc9 -nowidelut -top <unit>`),
LUT4 positions counting a CCU2C as two and a TRELLIS_DPR16X4 as six:

| Unit | FF before | FF after | LUT4 positions before | LUT4 positions after |
|---|---|---|---|---|
| loop_processor | 2,993 | 2,503 | 4,612 | 4,463 |
| channelizer | 2,569 | 1,967 | 4,228 | 4,017 |
| ring_ctrl (each of two) | 1,370 | 1,233 | 1,477 | 1,506 |
| pps_output | 169 | 137 | 151 | 151 |

The changes one by one, in flip-flops of the unit synthesized alone:

| Change | FF |
|---|---|
| Loop multiplier registers, division operands and C/N0 product | -180 |
| Loop queue and state RAM bypasses | -310 |
| Filter bank coefficient read registers in the block RAMs | -128 |
| Filter bank history RAM bypass | -337 |
| Power meter result registers | -53 |
| Power meter squares in the MULT18X18D | -84 |
| Ring read-return fields in distributed RAM (each) | -137 |
| PPS period | -32 |

In the whole design (`make synth`, `build/synth/usage.md`), before on
commit ce7b8c4 and after on commit 4c3bf07, whose RTL differs from the final
tree only in a comment:

| Unit | LUT4 positions before | after | FF before | after |
|---|---|---|---|---|
| loops | 4,208 | 4,074 | 2,970 | 2,480 |
| chan | 4,177 | 4,007 | 2,570 | 1,969 |
| ring_a | 1,489 | 1,539 | 1,370 | 1,233 |
| ring_b | 1,447 | 1,499 | 1,326 | 1,189 |
| pps_generator | 186 | 186 | 167 | 135 |
| time_base (not changed) | 1,856 | 1,796 | 980 | 980 |
| total | 69,113 | 68,870 | 69,286 | 67,888 |

The design loses 1,398 flip-flops and 243 LUT4 positions. The time base's
60 positions are a difference in how ABC mapped the same RTL.

Out of context (`make pnr-ooc`, static placer, router1, seed 1):

| Unit | Command | Before | After |
|---|---|---|---|
| loop_processor | `UNIT=loop_processor FREQ=83` | 105.24 MHz, hold 0.316 ns | 91.48 MHz, hold 0.316 ns |
| channelizer | `UNIT=channelizer CLOCKS="adc_clk=133" FREQ=83` | adc_clk 135.96 MHz, clk_ctl 154.13 MHz, hold 0.290 ns | adc_clk 158.00 MHz, clk_ctl 168.21 MHz, hold 0.090 ns |
| pps_output | `UNIT=pps_output CLOCKS="clk_pool=167 clk_ctl=83"` | clk_pool 171.38 MHz, hold 0.375 ns | clk_pool 170.33 MHz, hold 0.450 ns |

The loop processor loses most of its margin, from 27% to 10% over 83 MHz.
Its worst path runs from the queue RAM through the lane reduction and the
operand select to the multiplier's B input, which is placed further away
than the fabric register it replaces:

```
clk-to-q  4.10  4.10 Source queue_memory.0.1.DOA17
routing   0.87  4.97 Net queue_read_data[53] (55,46) -> (55,45)
...
routing   1.11  9.30 Net read_i[13] (56,53) -> (61,55)
...
routing   0.91 10.89 Net multiply_b[13] (61,55) -> (59,58)
setup     0.04 10.93 Source shared_multiplier.block.B13
```

The channelizer gains margin, and its worst hold slack is now at the
history RAM's address (0.090 ns against 0.290 ns before).

## Verification

The unit testbenches compare every output with the bit-exact model:

```
bash tb/unit/loop/run.sh          9468 passed, 0 failed
bash tb/unit/channelizer/run.sh   7 passed, 1 failed (index_jump, listed)
bash tb/unit/ring/run.sh          85 passed, 0 failed
bash tb/unit/timebase/run.sh      673 passed, 0 failed
```

Two changes planted in scratch copies were caught. Reading the ring return
RAM four writes behind instead of five failed every fetch of the ring
testbench (`ring normal: FAIL refuse before the first write ...`). Adding one
to the offered power sum failed the calibration case
(`power slot 0 value 00000010a0e6, expected slot 0 value 00000010a0e5`).

`make faults-run` still catches every planted fault, F001, F002 and F005
among them on their old lines (`5 passed, 0 failed`). `make lint` is clean.

`make top-short` with `TB_TOP_CASE_JOBS=2` on commit e4faa39 passed every
case (`9 passed, 0 failed`), and its records match the model:

```
telemetry8  records compared with the model: 8 acquisition, 8 hand-off, 448 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
vehicles8   records compared with the model: 8 acquisition, 8 hand-off, 48 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
```

An earlier run of the same target failed `vehicles8` in its build, because
two sources were edited while the profiled build was training. That edit
cleared lint warnings only.

## Not done or not checked

The ring controller has no out-of-context figure. `make pnr-ooc
UNIT=ring_ctrl` stops in nextpnr's packer, because the DQ input delays of
`sram_io` need pin-constrained I/O:

```
ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'pins.g_dq[9].input_delay').
```

The read-return RAM is written where the register was and read into one
register, so its paths are short, but they are not timed. The channelizer's
summary reads "FAILED" only because the report script finds adc_clk at
133.01 MHz rather than 133 MHz, before and after.

Simulation returns the old word on a RAM collision, so no testbench can
show that an undefined collision is harmless. The argument for each RAM is
in the loop processor and channelizer specifications. The time base itself
was not changed, because what is left in it is the 48-bit arithmetic of
*Time base 02*. The ring write stages (249 flip-flops per controller) and
the channelizer's tag pipelines would move into distributed RAM only by
trading about three LUT4 positions for four flip-flops, which was not done.
A filter bank that adds two tap levels in one cycle, with the multiplier's
pipeline register in place of the first level, saved 232 flip-flops but cost
about 450 LUT4, because ABC rebuilt the pair sums in LUTs ahead of the next
carry chain, so it was dropped.

The same old-word bypass is in other units' RAMs of the whole-design
netlist (flip-flops and LUT4 named after the memory): the context store's
table RAM 681 FF, the tracking job memory 397 FF, the register read-back's
power RAM 101 FF and 443 LUT4 and its gain RAM 40 FF and 407 LUT4, the
scheduler's ready RAM 90 FF, the search grid RAM 83 FF and the register
file's staged RAM 74 FF. Whether their collisions can be left undefined was
not checked.

`tb/top/icarus_reset_check.sh` does not compile on commit ce7b8c4 or on
this tree, because `tb_top.sv` waits on `dut.net.core.rx_link_rst`, which
the flattened netlist does not have, so the four-state reset check did not
run. In the usage table, `lock_sync` is charged 383 to 412 LUT4 positions
for a two-flip-flop synchronizer, because the mapped LUT4 that its output
feeds (360 of them in one group) are named after `lock_sync.q`, so that
figure belongs to other logic.
