# Capture 02: snapshot busy, overflow count, fault bits and tap writes

Five outcomes at the status and capture registers did not match the
specification. A second snapshot trigger during a capture was accepted,
because busy came only from the pool hand-over state. The slot FIFO overflow
was a toggle that `clk_ctl` counted by its changes, so refusals cancelled,
aliased and were counted again by resets. The over-range and pool fault bits
were sticky levels cleared only in their own domains, so a ctl reset cleared
them for one cycle. The over-range flags followed the pair during the
training hold, when it carries a pattern bit. A tap written during a training
was recorded at once and then replaced by the pair's result.

## Fixes

Busy is now the waiting arm, the arm in its crossing, the capture unit's own
state and the hand-over state. Slot FIFO refusals and over-range samples are
counted as runs in `adc_clk` by `gray_count_cdc`, a Gray count without reset
that steps at most once in two source cycles, and `clk_ctl` adds the steps.
The pool fault flag is cleared by `rst_engines`, which follows a ctl reset.
`over_range` is low between valid samples. `adc_control` keeps a data tap
written from the hold to the last pair result in `tap_in_use` and a written
mask, the result does not replace it, and it is sent after the sweep.

## Runs

Capture unit bench (`tb/unit/capture/run.sh`), with the new over-range
checks and the scenario `written`, on commit a7c686a and on f721852:

```
capture test: FAIL 12440 cycles without a valid sample showed an over-range flag
capture test: FAIL written pair 7 at tap 69 after the training (delay line 29, register 29)
capture test: FAIL written pair 2 at tap 60 after the training (delay line 60, register 20)
914 passed, 14 failed
```

```
928 passed, 0 failed
```

A top-level run through the pins (`make_case.py` and the Verilator testbench
without profile-guided build), with this sequence after configuration: status
request at 200 us, `snapshot_control` = 1 at 230 us and again at 236 us with
reads of `snapshot_status` and `status` 3 us after each, a pool reset at 400
us, an adc reset at 500 us and a ctl reset at 600 us, each followed by a
status request, and `deskew_start` at 850 us with a status request at
1,000 us. The case file was a scratch input and is not in the tree.

| Observation | a7c686a | 0eb2837 |
|---|---|---|
| sticky faults after the start-up training | 0x201 | 0x200 |
| `snapshot_status` 3 us after the first trigger | 0x0 | 0x1 |
| `snapshot_status` after the second trigger | 0x0 | 0x10001 |
| raw parts received | 8 of the first snapshot and 13 of a second | 8 |
| `fifo_overflows` after one pool reset | 3 | 1 |
| `fifo_overflows` after the adc reset that follows | 4 | 1 |
| sticky faults after the ctl reset | 0x402 | 0x400 |
| sticky faults after `deskew_start` | 0x403 | 0x400 |

The second snapshot of a7c686a had sent 5 parts when the pool reset at
400 us cut it, and was then sent again whole from part 0.

The run-count bench (`tb/unit/gray_count/run.sh`) gives `5 passed, 0
failed`, 83 checks with every planted fault caught. The top-level CI set
(`TB_TOP_CASE_JOBS=3 tb/top/run_all.sh`) on 0eb2837 gave `9 passed, 0 failed`
in 24.5 minutes.

`make synth` gives 68,148 LUT4 positions and 58,533 flip-flops against
67,909 and 58,489 on a7c686a (`build/synth/usage.md`, total row). The
four-state reset run of the behavioural netlist (`make four-state`) passes
with 0 unknown output checks.

## Not checked

No top-level case of the tree covers these outcomes yet. The Gray count is
correct in hardware only if its bits reach `clk_ctl` with less skew than one
step (20 ns), which the routed bound of 8 ns gives, but no routed design
exists. The tap queue of `adc_control` still holds one host write outside a
training, so several writes to different pairs in quick succession while
the tap port is busy can lose all but the last.
