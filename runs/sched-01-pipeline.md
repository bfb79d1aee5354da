# Scheduler 01: registered block RAM reads and flip-flop pool ports

The routed whole-device run of *Place and route 05* had its clk_pool worst
path start at `sched.track_job_queue`, a DP16KD read without output register
whose address came from `track_job_ready` through the queue's `read_next`
logic. The clk_ctl worst path started at `sched.pipeline.ready_ram` and ran
through the ready scanner's 42-bit frame subtraction into the candidate
register. Both were found again with the scheduler placed and routed alone.

## Cause

Out of context on commit 4cb2aa7 (clk_pool at 167 MHz, clk_ctl at 83 MHz,
static placer, router1, seed 1):

```
Info: Max frequency for clock  'clk_ctl': 86.87 MHz (PASS at 83.00 MHz)
Warning: Max frequency for clock 'clk_pool': 153.14 MHz (FAIL at 167.00 MHz)
clk_pool: acq_command_queue.read_pointer -> acq_command_ready logic -> read_next -> memory.ADB6, 6.53 ns
clk_ctl:  ready_ram.memory.DOA1 (4.10 ns clock-to-output) -> frame subtraction -> track_candidate CE, 11.51 ns
```

The job queues, the ready frames, the context table, the command fields,
the acquisition results and the epoch frames were all read from block RAM
straight into logic. The pool-side ports were gates: `track_job_valid` and
the job data came from the queue's pointers and its EBR, and
`track_beat_ready` and `acq_result_ready` were ANDs of `pool_phase`, the
resets and the room level.

## Fix

- The job queues read the head into an output register only while it is
  empty, so valid and data leave from flip-flops and the pool's ready only
  clears valid. A job is offered one pool cycle later than before.
- The result ready signals are flip-flops, high in the pool cycle before
  the mid-cycle edge. The word is taken into a register and launched on
  that edge, so it reaches clk_ctl in the same ctl cycle as before.
- `rst_pool` clears the two ready flip-flops and the queues' valid
  flip-flops asynchronously, because a flip-flop cannot see the first cycle
  of a reset otherwise, and the valid flip-flops fall on the edge on which
  `pool_job_abort` rises.
- The context table, ready frames, command fields, acquisition results and
  epoch frames go through a fabric register. S3 forms the job from the
  registered context, which replaces the two S3 job registers. Port B
  answers one ctl cycle later, and a track register read two cycles later.
- The ready scanner compares the registered frame one cycle later and drops
  a read of a track that S3 writes while the read is in flight. It keeps a
  second tracking candidate.

The pipeline keeps its stages, stalls and squashes, so the Murphi pipeline
model was not changed. Its ready scanner already offers any track in any
cycle, and the write-back intake that now waits for a retask's length is a
delay that the model's free timing of the loop processor already covers.

## Result

| Out of context | clk_pool (167 MHz) | clk_ctl (83 MHz) |
|---|---|---|
| Commit 4cb2aa7 | 153.14 MHz | 86.87 MHz |
| Registered reads and ports | 183.02 MHz | 96.99 MHz |

The clk_pool worst path is now the EBR clock-to-output into the queue's
output register (4.26 ns plus 1.20 ns of routing). The clk_ctl worst path
runs from the hand-off's active search to its program ROM address
(10.31 ns). nextpnr reports both clocks off the global network, which is
normal out of context, and the summary script marks the run failed for that
reason alone.

## Size

The same synthesis (`-abc9 -nowidelut`) gives the following, in LUT4
positions (a CCU2C counts two, a DPR16X4 six).

| Sub-unit | Positions before | Positions after | FF before | FF after | EBR |
|---|---|---|---|---|---|
| pipeline | 3,712 | 3,592 | 2,602 | 2,844 | 17 |
| search (hand-off) | 1,433 | 1,420 | 1,228 | 1,227 | 13 |
| results | 331 | 342 | 151 | 151 | 6 |
| scheduler top level | 239 | 198 | 53 | 654 | 0 |
| crossings | 237 | 224 | 1,773 | 1,773 | 0 |
| job queues | 21 | 27 | 16 | 460 | 13 |
| acquisition result queue | 20 | 20 | 2 | 2 | 6 |
| Total | 5,993 | 5,823 | 5,825 | 7,111 | 55 |

Three things were waste and are gone: twelve 8-bit tag subtractions that
ordered the command queue (now a 4 by 4 arrival matrix), a second
dwell-length divider used only by retasks (retasks now borrow the
write-back divider), and the S3 job registers. The six-word prologue that
L_RATE and L_CARRIER shared is one subroutine now, which saves four program
words but no LUT, because the program sits in block RAM.

Most of the remaining excess over the 4,000 estimate is in the write-back
path. The pipeline stages a whole 307-bit context in fabric (`loop_entry`,
filled from the lent context, the loop processor's update or the hand-off)
and selects it against a new predict for the context write: about 1,020
positions of 3,592. The S3 job multiplexer between a tracking and a
hand-off dwell adds 186, the ready and predict frame adders about 280, and
three read ports of the track table in distributed RAM about 220. Splitting
the context table so that a write-back writes only the fields it changes
would remove most of the first item. That was not done.

The flip-flop count grows by 1,286: the output registers of the job queues,
the result registers toward the crossings and the registered context word.

## Checks

- `bash tb/unit/sched/run.sh`: `48 passed, 0 failed`.
- `issue_behind_issue` with an issue allowed while another is in S3 (in a
  copy, not committed) now fails on its own tracks:
  `ERROR at 169192000 ps: track 1 booked on job-table entry 3, which is busy`,
  with `issue_spacing FAILED (10 requests, closest 3 ctl cycles apart)`.
  The same copy also fails `aligned_burst`,
  `pool_reset_48_tracks_cancel_queued`, `ctl_reset_result_pending` and
  `handoff_issue_starvation`.
- `make lint`: clean.

The other planted faults of the directed cases were not run again. The
counter behind `result_port_ready_low_cycles` now looks at the pool cycle
before the mid-cycle edge and was not shown failing on a planted fault.
The hand-off's own block RAMs (its registers, accepted results and grid)
and the result assembler's sums are still read straight into logic.
