# Scheduler 02: commands to a track under hand-off search

The commits named in this record were made on a working branch. Commit
1014b10 holds the scheduler of commit eb9365f, and the fix reaches main as
commit bc5df3d.

With `+commands_in_search`, `random_sched` sends host commands to tracks
whose hand-off search is under way. On commit 1014b10 the scheduler then
stopped moving until the next reset, and the pipeline's owner check fired
for one cycle near the end of a reclaim sweep. Both are fixed in c243260.

## Cause

A command that found its track in flight (owner `JOB` or `LOOP`) left S3
without effect and was selected again in the next cycle. Each pass held its
track in S1 or S2 for two of every four cycles. A trace of seed 1 (built
without the reference) at the stall showed two such commands, to tracks 20
and 42, taking S0 in turn:

```
D 6500001 sel v1 k4 t42 | s1 v0 ...     | s2 v0 ...     | s3 v1 k4 t20 a0 | hiv 1 ht 20 ... cmdel 1 pick 1
D 6500002 sel v1 k4 t20 | s1 v1 k4 t42 | s2 v0 ...     | s3 v0 ...       | hiv 1 ht 20 ... cmdel 1 pick 0
D 6500003 sel v0 ...    | s1 v1 k4 t20 | s2 v1 k4 t42 | s3 v0 ...       | hiv 1 ht 20 ... cmdel 0
D 6500004 sel v0 ...    | s1 v0 ...     | s2 v1 k4 t20 | s3 v1 k4 t42 a0 | hiv 1 ht 20 ... cmdel 0
```

Track 20's hand-off dwell was offered (`hiv 1 ht 20`) in every cycle, but
in each cycle either a command came first in S0 or track 20 was in S1 or S2.
The controller stays at `L_OFFER` until its offer is taken, so track 42's
search could not go on either, and neither command could apply. With four
waiting commands in phase, S0 would select a command in every cycle and no
issue of any kind would be made.

The owner check skipped every track while the sweep was active. The sweep
ends on the edge after it selects track 63, while the reclaims of the last
active tracks are still in S1 to S3 and their owner is still `JOB` with no
job-table entry.

## Fix

- A command that is not applied is parked. S0 selects it again only in a
  cycle in which S3 writes its track's entry (any state write, or a
  cancel). Every change of owner is such a write, and S1 of a command
  selected in that cycle reads the new entry, as it did before when the
  retry happened to fall in that cycle. A parked command takes no pipeline
  cycle.
- The owner check skips only tracks at or after the sweep position while
  the sweep is active, and tracks whose reclaim is in S1 to S3.
- The pipeline model parks its command in the same way. The host commands
  section of the scheduler specification gives the rule.
- `random_sched` follows every command from its offer to its `CMD_DONE` by
  tag. A command that has not ended, or been discarded by a ctl reset,
  within 3.03 million pool cycles (one search of the bench and its longest
  acquisition), or a command port refusing for as long, ends the run with a
  `STALLED` line, which `tb/lockstep/run.sh` fails. `--commands-in-search`
  (`COMMANDS_IN_SEARCH=1`) passes the plusarg.

## Result

Random runs with `--commands-in-search`, 20 million pool cycles, through
`tb/lockstep/run.sh` (the unit against itself at the same commit):

| Seed | 1014b10 | c243260 |
|---|---|---|
| 1 | STALLED, tag 55 to track 0 at 16,945,152 | done, longest command wait 1,666,880 |
| 2 | STALLED, tag 18 to track 22 at 16,474,112 | done, longest wait 1,619,596 |
| 3 | done, longest wait 2,117,146, owner check fired once (track 61) | done, longest wait 1,626,176, no check fired |

```
random sched: STALLED, command tag 55 to track 0 has waited 3031938 pool cycles at 16945152
lockstep: FAIL random seed 1, the unit stopped moving (log .../sched-cis-old/random_1.log)
random sched: done, seed 1, 20000000 pool cycles, 490 commands, 234 acquisitions, 2299 dwells, 22560 beats, 1566 write-backs, 86 records, 48479 reads, 5 pool resets, 0 ctl resets, 0 commands held back, longest command wait 1666880 pool cycles
lockstep: PASS random seed 1, scheduler, clk_ctl 10000001 cycles, clk_pool 20000001 cycles, 30000002 samples, 0 mismatches
3 passed, 0 failed
```

Seed 3 on 1014b10 did not stall long enough in that build, because resets
came in time. Built without the reference, 1014b10 stalled on all three
seeds (tracks 20, 36 and 22). The check is therefore not certain to catch
the old fault on a given seed.

The owner check was tested alone on 1014b10 with only the new window: seed 2
with commands in search ran to 16 million cycles without the false report
that 1014b10 gave at 15,581,604 ns (track 61).

| Check | Result |
|---|---|
| `tb/unit/sched/run.sh` | 53 passed, 0 failed (main scenario 42, directed cases 11) |
| `make lint` | clean |
| `python3 formal/run_models.py --faults` | context protocol 2,769,825 states (46.0 s), scheduler pipeline 2,951,112 states (140.4 s), 20 of 20 planted faults caught |
| `bash tb/top/run.sh telemetry8` | 3422 passed, 0 failed, 8 acquisition, 8 hand-off, 448 measurement and 8 telemetry records, 0 different (2,352 s) |
| `bash tb/top/run.sh vehicles8` | 564 passed, 0 failed, 8 acquisition, 8 hand-off and 48 measurement records, 0 different (568 s) |

## Planted faults

| Fault, in a copy | Seen |
|---|---|
| Reclaim never applied (`decided.apply = 1'b0`) | owner check: `track 1 owned by a job that no slot holds`, until the error limit |
| `command_ready` tied low | `random sched: STALLED, the command port has refused a command for 3031032 pool cycles` |
| Command tags advance by two | `random sched: ERROR, done for tag 2, which no command waits for` |
| Model: a write-back does not unpark the command | liveness `the scheduler can drain` violated after 3,138,104 states |

## Lockstep against 1014b10 without commands in search

`tb/lockstep/run.sh sched 1014b10` gave 8 passed and 7 failed. This is
expected, because every waiting command now behaves differently from the
reference, not only the starving case. The directed cases without a
waiting command match (0 mismatches in `ctl_reset_issue_before_pool_idle`,
`pool_reset_issue_in_s3`, `stale_result_after_ctl_reset`,
`ctl_reset_generation_kept`, `issue_behind_issue`, `aligned_burst`,
`ctl_reset_result_pending`, `handoff_issue_starvation`). The main scenario
(37,083 mismatches), `cancel_behind_issue`, `command_in_flight`,
`pool_reset_48_tracks_cancel_queued` and the three random seeds differ.

In random seed 1 the first difference is at ctl cycle 13,903, where a
`PREDICT` to track 29 finds the track in flight. The reference passes it
through S3 again every four cycles, and its `command_done_status`, which
follows S3 in every cycle whether or not `command_done_valid` is high,
shows `BUSY` from those passes. The changed unit has parked the command.
The later differences in job, context and `command_done_valid` timing come
from the S0 cycles and interlocks that the retries took in the reference.
No run of the changed unit reported a stall or an own check, and the unit
bench's model checks pass.

## Size

The scheduler synthesized alone with the flow's own commands (`read_slang`
with `flow/rtl_files.txt`, `synth_ecp5 -abc9 -nowidelut -top scheduler`,
the CCU2C `keep` released). LUT4 positions are LUT4 + 2 CCU2C + 6 DPR16X4.

| Tree | LUT4 | CCU2C | DPR16X4 | LUT4 positions | FF | EBR |
|---|---|---|---|---|---|---|
| 1014b10 | 4,605 | 278 | 49 | 5,455 | 4,720 | 55 |
| c243260 | 4,628 | 278 | 49 | 5,478 | 4,724 | 55 |

The four flip-flops are the park bits. The 1014b10 figures equal those of
step 3 in *Area 05*.

Out of context (`make pnr-ooc UNIT=scheduler CLOCKS="clk_pool=167
clk_ctl=83" FREQ=83`, seed 1, one thread), c243260 only:

| Clock | Target | Area 05, step 3 | c243260 |
|---|---|---|---|
| clk_ctl | 83 MHz | 92.30 MHz | 94.07 MHz |
| clk_pool | 167 MHz | 184.57 MHz | 183.39 MHz |
| worst hold slack | | 0.316 ns | 0.316 ns |

The critical clk_ctl path runs from the hand-off grid's EBR output through
its adder back into the grid (10.63 ns), not through S0.

## Not checked

- A directed unit-bench case of a command to a track under search is not
  part of this change.
- The four-state Icarus run, the netlist smoke test, CI and the whole-design
  synthesis were not run.
- The pipeline model still has one command slot, so it cannot show the
  starvation itself, and its progress check has no fairness.
