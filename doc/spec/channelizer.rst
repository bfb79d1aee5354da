Channelizer
===========

The channelizer splits the 100 MS/s complex IF into 64 slots of 1.5625 MHz
with a critically sampled polyphase filter bank. Each frame of 64 ADC samples
passes through the 64 branch filters of 8 taps each and a 64-point FFT, and
gives one complex sample of every slot. The per-slot gain and the requantizer
then reduce each slot sample to 8 + 8 bits, and the reorder buffer hands the
slots on in slot order, one per ``adc_clk`` cycle, with the frame index of
their frame. The arithmetic of every step, with its word widths and rounding,
is fixed in the sections "Polyphase filter bank", "FFT", "Power meter and
gains" and "Requantizer" of the datapath arithmetic specification and is not
repeated here.

The bit-exact model is ``model/corridor/channelizer.py``. You can run its
self-check, which compares the vectorized filter bank and FFT with the scalar
reference ``fft64_r22`` on random, full-scale and alternating inputs, with::

    cd model && python3 -m corridor.channelizer

Slot plan
---------

The slot centers are given in the section "Slot plan" of the datapath
arithmetic specification. A vehicle stays within the inner 70% of its slot,
which is ±0.547 MHz about the center.

The analog anti-alias filter ahead of the ADC is assumed to be flat to
±42 MHz and 40 dB down at ±50 MHz. This is an assumption about the board and
must be checked against the filter that is fitted. A slot is usable when its
inner 70% lies inside the flat band, so its center must be within
42 - 0.547 = 41.45 MHz of the IF center. That holds for slot offsets up to 26
(40.625 MHz) on either side. Energy that folds into a usable slot from beyond
the Nyquist edge comes from at least 100 - 41.17 = 58.8 MHz, where the
assumed filter is more than 40 dB down.

=============  =========================  ==========================================
Slots          Centers (MHz)              Use
=============  =========================  ==========================================
0              0                          not assigned, holds the ADC offset and any
                                          LO feedthrough
1 to 26        +1.5625 to +40.625         usable
27 to 31       +42.1875 to +48.4375       not usable, in the filter transition band
32             -50 (Nyquist edge)         not usable
33 to 37       -48.4375 to -42.1875       not usable, in the filter transition band
38 to 63       -40.625 to -1.5625         usable
=============  =========================  ==========================================

This leaves 52 usable slots, which is the vehicle count of the second
release. The composite generator places its random vehicles only in these
slots.

Prototype filter
----------------

Because the bank is critically sampled, the output of a slot at an offset
``d`` from its center (in slot spacings) also receives the input at
``d ± 1, d ± 2, ...``. For ``|d| <= 0.35`` the nearest of these lies at least
0.65 slot spacings from the center, so the prototype needs a passband to 0.35
and a stopband from 0.65 of the slot spacing. The transition between them is
0.3 of a slot, or 0.0047 of the ADC rate, which 512 taps can just cover at
about 40 dB.

The prototype is a linear-phase filter of 512 taps designed by weighted least
squares with Lawson reweighting, in numpy only. The passband (0 to 0.35) has
weight 1 and the stopband (0.65 to 32) has weight ``10 * (f / 0.65)^2``. The
rising stopband weight makes the far aliases fall off, because all 63 of them
add into every slot. The design makes 15 reweighting passes. The filter is scaled to a DC gain of 64, so that every branch
has a DC gain close to 1 and the branch output ``u`` has the scale of the ADC
input. The largest coefficient is 15,853, which uses the 16-bit range with
about 6 dB to spare.

The design is regenerated and the coefficient, twiddle, carrier and Gold code
tables are rewritten with::

    cd model && python3 -m corridor.tables --out ..

Each table file starts with a ``//`` comment line that names this command.
Verilator and Yosys (``read_slang``) both accept that line in ``$readmemh``.
The model reads the committed ``pfb_coeff.hex`` rather than the design, so the
model and the RTL always use the same integers.

Rejection and ripple
--------------------

The figures below come from the run "Rejection, ripple and gains" of the
channelizer model runs (``python3 -m corridor.analysis``). The analytic
figures use the 16-bit coefficients. The bank figures come from tones driven
through the whole fixed-point filter bank and FFT, measured at the output of
the slot by projection on the folded tone, so that rounding noise does not
count.

=====================================  ===================  ===================
Figure over ±0.35 slot                 Prototype, analytic  Fixed-point bank
=====================================  ===================  ===================
Passband ripple                        0.181 dB             0.178 dB
Worst single alias rejection           49.7 dB              49.6 dB
Worst total alias rejection            44.9 dB              45.2 dB
=====================================  ===================  ===================

"Single" is the rejection of the strongest single alias, which sets how much
stronger a neighbor can be. A neighbor 30 dB stronger still leaves the wanted
signal about 20 dB above its alias. "Total" adds all 63 aliases, as for a
white background.

Power meter and gains
---------------------

The gain of a slot is chosen so that noise in the slot leaves the requantizer
at ``R`` LSB RMS per component. With ``m = P >> 17`` the mean of
``(X >> 6)^2`` per component over the 2^16 frames, ``isqrt(m << 16)`` is
about ``256 * rms(X) / 64 = 4 rms(X)``. The gain
``R * 2^22 / isqrt(m << 16)`` is then ``R * 2^20 / rms(X)``, and the
requantizer's shift of 20 leaves ``R`` LSB RMS.

The choice of ``R`` trades the loss of rounding and saturation to 8 bits
against headroom for strong vehicles. For a weak signal in Gaussian noise of
``R`` LSB RMS, the loss is ``E[x q(x)]^2 / (E[x^2] E[q(x)^2])`` with ``q`` the
rounding and ``sat_8``. The clipping column is the probability that a
component lands on ±127, and the headroom is from the RMS to 127.

===========  =========  ===============  ================
R (LSB RMS)  Loss (dB)  Clipping         Headroom (dB)
===========  =========  ===============  ================
4            0.023      0                30.0
10           0.0036     0                22.1
20           0.0009     2.5e-10          16.1
30           0.0004     2.5e-5           12.5
40           0.0011     1.6e-3           10.0
60           0.032      3.5e-2           6.5
===========  =========  ===============  ================

The loss is smallest near ``R = 30`` and stays near 0.001 dB from ``R = 20``
to ``R = 40``. ``R = 20`` keeps 16.1 dB between the noise RMS and
full scale. A vehicle at 45 dB-Hz is 17 dB below the noise of its slot
(1.5625 MHz is 61.9 dB-Hz), so weak vehicles never come near full scale. A
vehicle of up to about 66 dB-Hz (an amplitude of 2.35 times the noise RMS per
component) keeps its peaks plus four noise RMS below 127.

Note that the gain is limited to 65,535. Gains reach ``R = 20`` only when
``rms(X)`` is at least ``20 * 2^20 / 65535 = 320``. The bank gives an
``rms(X)`` of about 7.5 times the ADC noise RMS on white noise, so the ADC must
see at least about 43 LSB RMS of noise per component. Below that the gains
stay at their limit and the output RMS falls in proportion (18.8 LSB at
40 LSB of ADC noise).

The power meter starts at the first valid frame after the command whose frame
index is a multiple of 64. If a frame is missing before the 2^16 frames are
complete, it starts again at the next valid frame whose index is a multiple
of 64.

Gain writes
-----------

A gain written by the host or by the gain calculator goes into a table of
64 words on ``clk_ctl`` at once. The requantizer reads its gains on
``adc_clk`` from a block RAM of two banks of 64 words, and it reads one bank
while the other is filled. A copier on ``clk_ctl`` sends the whole table,
slot 0 to 63, through a word handshake into the idle bank, and the adc side
swaps the banks after the read of label 63, which is the last sample of a
frame at the requantizer. Every frame therefore takes all 64 gains from one
copy, and the RAM is never read and written at one address.

A copy starts after every write. A write during a copy starts it again from
slot 0, so the copy that reaches slot 63 holds the table as it stood after
the last write. The adc side swaps only a copy whose slots arrived in order
from slot 0, and it takes no word from the next copy until it has swapped.

One word takes at most four ``adc_clk`` and four ``clk_ctl`` cycles
through the handshake (about 104 ns), so a copy takes at most 6.7 us. The
swap waits for the end of a frame (at most 0.64 us), and a copy may first
wait for the swap of the one before it (0.64 us). A written gain is
therefore in use from the first frame that reaches the requantizer more than
8 us after the write, provided that no other write follows within that
time. Frames before it use the old gains. Writes that follow each other
more closely than a copy take effect together, one copy after the last of
them. The unit testbench measured 4.5 to 4.6 us from the last write to the
swap.

=======================  ====================================================
Reset                    Effect on the gains
=======================  ====================================================
``rst_ctl`` alone        The table keeps its words. A copy in progress is
                         dropped and a new one starts after the release.
``rst_adc`` alone        The bank in use keeps its words and stays in use. A
                         copy not yet swapped in is dropped and a new one
                         follows.
Power-up                 The table holds zeros and is copied once.
=======================  ====================================================

Frame validity
--------------

The output of frame ``t`` depends on the samples of frames ``t - 7`` to
``t``. A frame is valid, and leaves the channelizer, only when all 512 of
those samples arrived in order on consecutive ``adc_clk`` cycles with
consecutive sample indices. After a reset of the adc domain, a bubble in
``in_valid`` or a jump of the sample index, the first output is therefore
frame ``t0 + 7``, where ``t0`` is the first frame whose samples all arrived.
A reset of the adc domain can cut the frame that is leaving short, and it
drops the frames still in the pipeline. The ring discards the incomplete pair
that results.

The sample index may jump by a multiple of 512 at any time. Any other jump
must come after at least 160 cycles with ``in_valid`` low, or after a reset
of the adc domain, because the frame tags are indexed by bits 8:6 of the
index and a frame still in the pipeline would otherwise leave with the index
of a frame after the jump. The last frame leaves 156 cycles after its last
sample. A simulation assertion in ``channelizer.sv`` stops the run on a jump
that breaks this rule. The capture unit loads a new index only after a reset
of the adc domain, so it never drives such a jump.

The filter bank's history RAM is read for branch ``label`` in the cycle in
which branch ``label - 1`` is written. The two meet only when the label
repeats, which takes a reset of the adc domain or a jump of the index, and
the block RAM's answer is then left undefined. The frame of that cycle is
never good, and the six words kept from the read leave the branch with its
next six writes, which come before frame ``t0 + 7``. No valid frame therefore
depends on an undefined read. Simulation returns the old word with every bit
inverted, so a valid frame built from it would differ from the model.

Stimulus files
--------------

The composite generator (``model/corridor/composite.py``) writes the ADC
stimulus for the top-level testbench as a binary file of 32-bit
little-endian words, one word per ADC sample in sample order, with no header:

=========  ===============================================================
Bits       Content
=========  ===============================================================
31         0 for a sample word
30:26      zero
25         I over-range
24         Q over-range
23:12      I, 12-bit two's complement
11:0       Q, 12-bit two's complement
=========  ===============================================================

A word with bit 31 set is a gap record. Its bits 30:0 give the number of
samples that the ADC clock is stopped for. The sample index continues across
the gap, so the next sample word has an index that is larger by the gap
length plus one. The first sample word has the index ``first_index`` of the
scene description.

The generator also writes a JSON scene description with the fields below.
Every random choice is written out, so the description alone reproduces the
stimulus.

======================  =======================================================
Field                   Content
======================  =======================================================
``seed``                seed of every random draw
``samples``             number of sample words
``first_index``         sample index of the first sample word
``adc_rms``             noise RMS per component in LSB
``carrier_frequency``   nominal carrier in Hz, for the code Doppler
``vehicles``            slot, code number, code phase in chips at
                        ``first_index``, Doppler in Hz from the slot center,
                        Doppler rate in Hz/s, C/N0 in dB-Hz, carrier phase in
                        cycles, telemetry bits, dropouts as sample ranges
``gaps``                ``[position, missing]`` pairs, position counted in
                        sample words
``tones``               ``[frequency, amplitude]`` pairs of extra CW tones
``over_range``          number of I and Q over-range samples
``last_index``          sample index of the last sample word
======================  =======================================================

A vehicle's code runs at 0.5115 Mchip/s times
``1 + Doppler / carrier_frequency``. Its telemetry bits change at every second
code epoch, starting at the code epoch where the chip count is zero, and given
bits repeat if the scene is longer than they are. Its
amplitude follows from its C/N0 against the complex white noise of
``adc_rms`` per component over 100 MHz. Samples are rounded to the nearest
integer, and a value beyond the 12-bit range is clamped and sets its
over-range bit. For example, eight random vehicles in 3,000,000 samples are
written with::

    cd model && python3 -m corridor.composite --vehicles 8 --seed 3 \
        --out ../build/scenes/eight.bin

Unit testbench
--------------

The channelizer unit testbench drives ADC samples into the RTL and compares
every slot sample, its frame index and its slot number with the model. It
also compares the 64 power sums of a calibration and the gains that the
channelizer sets from them. Frames that leave while those gains are being
written may carry the old or the new gains, and the testbench accepts
either, but only whole frames: a frame that takes some slots from each table
fails. The testbench also fails on any read and write of one gain RAM
address within one ``adc_clk`` period, which the bank swap must never allow.
After the gains of a case are written it waits 800
cycles, the 8 us bound above, before it drives samples again. You can run it
with::

    tb/unit/channelizer/run.sh

The script runs the model self-check, builds the testbench with Verilator in
``build/model-front/channelizer``, writes the vectors of every case in
``tests/cases/channelizer`` and runs each case. It ends with a line such as
``8 passed, 0 failed`` and returns non-zero if any case fails. The testbench
is built with ``POWER_FRAMES_LOG2 = 8``, so a calibration takes 256 frames.

=========================  ====================================================
Case                       What it covers
=========================  ====================================================
``random_start``           full-range random samples from a frame boundary,
                           random gains
``full_scale``             constant, alternating and tone inputs at full scale
                           with the largest gains, then gains that put
                           ``X * G`` on the rounding midpoint
``composite_mid_frame``    eight vehicles in noise, starting in the middle of
                           a frame, gains from the model's calibration
``gaps_and_resets``        an index jump of eight frames, a bubble, adc resets
                           in mid-traffic with a sample in the first cycle
                           after each, and a ctl reset alone during traffic
``gain_crossing``          two whole tables written back to back while
                           random samples stream, then a third, each frame
                           checked for one table
``index_jump``             index jumps that change the frame count in the
                           middle of a frame, which the port refuses, so the
                           assertion stops the run (a listed miss)
``index_wrap``             the 48-bit sample index running through its wrap
``calibration``            power sums of noise, armed ahead of an aligned
                           frame, with a break and a restart, then the gains
                           that the channelizer sets from those sums
=========================  ====================================================
