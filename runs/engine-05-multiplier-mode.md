# Engine 05: multiplier register mode, reset fan-out and the gain crossing

## Mixer multipliers

The four mixer multipliers of each engine registered input A and took the
carrier table on B without a register. nextpnr 0.11 does not support that
mixed mode:

```
Warning: MULT18X18D pool.g_engine[1].unit.g_product[0].multiplier has unsupported mixed input register modes (reg_inputa_clk=CLK0, reg_inputb_clk=NONE)
Warning: Timings for MULT18X18D pool.g_engine[1].unit.g_product[0].multiplier will be calculated as though neither input were registered
```

Its bitstream writer sets the two input registers separately, and the mode
had never run in hardware. The mixers now register both inputs and keep the
pipeline and output registers. The table is read from `carrier_index`, a
six-bit copy of the top of `theta` that loads and advances with it, straight
into the B input registers, so the latency and every result stay the same
and the 12 fabric carrier registers go.

The first attempt read the table from a kept copy without a power-up value,
and Yosys took the copy into the table's read port as before:

```
Checking read port address `\carrier_table'[0] in module `\engine': merged address FF to cell.
Extracted data FF from read port 0 of engine.carrier_table: $\carrier_table$rdreg[0]
```

That put the phase adder and the table back into one cycle (150.8 and
146.8 MHz). `memory_dff` leaves an address register alone when it has a
fully defined power-up value, so the copy now has one:

```
Checking read port address `\carrier_table'[0] in module `\engine': address FF has fully-defined init value, not supported.
```

Small designs placed with nextpnr show which modes it times. A long path
into the A or B pins ends in a 0.04 ns setup when both inputs are
registered, so those pins are timed as register inputs. Input and output
registers without the pipeline register give the same figures as all four
registers (633 MHz, 0.58 ns clock to output), so the path through the
multiplier array between them is not timed. nextpnr gives that array 3.07
ns in the unregistered mode.

## Other multipliers

From `make synth`, every MULT18X18D by register mode:

| Blocks | A | B | Pipeline | Output | Where | nextpnr |
|---|---|---|---|---|---|---|
| 56 | CLK0 | CLK0 | CLK0 | CLK0 | engine mixers (was B none) | timed |
| 24 | CLK0 | CLK0 | none | CLK0 | engine energy squares | array not timed |
| 28 | CLK0 | CLK0 | none | CLK0 | channelizer `registered_multiplier` (filter bank 16, twiddles 8, requantizer 4) | array not timed |
| 2 | none | none | none | none | power meter squares | timed as logic |
| 1 | none | none | none | none | loop processor | timed as logic |
| 2 | none | none | none | none | hand-off search grid | timed as logic |

No other block has a mixed mode. The 52 blocks with input and output
registers but no pipeline register are supported and not mixed, but nextpnr
does not check the 3.1 ns array between their registers, against 8 ns on
clk_pool and 10 ns on adc_clk. Giving the energy squares their pipeline
register would add a cycle to the acquisition beats, and
`registered_multiplier` belongs to the common units, so neither was changed.

## Reset fan-out

The engine reset every stage flag of its pipeline. Only the dump chain, the
readout valid flags and counter, the state machines and the status outputs
now take `rst_pool`. The other flags reach only the datapath, and because
`active` is reset and stays low until a job has primed, they are zero within
five cycles of a reset. The capture's sample index and samples, the
channelizer's input samples and the power meter's counters lost their reset
too. The over-range flags keep theirs, because they feed the fault register
without `sample_valid`.

## Gain crossing

The gain RAM was written from clk_ctl and read on adc_clk at one address
per cycle, so a write could meet a read of the same slot. Gains now go into
a table on clk_ctl, and whole copies of it cross word by word through
`handshake_cdc` into the idle bank of a two-bank RAM on adc_clk. The banks
swap after label 63, so the RAM is never read and written at one address and
every frame takes all its gains from one copy. A write during a copy starts
it again, and a reset of either domain asks for a new copy. A written gain
is in use at most 8 us after the last write, and the unit testbench measured
4.5 to 4.6 us. The table costs 16 DPR16X4 on clk_ctl, and the RAM stays one
block.

The channelizer testbench now fails on a read and a write of one gain RAM
address within one adc_clk period, and on a frame that takes slots from two
tables. The new case `gain_crossing` writes tables while the samples stream.
On the previous tree:

```
channelizer tb: FAIL at 1925000 ns: gain RAM address 14 read 9.7 ns after a write
channelizer tb: FAIL at 44085000 ns: frame 000000000ad slot 3 iq 05d8, expected frame 000000000ad slot 3 iq 02f4
channelizer test: gain_crossing: FAIL (8421 passed, 103 failed, 0 s)
```

The table is zero at power-up and copied once, so the gains are defined from
the first frame. Before, they were unknown until written, and the four-state
reset run wrote unknown slot samples into SRAM B.

## Channelizer index jump

The frame tags are indexed by bits 8:6 of the sample index, and the slot
reorder needs a full block of labels after a frame to send it whole. A jump
of other than a multiple of 512 with frames in the pipeline breaks both, so
carrying the index with each frame would not be enough. The port now refuses
such a jump by specification unless 160 idle cycles or an adc reset come
first, and a simulation assertion stops the run. `index_jump` stays a listed
miss, now stopped at its first jump (from `fde7` to `100f1` after 0 idle
cycles). `adc_control` loads an index only while the capture is not running,
so the product does not drive such a jump.

## Result

`make pnr-ooc UNIT=engine FREQ=167 SEED=n` (static placer, router1):

| Engine | LUT4 positions | FF | Seed 1 | Seed 2 | No mixed-mode warning |
|---|---|---|---|---|---|
| Engine 04 | 2,683 | 2,807 | 175.5 MHz | 175.7 MHz | no |
| Both inputs registered | 2,687 | 2,801 | 171.4 MHz | 165.8 MHz | yes |
| Engine 05, with the reset change | 2,679 | 2,801 | 172.6 MHz | 176.1 MHz | yes |

The 165.8 MHz seed is limited by the lane readout (lane counter, select
decode and AND-OR into R1, 4.7 ns of routing), as seed 1 of *Engine 04* was.
Both final seeds are limited by the lane energy accumulation. A
post-route script that traces the carrier path in nextpnr's own route
delays gives 4.30 and 5.17 ns from `carrier_index` to the B inputs, against
5.99 ns.

Whole design, `make synth`:

| | LUT4 positions | FF | EBR | DPR16X4 | rst_engines pins | rst_adc pins |
|---|---|---|---|---|---|---|
| Before (4cb2aa7) | 67,181 | 62,087 | 207 | 503 | 1,552 | 276 |
| Engine 05 | 67,349 | 62,071 | 207 | 519 | 1,038 | 130 |

The engines lose 72 LUT4 positions and 84 FFs, and the channelizer gains 180
and 68 for the gain table and copier. rst_engines drives 449 flip-flop
resets instead of 961. The pin counts are those of the synthesized netlist,
while the figure of 1,581 came from the routed whole design, which was not
run again here.

## Checks

- `make lint`: clean. `make faults-run`: `5 passed, 0 failed`, F004 caught
  in 13 s.
- Engine unit testbench: `70 passed, 0 failed`.
- Lockstep against the engine of commit 4cb2aa7, every output in every
  cycle, random jobs, 12 to 33% stalls, starts after final dumps and
  mid-stream resets: three seeds of 10 million cycles with the behavioural
  branch and three with the `SYNTHESIS` branch and the multiplier model of
  the gate-level flow, 0 mismatches, and 5 million cycles with
  `MIXER_IN_LUTS`, 0 mismatches. Seed 1 gave 142,396 beats, 1,578 final
  dumps, 523 pass results and 48 resets. A table read one bit off gave
  995,062 mismatches in a million cycles, and the B register bypassed again
  999,589 in the `SYNTHESIS` branch and none in the behavioural one.
- Channelizer unit testbench: `7 passed, 1 failed`, the miss being
  `index_jump`. A swap in mid-frame made `gain_crossing` fail on two mixed
  frames, and writes into the bank in use on a collision at 0.0 ns.
- Four-state reset run (`tb/top/icarus_reset_check.sh`): 0 unknown output
  checks, against 564 on commit 4cb2aa7 (SRAM B data unknown).
- `make top-short` (two cases at a time, 1,919 s): the listed miss
  `5 passed, 1 failed`. `telemetry8` `2919 passed, 0 failed` with 8
  acquisition, 8 hand-off, 447 measurement and 8 telemetry records and 0
  different, missing or extra; `vehicles8` `469 passed, 0 failed`;
  `registers`, `snapshot` and `pll_loss` passed.
- `resets` still ends at the listed miss at 294.5 us, before the adc and ctl
  resets. A copy of the case without the snapshot at 160 us ran to 1,450 us
  through the pool, adc and ctl resets and the ADC clock gap and passed, with
  0 unknown output checks (copy in the build folder only).

## Not checked

The lockstep has no case in which a reset lands on a dump in flight, so the
reset change rests on the argument above, the engine bench and the reset
cases. The copier and the bank swap were not model-checked. The 8 us bound
is derived, and the testbench only shows frames past it using the new
table. No multiplier mode has been run in hardware.
