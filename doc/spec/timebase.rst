Time base
=========

The time base runs in ``clk_ctl`` and turns ADC sample indices into station
time. The capture unit latches the 48-bit sample index at every rising edge of
the PPS input and sends it, with the rising-edge and falling-edge samples and
the delay tap in use, to the time base by handshake. Each accepted latch is an
anchor: a sample index paired with a second number. A record's timestamp is
its sample index counted from the latest anchor, so the latency from the ADC
pins to a timestamp does not depend on any clock crossing.

The same unit watches the 10 MHz reference and the ADC clock, holds over when
either reference is lost, reloads the sample index after an ADC clock gap and
drives the PPS output from ``clk_pool``. The RTL is in ``rtl/timebase``.

Anchors and timestamps
----------------------

An anchor is accepted when the ``PPS tap not set`` flag is clear, the delay
line was steady at the tap reported with the anchor (*ADC capture and
deskew*, section *PPS tap in use*), and that tap equals ``pps_tap``. The
first anchor after a reset gets second 0, and every later one gets the
previous second plus one. If you
write ``second_set``, the next accepted anchor takes that value instead, and
the count goes on from there.

The time base keeps the latest and the previous anchor. A sample index ``i``
is converted as follows:

=================================  ==========================  ==============================
Case                               Seconds                     Ticks
=================================  ==========================  ==============================
``i`` at or after the latest       second of the latest        ``i`` minus its index
anchor
``i`` before the latest anchor     second of the previous      ``i`` minus its index
=================================  ==========================  ==============================

Ticks are 100 MHz sample periods. The sample index wraps at 48 bits, so "at
or after" is read on the wrapping index: ``i`` is at or after the latest
anchor when ``i`` minus its index, modulo 2\ :sup:`48`, is below 2\ :sup:`47`.
Because the previous anchor is kept, a
record whose epoch lies before a PPS edge that has already been anchored still
gets the right second.
The sample index of an epoch is 64 times its frame index.

Status packets and register responses carry the current time instead. Its
seconds are those of the latest anchor, and its ticks count 8 for every
5 ``clk_ctl`` cycles from the start of that anchor's second. The second of an
accepted anchor starts at its arrival, so the current time lags the true time
by the anchor path into ``clk_ctl``, 77 to 106 ns from the PPS pin in the
testbench (see `PPS output`_). The second of a synthetic anchor starts one
``clk_ctl`` second (see `Holdover`_) after the start of the second before it,
not when the anchor is made, so the current time keeps the same lag in
holdover however late the anchor is made. In the ``n``-th cycle after the
cycle that starts the second, the ticks are floor((8 (``n`` - 1) + 2) / 5),
whether the anchor was made at the start or later.

Reference monitors
------------------

``ref_10m`` passes through a two-flop synchronizer in ``clk_ctl``. Its rising
edges are counted over gates of 62,500 cycles (1 ms), and the reference is
present while the last gate counted 10,000 edges within 1%. The time base
also counts ``clk_ctl`` cycles over 10,000,000 reference edges and reports the
count as ``oscillator_trim``. A second in which any gate failed is discarded.
Until the first trim has been measured, the nominal 62,500,000 is used.

The ADC clock is watched through ``adc_clock_divider``, a toggle at
``adc_clk`` / 16 (6.25 MHz) that has no reset, so it restarts by itself when
the clock returns. The length of a stop of the ADC clock is the time between
the ``adc_clk`` edges on either side of it less one period, which is how far
it delays every later edge. After synchronization into ``clk_ctl``:

=====================================  ==========================================
Condition                              Result
=====================================  ==========================================
No toggle for 7 cycles (112 ns)        ADC clock absent, gap starts
Stop of 65 ns or longer                always seen, gap starts
Stop shorter than 65 ns                can go unseen, and never seen at 15 ns or
                                       less
Toggles for 4,096 cycles (65.5 us)     ADC clock present again
=====================================  ==========================================

A stop is seen only when it stretches one interval of the toggle past the
silence limit, and the synchronizer can place either end of an interval one
cycle early or late. The bounds hold for ``adc_clk`` and ``clk_ctl`` within
0.1% of nominal, with 0.1 ns of peak jitter on every edge of each (see *I/O
timing budgets*). A toggle interval then lies between 79.5 and 80.5 ns and a
``clk_ctl`` cycle between 15.98 and 16.02 ns, and an interval of length
``t`` is seen as at least floor(``t`` / 16.02 ns) - 1 and at most
ceil(``t`` / 15.98 ns) + 1 cycles. While the clock runs, that is at most
7 cycles, one short of a gap. A stop adds its length to one interval, which
is seen as 8 cycles or more once the stop reaches 9 x 16.02 - 79.5 = 65 ns,
and as 7 or fewer while the stop is no longer than 6 x 15.98 - 80.5 = 15 ns.
A stop that is not seen leaves the sample index behind by the samples that
the ADC did not take, at most 6, with no flag.

The PPS is present while an anchor has been heard within the last
62,562,500 cycles (1.001 s). Anchors count here even while they are not
accepted.

Flags
-----

Every record carries the time flags of the packet header. They are set and
cleared as follows.

===  ===================  ======================================  ======================================
Bit  Flag                 Set                                     Cleared
===  ===================  ======================================  ======================================
0    holdover             PPS or 10 MHz lost after an anchor      both present again
1    10 MHz lost          configuration, ``clk_ctl`` reset, a     the next gate within the band
                          1 ms gate outside 10,000 edges +-1%
2    PPS lost             configuration, ``clk_ctl`` reset, no    the next anchor heard
                          anchor heard for 1.001 s
3    unanchored           ``clk_ctl`` reset, any ``adc_clk``      first accepted anchor taken while the
                          reset, ADC clock gap                    adc domain runs
4    PPS tap not set      ``clk_ctl`` reset or reload             a write to ``pps_tap``
===  ===================  ======================================  ======================================

The register ``status`` shows the same conditions in bits 1 to 6, and
``pps_phase`` gives the edge samples, tap and steady bit of the last anchor
heard.

Holdover
--------

When the PPS is lost, the time base continues the anchors itself. One second
after the start of the latest anchor's second, plus a margin of 62,500
cycles, it creates a synthetic anchor whose index is the latest index plus the
samples per second, and whose second is the latest second plus one. It
repeats this every second until the PPS returns. If the PPS is declared lost
only after that point, which happens when the local oscillator is slow and
the ``clk_ctl`` second is shorter than 62,500,000 cycles, the first synthetic
anchor is made when the PPS is declared lost. Its second still starts one
``clk_ctl`` second after the latest anchor, and the current time and
``pps_out`` are placed from that start. With the oscillator 120 ppm slow the
anchor is made about 70,000 cycles (1.1 ms) after its second started.

Anchors that are heard but refused (tap not set, not steady or a different tap) keep the
PPS present, so no synthetic anchor is made while they arrive, however many
seconds pass. When the PPS is then lost, the time base makes the missing
synthetic anchors one per cycle, each one second after the one before, until
the cycles since the start of the latest one are no more than one second plus
the margin. The last of them can therefore be made up to one second plus the
margin after its own second started, and so within the next second. Its
index, second and current time are exact as for any synthetic anchor.

===========================  ================================================
Quantity                     Source
===========================  ================================================
Samples per second           index step between the last two real anchors in
                             a row, if within 12,207 of 100,000,000
``clk_ctl`` cycles per       ``oscillator_trim`` once measured, otherwise the
second                       cycles between the last two real anchors
===========================  ================================================

The last values are kept while both references are lost, so the time base
extrapolates from the local oscillator. When the PPS returns, an anchor that
falls within half a second of the latest synthetic one replaces it under the
same second number, so the count does not step. Its index corrects the time
mapping, and the sample index itself never steps.

ADC clock gaps
--------------

When the ADC clock is absent, the time base asserts ``adc_hold``, which the
top level adds to the ``adc_clk`` reset, and counts the gap. The index is
reloaded as follows once the clock is present again:

1. The release is set 200 ``clk_ctl`` cycles ahead.
2. ``index_load`` is the index of the latest reference point, plus 8 samples
   for every change of the divided ADC clock counted from the point to the end
   of normal running, plus the cycles from the last counted change to the
   release scaled by the ratio of the ADC clock to ``clk_ctl``. The product is
   formed by a 48-step shift-and-add, in which the 200-cycle lead is added
   serially to the multiplier bits, and divided by a 75-step restoring
   division. Both run through one 34-bit adder.
3. ``adc_hold`` is dropped in the release cycle, and ``index_load`` is held
   until the next gap. The capture unit starts from it.
4. ``valid_from_frame`` = ceil(``index_load`` / 64) + 8 is sent to the ring
   controllers with ``valid_from_valid``, so that no dwell reads frames that
   the filter bank has not yet settled on.

Normal running ends when the gap is seen or a reload is requested. Up to then
the divided clock has counted every sample that the capture unit numbered, so
only the gap itself and the 69 us from the return of the clock to the release
(4,096 + 215 cycles) are extrapolated. The first change counted after the
point closes 8 samples that began at the change before the point, so the
cycles from that change to the point (at most 7) come off the extrapolated
span. The ratio is taken from the first source below that is present.

=====================================  =========================================
Ratio                                  Source
=====================================  =========================================
Samples per window over 2\ :sup:`26`   8 samples per change of the divided clock
cycles                                 over the last clean window of
                                       2\ :sup:`26` ``clk_ctl`` cycles (1.07 s)
Samples since the lock or the          8 samples per change counted from the end
latest release over the cycles to      of the PLL lock reset or from the latest
the last change                        release to the last change before the
                                       stop, if those cycles reach
                                       2\ :sup:`22` (67 ms)
Samples per second over ``clk_ctl``    the quantities of `Holdover`_, nominal
cycles per second                      until measured
=====================================  =========================================

The windows run back to back from the end of the PLL lock reset. A window is
clean when the ADC clock ran through all of it, with no silence, hold or
``clk_ctl`` reset, and the last clean window is kept until the PLL loses lock,
so the window before a gap serves its reload. The count of the second source
has a cycle count of its own, which starts at the end of the PLL lock reset
and again at every release. It counts only while the index runs, so a hold
keeps it, whether or not a window ends during the hold. It stops once it spans
2\ :sup:`26` cycles and still serves after that. A gap before the first clean
window therefore takes its ratio from the changes since the lock or since the
release of the gap before it. The third source is used only when no clean
window has ended and the gap comes within 67 ms of the lock or of a release.

The reference point is the latest anchor heard (with or without a set tap) or
the latest release, whichever came last. A synthetic anchor does not move it,
because its index is itself an extrapolation. The counted samples are added to
the point 15 cycles after the clock returns or the request, 200 cycles before
the release, when the span is latched. From that cycle until ``index_load`` is
written, anchors heard do not move the reference point, because the arithmetic
adds the point to a count that runs from it. The release then becomes the
reference point, so such an anchor is needed by no later reload.

A reload from an anchor gives an index that is low by 20 to 28 samples in the
testbench, plus the ratio error over the extrapolated span. It is low because
the count starts when the anchor arrives in ``clk_ctl`` and not at its PPS
edge, and because the first sample after the release is numbered only after
the ``adc_clk`` reset synchronizer and the index handshake. The anchor path
varies by up to 2.6 samples with the phase of the PPS edge and by up to 0.3
with ``pps_tap`` (see `PPS output`_), and the release by up to 1 sample with
the phase of the ADC clock. The cycles in which the change before the point
and the last change before the stop are seen move the index by up to 1.6
samples either way, one ``clk_ctl`` cycle each, the first upwards and the
second downwards. A reload from a release has no fixed error, because the
release delay falls on both ends. A window's count is exact to one change,
8 samples in 107.4 million (0.075 ppm), so a 1 s gap adds at most 8 samples.
The count since the lock or release is exact to one change too, 1.2 ppm at
67 ms and 0.11 ppm at 0.75 s.
With the nominal ratio the error is the difference of the two clocks' offsets
over the span, 29,500 samples for a 1 s gap with the oscillator 250 ppm slow
and the ADC 45 ppm fast. A track returns within 0.1 s of a gap when its
reloaded index is within about 100 samples (one half-chip) of the true one
(*Track return after an ADC clock gap* in the run records).

Until an anchor is heard after configuration, the reference point is index 0
at the end of the PLL lock reset in ``clk_ctl``, while sample 0 is numbered
only when the capture unit receives its first ``index_load``. Such a reload is
off by the difference of the two delays, which depends on the power-up timing.
It is 4 to 7 samples low in the testbench, and it is higher by the time that
the ADC clock starts after the PLL has locked. Every record stays flagged
unanchored until the next accepted anchor, and carries its sample index, so
you can re-time flagged records from that anchor. A write of bit 1 of
``reset_request`` goes through the same hold and reload.

PPS output
----------

``pps_output`` counts ``clk_pool`` cycles of the current second and drives
``pps_out`` high for the first 12,500,000 cycles (100 ms). Its period is twice
the ``clk_ctl`` cycles per second. Every accepted anchor restarts the count at
zero.

A synthetic anchor is announced one cycle after it is made, and restarts the
count at twice ``second_offset``. This offset is the number of ``clk_ctl`` cycles from the
start of the anchor's second to that cycle, taken modulo the ``clk_ctl``
cycles per second, so the pulse keeps its place. Usually it is a little over
one margin (about 62,500). Of a run of synthetic anchors made in consecutive
cycles, only the last restarts the count, and its offset before the modulo
can reach one second plus the margin. ``second_offset`` has 26 bits, enough
for the count before the modulo. The message crosses with ``ctl_to_pool``.
The same announcement triggers the status packet, so a run sends one.

While anchored, the rising edge of ``pps_out`` follows the rising edge of the
PPS input by the anchor path: capture, the handshake into ``clk_ctl``, one
``clk_ctl`` cycle and the crossing into ``clk_pool``. In the testbench this is
133 to 162 ns from pin to pin. The capture unit judges the rising-edge and
falling-edge samples of one ADC clock cycle together at its rising edge, 25 to
35 ns after the edge leaves the delay line, so the edge first lands on the
10 ns grid of the ADC clock. The handshake request follows 20 ns later and
waits up to 16 ns for the ``clk_ctl`` edge that samples it; the anchor is
presented 32 ns after that edge, and ``pps_out`` rises 56 ns (3.5 ``clk_ctl``
cycles) after the anchor is presented. The delay is therefore 133 ns plus up
to 26 ns with the phase of the PPS edge, plus the PPS input delay
(``pps_tap``, up to 3.2 ns). In holdover the output keeps its period from the
pool clock.

Resets
------

Each reset alone affects the time base as follows.

=============  ==================================================================
Reset          Effect
=============  ==================================================================
``clk_ctl``    Anchors, second count, trim and monitors restart. ``pps_tap`` is
               cleared, so anchors are ignored and records carry "PPS tap not
               set" and unanchored until you write ``pps_tap`` again. The
               ``adc_clk`` domain and the sample index run on, and ``pps_out``
               keeps its period and phase. The reference point of a gap
               reload is kept, its counts of cycles and divided clock changes
               run on and the last clean ratio window is kept, so the index
               carries on across a later gap. A hold or reload in progress
               runs on and ends in its release, with ``index_load`` and
               ``valid_from_frame`` as without the reset. The 4,096 steady
               cycles restart with the reset, so a reset before they end
               delays the release. Only a loss of PLL lock drops the hold and
               restarts the reload state from index 0.
``clk_pool``   ``pps_out`` stays low until the next accepted or synthetic anchor
               realigns it. Nothing else changes.
``adc_clk``    Records are unanchored until the next accepted anchor. An anchor
               in flight in the handshake is lost, because the handshake is
               reset as one unit.
``clk_rx``     None.
=============  ==================================================================

A ``clk_ctl`` reset clears only the state that the tables above define after
it: the state machines, flags, valid bits, counters, the anchors and current
time (records show them before the first anchor), the samples per second and
cycles per second (nominal until measured), ``pps_phase``, ``gap_count`` and
``oscillator_trim``. The hold, the reload step, ``index_load`` (the capture
unit reads it before the first gap) and ``valid_from_valid`` are reset by the
loss of PLL lock alone. The counts since the latest anchor and since the last
edge heard, the pending second number, the reload arithmetic, the samples
of the last clean window and the reference monitor's cycle count take no
reset, because each is loaded before it is read. The copy of the divided ADC
clock and the cycles since its last change take no reset either, and start
from their configuration values. ``second_offset`` and ``valid_from_frame``
are undefined until their first ``second_valid`` and ``valid_from_valid``, and
are read only with them.

Ports
-----

=========================  ====  =========  ===================================================
Port                       Dir   Clock      Use
=========================  ====  =========  ===================================================
``anchor_*``               in    clk_ctl    index, edge samples and tap of a PPS edge, valid
                                            and ready
``pps_tap``,               in    clk_ctl    register value and write strobes
``second_set``,
``*_write``
``adc_reset_request``      in    clk_ctl    reset request from ``reset_request`` bit 1
``ref_10m``,               in    async      reference, ADC clock copy and ``adc_clk`` reset,
``adc_divided``,                            each synchronized inside
``rst_adc``
``adc_hold``               out   clk_ctl    hold the ``adc_clk`` domain in reset
``index_load``             out   clk_ctl    index of the first sample after the hold, stable
                                            74 cycles before the release
``valid_from_*``           out   clk_ctl    first frame that the ring may serve after a reload
``second_*``               out   clk_ctl    second start for ``pps_output``
``time_anchor``            out   clk_ctl    latest and previous anchor, time flags
``time_seconds``,          out   clk_ctl    current time for status packets and register
``time_ticks``                              responses
=========================  ====  =========  ===================================================

Unit testbench
--------------

``tb/unit/timebase/run.sh`` drives ``timebase`` and ``pps_output`` through
their ports at full size and plays each scenario of
``tests/cases/timebase``. A clock driver places every edge of the 10 MHz and
of the divided ADC clock from the scenario's offsets, and stops or restarts
the ADC clock where the scenario says. ``reference.py`` follows the rules of
this section step by step and gives every output the value that it must hold
between transitions. ``run.sh`` runs every scenario, or those named with
``--case`` (``tb/unit/timebase/run.sh --case gap --case gap_drift``).

Each reload is checked twice. The first check applies the reload rule of
`ADC clock gaps`_ with the ratio that the rule selects, so it passes a reload
whose ratio source is wrong. The second check holds ``index_load`` to the true
index, which the testbench takes from the simulated clocks. The true index
starts at the reload's reference point and runs on at the simulated rate of
the ADC clock up to the release cycle, as if the clock had not stopped. The
point is one of the following:

* an anchor, with its index at the PPS edge, so the anchor path counts as
  error
* the end of the PLL lock reset, with index 0
* the previous release in the trace, with the ``index_load`` of that release,
  so an error is counted only by the reload that makes it

The reload must lie within 36 samples of the true index. This is the error
of a correct reload over a 1 s gap through the pins: up to 28 samples from
the anchor path, the release and the ends of the count, and 8 from the
window. It is 0.37 of a half-chip (97.75 samples), and the model returns
every track within 3.9 ms of gaps restarted up to 39 samples off (*Track
return after an ADC clock gap* and *Time base 08* in the run records). In
this testbench the fixed part is the anchor path alone, 5 cycles or 8
samples.
The largest ratio error among the scenarios comes from the count since the
lock over 0.75 s, extrapolated over 1 s, which is 11 samples, so a correct
reload lands within 21 samples of the true index. A ratio taken from the
nominal second with the drifting clocks is off by tens of thousands of
samples.

A ``clk_ctl`` reset during a hold or a requested reload must leave
``adc_hold`` asserted, and the hold must end in one release with its
``valid_from_frame``. The release may come at the cycle that the reload had
already fixed, or 4,096 + 215 cycles after the reset, when the steady count
has started again.

==============================  ======  ==================================================
Scenario                        Time    Content
==============================  ======  ==================================================
``anchors``                     4.4 s   tap rule, second numbering, ``second_set``, current
                                        time, conversions, ``pps_out``
``catch_up``                    8.5 s   refused PPS edges off the second, then a PPS loss
                                        with synthetic anchors that catch up one and two
                                        seconds
``holdover``                    6.7 s   synthetic anchors, the samples-per-second window
                                        at both ends, a PPS 0.3 s late that replaces its
                                        synthetic anchor under ``second_set``
``reference``                   6.4 s   10 MHz loss and return, trim, holdover on the
                                        10 MHz alone and on both references
``resets``                      6.5 s   ctl reset without a tap write, a tap write in the
                                        first cycle after a ctl reset, pool reset, reloads
                                        by request, loss of PLL lock
``reload_race``                 3.9 s   reload request while a synthetic anchor is made
``short_stop``                  4.4 s   ADC clock stops of 15 ns (not seen), 65 ns and
                                        1 us
``wrap``                        4.4 s   reload just below the 48-bit wrap, anchors across
                                        it
``gap``                         5.4 s   0.9 s gap with holdover, reload at the window
                                        ratio, reload by request
``gap_drift``                   3.5 s   oscillator -250 ppm, ADC +45 ppm, no 10 MHz, one
                                        PPS: a 10 us stop 35 ms after the anchor, a 0.95 s
                                        gap after a clean window, a request
``gap_early``                   1.5 s   clocks of ``gap_drift``, a 0.2 s gap 0.8 s after
                                        the lock at the ratio since the lock, a request
``gap_window_end``              1.85 s  clocks of ``gap_drift``, a 1 s gap from 0.75 s
                                        that outlasts the first window
``gap_window_end_referenced``   1.85 s  oscillator +20 ppm, ADC -20 ppm, 10 MHz present,
                                        the same gap with the second PPS in it, before a
                                        trim is measured
``gap_second_reload``           2.2 s   clocks of ``gap_drift``, a 10 us stop at 0.3 s,
                                        then a 0.9 s gap from 1.2 s, before any clean
                                        window
``gap_reset_return``            0.25 s  clocks of ``gap_drift``, a ctl reset 30 us after
                                        the clock returns from a 0.1 s gap
``gap_reset_request``           0.2 s   clocks of ``gap_drift``, a ctl reset 100 cycles
                                        after a reload request
``unsteady``                    5.6 s   unsteady anchors at the written tap and others,
                                        refused with ``pps_phase`` bit 15, with
                                        ``second_set`` pending and a PPS loss
==============================  ======  ==================================================
