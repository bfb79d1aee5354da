# Top-level testbench 01: where the simulation time went

The top-level testbench ran about 20 us of simulated time per wall second, so
the 40 ms case `vehicles8` took 34 minutes. It was profiled with `perf` on a
build of commit dc2b155 and sped up in the testbench models only. Commit
8246f6e holds the result.

## Cause

About 65% of the time was Verilator's timing scheduler (trigger evaluation,
resuming and queueing suspended processes), about 20% the design's own
logic. There were 4.7 time steps per simulated nanosecond, about 60% of them
from the ADC model. Its `launch` task drove each of the 13 LVDS pairs with a
delayed assignment in a loop, which Verilator executes as one blocking wait
after another, so the pairs changed one after the other over about 4 ns and
the DCO edge followed the last pair instead of its own time. Icarus runs the
same code as intended, so only the Verilator runs were affected.

## Fix

The pairs are launched from one process in time order, at the early or late
edge of the +/-300 ps skew budget (`+adc_uniform_skew` restores the uniform
spread at about 1.35 times the run time). Clock insertion is applied inside
the ADC and PHY models, and the SRAM control and output-enable delays are
scheduled only when they change. New guards reject an insertion large enough
to reach the next data change and any clock pulse shorter than a modelled
delay, and each guard was seen to fail once on a bad setting.

| Run | Before | After |
|---|---|---|
| `vehicles8`, 400 us window, side by side | 20.4 us/s | 44.9 us/s |
| `vehicles8`, 40 ms | 21.8 us/s (2,037 s) | 40.1 us/s (1,004 s) |

`registers`, `snapshot`, `pll_loss` and `resets` gave byte-identical
captures before and after. The 40 ms `vehicles8` capture kept every frame's
bytes, and three frames left 16 ns earlier. A build of the old testbench with
only the launch fixed gave the same capture as the final one, so the shift
comes from the corrected DCO timing, not from the speed changes.

## Options that did not help

| Option | Effect |
|---|---|
| `-O3 -CFLAGS -O3` | slower (29.3 against 31.9 us/s), build twice as long |
| `--x-assign fast --x-initial fast` | within noise |
| `--threads 4` | 33.7 against 39.3 us/s wall at 4.5 times the CPU |
| `--threads 8` | 30.8 against 47.7 us/s wall at 12 times the CPU |
| `--hierarchical` with the engine as a block | slower (40.4 against 45.1 us/s) |

Threads do not help because the timing scheduler and the timed processes run
on one thread. The largest remaining cost is the DELAYF model of
`sim/prims` (91 instances, each rescheduled on every pin change), which was
not changed. The four-state Icarus run was not repeated with the new models
beyond compiling them.
