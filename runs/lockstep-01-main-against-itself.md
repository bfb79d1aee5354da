# Lockstep 01: the scheduler and the loop processor against their own RTL

The lockstep benches of `doc/lockstep.rst` were run with the RTL of commit
d920b8f as both the changed unit and the reference (`make lockstep UNIT=sched
REF=HEAD`, `make lockstep UNIT=loop REF=HEAD`), three seeds each, and then
on copies with seven planted faults (`make lockstep-faults`). Verilator
5.046, three cores.

## Same RTL on both sides

```
lockstep: PASS unit bench main, scheduler, clk_ctl 16076580 cycles, clk_pool 32153161 cycles, 48229741 samples, 0 mismatches (bench checks: 42 passed, 0 failed)
random sched: done, seed 3, 20000000 pool cycles, 388 commands, 230 acquisitions, 1551 dwells, 16984 beats, 873 write-backs, 88 records, 48794 reads, 8 pool resets, 1 ctl resets, 138 commands held back
lockstep: PASS random seed 3, scheduler, clk_ctl 10000001 cycles, clk_pool 20000001 cycles, 30000002 samples, 0 mismatches
random loop: done, seed 1, 20000000 cycles, 112304 results, 110630 write-backs, 899056 measurement words, 11220 telemetry words, 25 resets
lockstep: PASS random seed 1, loop_processor, clk_ctl 20000001 cycles, 20000001 samples, 0 mismatches
```

| Unit | Runs | Cycles compared | Samples | Mismatches | Wall time |
|---|---|---|---|---|---|
| scheduler, unit bench | main and 11 cases | 36.2 million `clk_pool` | 54,228,919 | 0 | about 5 min |
| scheduler, random | seeds 1, 2, 3 | 20 million `clk_pool` each | 30,000,002 each | 0 | 108 to 114 s a seed |
| loop processor, unit bench | 10 cases, seeds 1, 2, 3 | 1.33 million | 1,330,565 | 0 | about 20 s |
| loop processor, random | seeds 1, 2, 3 | 20 million each | 20,000,001 each | 0 | 27 to 30 s a seed |

The loop processor closed with `33 passed, 0 failed` in 49 s, the
scheduler with `15 passed, 0 failed` in 7 min 6 s and its random seeds again
with `3 passed, 0 failed` after the last change to the random benches. The
unit benches' own checks passed beside the reference (42 in the scheduler's
main scenario).

In seed 3 of the scheduler the pipeline's owner check fired three times in
each unit, on track 61 at the end of the reclaim sweep after a pool reset.
The run reports it as a `NOTE`, and it is known issue 17 of the README.

## Planted faults

Each fault ran with seed 1 and 4 million random cycles. A run stops at
100,000 mismatches.

| Fault | Unit bench runs that differ | Random run, first mismatch | Result |
|---|---|---|---|
| `pool_job_abort` one pool cycle late | 12 of 12 (3 to 51 mismatches each) | 10 mismatches, `clk_pool` cycle 1 | caught |
| context write select inverted | 12 of 12 (7,476 to 100,001) | stopped, `context_data` at `clk_pool` cycle 1,167 | caught |
| track register read returns the other word | 0 of 12 | stopped, `external_data` at `clk_pool` cycle 5,761 | caught |
| an added output port | refused before the build: `port spare_status ('output', 1) is new in the changed unit` | - | caught |
| `measurement_last` one cycle late | 9 of 10 (`records_off` sends no record) | stopped, `measurement_last` at cycle 243 | caught |
| lane sum limit 131,070 | 3 of 10 (`saturation`, `full_range`, `random`) | stopped, `writeback` at cycle 10,701 | caught |
| `queue_level` not cleared by `rst_ctl` | 0 of 10 | stopped, `queue_level` at cycle 325,749, after the first reset | caught |

The faults run closed with `7 passed, 0 failed` in 11 min 57 s. The unit
benches read no track register and never reset in mid-traffic, so two of
the seven faults were found by the random runs alone.

## Found on the way

Commands from the first random scheduler runs went to tracks in their
hand-off search, and the scheduler stopped moving (known issue 17). The
bench now holds such commands back unless `+commands_in_search` is given.

## Not run

The changed scheduler and loop processor were not run here. Seeds beyond
3, the top-level benches with the checker bound in, and masks in a
simulation were not run. The random scheduler traffic reaches tracking
slowly (243 to 873 write-backs in 20 million pool cycles), because a track
takes about 3.25 million pool cycles from its command to tracking and
resets clear the tracks.
