# Area 02: block RAMs without a collision bypass

`simple_dual_port_ram` returns the old word when a read meets a write of the
same address. Yosys cannot get that from a DP16KD, so it holds the written
word and its address in flip-flops and multiplexes them into the read. The
loop processor and the filter bank had already dropped that bypass by
writing their RAMs inline with `no_rw_check`, on an argument in prose that no
used read meets a write.

## Change

`simple_dual_port_ram` has a parameter `NO_RW_CHECK` (default 0, unchanged
behaviour). With it set, the memory carries `no_rw_check` and is written and
read on `wr_clk` only, so synthesis adds no bypass and a colliding read is
undefined in the block RAM. Outside synthesis (`ifndef SYNTHESIS`, which
`read_slang` defines) a colliding read returns the old word with every bit
inverted. A colliding read that the design uses then differs from the model
in the unit testbenches and the top-level cases, which compare bit for bit.

Each RAM was checked in the RTL for a colliding read that is used.

| RAM | Unit | Result | Reason |
|---|---|---|---|
| result queue, loop state | loop processor | parameter set, was inline | as before: a free entry is written, whole entries are read, and the state words read in the store step are never used |
| branch history | filter bank | parameter set, was inline | as before: the label repeats only after an adc reset or index jump, whose frames are never valid |
| context table | scheduler | parameter set | the S0 interlock keeps S1 off the track in S3, and S3 writes a context only while port B does not read it (the existing `$error` check also reports any collision) |
| ready frames | scheduler | parameter set | every ready write is an S3 write, and the scan drops a read of the track that S3 writes on the same edge |
| search grid | hand-off | parameter set | successive beats of one search are different lanes, and the controller reads a search's cells only after its last dwell has ended, with the search in the address |
| staged track registers | register file | parameter set | the read and write of one address meet only in a staged write, which answers zero |
| power sums | register read-back | unchanged | a host read of a slot can come in the cycle in which the power meter writes that slot, and its answer is used |
| gains | register read-back | unchanged | a host read can come in the cycle of a calibration write of that slot, and its answer is used |

The read-back RAMs are both on `clk_ctl` in `readback`, so the clock crossing
of the gains is not involved there. Their collisions could be avoided by
holding a register read off for one cycle while its slot is written, which
changes the read latency at the register bus and was not done.

## Results

Whole design, `make synth` (`synth_ecp5 -abc9 -nowidelut`), before on
commit 4e58bc5 and after on this change, from `build/synth/usage.md` and
`stat.txt`:

| Unit | LUT4 positions before | after | FF before | after |
|---|---|---|---|---|
| sched | 5,631 | 5,235 | 5,806 | 4,946 |
| registers | 929 | 523 | 948 | 873 |
| register_reads (not changed) | 452 | 824 | 220 | 221 |
| loops | 4,049 | 4,123 | 2,480 | 2,480 |
| chan | 4,013 | 4,005 | 1,969 | 1,968 |
| total | 68,527 | 68,128 | 62,228 | 61,293 |

The design loses 935 flip-flops and 399 LUT4 positions (LUT4 37,969 to
37,570, CCU2C 13,686 in both). DP16KD stays at 207. The scheduler's 860
flip-flops match the bypasses of the context table, ready RAM and grid (681,
90 and 83). The LUT4 moves between `registers`, `register_reads`,
`lock_sync` and `capture_control` come from the way ABC's mapping is charged
to units, since `register_reads` did not change. The loop processor and the
filter bank keep their figures, as they should for the same hardware.

The synthesis log shows every changed RAM still merged into a block RAM with
its output register, and the one `emulate_read_first` register group of the
old netlist is gone:

```
mapping memory corridor_top.sched.pipeline.store.table_ram.unchecked.memory via $__PDPW16KD_
mapping memory corridor_top.sched.search.grid.grid_ram.unchecked.memory via $__DP16KD_
Checking read port `\sched.pipeline.ready_ram.unchecked.memory'[0] in module `\corridor_top': merging output FF to cell.
```

## Timing

The scheduler out of context (`make pnr-ooc UNIT=scheduler
CLOCKS="clk_pool=167 clk_ctl=83" FREQ=83`, the same command as the last
record of the scheduler):

| Clock | Target | Before | After |
|---|---|---|---|
| clk_ctl | 83 MHz | 97.60 MHz | 88.21 MHz |
| clk_pool | 167 MHz | 183.22 MHz | 178.83 MHz |

Hold is met (worst slack 0.316 ns). The worst clk_ctl path is now the
grid's read-modify-write, from the block RAM output without its output
register through the 37-bit adder back into the block RAM's data input:

```
Info:   clk-to-q  4.26  4.26 Source search.grid.grid_ram.unchecked.memory.0.1.DOB3
Info:      setup  0.18  11.34 Source search.grid.grid_ram.unchecked.memory.0.4.DIA0
Info: 5.92 ns logic, 5.41 ns routing
```

To get the old word, Yosys had delayed the write port by one register and
made the read transparent, so that register broke this path before. The
grid bypass removal therefore costs about 9.4 MHz of clk_ctl margin out of context,
and the scheduler still meets 83 MHz with 0.7 ns of slack. If that margin is
needed back, the sum can be registered before the write, which takes a
check that no beat reads a cell one cycle after the cell's write.

## Tests

| Command | Result |
|---|---|
| `make lint` | clean |
| `make docs` | 5 passed, 0 failed |
| `bash tb/unit/sched/run.sh` | 48 passed, 0 failed (main scenario 37, directed cases 11) |
| `bash tb/unit/loop/run.sh` | 9468 passed, 0 failed |
| `bash tb/unit/channelizer/run.sh` | 7 passed, 1 failed, the listed `index_jump` miss with its listed closing line |
| `make faults-run` | 5 passed, 0 failed, every planted fault caught |
| `TB_TOP_CASE_JOBS=3 make top-short` | 9 passed, 0 failed, every case matching the model (telemetry8 1,294 s) |

The poisoned read was checked in three ways, each in a scratch copy that was
then discarded:

* A small Verilator testbench of the RAM alone wrote `5a` to an address,
  then wrote `c3` to it while reading it. The RAM with `NO_RW_CHECK` returned
  `a5` and the default RAM `5a`, and a read beside a write of another address
  returned `c3` from both.
* The loop processor was changed to take the track and generation of a new
  entry in `L_IDLE`, straight from the header read that meets the entry's last
  write, instead of re-reading it in `L_HEAD`. The loop testbench then
  reported 7981 passed, 1486 failed. With the queue RAM's `NO_RW_CHECK`
  cleared in the same copy it reported 7943 passed, 1524 failed, because the
  old word is a stale header as well. This shows that a used collision is
  caught, but not that only the poison catches it.
* The ready scan was changed to keep a read of the track that S3 writes. The
  scheduler testbench still passed (48 passed). Why the poisoned words made
  no difference that the testbench compares was not traced. The poison
  catches a colliding read only where its use changes an output that a
  testbench checks.

## Not run

Out-of-context place and route of the register file, the loop processor
and the channelizer was not run. The loop processor and the channelizer have
the same hardware as before. The full-length runs and `make model-tests`
were not run. No unit testbench contains the register file, so its staged
RAM is covered by the top-level cases only, and no top-level case in the
short set was shown to use a staged register's write answer.
