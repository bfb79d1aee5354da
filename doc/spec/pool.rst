Correlator pool
===============

The pool has 14 engines on ``clk_pool``. Engines 0 to 11 form four
acquisition groups of three, and each group runs one cold acquisition at a
time from its own acquisition buffer. Engines 12 and 13 run tracking dwells,
hand-off searches and narrow searches from the double-banked tracking
buffers. Every engine follows the arithmetic of the datapath section, and the
model (``model/corridor/engine.py``, ``acquisition.py`` and ``handoff.py``)
gives the integers that the RTL must match. The figures below come from the
model runs in the run record *Acquisition model runs*, which also gives the
command for each.

Engine count
------------

A full search tests 161 Doppler bins and 2,048 lags over four code periods of
3,125 samples, which is 161 x 2,048 x 4 x 3,125 = 4.12 x 10^9 lag
accumulations. An engine performs 16 of them per cycle, or 2.0 x 10^9 per
second at 125 MHz, so one acquisition needs 2.06 engine-seconds. Four
concurrent acquisitions within 1 s need 8.24 engine-seconds per second. You
therefore get three engines per acquisition, twelve in all, and each
acquisition takes about 0.70 s.

Acquisition passes
------------------

When an acquisition starts, its group loads one block of 8,191 ring words
(16,382 slot samples, the largest request that the 13-bit word count holds)
into its 16,384-sample buffer. No pass reads beyond block sample 15,700. Every hypothesis is tested on this one
block, so Doppler rate and code drift cannot move the signal between cells
during the search. A pass is one bin over three adjacent lag groups, one
group per engine, and the buffer broadcasts one stream to the three engines
in lockstep.

Each engine integrates exactly four whole code periods from its own first
epoch in the block. A coherent sum therefore always ends on an epoch of the
engine, and a telemetry bit edge, which lies on every second code epoch, is
never inside a sum of lane 0. The first epoch can lie up to one period into
the block, so the block must hold five periods (15,625 samples), and 16,384
leaves 759 samples to spare.

The stream of a pass begins on the first sample after the earliest first
epoch of its engines. The engine that owns that epoch is loaded with
``wait_epoch`` clear, because its epoch lies just before the stream. The
other engines are loaded with ``wait_epoch`` set and ignore samples until
their own first epoch. Every engine is loaded with ``dumps = 4``.

The first epochs of groups ``g`` and ``g + 2`` lie 32 half-chips apart, so an
ordinary pass streams 12,548 or 12,549 samples at the nominal code rate. The
last pass of a bin has groups 126 and 127 only. Group 127 starts with
``h = 2047 mod 2046 = 1``, and its first epoch therefore comes almost one
period after that of group 126, which makes this pass 15,601 samples long.
The budget below takes the fixed overhead of every pass as 32 cycles. The
RTL needs 8 (see *Control pipeline*).

=====================================  ==================
Quantity                               Value
=====================================  ==================
Passes per bin                         43
Stream of groups 3p to 3p + 2          12,549 samples
Stream of the last pass                15,601 samples
Overhead per pass                      32 cycles
Cycles per bin                         544,031
Cycles per full search                 87,588,991
Full search at 125 MHz                 0.701 s
=====================================  ==================

Lane offset
-----------

All lanes of an engine dump at the epoch of lane 0. Lane ``j`` therefore sums
a period that begins ``j`` half-chips before its own epoch and contains the
last ``j`` half-chips of the previous code period. Where a bit edge falls at
that epoch and the bit changes, those half-chips subtract, and the coherent
amplitude of that period drops to ``1 - 2j / 2046``. Two of the four periods
of a pass straddle a bit edge. The worst case is lane 15 with both bits
changing, which loses 10 log10((2 + 2 (1 - 30/2046)^2) / 4) = 0.064 dB. With
random bits the mean loss is half of that. The bit-exact run agrees to within
0.001 dB for lanes 0, 4, 8, 12 and 15.

Epoch position
--------------

Because each engine starts on its own epoch, the peak energy does not depend
on where the code epoch falls in the block. You can verify this with a
vehicle at 45 dB-Hz whose epoch lies at block sample 0, 1,562 and 3,100,
with random bits, the Doppler 125 Hz from a bin centre and the code half a
half-chip from a lag. On a noise-free signal of amplitude 20, the mean peak
energy over 24 bit patterns must lie within 0.1 dB of the epoch-0 case. At
45 dB-Hz the mean over 24 trials must lie within 0.5 dB, which allows for
the standard error of about 0.08 dB per case.

=================  =================  ======================  ==========================
Epoch at sample    Noise-free          45 dB-Hz, 24 trials     Four-period buffer, lowest
=================  =================  ======================  ==========================
0                  0.00 dB            0.00 dB                 +0.04 dB
1,562              -0.02 dB           -0.09 dB                -2.34 dB
3,100              +0.01 dB           +0.10 dB                -0.04 dB
=================  =================  ======================  ==========================

The last column shows the lowest noise-free trial with a four-period block
and dumps at fixed block boundaries, for comparison.

Detection threshold
-------------------

After the last pass, the acquisition reports the best cell, the sum of every
cell energy and the number of cells. A vehicle is detected when
``energy_sum`` is not zero and

``best_energy * cells * 256 >= T * energy_sum``

where ``T`` is an unsigned Q8.8 register. ``energy_sum / cells`` estimates the
mean noise cell energy, which the signal raises by less than 0.2%. Both
sides are zero when every cell is, as in a slot whose gain is 0 or behind a
dead ADC input, and the first condition keeps such a search from being
detected.

In noise only, a cell energy is the sum of four squared complex sums, so it
follows a chi-square distribution with 8 degrees of freedom, and its mean is
8 in units of the per-component variance. A full search has 161 x 2,048 =
329,728 cells. Treating them as independent, a false-alarm probability of
10^-3 per search needs 3.03 x 10^-9 per cell, which gives ``T = 6.98``, or
1,787 in Q8.8. A windowed search has fewer cells and can use a lower ``T``
derived in the same way.

=====================================  ========  =============
Search                                 Cells     ``T`` (Q8.8)
=====================================  ========  =============
Full search                            329,728   1,787
One bin                                2,048     1,420
Hand-off search                        144       1,223
=====================================  ========  =============

In 30,000 bit-exact full searches of noise, 26 passed the rule, which is
8.7 x 10^-4 per search (95% interval 5.7 x 10^-4 to 1.27 x 10^-3). Against
the known noise level the cells follow the chi-square tail down to ``T``
itself. The rule's own mean makes the tail 3% to 6% lighter, because a large
noise cell raises the mean it is compared with. The 26 alarms came from 27
cells over ``T``, so neighbouring cells rarely pass together, and the
measured rate agrees with the figure for independent cells.

At 45 dB-Hz the coherent SNR of one period is 18.0 dB. A signal at a bin edge
and a lag edge loses 0.91 dB and 2.50 dB, and its cell is noncentral
chi-square with noncentrality 231. The bit-exact engine gives 223 for those
cells, and a noise-cell variance-to-mean-squared ratio of 0.252 against 0.25
for the chi-square model. The detection probability at 45 dB-Hz is above
0.999999 in every case, and it falls to 0.93 at 40 dB-Hz for the worst-case
cell. In 10,000 bit-exact full searches at 45 dB-Hz, half of them at random
code phase and Doppler and half midway between two bins and two lags, all
with Doppler rates up to 500 Hz/s, every vehicle was found within one bin and
1.5 half-chips. That bounds the miss rate below 3 x 10^-4 at 95% confidence. At 40 dB-Hz the
search found 993 of 1,000 vehicles at the bin and lag edges, more than the
worst-case cell alone, because the best of its neighbours also counts.

Hand-off
--------

A full search ends about 0.70 s after its block was written, and the ring
holds only 42 ms, so the hand-off cannot use the block again. In that time a
vehicle with a Doppler rate of 500 Hz/s moves by up to 350 Hz, which takes it
well outside the reported bin. The hand-off therefore propagates the result
to new data and searches around the prediction.

The reported lag ``q`` is the half-chip index of the signal at block sample
0, and the reported bin gives the Doppler ``f``. The code rate is taken as
the nominal rate scaled by ``1 + f / 2.2 GHz`` (the nominal carrier), and the
prompt at block sample ``n`` is ``q + n * fc / 2^32``. The hand-off dwells
start at the first engine epoch at or after the ring head when the search
result is taken (the hand-off frame), with the prompt on lane 8, exactly as
tracking dwells do.

At the last hand-off dwell the block is at most 0.73 s old. The frequency is
then within 125 + 500 x 0.73 = 490 Hz of the reported bin. The hand-off
search covers this with nine bins of 125 Hz from -500 Hz to +500 Hz, which
costs at most 0.22 dB of scalloping. The propagated code is within about 1.5
half-chips of the signal, so the 16 lanes of the tracking engine, 8 early
and 7 late of the prompt, cover it. Each bin runs over the same four code
periods, and the scheduler's hand-off search adds the lane energies of the
four periods, computed as in acquisition mode, in its own grid, so hand-off
dwells never reach the loop processor. That is 36 dwells per hand-off. The
best cell must pass the detection rule with 144 cells and ``T = 1,223``. The
track then starts from that bin and lane. The scheduler specification gives
the search's steps, arithmetic and timing.

In 12 trials at 45 dB-Hz with rates of -500, 0 and +500 Hz/s, the hand-off
found every vehicle within 42 Hz and 0.4 half-chips. A search of the reported
bin alone (three bins of 125 Hz) left a Doppler error of up to 356 Hz and
lost up to 9.6 dB.

The 1 s budget runs from the acquisition command. The block is the latest
16,384 samples in the ring at that time.

=========================================  =========
Step                                       Time
=========================================  =========
Block load from the ring                   0.13 ms
Full search                                700.71 ms
Wait for the next engine epoch             2.00 ms
Hand-off periods written to the ring       8.00 ms
Hand-off dwells on engines 12 and 13       5.36 ms
Loop processor, hand-off results           2.82 ms
Total                                      719.0 ms
=========================================  =========

The dwell and loop figures assume four hand-offs at once, eleven bins each
(the count for a 1 s old block), beside 48 tracks. The total leaves 28% of
the 1 s target.

Tracking load
-------------

A tracking dwell runs from one engine epoch to the next, 3,125 samples, plus
32 cycles of overhead in the budget. In the RTL a dwell whose bank is loaded
in time follows the one before it with no idle cycle. While one bank streams, the next dwell of the same
engine is fetched into the other bank. A fetch is 1,564 words. Slot writes
take one bus cycle in five, and each 16-word read burst is assumed to lose
two cycles, so reads get 0.711 words per cycle. When both engines fetch from
one bus, each fetch takes 4,399 cycles and the engines wait for it. At most
32 tracked slots share one bus.

In the worst case every epoch is aligned, and every dwell is fetched with
both engines on one bus.

======  =====================  =====================  ==============
Tracks  Average per engine      Aligned, one bus       Share of 2 ms
======  =====================  =====================  ==============
48      0.61 ms                0.86 ms                43%
52      0.66 ms                0.93 ms                47%
64      0.81 ms                1.14 ms                57%
======  =====================  =====================  ==============

The remainder of each 2 ms period is left to the loop processor and to
hand-off and narrow searches.

Control pipeline
----------------

Every signal between the pool control and the engines, between the staging
buffers and the engines, and at the pool's own ports leaves a flip-flop and
arrives at one. The engine end of each control signal is a register in the
``g_engine`` block of ``correlator_pool.sv`` (``feed_job_valid``,
``feed_valid``, ``feed_start``, ``ready_held``, ``armed_held``), so it carries
the engine's instance path and is placed with the engine. Samples and job
words have no register there, because the engine takes them into registers
of its own with no logic before them (``s0_iq`` and the shadow job). The
shadow loads on the registered ``job_valid`` while the sending register still
holds the job. Every block RAM read in these units is registered in the
fabric before it feeds logic or leaves the unit.

The engine's results are not copied at the control end. An acquisition
engine holds its peak energy, lane and energy sum in registers from its
``result_valid`` until the final dump of its next pass, and a tracking engine
holds its end state from one final dump to the next. These are at least a
code period (about 3,000 cycles) apart. The acquisition group picks one
engine's result every two cycles into its compare register through a
three-way multiplexer, registers the comparison with the best energy in the
second cycle and updates the best in the third. The tracking sequencer
writes the end state into the beat queue RAM from the engine's registers,
about 25 cycles after the final dump.
Two simulation checks hold this: ``acq_group.sv`` stops if a compared result
differs from the one marked by ``result_valid``, and ``track_seq.sv`` stops
if an engine ends a dwell before the last beat of the dwell before it has
been written.

Logic sits at one end of a route only, as follows.

=====================================  ==================  ==================
Route                                  Sending end         Receiving end
=====================================  ==================  ==================
Staging sample to engine               register            register
Control flags to engine                register            register
Engine flags to control                register            register
Acquisition result to compare          register            3-way multiplexer
Tracking end state to beat queue       register            block RAM write
Planner entry state to engine shadow   register            register
``track_job``, ``acq_command`` to      register            decode, group or
the pool                               (scheduler queue)   bank registers
``track_beat`` to the scheduler        queue head and      register
                                       2-way multiplexer   (scheduler)
``acq_result`` to the scheduler        register            register
=====================================  ==================  ==================

The latencies in pool cycles are:

=========================================================  ======
Path                                                       Cycles
=========================================================  ======
Staging address to staging output                          3
Staging address to engine ``sample_valid``, ``sample_iq``  3
Staging address to ``job_final`` at the control            6
Engine ``job_ready``, ``job_armed`` to the control         2
Control ``job_valid`` to engine                            1
Tracking job read chosen to engine shadow loaded           5
Engine beat to ``track_beat``                              6
Acquisition group result to ``acq_result``                 2
Ring done to tracking bank state                           3
Ring done to acquisition group state                       3
=========================================================  ======

The job, command and result ports are valid/ready ports. The pool keeps no
copy of a job or command word. It registers the port's valid, decodes and
places the word from the port, and answers with a ready flip-flop in the
next cycle. The sender must therefore hold the word while valid is high and
ready is low, which the scheduler's queue output register does, and a
simulation check in ``acq_ctrl.sv`` and ``track_seq.sv`` stops if a waiting
word changes. Ready is low during reset and in the first cycle after it. An
acquisition command is loaded into the lowest idle group in the cycle after
it is offered. The tracking sequencer registers the word count and the size
check before it decides, so it takes a job at the earliest two cycles after
it is offered, and at most one job every three cycles. The scheduler keeps
at most four jobs outstanding, so the pool job queue never fills.

The beat port shows the head of one engine's beat queue through a registered
select, and registered flags zero the sums and the end state where the beat
carries none. The head register holds the beat until it is taken, and the
port is empty for one cycle after each beat taken. The scheduler's ready is
high on every other cycle at most, so this costs no throughput.

The shared pass planner holds its entry state (code phase, carrier phase and
carrier step) from its done pulse until the group that asked for it has left
``PLAN_LOAD``, and the group's job words carry those registers directly. The
engines of a group are idle again a few cycles after their pass starts, long
before the planner ends, so the hold lasts two cycles in normal operation. A
simulation check in ``acq_group.sv`` stops if a job word changes between
``job_valid`` and the engine's load.

The tracking sequencer works out its intake bank, the bank to fetch next and
each engine's head bank one cycle ahead, from registered state. To keep these
choices valid it follows three rules:

* Intake pauses for one cycle after every job it takes.
* After a job read or a stream start for an engine, that engine is not
  considered again for 11 cycles, which covers the cycles in which its
  registered ``job_ready`` and ``job_armed`` still show the state before.
* Two job reads lie at least three cycles apart, because both tracking
  engines share the job register and each loads it a cycle after it arrives.

The pool testbench (``tb/unit/pool``) measures the switching cost. A change
of pass costs 8 cycles from the sample of the group's last final dump to the
next pass's first sample, against 32 in the budget. Back-to-back tracking
dwells follow each other with no idle cycle. With 8 cycles a full search
takes 87,422,839 cycles, or 0.699 s at 125 MHz.

Only control state is reset: state machines, valid bits, counters, pointers
and the registered ``job_ready``, ``job_armed`` and ``job_final``. Data,
addresses, job words, results and end states take no reset, and every one
of them is written before a valid bit makes it visible.

Dump spacing
------------

The engine reads a dump out one lane per cycle, so two dumps of one engine
must lie far enough apart for the readout to finish, and the engine raises
``overrun`` otherwise. Passes and dwells keep dumps about 3,000 cycles apart.
Only a job whose first epoch falls within a few samples of the previous
job's last dump comes close, and such a job must start later. The engine
unit testbench keeps every two dumps at least 48 cycles apart and fails if
``overrun`` is ever asserted.
