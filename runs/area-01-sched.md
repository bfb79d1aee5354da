# Area 01: scheduler crossing registers

At commit ce7b8c4 the design does not place (*Place and route 07*), and the
scheduler held 7,010 flip-flops in the whole-design synthesis. The largest
group was the word crossings between `clk_pool` and `clk_ctl`, where most
words were held three times. A result from the pool was taken into
`beat_held` or `acq_result_held` on the shared edge, copied into the
crossing's launch register on the mid-cycle edge and copied again into its
`clk_ctl` output register. A job went from the ctl launch register into a
pool capture register and only then into the job queue's block RAM.

## Cause

Grouping the scheduler's TRELLIS_FF cells by the net on their Q pin (the
scheduler synthesized alone, `-abc9 -nowidelut`) gave these copies:

```
254 pool_track_job              (track_job_crossing capture)
254 track_job_crossing.launch_data
208 beat_held / beat_crossing.launch_data / ctl_beat, each
198 acq_result_held / acq_result_crossing.launch_data / ctl_acq, each
188 acq_body
174 pool_acq_command            (acq_command_crossing capture)
174 acq_command_crossing.launch_data
```

Because both clocks come from one PLL, a word needs one launch register
that holds still across the capture edge and one register at the
receiving end. A block RAM write port is such a register.

## Fix

- `ctl_to_pool` and `pool_to_ctl` take a `CAPTURE_WORD` parameter. It is on
  by default, so the time base, network, record link, acquisition record
  and top-level crossings are unchanged. With it off, the word comes
  straight from the launch register and the consumer must take it on the
  next capture edge.
- The job queues write their block RAM from the ctl launch register on
  the mid-cycle edge and count the word one pool cycle later, so a job
  leaves the queue on the same pool cycle as before. The memory holds
  eight words for a four-entry queue, so a job written behind a full queue
  cannot land on the head that is being read on the same edge.
- The acquisition result block RAM and its track and generation registers
  are written from the pool launch register a ctl cycle before the result
  is counted, and the write pointer moves on that edge. The block RAM read
  goes straight into the hand-off's own block RAM, so `acq_body` is gone.
- `track_beat_ready` and `acq_result_ready` are now high in the pool cycle
  that ends on the mid-cycle edge, and the crossings take the pool's word
  on that edge straight into their launch registers. A word offered in the
  other pool cycle reaches `clk_ctl` on the same edge as before, and a word
  offered on a shared edge arrives one ctl cycle sooner. The pool's result
  ports are valid/ready ports with no phase rule of their own, and the
  acquisition record's held result still launches on the next mid-cycle
  edge.

The first build of the acquisition result change moved the write pointer
with the counted valid, one cycle late. Two results in consecutive ctl
cycles then landed on one entry, and the scheduler testbench failed with
`result of track 14 for a context not held by its job` in the main
scenario and with `track 48: no dwell issued` in `handoff_issue_starvation`.
The pointer now moves on the write.

The scheduler pipeline is not changed, so its Murphi model still applies.
The model lets the pool answer at any time, and every message still
crosses in one ctl cycle.

## Result

| Scheduler | Before (ce7b8c4) | Jobs and results from launch registers | Results taken on the mid-cycle edge |
|---|---|---|---|
| FF, synthesized alone | 7,111 | 6,297 | 5,889 |
| LUT4 positions, synthesized alone | 5,823 | 5,791 | 5,819 |
| FF, whole design | 7,010 | not run | 5,809 |
| LUT4 positions, whole design | 5,675 | not run | 5,681 |
| EBR | 55 | 55 | 55 |
| `clk_pool`, out of context (167 MHz) | 183.02 MHz | 179.50 MHz | 183.22 MHz |
| `clk_ctl`, out of context (83 MHz) | 96.99 MHz | 97.49 MHz | 97.60 MHz |
| Worst `clk_ctl` to `clk_pool` path | 1.49 ns | 4.45 ns | 3.83 ns |
| Worst `clk_pool` to `clk_ctl` path | 1.36 ns | 4.09 ns | 3.70 ns |
| Worst hold slack | 0.309 ns | 0.090 ns | 0.090 ns |

The whole-design figures before are those of the usage table of commit
ce7b8c4. The whole design now has 68,086 flip-flops and 69,151 LUT4
positions.

The crossings now end in a write-enable LUT and a block RAM, and the
longest of them is about half of the 7.7 ns that the routed crossing check
allows at 62.5 and 125 MHz:

```
clk-to-q  0.40  0.40 Source track_job_crossing.launch_valid_TRELLIS_FF_Q.Q
 routing  0.57  0.96 Net track_job_crossing.launch_valid (71,43) -> (70,45)
   logic  0.18  1.14 Source track_job_queue.in_valid_LUT4_Z.F
 routing  2.48  3.62 Net pool_track_job_valid (70,45) -> (120,46)
   setup  0.20  3.83 Source track_job_queue.memory.0.6.ADA2
```

## Commands

```
make pnr-ooc UNIT=scheduler CLOCKS="clk_pool=167 clk_ctl=83" FREQ=83
make synth
make lint
bash tb/unit/sched/run.sh
bash tb/unit/timebase/run.sh
bash tb/unit/net/run.sh
bash tb/top/run.sh telemetry8
bash tb/top/run_all.sh vehicles8 resets pll_loss reset_release reset_then_request registers snapshot phy_management
```

`FREQ=83` is needed because the hand-off's program ROM has a constant clock
net on its unused port (`search.program_word_DP16KD_DOB9.CLKA$const`), and
`scripts/ooc_clocks.py` stops on a clock net without a target. That net
drives no timed path.

## Checks

- `bash tb/unit/sched/run.sh`: `48 passed, 0 failed`, as before the change.
- With the readies put back in the old phase (in a copy, not committed),
  all 12 runs fail on
  `scheduler: a result ready is high in the pool cycle before the shared edge`.
- With the beat ready withheld every other ctl cycle (in a copy, not
  committed), `aligned_burst` fails with
  `result_port_ready_low FAILED (1904 pool cycles held off, ...)`, so the
  held-off counter follows the new phase.
- `bash tb/unit/timebase/run.sh`: `673 passed, 0 failed`.
  `bash tb/unit/net/run.sh`: `55 passed, 0 failed`.
- `make lint`: clean.
- All nine top-level cases of `make top-short` passed. `telemetry8`
  (`3422 passed, 0 failed` in 1,703 s) compared 8 acquisition, 8 hand-off,
  448 measurement and 8 telemetry records with the model, and `vehicles8`
  compared 8 acquisition, 8 hand-off and 48 measurement records, both with
  `0 different, 0 missing, 0 extra, 0 out of order`. `resets`, `pll_loss`,
  `reset_release`, `reset_then_request`, `registers`, `snapshot` and
  `phy_management` passed as well.

## Not run

The routed whole-device run and its crossing check were not run, so the
new crossing paths are bounded only out of context. `make model` was not
run, because the pipeline and its model are unchanged. No testbench fills
a job queue, so the eight-word memory behind a full queue is not exercised.
The other large registers (`pipeline.loop_entry`, `lent_context`,
`search.lent`, `search.record`, the context table's read register and the
job queue output registers) were left as they were.
