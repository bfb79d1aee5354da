# Network 05: receive capture on a PLL that follows RXC

Commits 1885db5 and d41da31.

## Cause

The RGMII receive budget gave 0.40 ns of setup and 0.50 ns of hold margin
on a residual DELAYF mismatch of ±0.3 ns. Its own figures (clock insertion
2.0 to 3.0 ns, LVCMOS25 buffer 0.826 to 0.876 ns, tap 17.5 to 32.5 ps) give
x = ±1.02 ns for the fixed 66 taps, and margins of -0.33 ns and -0.22 ns.
*I/O timing budgets*, section *RGMII*, now works every option from those
figures: a fixed tap fails even with a known insertion once the skew
between I/O cells is added, a tap register cannot be reached when its
default fails, the DEL_MODE presets pack as fixed tap words with no timing
source, and training needs a loopback sequencer.

## Fix

RXC moved from N6 to C2 (ULC_GPLL0T_IN) and drives a second EHXPLLL
(VCO 750 MHz, FEEDBK_PATH "CLKOP"), whose output clocks the five IDDRX1F
with no DELAYF. An independent review of the change (design review,
*Review of the receive clock*) found on a small routed design that
nextpnr, promoting `clk_rx` itself, left CLKFB on the unbuffered net
(0.70 ns of general routing in its model), so the loop locked the wrong
point (row X1). A DCCA placed in `clock_reset` now feeds both the I/O cells
and CLKFB, and the netlist step keeps those pins on its output. The review
also measured the RXC pad-to-PLL route at 0.25 ns against 0.05 ns for a
data pad (row X2), which the budget now carries.

| Capture | x | Setup margin | Hold margin |
|---|---|---|---|
| 66 taps, as before | -1.02 to +1.02 ns | -0.33 ns | -0.22 ns |
| Receive PLL, feedback on the buffer | -0.25 to +0.65 ns | 0.44 ns | 0.15 ns |

Packing of d41da31 (`make synth pack`):

```
Info: placed PLL 'clocks.rx_pll' at bel 'X1/Y4/EHXPLL_UL'
Info:     Derived frequency constraint of 125.0 MHz for net clk_rx
Info:     promoting clock net clk_rx to global network
Info: 	             EHXPLLL:       2/      4    50%
rx feedback: PASS, CLKFB and the five RX capture clocks on the receive clock buffer
rx feedback test: 5 passed, 0 failed
```

## Not checked

The PLL static phase error (±0.1 ns), the skew from the feedback to the
I/O cells (±0.2 ns) and the jitter (0.1 ns) are assumed, because nextpnr's
timing database has no delays for PLLs or the global network. The whole
design does not route, so `clk_rx` has no routed timing. The PLL model does
not read CLKFB (row X3), so no simulation can show a wrong feedback net;
only the netlist check does. The receive side works at 1000 Mb/s only.
