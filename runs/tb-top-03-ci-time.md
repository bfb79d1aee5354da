# Top-level testbench 03: CI time

CI took 1,792 to 1,997 s on a clean clone against the twenty-minute aim,
because `telemetry8` must simulate 140 ms through the pins on one core and
every other stage runs beside it. The testbench build of commit 4cb2aa7 ran
the case in 1,768 s on a quiet machine:

```
$ time bash tb/top/run.sh telemetry8
run: telemetry8 simulated in 1768.0 s of wall time
expect: records compared with the model: 8 acquisition, 8 hand-off, 447 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
2919 passed, 0 failed
run: telemetry8 passed in 1781.6 s
```

## Cause

A `perf record` of the running case put 15% of the time in trigger
evaluation (`eval_triggers_vec__act`), 15% in the active region
(`eval_act`), 18% in resuming and queueing suspended processes
(`VlTriggerScheduler`) and about 5% in the NBA region, as run 01 found. Most
of this is branchy, cold-looking code that gcc lays out without knowing which
paths are hot. The case checks what it must, so nothing in it was cut.

## Fix

`tb/top/build.sh` now builds the testbench twice. The first build carries
gcc's profile counters (`-fprofile-generate`) and runs the `registers` case,
which takes about 11 s. The second build uses that profile
(`-fprofile-use -fprofile-partial-training`) and link-time optimization
(`-flto`), and every case runs on it. Paths that `registers` never takes, such
as the engines' tracking, keep their normal optimization. The build now takes
about 105 s instead of 44 s, and `tb/top/run_all.sh` starts every case at once,
so the stimulus of `telemetry8` is written while the testbench builds.

Each option was timed on the first 15 ms of `telemetry8` (`+stop_us=15000`),
which includes the eight acquisitions, one run per build with two or three
runs side by side:

| Build | Wall time | Speed-up |
|---|---|---|
| `-O2` as before | 183.7 s, 187.1 s | 1.00 |
| `--threads 2` | 262.2 s | 0.71 |
| `-flto` | 159.9 s | 1.16 |
| profile from 3 ms of `telemetry8` | 126.4 s | 1.47 |
| profile from 1.5 ms of `telemetry8` | 122.7 s | 1.51 |
| profile from 1.5 ms of `telemetry8`, `-flto` | 104.7 s | 1.77 |
| profile from `registers`, `-flto` (chosen) | 106.7 s | 1.74 |

Every one of these builds wrote the same capture and events files as the
`-O2` build, byte for byte. No build option changes what a case checks, and
`-march` is left alone.

## Result

The old and new builds then ran the whole case side by side on a machine
with a load of 9 to 14 (other users' runs), and wrote the same capture and
events files:

```
$ build/tb-top-baseline/tb_top +script=... (the -O2 build of commit 4cb2aa7)
- Verilator: $finish at 140ms; walltime 1904.031 s; speed 74.982 us/s

$ time bash tb/top/run.sh telemetry8
run: telemetry8 simulated in 1069.6 s of wall time
expect: records compared with the model: 8 acquisition, 8 hand-off, 447 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
run: telemetry8 passed in 1086.2 s
```

The test stage's longest part was then run on a clean clone of commit
d04b9eb, with two cases at a time so as to stay within four cores, at a load
of about 13.5:

```
$ git clone --branch work ... build/ci-clone && cd build/ci-clone
$ TB_TOP_CASE_JOBS=2 make top-short
build: instrumented build done after 57 s, training on case registers
build: done in 115 s
run: telemetry8 simulated in 1382.6 s of wall time
run: telemetry8 passed in 1505.7 s
tb/top/run_all.sh                   1506 s  KNOWN MISS (5 passed, 1 failed)
```

| Run | Before | After |
|---|---|---|
| `telemetry8` simulation, quiet machine | 1,768 s | not run |
| `telemetry8` simulation, side by side at a load of 9 to 14 | 1,904 s | 1,070 s |
| testbench build | 44 s | 105 to 119 s |
| `make top-short` on a clean clone, load 13.5 | not run | 1,506 s |

On a quiet machine the case should take about 1,768 / 1.78 = 990 s, so the
test stage about 1,120 s and `.ci/run` about twenty minutes with the package
step. On this machine under load, the stage took 1,506 s, so CI is still
above the aim whenever the machine is busy. The resets case failed as its
known miss, and `vehicles8` simulated its 40 ms in 305 s on the new build.

## Not checked

A whole `.ci/run` was not repeated on a clean clone, because it runs up to ten
processes at once at its start. The test stage was measured instead, as
above, and the other stages take the times that the README records
(synthesis the longest at 297 s). Two other runs of `telemetry8` and one of
`vehicles8` on the new build stopped partway without a message in their logs,
at times when none of this work's own commands touched them, and they are
not counted. The machine's load varied from 1 to 14 during these runs, so the
figures compare only runs made side by side.
