# Detection model runs

These runs measure the detection probability, the false-alarm rate and the telemetry bit error rate by trial, with the bit-exact engine arithmetic on full 161-bin searches. Every block is drawn at slot level by `acquisition.slot_signal`, with white Gaussian noise of 20 LSB RMS per component rounded to 8+8 bits, and the channelizer is not in the path. Every search uses the reset value of the threshold register, `T = 1,787` (6.98 in Q8.8). Run every command from the `model` folder. The module sets one BLAS thread per worker, so the worker count is the number of cores used.

commit: the equality and 45 dB-Hz detection runs used the tree committed as 5f0ab6f, the false-alarm and 40 dB-Hz runs 38196ce, and the bit error and 38 dB-Hz runs ab685e7. The search and trial code is the same in all three, and the later commit 1894cc6 adds only tests.

## Vectorized full search

A full search through `acquisition.search` calls the engine model once per bin and lag group, 20,608 times, and each call builds a 16-lane chip matrix over every sample of its pass and multiplies it with the mixed samples. One full search took 45.5 s, and single bins took 0.47 s each (75 s per search) when the machine was more heavily loaded. `acquisition.cell_energies` gives the same 329,728 lane energies in 0.23 s, and `acquisition.search_vector` builds the search result from them.

| Path | Full search | One bin |
|---|---|---|
| `search`, engine passes | 45.5 s | 0.47 s |
| `search_vector` | 0.23 s (0.44 s for the first call) | |

The fast path mixes the block once per bin and sums the samples that share a code half-chip. One FFT correlation per bin then gives the code correlation at every half-chip offset, and a 15-term correction folds the lanes that run past a period end back to its start. This gives the engine's circular sum over exactly the samples between two epochs of the group. The correlation is rounded to integers, and the function stops with an error if any value lies more than 0.01 from an integer. After that the arithmetic is the engine's own: 32-bit wrap, shift by 6, saturation to 18 bits, squares added over the four periods and masked to 40 bits.

`model/tests/test_search_vector.py` compares every cell with the energies from the same passes and engine calls as `search`, on four blocks (noise, a 45 dB-Hz vehicle at a bin edge and a lag edge with 500 Hz/s, a full-scale tone that saturates the energy input, uniform full-scale samples) and four commands (bins -80 to -78 over every group, bins 78 to 80 over groups 118 to 127, groups 0 to 4, and a command with a carrier offset and the code rate of 15 kHz). It also compares the search results. Every case passes.

Command: `python3 -m corridor.detection equal` (56 s on 4 cores)

```
equal: noise: 329728 cells, 0 differ, largest energy 11809341, vectorized search 0.56 s
equal: vehicle: 329728 cells, 0 differ, largest energy 121307371, vectorized search 0.24 s
equal: full-scale: 329728 cells, 0 differ, largest energy 166527616, vectorized search 0.25 s
3 passed, 0 failed
```

## False alarm

Command: `python3 -m corridor.detection false-alarm --searches 30000 --workers 4` (2,224 s)

Each trial is a full search of a fresh noise-only block with a random code. A false alarm is a search whose best cell passes the detection rule. The run also counts, over all 9.9 x 10^9 noise cells, those over lower values of `T`, first against the known noise level of each bin and then with the rule's own integer arithmetic against the search's mean. The predicted count is the number of cells times the chi-square survival with 8 degrees of freedom. The intervals are exact Poisson intervals, widened by the dispersion of the per-search counts, which stays between 1.00 and 1.07. The run fails if the 95% interval of the false-alarm rate lies wholly above 10^-3, if the known-level count leaves its 99% interval around the prediction, or if the rule's count lies significantly above it.

```
false-alarm: 26 of 30000 searches passed the rule, 8.67e-04 per search, 95% interval 5.66e-04 to 1.27e-03, one-sided bound 1.20e-03; analytic for independent cells 9.971e-04
false-alarm: largest best-to-mean ratio 8.344, median 5.115; search mean over the known noise level 1.0000, standard deviation 0.0133
false-alarm: 27 cells over T = 1787/256 in 30000 searches, so at most 1.25e-03 false alarms per search (one-sided 95%, union bound)
17 passed, 0 failed
```

| `T` (Q8.8) | `T` | Predicted cells | Known level: counted | Interval (99%) | Counted / predicted | Rule: counted | Counted / predicted |
|---|---|---|---|---|---|---|---|
| 1,344 | 5.25 | 13,396 | 13,379 | 13,079 to 13,685 | 0.999 | 12,974 | 0.968 |
| 1,408 | 5.50 | 5,628 | 5,451 | 5,260 to 5,648 | 0.969 | 5,334 | 0.948 |
| 1,472 | 5.75 | 2,351 | 2,306 | 2,183 to 2,435 | 0.981 | 2,219 | 0.944 |
| 1,536 | 6.00 | 977 | 920 | 843 to 1,002 | 0.941 | 884 | 0.905 |
| 1,600 | 6.25 | 404 | 370 | 321 to 423 | 0.915 | 359 | 0.888 |
| 1,664 | 6.50 | 167 | 154 | 124 to 190 | 0.925 | 145 | 0.871 |
| 1,728 | 6.75 | 68 | 68 | 48 to 93 | 0.996 | 65 | 0.952 |
| 1,787 | 6.98 | 30 | 31 | 18 to 49 | 1.036 | 27 | 0.902 |

Against the known noise level the bit-exact cells follow the chi-square model at every threshold, down to the 30 cells predicted at the register value, so the per-cell figure of 3.03 x 10^-9 behind `T = 1,787` rests on a measured tail. The rule's own count is 3% to 6% lower than the known-level count of the same cells (13% at the register value, from 27 and 31 cells). The mean cell energy of one search varies by 1.3% (standard deviation) from block to block, and a large noise cell raises the mean that it is compared with. The measured false-alarm rate is 8.7 x 10^-4 per search, and the 26 alarms came from 27 cells over the threshold. Neighbouring cells rarely pass together, so the correlation between them lowers the rate far less than the pool specification assumed, and the measured rate agrees with the independent-cell figure of 10^-3 within its interval.

The first run of this command, at commit a79cd8e without the known-level count, compared the rule's count with the chi-square prediction on both sides. It failed at `T` = 1,344 to 1,536, where the rule's count lies 3% to 10% under the prediction, and passed the other five checks. The known-level count was added to separate the cell model from the normalization. The rule's count must now not lie significantly above the prediction (the side that raises false alarms), and the known-level count must match it on both sides. The second run reproduced the first run's rule counts exactly.

## Detection at 45 dB-Hz

Command: `python3 -m corridor.detection detect --trials 5000 --workers 4` (818 s)

In the random case the vehicle has a random code, a Doppler uniform over ±20 kHz, a rate uniform over ±500 Hz/s, a random code phase, random bits and a random carrier phase. In the edge case it sits midway between two bins and midway between two lags, the lower lag on lane 15, with a rate of ±500 Hz/s and its bits flipping at every bit edge. A vehicle is found when the best cell passes the rule and lies within one bin and 1.5 half-chips of the vehicle.

| Case | Trials | Found | Below `T` | Wrong cell | Miss rate, 95% bound | Margin over `T`, lowest | Median |
|---|---|---|---|---|---|---|---|
| random | 5,000 | 5,000 | 0 | 0 | below 6.0 x 10^-4 | +5.38 dB | +7.99 dB |
| edge | 5,000 | 5,000 | 0 | 0 | below 6.0 x 10^-4 | +4.41 dB | +6.51 dB |

The two cases together bound the miss rate below 3.0 x 10^-4 at 95% confidence. The run fails on any miss, because the analytic worst-case cell expects fewer than 0.01 misses in 5,000 trials.

The same command at lower C/N0 shows where misses start, with 1,000 edge trials on one core (302 s and 276 s). There it fails if the detection probability is significantly below that of one worst-case cell, which is a lower bound for the search.

| C/N0 | Found | Below `T` | Lowest margin | Median margin | One worst-case cell, analytic |
|---|---|---|---|---|---|
| 40 dB-Hz | 993 of 1,000 | 7 | -1.45 dB | +2.18 dB | 0.934 |
| 38 dB-Hz | 739 of 1,000 | 261 | -1.80 dB | +0.58 dB | 0.422 |

Commands: `python3 -m corridor.detection detect --trials 1000 --cn0 40 --cases edge --workers 1`, and the same with `--cn0 38`.

## Telemetry bit error rate

Command: `python3 -m corridor.detection ber --runs 100 --dwells 50000 --workers 4 --seed 2` (1,230 s)

Each run tracks one vehicle at 45 dB-Hz for 50,000 dwells (100 s) with `tracker.simulate`, from a start on the signal. It has a random code, code phase, carrier phase and bit parity, a Doppler uniform over ±20 kHz and a rate uniform over ±500 Hz/s, with the carrier rate `r` set from the predict. The decisions of a run are matched to the sent bits at the offset and Costas sign that agree best, and every other decision counts as an error.

```
ber: 2496352 bits, 0 errors, bit error rate below 1.20e-06 (one-sided 95%)
ber: 0 tracks ended early, 0 dwells out of carrier lock after dwell 300
ber: 0 tracks whose first 200 matched bits differ from the tracker's own dating, 19415 errors by that dating over the whole runs
ber: bit decision SNR 23.96 dB measured, 24.03 dB ideal (Eb/N0 21.02 dB), lowest track 23.88 dB, Gaussian error rate at the measured SNR 2.5e-56
5 passed, 0 failed
```

| Runs | Bits | Errors | Bit error rate, 95% bound |
|---|---|---|---|
| 24 (seed 1, `--runs 24 --workers 1`, 1,228 s) | 599,176 | 0 | below 5.0 x 10^-6 |
| 100 (seed 2) | 2,496,352 | 0 | below 1.2 x 10^-6 |
| Both | 3,095,528 | 0 | below 9.7 x 10^-7 |

The first run of this command (seed 1, 24 runs on one core) counted errors by the tracker's own dating of each record and reported 11,019 errors in 599,176 bits, although every track held carrier lock and its decision SNR was within 0.1 dB of ideal. The tracker dates a record from the nominal chip rate without code Doppler. At 20 kHz and 500 Hz/s the code moves by more than half a period within 100 s, so the dating slips by one bit and the rest of the run is compared with its neighbour. The same 24 tracks give no error when matched directly, and the command checks that the matched bits agree with the tracker's dating over the first 200 bits of every track. The tracking record's earlier runs (±400 Hz, no rate, 40 s) stay well inside half a period, so they are not affected.

The measured bit decision SNR is 23.96 dB, against 24.03 dB for ideal coherent BPSK at an Eb/N0 of 21.0 dB, and a Gaussian decision at that SNR errs with a probability near 10^-56. No count can reach such a rate. The 3.1 x 10^6 bits (3.4 hours of telemetry) show that the loops neither slip nor lose bit sync at 45 dB-Hz, which bounds the bit error rate below 9.7 x 10^-7, against 2.5 x 10^-5 from the 119,544 bits of the tracking record. The run fails on any error, on a track that ends early or leaves carrier lock after dwell 300, and on a decision SNR more than 1 dB under ideal.

## Checks seen failing

Each check was run once on a planted fault in a scratch copy of the model and failed.

| Plant | Command | Result |
|---|---|---|
| One cell energy raised by one LSB in `cell_energies` | `test_search_vector.py` | 16 of 25 tests failed, `1 cells differ, first at (bin, group, lane) (2, 127, 5): 2281947 against 2281946` |
| Shift rounded to nearest instead of floor | `test_search_vector.py` | 16 failed, up to 240 cells differ |
| Three periods instead of four | `false-alarm --searches 300` | 13 of 17 checks failed, 17 false alarms in 300 searches |
| Threshold register 1,536 | `false-alarm --searches 200` | per-search check failed, 3.5 x 10^-2 per search |
| Carrier mixed with the wrong sign | `detect --trials 20` | both cases failed, 39 of 40 vehicles on a wrong cell |
| Soft bit from the difference of the two dwells (`loops.py`) | `ber --runs 2 --dwells 2000` | 900 errors in 1,944 bits, two checks failed |
| Ceiling of the rule bound taken as a floor, Poisson sum shifted by one | `test_detection.py` | 6 of 12 tests failed |
| Costas sign not resolved in the bit matching, noise level raised by 5% | `test_detection.py` | one test failed each |

## Not covered

- No run goes through the channelizer model. The noise is white within the slot, and its level is exactly the requantizer target, so the per-search spread of the mean and the tail after the polyphase filter and the gains are not measured.
- The false-alarm rate is measured at the register value itself with 26 events. The rule's own tail is measured down to 30 predicted cells, not below.
- Detection covers one vehicle per slot and Doppler rates up to 500 Hz/s. The hand-off that follows a detection is not part of these runs.
- The threshold arithmetic of the RTL (`acq_record`) is not exercised here. The model applies the rule with Python integers.
- The bit error rate is measured at 45 dB-Hz only, and the Gaussian figure is an extrapolation from the measured SNR, not a count.
