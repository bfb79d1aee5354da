# Area 01: pool control registers

The pipelined design of commit ce7b8c4 does not place (*Place and route
07*), and its pool control held 4,603 flip-flops in `pool.acquisition`,
2,636 in `pool.tracking` and 483 in the staging buffers. Most of the
control's flip-flops were second copies of words that another register
already held. Each acquisition group copied the peak energy, lane and energy
sum of its three engines (88 bits each) although the engine holds them in
registers until its next pass ends. The tracking sequencer copied the
engines' end state (125 bits each) for the same reason, held every job and
command in a 270-bit and a 158-bit input slice while the scheduler's queue
register held the same word, and registered its beat output although the
scheduler registers it again on arrival. The groups also copied the shared
planner's code phase, carrier phase and step (96 bits each), and every
engine registered the staging sample that its own `s0_iq` register takes
next with no logic between.

## Changes

Each copy was removed and the register at the receiving end kept:

- The compare register of each group picks one engine result every two
  cycles through a 3-way multiplexer, and the comparison with the best
  energy is registered before it updates the best.
- The end state goes from the engine's registers into the beat queue RAM.
- Jobs and commands are decoded and placed straight from the port. The pool
  registers only the port's valid and answers with a registered ready the
  cycle after, so the sender's queue register holds the word meanwhile.
- The beat port shows a beat queue head through a registered select and two
  registered flags, and stays empty for a cycle after each beat taken.
- The planner holds its outputs until the group has loaded its engines.
- The staging output register feeds the engine's `s0_iq` directly, and the
  stream flags take one level less in the controllers, so the sample, the
  flags and `job_final` all move one cycle earlier (a pass change costs 8
  cycles instead of 9).
- The energy sum keeps the 59 bits that 2^15 results of 44 bits can reach.
- The job RAM and the beat queue RAMs carry `no_rw_check`. Without it yosys
  adds a write-data copy and a read bypass for each, which it could leave out
  before only while it could prove from the pointer compares that a read
  never meets a write of its row.

The whole-pool runs after the cuts missed 167 MHz nine times (145.58 to
167.00 MHz), each time on a different path of 1.5 to 2.6 ns
of logic and 3.5 to 5.4 ns of routing. The paths that were cut, each with a
register of its own:

```
group state -> load_done -> search_start -> plan_bin enable                 155.81 MHz
beat queue write pointer -> full compare -> RAM write enable on 6 EBR      145.58 MHz
tracking stream_final -> stream_go (3 LUT levels) -> hold_done              159.01 MHz
plan_bin -> carry compare with bin_last -> plan_state                      163.13 MHz
compare_energy -> 40-bit compare with best_energy -> best enables           158.68 MHz
queue head select -> fill -> read pointer adder -> full compare            167.00 MHz, failed by under 10 ps
held window -> two carry compares -> window_valid                          163.67 MHz
```

The staging buffers were left as they are. Their 256 flip-flops behind the
EBR would fit in the DP16KD output registers, but yosys does not map those,
and a hand-placed DP16KD per slice was not attempted. The 96 write
registers and 96 output registers are the two ends of routes across the die.

## Results

In the whole design (`make synth`, `build/synth/usage.md`, LUT4 positions
/ FF):

| Unit | ce7b8c4 | This change |
|---|---|---|
| `pool.acquisition` | 3,832 / 4,603 | 3,738 / 2,967 |
| `pool.tracking` | 1,137 / 2,636 | 936 / 1,521 |
| `buffers` | 539 / 483 | 539 / 483 |
| `pool.g_engine[]` | 34,871 / 34,926 | 34,907 / 34,830 |
| Whole design | 69,113 / 69,286 | 68,822 / 66,407 |

The pool control loses 2,751 flip-flops (4,603 + 2,636 to 2,967 + 1,521)
and 295 LUT4 positions, and the whole design 2,879 and 291. The engines'
figures move by a few tens of cells, because synthesis optimizes across the
ports. The whole design is still above the 60,000 flip-flops that it needs
to place with slack.

Out of context at 167 MHz (`make pnr-ooc UNIT=<unit> FREQ=167
PNR_THREADS=1`, static placer, router1, seed 1). The pool control runs with
the engines replaced by `flow/ooc/engine_shell.sv` through an `RTL_LIST`
that names the shell in place of `rtl/pool/engine.sv`. The before figures
are those of *Pool 01*.

| Unit | Fmax before | Fmax after | LUT4 before | after | FF before | after |
|---|---|---|---|---|---|---|
| `track_seq` | 181.46 MHz | 189.93 MHz | 1,167 | 968 | 2,639 | 1,524 |
| `acq_group` | 179.99 MHz | 219.49 MHz | 675 | 666 | 992 | 623 |
| `correlator_pool`, engine shells | 168.32 MHz | 162.36 MHz (seed 1), 178.19 MHz (seed 2) | 5,530 | 5,316 | 8,588 | 6,439 |

```
seed 1  ERROR: Max frequency for clock 'clk_pool': 162.36 MHz (FAIL at 167.00 MHz)
        acquisition.odd -> first_address carry chain -> planner_skip, 2.58 ns logic, 3.58 ns routing
seed 2  Info: Max frequency for clock 'clk_pool': 178.19 MHz (PASS at 167.00 MHz)
        acquisition.bin_rest -> bin_word, 3.08 ns logic, 2.53 ns routing
```

The final tree misses 167 MHz on seed 1 by 2.8% and meets it on seed 2 by
6.7%, against 0.8% on seed 1 before, when no other seed was reported. Both
worst paths lie in the shared pass planner, whose logic these changes did
not touch. The tree before the last change, which differs only in the
tracking RAMs' bypass, reached 169.81 MHz on seed 1 with the planner's
`bin_rest` to `bin_word` step as its worst path, and 165.92 MHz and
162.87 MHz were seen on seed 2 of earlier trees. The pool control is
therefore about as close to 167 MHz as before, with a spread of several
percent between placements, and the planner's first address and bin step
are the next paths to register.

## Tests

- `bash tb/unit/pool/run.sh`: 5 passed, 0 failed. The acquisition result
  is unchanged (bin 0, lag 89, 96 cells) and arrives at cycle 33,572 instead
  of 33,571. A pass change costs 8 cycles. Back-to-back dwells still have no
  gap, but 6 of the stimulus's dwells follow another instead of 8. Jobs are
  now taken only when they are placed, so the testbench, which offers the
  next job when the last is taken, delays its later jobs.
- `make lint`: clean.
- `TB_TOP_CASE_JOBS=2 make top-short` on commit 2ba79e7: all nine cases
  passed (telemetry8 and vehicles8 in 1,396 s each). vehicles8 compared 8
  acquisition, 8 hand-off and 48 measurement records, and telemetry8 compared 8 acquisition, 8 hand-off, 448
  measurement and 8 telemetry records with the model with none different,
  missing, extra or out of order. The later commit adds only the
  `no_rw_check` attributes and simulation checks, which do not change what
  simulation computes, and the top-level cases were not run on it.
- New simulation checks stop the run when a compared result differs from the
  one `result_valid` marked, a job or command changes while it waits, a job
  word changes before the engine loads it, a beat changes while it waits,
  the beat queue flags or the stream start terms disagree with their state,
  or a RAM read meets a write of its row. Each was seen to fail once on a
  planted fault in a scratch copy (wrong result pick, word changed by the
  testbench while waiting, planner output stepped during its hold, select
  reloaded while waiting, wrong empty update, open-stream term without the
  final flag, write to a full 4-entry queue). The checks arm at the first
  reset, because the top-level testbench starts from random register states.
  The queue's full flag was exercised only in a scratch copy with a 4-entry
  queue, because the testbench never fills a 32-entry one.

## Not done or not checked

- The acquisition result and the beat port of the previous tree left from
  a register. The beat port now has a 2-way multiplexer and masking LUT
  before the scheduler's register, which out-of-context runs do not time.
  The acquisition result keeps its 188-bit output register, although the
  scheduler registers it again, for the same reason.
- The whole device was not placed and routed.
- `make faults-run` was not run. No anchored line was changed.
- The job read check was not seen to fail on a planted fault.
