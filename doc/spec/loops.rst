Loop processor arithmetic
=========================

The loop processor updates a track once per tracking dwell, from the dwell's
lane sums and the engine's state at the end of the dwell, and writes the
context that the next dwell of the track starts from. The model
(``model/corridor/loops.py``) implements these equations, and the RTL must
give the same integers.

All quantities are integers. ``div(a, b)`` is ``a / b`` truncated toward
zero, ``sgn(x)`` is +1 for ``x >= 0`` and -1 otherwise, ``>>>`` is an
arithmetic shift, and ``sat_n`` is the symmetric saturation of the datapath
section.

Inputs of an update
-------------------

A tracking dwell returns the sums of lanes 0, 7, 8, 9 and 15 (32-bit signed),
the number of samples ``N`` it processed, and the engine's state after its
last sample: carrier phase ``theta_e``, frequency accumulator ``F_e`` and code
phase fraction ``psi_e``. The half-chip index after the last sample is 0,
because a dwell ends at an epoch.

Every sum is first reduced to 18 bits, ``x_r = sat_18(x >>> 8)``. The prompt
is lane 8, early lane 7, late lane 9, and lanes 0 and 15 lie four chips away
from the prompt, where the code's autocorrelation is flat, so they measure
the noise.

Discriminators
--------------

Carrier phase (Costas, normalized):

``e_phase = div(sgn(Ip) * Qp * 2^14, |Ip| + |Qp| + 1)``

Carrier frequency (cross and dot against the previous dwell's prompt
``Ip'``, ``Qp'``), zero on the first dwell of a track:

``cross = Ip' * Qp - Qp' * Ip``, ``dot = Ip' * Ip + Qp' * Qp``

``e_freq = div(sgn(dot) * cross * 2^14, |cross| + |dot| + 1)``

Code (normalized early minus late envelope):

``E = |Ie| + |Qe|``, ``L = |Il| + |Ql|``,
``e_code = div((E - L) * 2^14, E + L + 1)``

All of ``Ip`` to ``Ql`` here are the reduced 18-bit values.

Loop filters
------------

The carrier loop is a second-order PLL with first-order FLL assistance. The
code loop is a first-order DLL that acts on the code rate, with carrier
aiding, so the code phase is never stepped and every dwell starts exactly at
an epoch.

``F_next = F_e + (e_phase << K_freq) + (e_freq << K_fll)`` (48-bit wrap)

``theta_next = theta_e + (e_phase << K_phase)`` (32-bit wrap)

``fc_next = fc_pred + (((F_next[47:16] - F_pred) * aid) >>> 32) + (e_code << K_code)``

``psi_next = psi_e``, ``h_next = 0``, ``r_next = r``

``F_pred`` and ``fc_pred`` are the carrier and code rate of the track's
predict, and ``aid`` (unsigned, Q0.32) is the ratio of twice the chip rate to
the carrier frequency, a register. The shifts are registers with the
defaults below, derived in the loop design section from a 10 Hz PLL, a 5 Hz
FLL and a 1 Hz DLL at a 2 ms update.

============  =======  ==========================================
Register      Default  Meaning
============  =======  ==========================================
``K_phase``   11       phase correction per update
``K_freq``    10       frequency correction from the phase error
``K_fll``     15       frequency correction from the FLL
``K_code``    0        code rate correction from the DLL
``aid``       1997000  2 * 0.5115e6 / 2.2e9 * 2^32, rounded
============  =======  ==========================================

Lock and C/N0
-------------

``P = Ip^2 + Qp^2``, ``Nz = (I0^2 + Q0^2 + I15^2 + Q15^2) >> 1``

``S_avg += (P - S_avg) >>> 4``, ``N_avg += (Nz - N_avg) >>> 4``

``lock += (div((Ip^2 - Qp^2) * 2^30, P + 1) - lock) >>> 4``

The C/N0 estimate (1/256 dB-Hz) is 0 when ``S_avg <= N_avg`` and otherwise

``cn0 = max(0, div((log2q(S_avg - N_avg) - log2q(N_avg)) * 771, 256) + 6909)``

where ``log2q(v)`` is ``256 e + LOG[m]`` for the leading one at bit ``e`` and
the next 8 bits ``m`` (zero-filled below bit 0), with
``LOG[m] = round(256 log2(1 + m / 256))``. The constants are
``771 = round(256 * 10 log10(2))`` and ``6909 = round(256 * 10 log10(500))``
for the 2 ms dwell, and ``log2q(0) = 0``. The three averages start from
the first dwell's values.

Carrier lock is declared while ``lock > lock_threshold`` (default
``0.7 * 2^30``), and code lock while ``cn0 >= cn0_threshold`` (default
30 dB-Hz).

Bit synchronization and bit decisions
-------------------------------------

A telemetry bit lasts two dwells, so its edge lies before an even or an odd
dwell number ``d``. Every dwell adds a transition
``sgn(Ip) != sgn(Ip')`` to the count of its parity, ``hist[d & 1]``
(saturating at 255). Bit sync is declared once the larger count reaches 16
and the smaller is at most an eighth of it. The parity with the larger count
starts a bit, and from then on every pair of dwells ``(d, d + 1)`` with that
parity gives the soft value ``sat_8((Ip_d + Ip_{d+1}) >>> K_bit)`` with
``K_bit = 6``. A negative soft value is a 1. Bit sync is never lost while the
track is in code lock. A dwell without code lock clears both transition
counts, bit sync, the open bit pair and the soft values not yet sent. Note
that a Costas loop leaves the sign of every bit ambiguous, so the host
resolves it from the telemetry frame. The bit number counts bit pairs since
bit sync, and a lost dwell that drops a pair does not advance it, so the
host sees the gap in the sample index of the next telemetry record.

Loss of lock
------------

A track whose ``cn0`` stays below ``cn0_threshold`` for 50 consecutive
updated dwells (100 ms) goes to narrow search. The write-back of the 50th
such dwell has state ``NARROW`` (4), and so has every later one while ``cn0``
stays low, because the count of low dwells saturates at 50. The first dwell
with code lock clears the count, and its write-back and record have state
``TRACKING`` (3) again. In narrow search the scheduler issues the track's
dwells with all 16 lanes around the propagated state, and the loop processor
updates the track from lanes 0, 7, 8, 9 and 15 exactly as from a tracking
dwell, so narrow dwells send the same measurement and telemetry records. The
fine hand-off search of the scheduler section runs only after an acquisition,
and its dwells never reach the loop processor, so the loop processor handles
tracking and narrow dwells only.

Lost dwells and the first dwell
-------------------------------

A dwell that comes back refused or lost is not updated. Its write-back has
``updated`` clear and state ``NARROW``, and it sends no record. The update
closes the open bit pair, marks the soft values not yet sent as lost
(``soft_lost``), and sets ``lost_since_record``, which the next measurement
record carries in bit 11 of its flags. The measurement count and the count of
low dwells keep their values. The next updated dwell sets the state from the
count of low dwells as usual, so after a lost dwell a track that has not lost
lock runs exactly one narrow dwell. The scheduler section gives the context
that the next dwell starts from.

The first dwell after a hand-off or a retask carries the start flag. Its
update begins from a cleared loop state, even when that dwell is lost, so the
frequency discriminator is zero, the three averages start from the dwell's
own values, and the count of low dwells starts at 0. A retasked track
therefore returns to ``TRACKING`` after its first updated dwell.

Implementation
--------------

The loop processor runs on clk_ctl and updates one track at a time from its
result queue. It reads the prompt lane first and the early lane between the
two noise lanes, so one 18 x 18 multiplier squares I as each lane word leaves
the queue RAM and Q on the next cycle. The same multiplier then forms the
cross and dot products, the aiding term and the C/N0 product. Its operand
and product registers are those of the MULT18X18D, and the C/N0 step reads
its product from the multiplier output, which repeats it while the tag and
operand stay. A single
38-bit accumulator collects the power, noise, cross, dot and aiding sums one
after another. The cross sum negates ``Qp'`` before its product rather than
subtracting the product, which is exact because the reduced values never
reach -2^17.

The aiding term ``((F_next[47:16] - F_pred) * aid) >>> 32`` is formed from
four partial products of 16- and 17-bit pieces, as in long multiplication. The accumulator
drops its low 16 bits before each of the two upper partial products. The
dropped bits all lie below the final shift by 32, and an arithmetic shift
rounds toward minus infinity at every step as it does on the full 65-bit
product, so the result is the same integer.

Every division has a numerator below its divisor (for example ``|Qp|``
against ``|Ip| + |Qp| + 1``). The quotient bits above the scale factor are
therefore zero, and the restoring divider starts with the numerator as its
remainder and takes one quotient bit a cycle for 14 cycles, or 30 for the
lock term. The operands of a pass are selected without a register, because
their sources hold still through the pass, and the magnitudes, sum and
difference settle a cycle before the divider starts. The sign is applied
once, after the last step. The leading one of
each ``log2q`` argument is found by shifting the argument up a bit a cycle,
so each logarithm takes up to 36 cycles. The measurement and telemetry
records are written a word a cycle into distributed RAM and drain from there
while the next update runs. The write-back fields are driven straight from
the registers of the update, which hold still until the write-back is taken,
and only the C/N0 and bit sync fields are copied.

The result queue and the loop state are block RAMs whose read of an
address being written in the same cycle is left undefined. The queue writer
fills only a free entry and the reader takes only whole entries, and the
state is written only in the store step, whose shifted-in read words are
never used. Neither RAM therefore needs the bypass that Yosys adds for a
defined collision. In simulation such a read returns the old word with every
bit inverted, so a use of it would show up as a mismatch with the model.

An update must finish within 1,000 clk_ctl cycles, the limit that the unit
testbench applies to every update and to ``largest_update``. In the
testbench's cases ``largest_update`` reaches 247 cycles.

Synthesized alone (``synth_ecp5 -abc9 -nowidelut``), the unit takes the
resources below. LUT4 positions count each CCU2C as two LUT4 and each
TRELLIS_DPR16X4 as six. The record buffers take the 16 TRELLIS_DPR16X4, and
the four EBR hold the result queue and the loop state.

==================  ======
Resource            Count
==================  ======
LUT4 positions      4,463
LUT4                3,177
CCU2C               595
TRELLIS_DPR16X4     16
flip-flops          2,503
EBR (DP16KD)        4
MULT18X18D          1
==================  ======

In the whole-design synthesis (``make synth``, ``build/synth/usage.md``) the
unit takes 4,074 LUT4 positions and 2,480 flip-flops. Out of context, at
83 MHz with the static placer and router1, it reaches 91.5 MHz on clk_ctl
with seed 1. The worst path runs from the queue RAM through the lane
reduction and the operand select into the multiplier's input register.
