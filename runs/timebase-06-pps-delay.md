# Time base 06: PPS output delay

*Time base*, section *PPS output*, gave the pin-to-pin delay from the PPS
input to `pps_out` as 140 to 156 ns. That range leaves out the low end and the
PPS input delay.

## Figures

Pin-level measurements with one accepted PPS edge at a random phase,
`pps_tap` between 5 and 124 and the ADC clock within 50 ppm, timed to
250 ps, gave 138.75 to 156.0 ns over 31 runs (138.75 ns at tap 71, 139.25 ns
at tap 65, 139.5 ns at tap 124). Less the tap at 25 ps a step, the path ran
from 136.4 to 153.7 ns, a spread of one `clk_ctl` cycle and about 1.3 ns. These
31 runs were not repeated here.

The event files of the top-level runs left in the build folders of this
machine hold 36 PPS edges followed by a `pps_out` edge (1 ns resolution):

| Delay | Edges |
|---|---|
| 142 ns | 17 |
| 145 ns | 7 |
| 147 ns | 10 |
| 148 ns | 2 |

All lie inside the wider range.

## Change

The section now gives 136 to 157 ns: the path's 136.4 to 153.7 ns, plus a
tap of up to 127 steps (3.2 ns). It names the phase of the PPS edge (about
17 ns) and the tap as the causes of the spread. No RTL changed, and no
requirement sets this delay.
