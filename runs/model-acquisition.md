# Acquisition model runs

These runs size the acquisition search and the hand-off with the bit-exact engine model. Every signal is generated at slot level: requantized 8+8-bit slot samples with a noise RMS of 20 LSB per component, the target of the requantizer, and no channelizer in the path. The channelizer model was not available when the runs were made, so its filter loss and the rounding of the code correlation peak are not included. Run every command from the repository root.

commit: the tree committed as c7b5540

## R1, code epoch in the block

Command: `PYTHONPATH=model python3 -m corridor.acquisition r1 --trials 24`

The vehicle uses code 7 with the Doppler at 3,125 Hz, which is 125 Hz from the centre of bin 12, and the code half a half-chip from a lag. Each trial has random telemetry bits and a random carrier phase. The search is windowed to bins 11 to 14 and the three lag groups around the signal, which is where the peak lies in a full search. The noise-free rows use amplitude 20 without noise, with 24 random bit patterns.

The review case was a four-period block with dumps at fixed block boundaries. The model reproduces it by dumping every 3,125 samples from block sample 0, and its result is given beside the five-period passes.

| Signal | Epoch at block sample | Mean peak energy | Against epoch 0 | Four-period buffer, mean | Four-period buffer, lowest trial |
|---|---|---|---|---|---|
| noise-free | 0 | 1,763,613,937 | 0.00 dB | +0.04 dB | +0.04 dB |
| noise-free | 1,562 | 1,756,470,023 | -0.02 dB | -0.93 dB | -2.34 dB |
| noise-free | 3,100 | 1,767,454,875 | +0.01 dB | -0.01 dB | -0.04 dB |
| 45 dB-Hz | 0 | 79,100,854 | 0.00 dB | +0.03 dB | -0.95 dB |
| 45 dB-Hz | 1,562 | 77,401,781 | -0.09 dB | -0.81 dB | -2.62 dB |
| 45 dB-Hz | 3,100 | 81,035,159 | +0.10 dB | +0.10 dB | -1.20 dB |

The standard error of a 45 dB-Hz mean is about 1.8% (0.08 dB). Every trial passed the detection rule for its 192-cell window. The run holds both designs to the bounds of the pool specification (0.1 dB noise-free, 0.5 dB for the 45 dB-Hz mean) and fails if a five-period case is outside them.

```
r1: noise-free, amplitude 20, epoch at 1562: -0.018 dB against a bound of 0.1 dB, pass; four-period buffer -0.935 dB, outside the bound
r1: 45 dB-Hz, epoch at 1562: -0.094 dB against a bound of 0.5 dB, pass; four-period buffer -0.809 dB, outside the bound
6 passed, 0 failed
```

With five-period passes the peak moves by at most 0.02 dB on a noise-free signal, which is inside the lane-offset loss of 0.064 dB. The four-period buffer loses 0.9 dB on average and up to 2.3 dB when both straddled bits change, and the same check rejects it.

## Lane offset

Command: `PYTHONPATH=model python3 -m corridor.acquisition lane-offset`

A noise-free signal of amplitude 40 at a bin centre and an integer lag is placed on lanes 0, 4, 8, 12 and 15 of group 40. Its bits either stay constant or change at every bit edge, so two of the four periods straddle a change.

| Lane | Loss, measured | Expected, two periods at (1 - 2j/2046)^2 |
|---|---|---|
| 0 | +0.000 dB | 0.000 dB |
| 4 | -0.017 dB | -0.017 dB |
| 8 | -0.033 dB | -0.034 dB |
| 12 | -0.050 dB | -0.051 dB |
| 15 | -0.064 dB | -0.064 dB |

The run fails if a measured loss is more than 0.005 dB from the expected one, or if the peak is not on the lag of the signal. With the lane-to-lag mapping reversed in a copy of the run, it stopped with `FAIL lane 4: peak at lag 655, expected 644`.

## Detection and false alarm

Command: `PYTHONPATH=model python3 -m corridor.acquisition detection --trials 40`

The detection probability and false-alarm rate of the full 161 x 2,048 search are analytic. Noise cells follow a chi-square distribution with 8 degrees of freedom, a signal cell a noncentral one, and the 329,728 cells are treated as independent. The run then checks the cell statistics of the bit-exact engine over 40 blocks: windowed searches of 3 bins by 3 groups on a noise-only block and on a block with a vehicle at 45 dB-Hz, at a bin edge and a lag edge.

```
detection: 329728 cells, T = 6.9797 (1787 in Q8.8), cell false-alarm 3.034e-09
detection: coherent SNR per period 18.01 dB, Doppler edge -0.91 dB, lag edge -2.50 dB
detection: noise cells 5664, var/mean^2 0.2524 (chi-square 8 dof: 0.25)
detection: signal cells 160, noncentrality 223.0 measured, 230.7 predicted
False alarm per full search at T = 1787/256: 9.971e-04
```

| Case at 45 dB-Hz | Noncentrality | Detection probability of one cell |
|---|---|---|
| Bin edge and lag edge, predicted | 230.7 | above 0.999999 |
| Bin edge and lag edge, bit-exact cells | 223.0 | above 0.999999 |
| Centred cell, predicted | 506.0 | above 0.999999 |

| C/N0, worst-case cell | Detection probability |
|---|---|
| 36 dB-Hz | 0.063 |
| 38 dB-Hz | 0.422 |
| 40 dB-Hz | 0.934 |
| 42 dB-Hz | 0.9999 |

The run fails if the variance ratio is more than 0.03 from 0.25, the measured noncentrality more than 10% from the prediction, or the false-alarm rate at the rounded register value more than 5% from 10^-3. With three periods instead of four in a copy of the run, one of the three checks failed.

The bit-exact noncentrality is 3% below the prediction, which is within its sampling error over 160 cells and the small losses that the prediction leaves out (carrier table, requantization, lane offset). Correlated neighbouring cells make the real false-alarm rate lower than 10^-3. That rate was not measured in this run, because a bit-exact full search took about 5 minutes in the model then. It was measured later over 30,000 full searches with a faster search that gives the same cells (`runs/model-detection.md`): 8.7e-4 per search.

## Acquisition time

Command: `PYTHONPATH=model python3 -m corridor.acquisition timing`

| Quantity | Value |
|---|---|
| Passes per bin | 43 |
| Stream, passes of groups 3p to 3p + 2 | 12,549 samples |
| Stream, last pass (groups 126 and 127) | 15,601 samples |
| Overhead per pass (assumed) | 32 cycles |
| Cycles per full search | 87,588,991 |
| Time at 125 MHz | 0.7007 s |

The ordinary pass is 25 samples shorter than the 12,574 of the plan, because the first epochs of three adjacent groups lie 32 half-chips apart, not 48. The last pass of each bin is 15,601 samples long, because group 127 starts at half-chip 1 and reaches its first epoch almost a period after group 126. These two effects nearly cancel, and the search takes 0.701 s.

## Hand-off

Command: `PYTHONPATH=model python3 -m corridor.handoff --trials 12`

Each trial runs the acquisition on a block at 45 dB-Hz, then propagates the result 0.70 s on and runs the hand-off search on fresh samples of the same vehicle. Odd trials put the Doppler 122 Hz from the bin centre in the direction of the rate, which is the worst case.

```
handoff: command to result 719.0 ms, block age at the last dwell 729.5 ms
handoff: uncertainty +/-490 Hz, 9 fine bins of 125 Hz, 4 periods, threshold 1223/256
```

| Rate (Hz/s) | Drift from reported bin | Doppler error | Code error (half-chips) | Reported bin only: Doppler error | Reported bin only: peak |
|---|---|---|---|---|---|
| -500 | -481 Hz | -19 Hz | +0.40 | +356 Hz | -8.4 dB |
| 0 | +42 Hz | -42 Hz | +0.08 | -42 Hz | 0.0 dB |
| +500 | +481 Hz | +19 Hz | -0.29 | -356 Hz | -9.6 dB |
| -500 | -458 Hz | -42 Hz | +0.19 | +333 Hz | -6.9 dB |
| 0 | -128 Hz | +2 Hz | +0.33 | +2 Hz | 0.0 dB |
| +500 | +391 Hz | -16 Hz | -0.15 | -266 Hz | -4.0 dB |
| -500 | -481 Hz | -19 Hz | +0.21 | +356 Hz | -7.2 dB |
| 0 | -109 Hz | -16 Hz | -0.19 | -16 Hz | 0.0 dB |
| +500 | +230 Hz | +20 Hz | -0.01 | -105 Hz | -0.7 dB |
| -500 | -372 Hz | -3 Hz | -0.11 | +247 Hz | -3.8 dB |
| 0 | +122 Hz | +2 Hz | +0.07 | +2 Hz | 0.0 dB |
| +500 | +287 Hz | -37 Hz | +0.17 | -162 Hz | -1.4 dB |

Every hand-off passed its detection rule. The search of the reported bin alone (three bins of 125 Hz) still passed the rule at 45 dB-Hz, but it handed the loops a Doppler error of up to 356 Hz with up to 9.6 dB less energy. The same run with `--rate-max 0`, which sizes the search for no Doppler rate, fails 2 of 3 trials.

The command-to-result budget is 719.0 ms, of which the search is 700.7 ms. The block load, the hand-off dwells and the loop processor figures rest on the assumed ring read rate (two idle cycles per 16-word burst) and on 1,000 ctl cycles per hand-off result.

## Tracking load

Command: `PYTHONPATH=model python3 -m corridor.handoff --tracking`

| Tracks | Average per engine | Aligned epochs, both engines on one bus | Share of 2 ms |
|---|---|---|---|
| 48 | 0.61 ms | 0.86 ms | 43% |
| 52 | 0.66 ms | 0.93 ms | 47% |
| 64 | 0.81 ms | 1.14 ms | 57% |

This is arithmetic on the assumed read rate, not a simulation of the ring controllers.

## Engine unit testbench

Command: `tb/unit/engine/run.sh`

With the generated tables in `rtl/pool/`, the engine RTL fails 66 of 70 jobs from the first beat on. The cause is the carrier table format. `rtl/pool/carrier.hex` holds 16-bit words ({COS, SIN} as two 8-bit values), while `engine.sv` reads 12-bit words ({COS[5:0], SIN[5:0]}), so every carrier value is wrong. The four jobs that pass are acquisition jobs cut by a reset, which produce no beats.

```
tb_engine: MISMATCH job 0 at cycle 371: lane 0 last 0 final 0 sums fffff598 ffffec27 energy 0000000000, expected lane 0 last 0 final 0 sums ffffec3c 0000331e energy 0000000000
tb_engine: 0 unexpected outputs, overrun 0, 6 resets, 542433 cycles
4 passed, 66 failed
```

Command: `python3 tb/unit/engine/gen_cases.py --out build/model-back/engine --tables build/model-back/tables && tb/unit/engine/run.sh --tables build/model-back/tables`

With the same Gold and carrier values packed as the RTL reads them, every job passes. The two formats must be made to agree, and the first command must then pass on its own.

```
model: 12574-sample pass of 16 lanes in 16.3 ms
225 passed, 0 failed
gen_cases: 70 jobs, 472658 samples, 1595 expected lines in /work/main/build/model-back/engine
tb_engine: 0 unexpected outputs, overrun 0, 6 resets, 542433 cycles
70 passed, 0 failed
```

The 70 jobs cover both modes, random stalls, wrap corners of every NCO, entry states of real passes, hand-off dwells, and six resets in mid-job, each followed by a job offered in the first cycle after the reset.

Each check was seen to fail once. The model comparison failed 2 jobs with one carrier table entry changed in the vectorized path. The testbench failed 1 job with one expected energy changed, 35 of 70 jobs with the sign extension of the carrier rate removed from a copy of the engine RTL, every job after a reset when a copy of the RTL held `job_ready` low for one cycle after reset, with one expected beat added for a job that does not exist, and with a stall of 3 million cycles, which ended in `TIME-OUT after 1990633 cycles`.

## Not covered

- No run goes through the channelizer model.
- The false-alarm rate is analytic only.
- The hand-off search and the tracking load are model arithmetic. No RTL of the acquisition controller or the tracking sequencer was run.
- The engine testbench runs against the RTL of one moment. It must be run again whenever `rtl/pool/engine.sv` or the generated tables change.
