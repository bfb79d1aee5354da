# Pool 01: registered control at every unit boundary

The routed whole-device run of commit 76df52e (*Place and route 05*) missed
`clk_pool` at 70.91 MHz. Its worst path started at the unregistered read port
of the scheduler's job queue RAM and crossed the die into the tracking
sequencer's bank state (14.10 ns), and 1,002 tracking and 507 acquisition
endpoints were late. Both controllers decided in the cycle in which their
inputs arrived: the job word went through the word count, the size check
and the bank choice into `bank_state`, the engines' `job_ready`, `job_armed`
and pass results went straight into compare and select chains, and the
staging and job RAMs drove logic and cross-die routes from their read ports.

Each signal between the pool control and the engines, between the staging
buffers and the engines, and at the pool's ports now leaves a flip-flop and
arrives at one. The engine end is a register in `g_engine` of
`correlator_pool.sv` (`feed_job_valid`, `feed_valid`, `feed_start`,
`feed_sample`, `ready_held`, `armed_held`). Job words are the exception, because
they land directly in the engine's shadow register, which loads on the
registered `job_valid`. The staging reads are registered behind the RAM and
after the even, odd and bank select. The job and command ports hold their
word in `pool_slice`, whose `in_ready` is a flip-flop that is low in reset
and in the first cycle after it. `rtl/common/register_slice.sv` was not
used, because its `in_ready` is the inverse of its spare flag and stays high
during reset, so it would take a word that the reset then drops. The
acquisition result leaves from a register.

Inside the units, the tracking sequencer chooses its intake bank, fetch bank,
head bank and job read one cycle ahead from registered state, registers the
word count and size check, and registers the queue write and the RAM output
of its beat queues. Three rules keep the early choices valid, and the pool
specification (*Control pipeline*) states them. The acquisition group works
out the pass shape over two cycles, registers the ring answer match and
compares results through a select register, and the planner counts its bin
steps down instead of comparing bins. Datapath registers in these units no
longer take a reset.

The pool testbench added with this change found that a refused fetch could
hand the older-bank mark to the bank that was streaming. A job taken into
the other bank in the cycle in which the stream ended then became the head,
while the engine was already armed with the job before it, and the engine
stopped. The sequencer of commit 4cb2aa7 has the same rule, and the same
stimulus passes on it only because its timing differs by a few cycles. A
refused bank now keeps the mark while the other bank streams.

## Result

Out of context at 167 MHz, `make pnr-ooc UNIT=<unit> FREQ=167` (static
placer, router1, seed 1). The pool control was run with the engines
replaced by `flow/ooc/engine_shell.sv`, a shell with the engine's ports that
registers every input and output, through
`RTL_LIST=<list with engine.sv replaced by the shell>`. The before figures
come from commit 4cb2aa7.

| Unit | Fmax before | Fmax after | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|
| `track_seq` | 154.25 MHz | 181.46 MHz | 895 | 1,167 | 678 | 2,639 |
| `acq_group` | 129.65 MHz | 179.99 MHz | 625 | 675 | 538 | 992 |
| `correlator_pool`, engine shells | 100.86 MHz | 168.32 MHz | 5,200 | 5,530 | 5,131 | 8,588 |

```
before  Max frequency for clock 'clk_pool': 100.86 MHz (FAIL at 167.00 MHz)
        plan_group -> group_valid -> planner_distance -> remainder, 4.12 ns logic, 5.79 ns routing
after   clk_pool | 167.00 | 168.32 | met
        tracking.streaming -> stream_go -> hold_done, 1.58 ns logic, 4.36 ns routing
```

The pool control meets 167 MHz by about 1%. Its last runs reached 172.65,
169.18 and 168.32 MHz as small changes moved the placement, and the worst
paths are now short in logic and long in routing: the tracking stream start,
which fans out to about a hundred registers, and before it the result
select of the acquisition groups. The LUT4 and FF figures of the shell runs
include the 14 engine shells, which are the same before and after.

In the whole design (`make synth`, `build/synth/usage.md`):

| Unit | LUT4 positions before | after | FF before | after |
|---|---|---|---|---|
| `pool.acquisition` | 3,023 | 3,826 | 2,423 | 4,602 |
| `pool.tracking` | 836 | 1,135 | 676 | 2,635 |
| `buffers` (staging) | 379 | 539 | 123 | 483 |
| `pool.g_engine[]` | 35,041 | 34,921 | 34,870 | 35,010 |
| `pool`, `g_broadcast`, `g_track_feed` | 166 | 0 | 180 | 0 |
| Whole design | 67,181 | 67,561 | 62,087 | 66,545 |

The registers cost 4,458 FFs and 380 LUT4 positions. Most of the FFs are
the control end of the engine outputs (88 result bits for each acquisition
engine, 57 beat bits and 125 end-state bits for each tracking engine), the
tracking job input word (270 bits), the job register behind the tracking
job RAM (198 bits) and the second staging read register. The engine end
adds 21 FFs per engine in `g_engine`, where the broadcast and feed
registers before it had 180 in all.

The pool testbench ran the same stimulus on commit 4cb2aa7 and on this
change. Both found the same acquisition result (bin 0, lag 89, 96 cells),
15 cycles later here (cycle 33,571 against 33,556), and every dwell outcome:

```
before  pool tb: PASS pass overhead (7 to 7 cycles over 1 pass changes, budget 32)
after   pool tb: PASS pass overhead (9 to 9 cycles over 1 pass changes, budget 32)
before  pool tb: PASS back-to-back dwells (7 dwells follow another, gap 0 to 0 cycles)
after   pool tb: PASS back-to-back dwells (8 dwells follow another, gap 0 to 0 cycles)
```

A change of pass costs two cycles more, 9 against the 32 of the budget, so
a full search takes 87,429,762 cycles (0.699 s). Tracking dwells still
follow each other with no idle cycle.

## Tests

`TB_TOP_CASE_JOBS=2 make top-short` on the RTL of commit fad6b29:

```
vehicles8   expect: records compared with the model: 8 acquisition, 8 hand-off, 48 measurement, 0 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
telemetry8  expect: records compared with the model: 8 acquisition, 8 hand-off, 448 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
run_all     5 passed, 1 failed   (tb/top/run_all.sh  2220 s  KNOWN MISS)
resets      tb_top: ERROR at 294.500 us: no register response to sequence 17
```

`registers`, `snapshot` and `pll_loss` passed, and `resets` failed with its
listed miss, the same register response as before. The pool, ring, engine
and scheduler testbenches pass (`bash tb/unit/<name>/run.sh`: 5, 71, 70 and
48 checks), and `make faults-run` catches all five rows on the tree of
commit e0cb6fb. The ring testbench now reads the staging ports three cycles
after the address, and it fails on a copy whose staging read takes two. The
pool testbench failed once on the older-bank fault above, and it fails on
copies that shorten `FINAL_LATENCY` by one, stream no dwell back to back,
drain a pass 25 cycles longer, or read tracking jobs on consecutive cycles.

`tb/top/icarus_reset_check.sh` fails on the RTL of commit d2a3899 and on
commit 4cb2aa7 with the same 45 errors, SRAM writes of unknown data and an
unknown SRAM B data bus while the SRAM is off the bus. The errors
concern the SRAM buses, and their cause was not traced.

## Not done or not checked

- The pool control meets 167 MHz out of context by about 1%, so the margin
  that the whole device needs is not there yet.
- The whole device was not placed and routed with this change, so the 125 MHz
  target in the full device is not shown yet.
- The pool testbench checks dwell outcomes, lanes, order, status, end sample
  counts, the acquisition result's cells and the switching costs, not the sums, which
  the engine testbench and the top-level cases check against the model. It
  has no reset case.
- The shell runs of the pool control are started by hand with `RTL_LIST`,
  and no make target runs them.
