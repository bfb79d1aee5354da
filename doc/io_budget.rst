I/O timing budgets
==================

Every external interface is captured or launched in the I/O cells, so each
budget below depends only on pin-level figures and not on fabric routing.
Figures marked *assumed* come from no measurement and must be replaced by the
part and board data when they are known. Figures marked *model* are the
speed-8 values of the Trellis timing database that nextpnr uses.

Device figures
--------------

=============================================== ============== =====
Figure                                          Value          Basis
=============================================== ============== =====
Output register, clock to pad driver            1.018 ns       model
ODDRX1F, clock to pad driver                    0.741 ns       model
Tristate register, clock to pad driver          0.763 ns       model
LVCMOS33 pad driver, output                     1.819-2.193 ns model
LVCMOS33 pad driver, enable                     2.113-2.542 ns model
LVCMOS33 input buffer                           0.921-0.970 ns model
LVCMOS25 input buffer                           0.826-0.876 ns model
LVDS input buffer                               0.437 ns       model
Input register setup / hold                     0.317 / 0.258  model
IDDRX1F setup / hold                            0.305 / 0.197  model
DELAYF step, range                              25 ps, 128     model
Global clock skew between I/O cells of one side ±0.2 ns        assumed
PLL static phase error between outputs          ±0.1 ns        assumed
PLL output jitter, peak                         0.1 ns         assumed
Output buffer mismatch, pin to pin              ±0.1 ns        assumed
DELAYF insertion delay at tap 0                 0              assumed
Clock insertion, PCLK pin to I/O cell           2.0-3.0 ns     assumed
=============================================== ============== =====

The timing database that nextpnr 0.11 uses has no delay for a clock input,
a PLL or the global clock network, and its routed timing report leaves the
global nets out, so the clock insertion delay stays assumed even for a
routed design.

PLL
---

One EHXPLLL on the upper-right PLL input makes all three internal clocks from
the 25 MHz oscillator. Its VCO runs at 750 MHz (25 MHz × 5 × 6), which is
inside the 400 to 800 MHz range and gives the finest phase step of the three
legal choices (500, 625 and 750 MHz). A coarse phase step is one VCO period
(1.333 ns, 60° at 125 MHz) and a fine step is an eighth of it (167 ps, 7.5°).

============= ========== ===================
Parameter     Value      Clock
============= ========== ===================
CLKI_DIV      1
CLKFB_DIV     5
FEEDBK_PATH   "CLKOP"    CLKFB tied to CLKOP
CLKOP_DIV     6          clk_pool, 125 MHz
CLKOP_CPHASE  5
CLKOP_FPHASE  0
CLKOS_DIV     12         clk_ctl, 62.5 MHz
CLKOS_CPHASE  5
CLKOS_FPHASE  0
CLKOS2_DIV    6          clk_sram, 125 MHz
CLKOS2_CPHASE 8
CLKOS2_FPHASE 0
CLKOS3_ENABLE "DISABLED"
============= ========== ===================

The phase of an output is set by its CPHASE and FPHASE relative to the other
outputs, so clk_pool and clk_ctl share CPHASE 5 and are phase aligned, and
clk_sram lags clk_pool by 3 VCO periods (4.0 ns, 180°). This follows the
convention of the Trellis ``ecppll`` tool, which uses one base CPHASE for all
outputs. nextpnr does not check the phase, and the pool/ctl crossings keep
8 ns of setup and hold, which covers an error of a whole VCO period.

nextpnr 0.11 accepted these parameters and derived the VCO from them. With an
illegal VCO (250 MHz) it only prints ``Derived VCO frequency ... is out of
legal range`` and carries on, so a flow must treat that line as an error.

A second EHXPLLL, on the upper-left PLL input, follows the PHY receive clock
(see *RGMII*). The device has four, so two are spare.

ADC capture
-----------

Each of the 13 ADC pairs carries 200 Mb/s (a 5 ns bit) against the 100 MHz
DCO. The DCO enters on PCLKT6_0 and clocks an IDDRX1F on every pair as
``adc_clk``. Each pair passes a DELAYF first, because the DCO reaches the I/O
cells through the clock network while the data goes straight in.

=================================== ============= =======
Figure                              Value         Basis
=================================== ============= =======
Bit period                          5.0 ns
DCO edge position                   bit centre    assumed
Data to DCO skew at the ADC         ±0.3 ns       assumed
Pair to DCO trace mismatch          ±0.05 ns      assumed
Jitter                              0.1 ns        assumed
Valid data either side of the edge  2.05 ns       2.5 - 0.3 - 0.05 - 0.1
=================================== ============= =======

The clock reaches the IDDRX1F later than the data by the clock insertion
delay less the LVDS buffer delay (1.6 to 2.6 ns). The DELAYF on each pair
must add that same delay, less half the difference between IDDRX1F setup
and hold (0.05 ns).

================================== ============ ============
Case                               Setup margin Hold margin
================================== ============ ============
Delay matched exactly              1.80 ns      1.80 ns
Residual mismatch ±0.5 ns          1.30 ns      1.30 ns
No DELAYF, insertion 2.0 to 3.0 ns 3.31 ns      \-0.71 ns
================================== ============ ============

A fixed tap in the middle of that range (84 taps, 2.1 ns) would leave the
1.30 ns of the second row. The taps are trained instead, so the residual
mismatch is one tap and the margin follows the first row. At configuration
and on request the ADC is put into a test pattern over SPI (a different fixed
word on the two channels), every pair is swept over all 128 taps, and each is
set to the middle of the run of taps that read the pattern correctly. The
eye is about 156 taps wide, wider than the range, so a run that reaches the
end of the range only shows one edge, and the tap is then set 78 taps
(1.95 ns) from that edge, clipped to the range. A tap that moves the sample
by half a bit swaps the two channels, which the two patterns show. The taps
survive an ADC clock gap, so the sweep is not repeated after one. *ADC
capture and deskew* gives the sequence and its failure rule.

SRAM buses
----------

Both buses run at 125 MHz against a pipelined 1M × 36 SRAM with NoBL (ZBT)
timing. Every address, control and DQ register sits in its I/O cell on
clk_pool. The forwarded clock comes from an ODDRX1F (D0 = 1, D1 = 0) on
clk_sram, which lags clk_pool by φ, and each DQ input passes a DELAYF before
its input register. Times below are taken from the clk_pool edge at the I/O
cells.

=================================== ========== =======
Figure                              Value      Basis
=================================== ========== =======
SRAM clock to output, tCO max       3.2 ns     assumed
SRAM output hold, tDOH min          1.0 ns     assumed
SRAM setup tS / hold tH             1.4 / 0.4  assumed
SRAM clock to high Z, tCHZ max      3.2 ns     assumed
SRAM clock to low Z, tCLZ min       1.0 ns     assumed
Trace delay, every SRAM net         0.6 ns     assumed
Trace mismatch                      ±0.05 ns   assumed
=================================== ========== =======

Bus pipeline
~~~~~~~~~~~~

The SRAM registers address and control on every rising clock edge. A
pipelined ZBT part takes the write data of a write on the second edge after
the command, and the data of a read belongs on the bus at that same edge, so
reads and writes can follow each other with no idle cycle (A Comparison of
Zero Bus Turn-around (ZBT) SRAMs and Late Write SRAMs, section Comparison).
The read data passes an output register that is loaded on the first edge
after the command. It is valid tCO after that edge and stays valid until
tDOH after the second edge. The drivers turn on tCLZ after the first edge and
turn off tCHZ after the second unless another read follows (CY7C1350F 4-Mb
Pipelined SRAM with NoBL Architecture, section Functional Description, and
K7N803645B Pipelined NtRAM, section AC Timing Characteristics, which names
the same limits tCD, tOH, tLZC and tHZC). These are smaller parts of the same
pin-compatible family, so the figures above stay assumed until the 36-Mbit
part is chosen.

Count the edges from the clk_pool edge A on which a command leaves the
address and control I/O registers. The SRAM registers it on the forwarded
edge S0, which comes from clk_sram edge A + φ, and S1 and S2 follow 8 ns and
16 ns later. A read issued at A is driven tCO after S1 and captured by the DQ
input register on clk_pool edge A + 24 ns, the third edge after A. The write
data of a write issued at A leaves the DQ output and tristate registers on
clk_pool edge A + 16 ns and is taken by the SRAM on S2. ring_ctrl counts
these edges from A as READ_LATENCY = 3 and WRITE_LATENCY = 2.

=================================================== =================
Event (φ = 4.0 ns)                                  Time from A
=================================================== =================
Address and control leave the I/O registers         0
S0 at the SRAM pins, command registered             7.16 to 7.53 ns
S1 at the SRAM pins, read data register loaded      15.16 to 15.53 ns
Write data leaves the DQ registers                  16.0 ns
Read data valid at the SRAM pins                    18.73 ns latest
Write data valid at the SRAM pins                   19.44 to 19.81 ns
Read data valid at the DQ input register            20.30 to 25.68 ns
S2 at the SRAM pins, write data taken               23.16 to 23.53 ns
Read data captured by the DQ input register         24.0 ns
=================================================== =================

The read data time at the DQ input register is taken before the DELAYF. The
SRAM model of the ring testbench follows this pipeline with the middle of
every delay range.

Address, control and write data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word launched on a clk_pool edge is sampled by the SRAM on the forwarded
clock edge that follows by the PLL shift φ. This holds for the address and
control at A and S0, and for the write data at A + 16 ns and S2. Both leave
through the same kind of buffer, so only the difference in register delay
(0.277 ns) and the uncertainties (0.55 ns in total: buffer mismatch, clock
skew, PLL phase, trace and jitter) remain.

* Setup margin = φ - 0.277 - 0.55 - tS = φ - 2.23 ns
* Hold margin = 8 - φ + 0.277 - 0.55 - tH = 7.33 - φ ns

Any φ from 2.3 to 7.2 ns works here. The read path decides the value.

Read data
~~~~~~~~~

The read data is driven from S1, and the next bus cycle begins at S2. At the
DQ input register, before the DELAYF, the word of a read issued at A is
valid between these limits:

* latest arrival = 8 + φ + 0.741 + 2.193 + 0.6 + 3.2 + 0.6 + 0.970 = φ + 16.30 ns
* earliest change = 16 + φ + 0.741 + 1.819 + 0.6 + 1.0 + 0.6 + 0.921 = φ + 21.68 ns

The input register captures it on A + 24 ns. Clock skew, PLL phase, jitter
and trace mismatch add 0.45 ns of uncertainty on each side, which leaves a
window of 3.9 ns for setup and hold together. With a DELAYF delay d:

* Setup margin = 24 - (φ + 16.30 + d) - 0.45 - 0.317 = 6.93 - φ - d ns
* Hold margin = (φ + 21.68 + d) - 0.45 - 0.258 - 24 = φ + d - 3.03 ns

φ = 4.0 ns (180°) is chosen so that the read is centred at 39 taps
(0.975 ns) of DELAYF. That leaves about 1 ns of trim in each direction for
board and part tolerance, while the output path keeps a wide margin. Note
that 180° is also what an ODDRX1F on clk_pool with D0 = 0 and D1 = 1 gives.
clk_sram is kept because its phase can be moved in 167 ps steps.

=========================== ============ ============
Path (φ = 4.0 ns, 39 taps)  Setup margin Hold margin
=========================== ============ ============
Address and control out     1.77 ns      3.33 ns
Write data out              1.77 ns      3.33 ns
Read data in, A + 24 ns     1.95 ns      1.95 ns
=========================== ============ ============

A capture one clk_pool edge early (A + 16 ns) would have -6.05 ns of setup,
and one edge late (A + 32 ns) -6.05 ns of hold. The DELAYF range is only
3.2 ns, so a wrong READ_LATENCY cannot be trimmed out.

The figures above use the model's 25 ps tap. The DELAYF delay also moves
with process, voltage and temperature, which nextpnr does not model. With a
tap of 17.5 to 32.5 ps (±30%, assumed) the 39 taps give 0.68 to 1.27 ns.

========================================= ============ ============
Read data in, φ = 4.0 ns, 39 taps         Setup margin Hold margin
========================================= ============ ============
Tap 25 ps (model)                         1.95 ns      1.95 ns
Tap 32.5 ps (d = 1.27 ns)                 1.66 ns      2.24 ns
Tap 17.5 ps (d = 0.68 ns)                 2.25 ns      1.65 ns
========================================= ============ ============

Every skew that the budget states (tCO and tDOH limits, buffer spread,
clock skew, PLL phase, jitter and trace mismatch) is already in the two
limits, so a fixed setting of 39 taps on every DQ pin keeps at least
1.65 ns of setup and of hold. Read training is therefore not needed and is
not built. The DQ taps are the constant 39 in ``corridor_top``, and the
remaining 1.65 ns is what is left for a part or board figure that turns out
worse than assumed.

Bus turnaround
~~~~~~~~~~~~~~

A read issued at A drives DQ from tCLZ after S1 until tCHZ after S2. The
FPGA drives the write data of a write issued at A for the whole clk_pool
cycle from A + 16 ns to A + 24 ns, well past S2. Each entry below
is the time from one driver turning off at its latest to the other turning
on at its earliest, at φ = 4.0 ns and including the 0.45 ns of clock
uncertainty. A negative time is an overlap.

============================== ============== =========================
Transition                     No idle cycle  One idle (deselect) cycle
============================== ============== =========================
Read then write, at the FPGA   -0.91 ns       7.09 ns
Read then write, at the SRAM   0.29 ns        8.29 ns
Write then read, at the FPGA   -3.00 ns       5.00 ns
Write then read, at the SRAM   -4.20 ns       3.80 ns
============================== ============== =========================

The ring controller must insert one deselect cycle at every change between
reading and writing, to avoid contention. With every write isolated between
reads, this costs two cycles per write. At 25 M writes/s and 35 M reads/s
per bus that is 110 M of 125 M cycles/s, so writes should be grouped. Writes
grouped in fours bring it to 73 M cycles/s.

A clk_pool reset clears the command registers, so the pins show a deselect
on the edge after the reset is sampled. A command that reached the pins
before that is carried out by the SRAM. The write data stage is therefore
not cleared by the reset, because the SRAM would otherwise store whatever
the undriven bus holds on S2. The deselect that the reset inserts keeps the
turnaround rule across the reset.

The clock feedback pins (``sram_a_clk_fb``, ``sram_b_clk_fb``) return the
forwarded clock. They are not needed by this budget and can be sampled at
bring-up to measure the real round trip.

RGMII
-----

The PHY runs with its internal delays enabled on both directions. It delays
RXC inside, so the FPGA sees a clock centred in the receive data, and it
delays TXC inside, so the FPGA sends clock and data edge aligned.

Receive capture
~~~~~~~~~~~~~~~

RXC enters on ULC_GPLL0T_IN (C2), the dedicated input of the upper-left PLL.
CLKOP passes a DCCA placed in the RTL, and the DCCA output is both ``clk_rx``,
which the global clock network carries to the IDDRX1F of RXD and RX_CTL, and
the PLL's CLKFB (FEEDBK_PATH "CLKOP"). The buffer is placed by hand because
nextpnr, when it promotes a PLL output itself, leaves CLKFB on the
unbuffered net, which reaches the PLL over general routing. The loop holds
the feedback edge on the input edge, so ``clk_rx`` reaches the I/O cells one
input buffer delay and the pad-to-PLL route after the RXC pin edge, close to
what the data sees after its own pin, whatever the insertion
delay of the clock network and however it moves with process, voltage and
temperature. Each data pin goes from its input buffer straight into its
IDDRX1F, with no DELAYF.

============= ========== =====================================
Parameter     Value      Note
============= ========== =====================================
CLKI_DIV      1
CLKFB_DIV     1
FEEDBK_PATH   "CLKOP"    CLKFB tied to CLKOP
CLKOP_DIV     6          VCO 750 MHz, ``clk_rx`` 125 MHz
CLKOP_CPHASE  5          base phase, which the loop cancels anyway
CLKOP_FPHASE  0
CLKOS_ENABLE  "DISABLED" CLKOS2 and CLKOS3 disabled as well
============= ========== =====================================

When packing, nextpnr 0.11 places this PLL on the upper-left PLL site
(``EHXPLL_UL``) next to C2, derives a 125 MHz target for ``clk_rx`` from the
FREQUENCY of ``rgmii_rxc`` and puts ``clk_rx`` on a global network, so the
design still uses eight of them.

Let x be how much later the capture edge reaches an IDDRX1F than the data
edge, both taken from the pins. With the PHY figures below and the IDDRX1F
setup and hold of the device table:

* Setup margin = 1.0 + x - 0.305 = 0.695 + x ns
* Hold margin = 1.0 - x - 0.197 = 0.803 - x ns

Both are positive for x from -0.695 to +0.803 ns, a window of 1.50 ns
centred on x = +0.054 ns.

=================================================== ================ ========
Figure                                              Value            Basis
=================================================== ================ ========
Half period                                         4.0 ns
PHY RX setup / hold at FPGA pins                    1.0 / 1.0        assumed
Input buffer, RXC pin against a data pin            ±0.05 ns         model
RXC pad to PLL input, less data pad to I/O cell     +0.20 ns         model
PLL static phase error, input to feedback           ±0.1 ns          assumed
Global clock skew, PLL feedback to an I/O cell      ±0.2 ns          assumed
PLL output jitter, with the RXC jitter it filters   0.1 ns           assumed
x with the receive PLL                              +0.20 ±0.45 ns
=================================================== ================ ========

The input buffer row is the spread of the LVCMOS25 buffer (0.826 to
0.876 ns), through which both the clock and the data pass. The pad rows are
nextpnr's routed delays on a small design with this pin and PLL (0.25 ns
from the RXC pad to CLKI, 0.05 ns from a data pad to its I/O cell). The skew
row is
the device table's skew between I/O cells of one side, applied here between
the PLL's feedback input and the RX I/O cells. The jitter row also stands for
the RXC jitter that the loop does not follow while the data does.

=============================== ============ ============
Path                            Setup margin Hold margin
=============================== ============ ============
RX, receive PLL, no DELAYF      0.44 ns      0.15 ns
TX skew, TXC to data            0.15 ns      0.15 ns
=============================== ============ ============

Transmit data, TX_CTL and TXC all come from ODDRX1F on clk_pool (TXC with
D0 = 1, D1 = 0). Their skew is the buffer mismatch, clock skew and trace
mismatch (±0.35 ns), against the ±0.5 ns that an RGMII transmitter may have.

The window centre is 0.054 ns from x = 0, so the nominal x of +0.20 ns lies
0.15 ns late. A phase shift of CLKOP cannot move it, because CLKOP is the
feedback and the loop cancels its shift, and moving the capture to CLKOS
would take a ninth global network. Neither margin depends on the clock
insertion delay or on the DELAYF tap tolerance.

The three assumed rows describe the clock network and the PLL, which the
timing database that nextpnr uses does not cover, so no routed design of
this flow can replace them. They stay assumed until part data or a
measurement on the board does. At 100 or 10 Mb/s RXC runs at 25 or 2.5 MHz,
the VCO would have to run at 150 or 15 MHz, and the PLL does not lock, so the
receive side works at 1000 Mb/s only.

Other captures considered
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below works the same margins for the captures that keep RXC on a
primary clock pin. A fixed tap of N taps gives x = I - b - N t, where I is
the clock insertion (2.0 to 3.0 ns), b the LVCMOS25 buffer and t the tap
(17.5 to 32.5 ps). A known insertion is set with the tap that centres the
window at the nominal buffer and tap.

=============================================== ============== ============ ============
Capture                                         x              Setup margin Hold margin
=============================================== ============== ============ ============
66 taps, insertion 2.0 to 3.0 ns                -1.02 to +1.02 \-0.33 ns    \-0.22 ns
66 taps, 25 ps tap only                         -0.53 to +0.52 0.17 ns      0.28 ns
Known insertion 2.0 ns, 44 taps                 -0.31 to +0.40 0.39 ns      0.40 ns
Known insertion 2.5 ns, 64 taps                 -0.46 to +0.55 0.24 ns      0.25 ns
Known insertion 3.0 ns, 84 taps                 -0.61 to +0.70 0.09 ns      0.10 ns
Known insertion 3.0 ns, 84 taps, cell skew      -0.81 to +0.90 \-0.11 ns    \-0.10 ns
DEL_MODE SCLK_CENTERED (39 taps)                -0.14 to +1.49 0.55 ns      \-0.69 ns
DEL_MODE SCLK_ALIGNED (50 taps)                 -0.50 to +1.30 0.19 ns      \-0.50 ns
DEL_MODE SCLK_ZEROHOLD (59 taps)                -0.79 to +1.14 \-0.10 ns    \-0.34 ns
Taps trained to the eye centre                  +0.02 to +0.09 0.72 ns      0.72 ns
Receive PLL                                     -0.25 to +0.65 0.44 ns      0.15 ns
=============================================== ============== ============ ============

A fixed tap carries the ±30% tap tolerance over its whole length, ±0.33 to
±0.63 ns for 44 to 84 taps, out of a half window of 0.75 ns. Even a known
insertion leaves only 0.09 ns at 3.0 ns, and nothing once the ±0.2 ns skew
between I/O cells is added (the row marked cell skew). The insertion is not
known in any case, because the clock network has no delay in the timing
database. A tap register does not help, because every register access comes
in on this port, so the host can reach the register only once its default
tap works. nextpnr packs the predefined modes SCLK_CENTERED, SCLK_ALIGNED and
SCLK_ZEROHOLD as fixed DEL_VALUE words of 39, 50 and 59 taps, which the
Trellis database sets like any other tap, and no document gives a timing for
them. Note that Yosys's DELAYF cell defaults DEL_VALUE to 0, which nextpnr
then takes over the mode. Training (one tap of residual, before any drift
after training) gives the widest margin, but it needs a sequencer that loops
the PHY back over MDIO, sends frames and sweeps the five delays before the
host can reach the image. The receive PLL meets the budget with a spare PLL
(the device has four and the oscillator uses one) and no delay line.

PPS and 10 MHz
--------------

``pps_in`` is captured by IDDRX1F on adc_clk behind a DELAYF whose tap is a
register, so its latency from the pin is the same in every build. The rising
and falling samples give the edge to half a sample (5 ns). A sampling point
within 1 ns of the PPS edge can give a different sample after a reload, so
the station sets the tap once. It steps the tap over its range and notes the
taps where the reported half-sample changes. It then picks a tap at least 40
taps (1 ns) from every change. Change points are 200 taps apart and the range
is 128 taps, so such a tap always exists. The IDDRX1F aperture (0.5 ns) lies
inside that 1 ns.

``ref_10m`` is only counted. It passes a two-stage synchronizer on clk_ctl,
so an edge is seen within two ctl cycles (32 ns) and a count over a 1 s gate
is good to one ctl cycle (16 ns, 16 ppb).

``pps_out`` comes from an output register on clk_pool. Its edge leaves the
pin 2.84 to 3.21 ns (model) after the clk_pool edge, which the station
removes with its once-per-station range calibration.
