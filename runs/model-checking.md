# Model checking of the context protocol

These runs check the track context protocol and the scheduler pipeline of the scheduler specification with Rumur v2025.02.02-1 (Debian package rumur). Each verifier was generated with `rumur --threads 2`, compiled with `cc -std=c11 -O2 -mcx16` and run on two threads of a shared 15-core machine. Run every command from the repository root.

commit: the tree committed as 9c1c6ba

Command: `python3 formal/run_models.py --build build/protocol/final --faults`

## Results

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| context_protocol | 2 tracks, 2 engines, 1 acquisition group, 1 command slot, 2 resets, 1 cancel | 2,769,825 | 12,623,116 | 59.9 s | no error |
| scheduler_pipeline | 2 tracks, 2 engines, 1 command slot, 1 reset, 1 cancel | 2,151,491 | 15,760,158 | 168.9 s | no error |

```
model context_protocol: pass, 2769825 states, 12623116 rules fired, 59.9 s
model scheduler_pipeline: pass, 2151491 states, 15760158 rules fired, 168.9 s
```

Rumur's default deadlock check (stuttering) was on, and both liveness properties were proved for every reachable state. `make model BUILD=build/protocol` gave the same state and rule counts in 66 s and 169 s.

## Counterexamples while the models were written

The first run of the message model failed the single-owner invariant in six steps. After a ctl reset, a `PREDICT` was applied and its acquisition job reached the pool before the pool had dropped its jobs, and the drop then removed the new job. The track stayed owned by a job that no longer existed. The fix is that the scheduler issues nothing after a ctl reset until the pool raises `POOL_IDLE`.

The first run of the pipeline model failed the same invariant. An issue sat in S3 in the cycle in which the synchronized pool reset started the reclaim sweep, so its request was stamped with the new generation. The sweep then returned the context to the store while the job still ran. The fix is that the sweep start squashes every issue in S1 to S3.

Two further runs of the message model did not finish. With unbounded commands, a free context value in every write-back and two resets, the message model explored 34 million states in 10 minutes without finishing (17.9 million in 5 minutes with one reset). The context value was made a function of the previous one and the result status was removed, after which the model took 13 s with a command budget. A version with a command budget reported a deadlock once the budget ran out, which is an artefact of the bounded host. The final models limit only `CANCEL` to one per run, so `PREDICT` and `RETASK` keep the host able to act and the default deadlock check can stay on.

| Run | States | Time | Result |
|---|---|---|---|
| message model, first run | 679 | 0 s | single-owner invariant failed |
| message model, free context values, 2 resets | more than 34,380,000 | stopped at 600 s | not finished |
| message model, free context values, 1 reset | more than 17,960,000 | stopped at 300 s | not finished |
| message model, command budget of 3 | 622,982 | 13 s | no error (deadlock check off) |
| pipeline model, first run | 2,917 | 0 s | single-owner invariant failed |
| pipeline model, command budget of 3 | 436,775 | 40 s | no error (deadlock check off) |
| pipeline model, command budget of 3, 2 resets | 2,068,694 | 195 s | no error (deadlock check off) |
| final message model | 2,769,825 | 59.9 s | no error |
| final pipeline model | 2,151,491 | 168.9 s | no error |

## Planted faults

Each fault is planted in a copy of a model in the build folder, and the run fails unless the copy fails with the expected message.

| Fault | Model | Planted change |
|---|---|---|
| 0 | context_protocol | no generation check on results |
| 1 | context_protocol | jobs issued before the pool drops its jobs |
| 2 | context_protocol | no reclaim after a pool reset |
| 3 | context_protocol | commands applied while a track is in flight |
| 4 | context_protocol | generation cleared by a ctl reset |
| 5 | context_protocol | commands never applied to an active track |
| 6 | context_protocol | result queue one entry short |
| 7 | scheduler_pipeline | interlock against S1 only |
| 8 | scheduler_pipeline | no generation check on results |
| 9 | scheduler_pipeline | second issue while an issue is in S3 |
| 10 | scheduler_pipeline | issues not squashed when the sweep starts |
| 11 | scheduler_pipeline | jobs issued before the pool drops its jobs |

```
fault 0 in context_protocol: caught after 807 states, 0.0 s: result for a retired track
fault 1 in context_protocol: caught after 2150 states, 0.0 s: invariant "one owner per track" failed
fault 2 in context_protocol: caught after 278 states, 0.0 s: invariant "one owner per track" failed
fault 3 in context_protocol: caught after 109 states, 0.0 s: invariant "one owner per track" failed
fault 4 in context_protocol: caught after 342 states, 0.0 s: invariant "one owner per track" failed
fault 5 in context_protocol: caught after 774593 states, 39.1 s: liveness property "every host command retires" violated:
fault 6 in context_protocol: caught after 7091 states, 0.1 s: Assertion failed: context_protocol_fault6.m:323.5-59: result queue overflow
fault 7 in scheduler_pipeline: caught after 2234 states, 0.1 s: invariant "one owner per track" failed
fault 8 in scheduler_pipeline: caught after 5348 states, 0.1 s: result for a retired track
fault 9 in scheduler_pipeline: caught after 3936 states, 0.1 s: invariant "one job per engine" failed
fault 10 in scheduler_pipeline: caught after 1719 states, 0.1 s: invariant "one owner per track" failed
fault 11 in scheduler_pipeline: caught after 2870 states, 0.1 s: invariant "one owner per track" failed
PASS
```

## Not checked

The pipeline model with two resets was run only with the earlier command budget, and it is not repeated by `make model`. At that commit the pipeline model left out modes and acquisition jobs, which the next section adds. Neither model checks reordering in a command queue of more than one entry, generation wrap, or any bound in time, because the liveness properties only say that progress can always be reached. The state counts of a failing run vary from run to run, because the two threads race to the first error.

## Pipeline model with the hand-off search

The hand-off search added two pipeline operations (`HANDOFF_ISSUE` and `HANDOFF_DONE`), a hold of a track under owner `LOOP` from an accepted acquisition result to its write-back, beats taken at the result crossing ahead of the result assembler, and acquisition results held in S0 while every search is in use. The pipeline model was extended with these, with modes and acquisition jobs, and with the S0 priority order of the scheduler specification. A search can ask for any number of dwells, one at a time, and each can come back refused. A new invariant checks that every hand-off dwell of the current generation, and every job-table entry that one books, belongs to the search that waits for it. The progress properties were reduced to two: every track can reach the loop processor again, and the scheduler can drain (no command queued, no search open, every active track back in the store).

commit: uncommitted working tree on 8246f6e, with the hand-off search of the scheduler specification

Commands: `make model BUILD=build/review-handoff` and `python3 formal/run_models.py --build build/review-handoff/final --faults`

| Run | Size | States | Time | Result |
|---|---|---|---|---|
| first extended run | 2 tracks, 2 entries, 1 group, 1 search, unlimited retasks | 103,026 | 3 s | beat for a search with no dwell in flight |
| same, claim fixed, three progress properties | as above | 16.8 million | stopped at 900 s (4 threads) | invariants held, progress not finished |
| 1 entry, two progress properties | 2 tracks, 1 entry, 1 group, 1 search, unlimited retasks | 5,556,607 | stopped at 420 s | progress not finished |
| 1 entry, no retask | as above | 1,500,175 | 47 s, exploration only | not kept |
| final, 1 entry, 1 cancel or retask | as above | 2,276,930 | 206 s (`make model`), 213 s (`run_models.py`) | no error |

The first counterexample came from the model, not the design. A hand-off dwell reached the pool after a pool reset and before the sweep, the search saw the new generation and was cut, and the stale beat was then claimed with the search's old generation. The model now drops a claimed beat whose generation differs from the current one, as the specification words it. The RTL compares with the search's generation, which is also safe because a cut search never looks at its dwell end. The sequence is kept as a scheduler testbench case (a stale hand-off beat after a pool reset).

No counterexample was found in the design. The review of the hand-off search found one fault that the models cannot show, because they have one search and check progress without time (H1 in *Design review*): tracking issues can starve a search that waits for a job-table entry while the single controller holds the entries of the other three searches.

```
model context_protocol: pass, 2769825 states, 12623116 rules fired, 68.7 s
model scheduler_pipeline: pass, 2276930 states, 12386344 rules fired, 213.3 s
	2276930 states, 12386344 rules fired in 206s.
model: scheduler_pipeline passed
```

## Planted faults in the extended pipeline model

Faults 7 to 11 are the earlier pipeline faults, retargeted to the extended model. Faults 12 to 17 are new.

| Fault | Planted change | Caught by |
|---|---|---|
| 12 | hand-off issue without the generation check | hand-off dwells belong to their search |
| 13 | hand-off issue not squashed when the sweep starts | hand-off dwells belong to their search |
| 14 | hand-off beats left on the result path | hand-off beat on the result path |
| 15 | acquisition result taken with every search in use | acquisition result accepted with no free search |
| 16 | hand-off done leaves the job-table entry booked | hand-off dwells belong to their search |
| 17 | commands applied while the hand-off holds the track | one owner per track |

```
fault 7 in scheduler_pipeline: caught after 1199 states, 0.1 s: invariant "one owner per track" failed
fault 8 in scheduler_pipeline: caught after 789 states, 0.1 s: result for a retired track
fault 9 in scheduler_pipeline: caught after 811 states, 0.1 s: invariant "one job per engine" failed
fault 10 in scheduler_pipeline: caught after 1925 states, 0.1 s: invariant "one owner per track" failed
fault 11 in scheduler_pipeline: caught after 1463 states, 0.1 s: invariant "one owner per track" failed
fault 12 in scheduler_pipeline: caught after 11398 states, 0.4 s: invariant "hand-off dwells belong to their search" failed
fault 13 in scheduler_pipeline: caught after 4715 states, 0.2 s: invariant "hand-off dwells belong to their search" failed
fault 14 in scheduler_pipeline: caught after 3265 states, 0.2 s: hand-off beat on the result path
fault 15 in scheduler_pipeline: caught after 43650 states, 1.2 s: acquisition result accepted with no free search
fault 16 in scheduler_pipeline: caught after 16459 states, 0.5 s: invariant "hand-off dwells belong to their search" failed
fault 17 in scheduler_pipeline: caught after 8186 states, 0.2 s: invariant "one owner per track" failed
PASS
```

The new progress property was seen to fail once. With commands never applied to an active track and no reset allowed (the full size ran past 300 s in its progress check), the copy failed in 19 s, and the same copy without the fault passed in 7 s (96,996 states):

```
	liveness property "the scheduler can drain" violated:
	75950 states, 386920 rules fired in 19s.
```

Not checked: two tracking entries with the hand-off search (the run above did not finish its progress check), more than one search and the controller that the searches share, two resets in the extended model, and any bound in time.
