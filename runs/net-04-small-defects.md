# Network 04: ARP while unaddressed, zero-energy detection, register slice and MDC

Four small defects were mended on the tree of commit a7c686a.

## Causes and fixes

`mac_rx` matched the ARP target against `device_ip` without asking
whether the address was set, so an image with `device_ip` at 0 answered a
broadcast ARP request for 0.0.0.0. A registered `device_ip == 0` flag now
drops every ARP request until an address is written. A first version of the
fix also left only the broadcast MAC address as a destination while
unaddressed. That was taken back, because the register map lets an
unaddressed image answer register requests to 0.0.0.0 sent to the broadcast
or the device MAC address, so the scratch bench's two unicast datagrams to
0.0.0.0 are answered, as before.

The detection rule `best_energy * cells * 256 >= T * energy_sum` holds
with equality when every energy is zero, as in a slot with gain 0, and the
fine-grid confirmation used the same compare. The acquisition record's
result code (`acq_record`) applied it too. The hand-off controller now
tests the sum for zero before each compare and takes the compare's carry
in only from a non-zero sum. The model's `passes_threshold` and the
documents require a non-zero sum, and `acq_record` reports result 1 (not
detected) when the sum is zero. The controller's program grew from 336 to
338 words.

`register_slice` took a word in the first cycle of a reset and refused one
in the first cycle after the release. Nothing instantiated it, so it was
removed with its testbench.

`mdio_master` drove MDC low in the first cycle of a ctl reset, which could
leave a high phase of one cycle. A high phase that a reset cuts now runs on
for 16 cycles, and no command is taken before MDC is low. `adc_spi` did
the same to SCLK and raised CSN in the same cycle. It now finishes a cut
high phase at its normal length (8 cycles) before SCLK falls and raises CSN
only with SCLK low, and it shows busy until then.

## Results

The first three rows come from scratch benches that were run against both
trees and are not part of the repository. The rest are the project's own
benches on the tree after the fixes.

| Check | Before | After |
|---|---|---|
| `mac_rx` alone, ten ARP and UDP frames with and without an address | 4 of 10 wrong (ARP for 0.0.0.0 answered twice, two unicast datagrams to 0.0.0.0 taken) | 10 of 10 |
| Scheduler bench with zero-energy results and a zero grid | 33 passed, 5 failed | 35 of the 38 checks (the other three are the epoch table below) |
| `mdio_master` alone, resets of 1 to 12 cycles across a write frame | shortest MDC high 1 cycle | shortest MDC high 16 cycles, shortest low 16 |
| `tb/unit/sched/run.sh` | 49 passed, 0 failed | 46 passed, 3 failed with a 64-epoch table, 49 passed, 0 failed with 80 |
| `tb/unit/net/run.sh` | 57 passed, 0 failed | 57 passed, 0 failed |
| `tb/unit/common/run.sh` | 2 passed, 0 failed | 1 passed, 0 failed (the slice bench is gone) |

The two extra instructions reorder the scheduler bench's concurrent
hand-offs, and track 47 then reached its first tracking epoch at index 64,
one past the bench's vector table. With the table widened to 80 epochs the
bench on both trees put every first tracking frame inside the ring-head
window, and the largest index was 63 before and 64 after:

```
sched tb: FAIL hand-off records match the model (52 records, 1 errors)
sched test: main scenario 35 passed, 3 failed, directed cases 11 passed, 0 failed
```

after widening:

```
sched test: main scenario 38 passed, 0 failed, directed cases 11 passed, 0 failed
49 passed, 0 failed
```

The top-level cases and the four-state run on the tree after the fixes:

```
run: registers passed in 6.7 s
run: phy_management passed in 4.4 s
expect: records compared with the model: 8 acquisition, 8 hand-off, 448 measurement, 8 telemetry; 0 different, 0 missing, 0 extra, 0 out of order
run: telemetry8 passed in 1384.6 s
icarus: passed, no output pin unknown or floating after reset
```

telemetry8 now gives 448 measurement records where
`runs/tb-top-02-telemetry.md` gave 447. The model takes each hand-off
frame from the image's records, so a hand-off that ends a few cycles later
can move one measurement inside the case.

`make lint` is clean and `make model-tests` gives 233 passed.

## Not done or not checked

- `pps_output` drops `pps_out` at once on a pool reset, which the time
  base specification states. No other output of the image is a clock or
  pulse that a reset cuts.
- The `acq_record` and `adc_spi` changes were checked by the unit benches
  of the acquisition record and capture and by lint, not by a bench that
  times SCLK through a reset.
- The Murphi models choose the hand-off outcome freely and hold no
  detection rule, so they were not changed.
- No synthesis was run. The controller's two extra words fit in its block
  RAM, and the MDC tail adds 17 flip-flops.
