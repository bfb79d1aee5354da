# Top-level testbench 02: eight vehicles to their first telemetry record

The case `telemetry8` drives eight vehicles through the pins (two at slot
edges, one with a 2 ms dropout at 120 ms, Doppler rates from -400 to
+500 Hz/s), acquires each through a three-bin, three-group window, hands it
off with the fine search and tracks it. It ran for 190 ms of simulated time
on the tree of commit ae24e9a, on one core of a loaded machine.

```
tb_top: cycles osc_25m 4748813, adc_clk 19000855, clk_pool 23743982, clk_sram 23743981, clk_ctl 11871991, rgmii_rxc 23751424
run: telemetry8 simulated in 4980.5 s of wall time
expect: records compared with the model: 8 acquisition, 8 hand-off, 647 measurement, 20 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
4191 passed, 0 failed
```

Every record the image sent matched the bit-exact model, which took only
the hand-off frame and the first-tracking offset of each track from the
image's hand-off records. The first telemetry record of each track left the
image at these times:

| Slot | 3 | 22 | 12 | 17 | 45 | 51 | 40 | 60 |
|---|---|---|---|---|---|---|---|---|
| First telemetry record (ms) | 115.8 | 116.0 | 118.5 | 119.4 | 126.1 | 127.9 | 130.9 | 131.1 |

The image runs up to four hand-off searches at once, so the tracks start
sooner than the one-at-a-time estimate that set the first length of 190 ms.
The case now ends at 140 ms, about 9 ms after the last first record, and runs
in the CI set. The simulation ran at about 38 us per wall second.

## The 140 ms case in CI

`.ci/run` on a clean clone of commit 52a965d, which has every size cut of
this session, ran the 140 ms case beside the other stages:

```
run: telemetry8 simulated in 3476.7 s of wall time
expect: records compared with the model: 8 acquisition, 8 hand-off, 447 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
run: telemetry8 passed in 3509.0 s
```

Every track sent its first telemetry record before the end, so the telemetry
framer changed by commit b30f530 is now checked at pin level too. The whole
CI run took 3,606 s, of which this case was the longest stage.
