Datapath arithmetic
===================

This section fixes every word width, rounding step and table of the signal path
from the ADC pins to the correlator dumps. The bit-exact model
(``model/corridor``) implements exactly these equations, and the RTL must give
the same integers. Where a step says "round", it means add half an LSB of the
result and shift right arithmetically (round half up). ``sat_n(x)`` clamps
``x`` to the symmetric range -(2^(n-1)-1) to 2^(n-1)-1, so the most negative
code never occurs and negation is always safe.

Sample index and frames
-----------------------

Every ADC sample gets a 48-bit sample index ``i`` at a fixed pipeline depth
from the pins. A frame is 64 consecutive samples starting at an index that is
a multiple of 64, so the frame index is ``t = i >> 6`` (42 bits). One frame
gives one slot sample of every slot, and the slot-sample index of a slot is
its frame index.

ADC words
---------

Each ADC channel delivers a 12-bit two's complement word. I is sent on the
rising edge of the data clock and Q on the falling edge of every data pair.
The over-range pair carries the I over-range bit on the rising edge and the Q
over-range bit on the falling edge. The capture unit presents one complex
sample ``x[i] = I + jQ`` per ``adc_clk`` cycle.

Polyphase filter bank
---------------------

The prototype low-pass filter ``proto[m]``, ``m = 0 .. 511``, has 64 x 8
taps. It is stored as 512 coefficients ``c[k][p]`` (16-bit signed,
``k = 0 .. 7`` the tap, ``p = 0 .. 63`` the branch):

``c[k][p] = round(2^14 * proto[448 + p - 64k])``

The coefficient file ``rtl/channelizer/pfb_coeff.hex`` holds one 4-digit hex
word per line at address ``64k + p`` and is written by the model's generator.

For frame ``t`` and branch ``p`` the branch sum is exact, separately for I and
Q (at most 31 bits signed):

``acc[p] = sum over k = 0..7 of c[k][p] * x[64(t - k) + p]``

and the FFT input is ``u[p] = sat_13((acc[p] + 2^13) >> 14)``.

FFT
---

The 64-point FFT computes ``X[s] = sum over p of u[p] * exp(-j 2 pi p s / 64)``
as a radix-2^2 single-path delay feedback pipeline with decimation in
frequency. It has three radix-2^2 stages. Each stage is a BF2I butterfly
(``a + b``, ``a - b``) followed by a BF2II butterfly whose lower output is
multiplied by ``-j`` where the index calls for it, with no scaling, so every
butterfly grows the word by one bit. Between stage 1 and stage 2 the data is
multiplied by twiddles ``W64^(n3 (k1 + 2 k2))`` and between stage 2 and
stage 3 by ``W16^(m3 (l1 + 2 l2))``, with the usual radix-2^2 index split
``p = 32 n1 + 16 n2 + n3`` and ``n3 = 8 m1 + 4 m2 + m3``.

A twiddle ``W = exp(-j 2 pi q / N)`` is stored as ``wr = round(16384 cos)``
and ``wi = round(-16384 sin)`` (16-bit signed). A twiddle product is computed
exactly and then rounded:

``re = (ar * wr - ai * wi + 2^13) >> 14``

``im = (ar * wi + ai * wr + 2^13) >> 14``

Multiplication by ``W^0`` is therefore exact. Word widths are 13 bits at the
input, 16 bits into and out of the first twiddle multiplier, 18 bits into and
out of the second and 20 bits at the output. A twiddle product keeps the
magnitude of its input, so these widths hold for every input. The twiddle file
``rtl/channelizer/twiddle.hex`` is written by the model's generator. The
reorder buffer presents the 64 outputs of a frame in slot order
``s = 0 .. 63``.

The model's function ``fft64_r22`` is the reference for the exact order of
operations, and the RTL must match it bit for bit.

Slot plan
---------

Slot ``s`` is centered at ``s * 1.5625 MHz`` for ``s < 32`` and at
``(s - 64) * 1.5625 MHz`` for ``s >= 32``, relative to the complex IF center.
Because the filter bank demodulates with ``exp(-j 2 pi s i / 64)`` against the
absolute sample index, the carrier phase of a slot is continuous from frame to
frame.

Power meter and gains
---------------------

On a calibration command the power meter sums, for each slot, over exactly
2^16 consecutive frames starting at a frame index that is a multiple of 64:

``P[s] = sum of (Xr >> 6)^2 + (Xi >> 6)^2``

(arithmetic shifts, 47-bit result). The gain ``G[s]`` (16-bit unsigned) is
then computed on chip from ``m = P[s] >> 17`` (mean power per component in
units of ``(X >> 6)^2``) as

``G[s] = min(65535, max(1, round_div(R * 2^22, isqrt(m << 16))))``

where ``isqrt`` is the integer square root (floor), ``round_div(a, b)`` is
``(a + b / 2) / b`` in integers with ``b = 0`` giving 65535, and
``R = 20`` is the target RMS per component of the requantized output. The
host can also write any gain directly.

Requantizer
-----------

``y = sat_8((X * G[s] + 2^19) >> 20)``, separately for I and Q. With
``G[s]`` from the calibration, the RMS of ``y`` is close to 20 LSB per
component. A slot sample is the 16-bit word ``{yI[7:0], yQ[7:0]}``.

Ring word and address map
-------------------------

Even slots are stored in SRAM A and odd slots in SRAM B. Slot ``s`` owns the
32,768 words at ``{s[5:1], 15-bit word index}``. The word for frames
``2w`` and ``2w + 1`` of slot ``s`` (``w = t >> 1``) is

===========  ==========================
Bits         Content
===========  ==========================
35:32        tag, ``t[19:16]``
31:16        sample of frame ``2w + 1``
15:0         sample of frame ``2w``
===========  ==========================

at address ``{s[5:1], t[15:1]}``. A read that returns a tag other than
``t[19:16]`` of the frame it asked for is a stale word.

Ring write and fetch timing
---------------------------

``ring_pack`` registers every slot word where it arrives from the slot FIFO,
pairs each odd frame with the even frame of its slot and writes the pair to
its bus. Each step between units starts and ends at a flip-flop. The cycle
counts below are ``clk_pool`` cycles from a transfer at the first port to
the first cycle in which the result is valid at the second.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - Slot word taken to ring write (``write_a_valid``, ``write_b_valid``)
     - 3
   * - Request taken from a requester to the ring controller's port, at the
       requester's turn with the bus free
     - 2
   * - Request taken to the requester's ``ready`` high again, at the earliest
     - 2

The arbiter holds one request per requester, so ``source_ready`` comes from
a flip-flop. The arbiter offers the held request of one requester per
cycle in turn, so a held request reaches a free bus within five cycles.
The ring controller's ``request_ready`` is a registered room flag. The model
works in frames and does not see these cycles. The scheduler's ready margin
of four frames (2,560 ns) covers them.

Correlator engine
-----------------

An engine processes one slot sample ``{I, Q}`` per pool cycle. Its state is
the carrier phase ``theta`` (32-bit unsigned, cycles times 2^32), the carrier
frequency accumulator ``F`` (48-bit signed, cycles per sample times 2^48),
the carrier rate ``r`` (32-bit signed, added to ``F`` every sample), the code
half-chip index ``h`` (0 .. 2045), the code phase fraction ``psi`` (32-bit
unsigned) and the code rate ``fc`` (32-bit unsigned, half-chips per sample
times 2^32, nominally 2,812,000,988).

For every sample it accepts, in this order:

1. Take ``phi = theta[31:26]`` and the table values ``C = COS[phi]``,
   ``S = SIN[phi]`` with ``COS[phi] = round(31 cos(2 pi phi / 64))`` and
   ``SIN[phi] = round(31 sin(2 pi phi / 64))``.
2. Mix: ``yI = I*C + Q*S`` and ``yQ = Q*C - I*S`` (15-bit signed).
3. For every lane ``j = 0 .. 15`` take the chip value ``cj = code(h - j)``
   (index modulo 2046) and add ``cj * (yI, yQ)`` to the lane accumulators
   ``(AI[j], AQ[j])``. A dump covers at most 4,096 samples and
   ``|y| <= 7,874``, so 26-bit signed accumulators are exact, and sums are
   reported sign-extended to 32 bits.
4. Advance: ``theta += F[47:16]``, ``F += r`` (sign-extended),
   ``{carry, psi} = psi + fc``, and on carry ``h = h + 1`` modulo 2046.
5. If ``h`` has just wrapped to 0, the sample was the last of a code period
   of lane 0: this is an epoch, and the lanes dump.

``code(q)`` is +1 when the code bit of chip ``q >> 1`` is 0 and -1 when it is
1. The code of code number ``n`` (0 .. 63) is the Gold code
``G1[i] xor G2[(i + d_n) mod 1023]`` with ``d_n = 1 + 16 n``, where ``G1``
and ``G2`` are the two 10-stage sequences of the GPS C/A family
(``1 + x^3 + x^10`` and ``1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10``, every
register stage starting at 1, output taken from stage 10). The tables are
written by the model's generator to ``rtl/pool/gold_g1.hex``,
``rtl/pool/gold_g2.hex`` and the carrier table to ``rtl/pool/carrier.hex``,
one 16-bit word ``{COS[phi][7:0], SIN[phi][7:0]}`` per line in two's
complement.

Lane ``j`` correlates against the code delayed by ``j`` half-chips, so lane 0
is the earliest replica and lane 15 the latest. All lanes dump together at
the epoch of lane 0, so lane ``j`` sums a period that is offset by ``j``
half-chips from its own epoch.

A dump delivers the 16 complex sums and clears them. In acquisition mode every
dump instead adds the lane energies

``E[j] += sat_18(AI[j] >> 6)^2 + sat_18(AQ[j] >> 6)^2``

(40-bit unsigned) and clears the sums.

Acquisition pass
----------------

An acquisition searches lags ``q = 0 .. 2047`` (2,046 phases, the two extra
cells repeat ``q = 0`` and ``1``) and Doppler bins ``b = -80 .. 80`` on one
block of 16,384 slot samples that starts at slot-sample index ``n_block``.
The hypothesis ``(b, q)`` says that the code half-chip index of the signal is
``q`` at block sample 0 and its carrier frequency is ``250 b`` Hz.

Lag group ``g`` (0 .. 127) covers ``q = 16g .. 16g + 15``. An engine searching
group ``g`` in bin ``b`` starts at block sample 0 with ``h = (16g + 15) mod
2046``, ``psi = 0``, ``fc`` from the predict, ``theta = 0``,
``F = fw(b) << 16`` with ``fw(b) = round(250 b * 2^32 / 1.5625e6)`` plus the
predicted carrier offset, and ``r = 0``. Lane ``j`` then tests
``q = 16g + 15 - j``.

A pass runs three engines of one group on adjacent lag groups ``g``, ``g + 1``
and ``g + 2`` in the same bin, from one broadcast sample stream. Each engine
ignores samples until its first epoch, integrates exactly four code periods
from there (four dumps), and then ignores the rest. The stream starts at the
first sample after the earliest of the three first epochs, so the engine that
owns that epoch is loaded with ``wait_epoch`` clear and the others with it
set. The stream ends after the last engine's fourth dump, which is 12,548 or
12,549 samples at nominal code rate, because the first epochs of adjacent
groups lie 16 half-chips apart. The last pass of a bin takes 15,601 samples,
because group 127 starts at ``h = 1`` and its first epoch lies almost a whole
period into the block. A job's ``dumps`` field is 1 to 7. Each engine
enters the stream with its state advanced to the stream's first sample:
``psi`` and ``h`` from ``n * fc`` and ``theta`` from ``n * F[47:16]``, which
are exact because ``r = 0``.

A bin takes 43 passes. The last pass has groups 126 and 127 and the third
engine idle. The pass result of an engine is the largest ``E[j]`` (the lowest
``j`` on a tie), its lag, and the sum of all 16 ``E[j]``. The acquisition
keeps the largest cell over the whole search (the first found on a tie, in
the order bin ascending, then group ascending) and the sum of every cell.

Tracking dwell
--------------

A tracking dwell runs from one epoch of the engine to the next. The engine is
loaded so that the prompt replica is lane 8, with early on lane 7 and late on
lane 9 (one chip early-minus-late spacing). Its ``h`` is therefore 8
half-chips ahead of the prompt's, and the dwell ends 8 half-chips before the
prompt's own epoch. The dwell's start sample is the first sample after the
engine's epoch, and its length follows from ``fc`` and ``psi`` (about 3,125
samples, never more than 4,096).
