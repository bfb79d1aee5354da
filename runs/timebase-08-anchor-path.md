# Time base 08: figures that contain the anchor path

*Time base* gave the PPS output delay as 136 to 157 ns and a reload from an
anchor as 23 to 26 samples low. Both ranges came from a few runs. Pin-level
measurements of the whole image (not repeated here) fell outside both:

- `pps_out` after `pps_in`, one accepted PPS edge per run at a random phase,
  `pps_tap` 0 to 127: 134.0 to 158.75 ns over 300 runs timed to 250 ps, and
  133.75 to 158.1 ns over 200 runs timed to 50 ps.
- Reload after bit 1 of `reset_request`, 0 to 100 us after an accepted anchor,
  ADC clock within 50 ppm: 21 to 27 samples low over 103 runs (23 to 26 in 100
  of them).

The figures are now derived from the RTL path, and the derivation was
checked by measurement where it could be.

## PPS output

Path, from the edge at the delay line output (`rtl/capture/adc_capture.sv`,
`rtl/common/handshake_cdc.sv`, `rtl/timebase/timebase.sv`,
`rtl/timebase/pps_output.sv`, `rtl/common/ctl_to_pool.sv`):

| Step | Time |
|---|---|
| IDDRX1F sample, its output register, `pps_now`, `edge_seen` at a rising ADC clock edge | 25 to 35 ns (an edge before the falling edge is judged one cycle earlier) |
| `anchor_send`, then the handshake request toggles | 20 ns |
| wait for the `clk_ctl` edge that samples the request | 0 to 16 ns |
| two synchronizer stages, `presenting` (`anchor_valid`) | 32 ns |
| accept and `second_valid`, `ctl_to_pool` launch, capture at mid-cycle, count load, `pps_out` register | 56 ns (3.5 `clk_ctl` cycles) |

Sum: 133 ns plus up to 26 ns with the phase of the PPS edge, plus the tap
(127 steps of 25 ps, 3.2 ns): 133 to 162 ns pin to pin.

Measurement of the first four rows: a copy of `tb/unit/capture/tb_capture.sv`
with `pps_in` driven, 2.0 to 2.1 us between PPS edges after the start-up
training of scenario `spread` (ADC jitter 20 ps, `clk_ctl` free-running
against the ADC model), three seeds, 1,886 edges, tap 0. The copy was run in a
scratch folder and is not committed. The sampling display fired one
`clk_ctl` cycle after `anchor_valid` rose; less that cycle, the pin to
`anchor_valid` delay was 77.0 to 102.8 ns, against 77 to 103 ns derived. The
last row is the time base bench trace of scenario `anchors`: the anchor
presented in cycle 81,250,996 gives the `pps_out` rise logged in cycle
81,251,000, which the bench logs one pool cycle after the rise, so the rise
comes 3.5 cycles after the anchor.

All 500 pin-level delays lie inside 133 to 162 ns. Two of them lie below
133 ns plus their tap: 134.0 ns at tap 59 (1.5 ns of tap) and 134.75 ns at
tap 115 (2.9 ns). A probe in the same scratch bench shows a cause that fits:
after a write of `pps_tap`, `adc_control` reports the new value as applied
when the tap port accepts it, while the capture unit reloads the PPS delay
line to tap 0 and steps it up by one tap every two ADC cycles. With tap 115
written again over tap 115, the line stood at 46 taps 1 us after the value
was reported applied and reached 115 taps 2.37 us after. An anchor taken in
that time is accepted with a tap that it was not taken with. Whether those
two runs fell in that time was not determined here. This is listed in the
known issues of README.md.

## Reload from an anchor

The index is low because the count of divided clock changes starts when the
anchor arrives in `clk_ctl` and not at its PPS edge, and because the first
sample after the release is numbered after the `adc_clk` reset synchronizer
and the index handshake. The parts that vary:

| Part | Samples |
|---|---|
| anchor path, phase of the PPS edge | 0 to 2.6 low |
| anchor path, `pps_tap` | 0 to 0.3 low |
| release, phase of the ADC clock against `clk_ctl` | 0 to 1 low |
| cycle in which the change before the point is seen (`toggle_lead` smaller when seen later) | 0 to 1.6 high |
| cycle in which the last change before the stop is seen (`since_reference` shorter when seen later) | 0 to 1.6 low |

The spread is 7.1 samples. The runs spread over 6 samples, 21 to 27, so the
least error lies between 19.9 and 21 samples and the range is 20 to 28
samples low, which the section now gives.

The time base bench allows 36 samples between a reload and the true index:
up to 28 samples from these parts and 8 from the window. That limit is
unchanged.

## Model study

`model/corridor/tracker.py` held the fixed part of a reload from an anchor at
-26 samples for the track return study. It is now -28. `python3 -m
corridor.tracker --study gap` (20 s) after the change:

```
tracker: largest restart error after the fix 36 samples (0.37 half-chips), 0 runs not back within 500 ms
tracker: gap 1000.000 ms: nominal  -29530 samples, back never; since the lock   -39 samples, back   3.9 ms
tracker: gap   1000 ms from   750 ms,  0.75 s after the lock: second  -29530 samples, back never; count     -39 samples, back   3.9 ms
```

Every run that returned before returns 3.9 ms after the release, now from up
to 39 samples off (37 before).

## Change

*Time base*: sections *Anchors and timestamps* (current time lags by 77 to
106 ns), *ADC clock gaps* (20 to 28 samples, with the parts above), *PPS
output* (133 to 162 ns, with the path) and *Unit testbench* (the 36-sample
limit made of 28 and 8; tracks back from 39 samples off). The comment on
`ANCHOR_PATH_NS` in `tb/top/check_case.py` gives 77 to 106 ns; its allowance
of 300 ns is unchanged. No RTL changed.
