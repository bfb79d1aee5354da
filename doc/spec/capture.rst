ADC capture and deskew
======================

The capture unit (``adc_capture``) takes the 13 data pairs of the ADC (12
data bits and the over-range bit) and the PPS input through a DELAYF and an
IDDRX1F each, on ``adc_clk``. It numbers the samples, finds PPS edges and
fills the raw snapshot buffer. ``adc_control`` in ``clk_ctl`` writes the
taps, loads the sample index after every adc-domain reset and runs the
deskew sequence, which sets the tap of every data pair from the ADC's test
pattern. The PPS tap is never trained, because the station sets it once (see
*I/O timing budgets*, section *PPS and 10 MHz*).

Deskew sequence
---------------

A training starts once after configuration and on every write of
``deskew_start``. It waits until the capture unit runs (the index is loaded)
and no tap write is queued, and then takes these steps:

1. ``adc_control`` sends *hold*. The capture unit stops ``sample_valid``
   after the next sample whose index is 127 mod 128. The index runs on.
2. ``adc_control`` sends ``PATTERN_ON_COMMAND`` over the ADC serial port.
3. ``adc_control`` sends *sweep*. The capture unit loads every data pair to
   tap 0, waits ``PATTERN_WAIT`` cycles for the ADC to reach its pattern, and
   then for each tap from 0 to 127 waits ``SETTLE_CYCLES``, compares
   ``SAMPLES_PER_TAP`` rising and falling samples of every pair with the
   pattern bits, and steps all pairs up by one tap.
4. For each pair the capture unit keeps the longest run of taps with no
   error, reports the run and the chosen tap to ``adc_control`` pair by pair,
   and then reloads every pair that has an eye and steps it to its tap.
5. ``adc_control`` sends ``PATTERN_OFF_COMMAND``. Pairs without an eye are
   written back to their earlier taps, and pairs that you wrote since step 1
   get the written tap, through the tap port.
6. ``adc_control`` sends *resume*. The capture unit waits ``PATTERN_WAIT``
   cycles and for the tap port to be idle, and restarts ``sample_valid`` at
   the next sample whose index is 64 mod 128.
7. The training ends, and is counted, when ``adc_control`` sees the hold
   released through a two-flop synchronizer.

The hold starts after an odd frame and ends at the start of one, so the
channelizer's first output frame after it (``t0 + 7``) is even and
``ring_pack`` is never left with half a pair. The gap in ``in_valid`` is far
longer than the 160 cycles that the channelizer needs before an index jump.
The over-range flags (``over_range``) are low in every cycle in which
``sample_valid`` is low, because the held pattern carries a flag bit that
must not reach the over-range fault.

Tap writes
~~~~~~~~~~

``adc_control`` keeps one waiting bit per data pair for the ``adc_tap``
writes and sends the waiting pairs through the tap port, lowest pair first,
after the PPS tap. Each carries the value that its register holds when it is
sent, so writes to several pairs on consecutive cycles (one request with
several writes) all reach their delay lines, and a second write to a pair
that is still waiting replaces the first.

The tap port and the stepper of the delay lines take no reset after
configuration. A write made during an adc reset is sent and stepped in as at any
other time, and a load that an adc reset interrupts runs on to its tap
(during an ADC clock gap it waits for the clock). No tap is written again
after an adc reset, so a line that is at its tap stays there. After an adc
reset that leaves a data load running or waiting in the port, the capture
unit keeps ``sample_valid`` low until no data load runs or waits, and then
restarts it at the next sample whose index is 64 mod 128. A PPS load does
not keep the hold. The hold lasts at most two loads of tap 127 (5.1 us) and
the wait for that index (1.3 us), 6.4 us from the release, and each data tap
write that arrives during it extends it by its load.

The stepper keeps the tap of each data line, counted from every reload and
step that the line receives (tap writes, the sweep and the reloads of step
4). A data tap write steps its line from that tap to the written one, down
or up, one tap every two ADC cycles and without a reload, while the samples
stay valid. The line passes only the taps between the two, so a write whose
old and new taps both lie in the pair's eye gives no wrong sample, and a
write of the tap in use does not move the line. A step takes 20 ns, so a
write from one end of the range to the other takes 2.54 us.

PPS tap in use
~~~~~~~~~~~~~~

The capture unit sends the tap of the PPS delay line with every PPS anchor,
together with a steady bit. A tap write to the PPS pair reloads the line at
tap 0 and steps it up one tap every two ADC cycles, so the line reaches tap
127 about 2.6 us after the write leaves the tap port. The steady bit is clear
for an anchor whose edge is seen from the start of that load until 7 ADC
cycles after the last step, which covers every sample that judges the edge.
The time base accepts only steady anchors (*Time base*, section *Anchors and
timestamps*). The line, its stepper, the tap and the steady bit take no
adc reset, so a PPS load that an adc reset interrupts runs on after it and
its anchors stay unsteady until 7 cycles after its last step, while an adc
reset during which no PPS load runs refuses no anchor for its tap.

Tap writes during a training
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tap write made during a training is applied after the sweep and replaces
the trained tap of its pair, in the delay line and in ``deskew_pair``. A data
tap written from step 1 until the last pair result has arrived is not sent to
the capture unit then, because the sweep would undo it. ``adc_control`` shows
it at once as the tap in use, keeps it over the pair's result and sends it in
step 5. A tap written later waits at the tap port, which takes no write while
the capture unit sets the trained taps, and reaches its delay line before the
samples flow again. A training that a reset cuts short keeps such a tap for
the training that follows.

Run tracking
~~~~~~~~~~~~

The error flags of all 13 pairs are collected together during the check of
each tap, but the runs are updated one pair per cycle by a single set of
comparators. The open run, its start, and the longest run so far of every
pair are kept in a 16-word distributed RAM (``pair_runs``). At the record
step of a tap the errors and the tap number are copied, and the pass over
the 13 pairs then runs during the move, settle and check of the next tap,
which take 40 cycles. The pass of tap 0 ignores what the RAM holds, so the
RAM needs no clearing. Tap 128, which closes every open run, follows tap 127
at once and therefore waits for that tap's pass, and the reports wait for
the pass of tap 128, which adds 26 cycles to a training. The report word is
read from the same RAM at the reported pair while the result crossing takes
it.

Test pattern
~~~~~~~~~~~~

The ADC sends the fixed word ``PATTERN_I`` on the rising edge and
``PATTERN_Q`` on the falling edge, with the over-range bit on top. The two
words are complements (0x0A5A and 0x15A5), so every pair changes at every
half bit and shows its eye, and a tap that moves the sample by half a bit
reads the other word and fails. The serial frames (0x000D08 on, 0x000D00
off) and the words are assumed until the ADC is chosen. They are parameters
of ``adc_control`` and ``adc_capture``, and the testbench ADC model takes
the same ones.

Choice of tap
~~~~~~~~~~~~~

The eye is about 156 taps wide, wider than the 128 taps of the range, so the
run often reaches an end of the range. The tap is chosen from the run
``low`` to ``high`` as follows.

===========================================  ===============================
Run                                          Tap
===========================================  ===============================
both ends inside the range                   (low + high) / 2, rounded down
starts at 0 and ends below 127               high - 78, at least 0
starts above 0 and ends at 127               low + 78, at most 127
covers the whole range                       63
===========================================  ===============================

``HALF_EYE`` (78 taps, 1.95 ns) is half the eye of the budget. When the run
covers the whole range, the tap can lie up to 14 taps from the eye's centre
on the budget's figures, which still leaves at least 63 taps (1.6 ns) on
either side.

Failure rule
~~~~~~~~~~~~

A pair has no eye when its longest run is shorter than ``MIN_EYE`` (40
taps, 1.0 ns). It keeps the tap that it had before the training, and its
bit is set in ``deskew_status`` (bits 28:16) and in its ``deskew_pair``
register. The samples flow again in every case. A training that an adc or
ctl reset cuts short starts again from step 1 once the capture unit runs
again, so the ADC is never left in its test pattern. The hold is not
cleared by an adc reset, because the ADC can still be sending its pattern,
so after such a reset the capture unit numbers samples but keeps them
invalid until the new training resumes them.

Note that a pair whose normal data matched its pattern bits in every sample
of the sweep would pass without the pattern. That needs the ADC to ignore
the pattern command and hold that pair's bits at the pattern's values for the
whole sweep, which ADC noise does not do.

Duration
~~~~~~~~

==============================================  ===========  =============
Step                                            Cycles       Time
==============================================  ===========  =============
Serial frames, on and off (24 bits at 3.9 MHz)  2 x 384 ctl  12.3 us
Pattern wait before the sweep                   256 adc      2.6 us
Sweep, 128 taps of 6 + 32 + 1 + 2 cycles        5,240 adc    52.4 us
Reports and tap setting                         about 430    4.3 us
Pattern wait and alignment at the end           256 to 384   2.6 to 3.8 us
==============================================  ===========  =============

The samples are held for about 75 us, or 7,500 samples (117 frames). In the
top-level testbench the ADC was in its pattern from 7.0 us to 69.1 us after
start. Dwells that need frames of the hold read stale ring words, which the
ring controller drops, as after an adc reset.

Registers
---------

The registers are listed in *Registers*, section *Capture and raw mode*.
``deskew_status``, the ``deskew_pair`` registers and the taps in use keep
their values across a ctl reset, because the delay lines keep their taps.
A trained tap survives an adc reset and an ADC clock gap without a new
training or a new write, because the lines and their stepper take no adc
reset.

Crossings
---------

=====================================  ========  ========  =========
Signal (instance)                      From      To        Method
=====================================  ========  ========  =========
deskew command (``deskew_crossing``)   clk_ctl   adc_clk   Handshake
pair result (``result_crossing``)      adc_clk   clk_ctl   Handshake
hold state (``holding_sync``)          adc_clk   clk_ctl   Two flops
delay tap (``tap_crossing``)           clk_ctl   adc_clk   Handshake
=====================================  ========  ========  =========

Each crossing is reset as one unit like every ``handshake_cdc``. The tap
port is reset only at configuration, so a tap that ``adc_control`` has sent
reaches its line across any reset, and the others are reset by a ctl or an
adc reset. The
hold in step 1 reaches the capture unit before the pattern, because the
serial frame that follows it takes 6.1 us and the handshake at most a few
cycles of each clock. That is an ordering argument and not a timed path,
and the unit testbench checks it (no valid sample carries the pattern).

Unit testbench
--------------

``tb/unit/capture/run.sh`` builds the capture unit, ``adc_control`` and
``adc_spi`` with the ADC model of ``tb/models`` and runs the scenarios
below. The model delays each pair by its own skew, moves every data edge of a
word either early or 1.1 ns late at random (which closes the eye to
3.9 ns), and adds 20 ps of DCO jitter. The bench computes each pair's eye
from the model's figures and requires the reported run within one tap of
it at each end and the tap within one tap of the rule above. It also
requires that the delay lines sit at the reported taps, that the count
data of the model arrives whole after the training, that no valid sample
carries the pattern, and that every hold starts and ends on the boundaries
above. The model sets both over-range bits on the count words whose top three
I bits are set, and the bench requires those flags on every valid sample
after the training and no flag in any cycle without a valid sample. Outside
a training no tap may leave ``adc_control`` unless a write of its pair is
waiting, so no tap is sent again after a reset. In the resume scenarios and
``tap_in_eye`` the bench compares every valid sample with the word that the
model sent for the DCO edge three ``adc_clk`` edges earlier, reports the wrong
samples of each pair together with the times of its loads, and measures the
hold from each release to the first valid sample. After a release that met a
data load the first valid sample must come within 1.32 us of the last data
step (128 samples to the next index of 64 mod 128, and 4 cycles for the
stepper and the output register). A data tap write outside a training
between two taps of the eye must leave every valid sample right and every
sample valid, and its line must take exactly the steps between the two taps
with no reload, so a write of the tap in use does not move it. After a ctl
reset that cuts tap writes, every ``deskew_pair`` must show the tap of its
line, every word that the tap port took must be on its line, and every other
line must keep its tap.

==================  ==========================================================
Scenario            Content
==================  ==========================================================
``spread``          skews from -1.4 to 1.4 ns, insertion 2.0 ns, so that the
                    runs reach either end of the range or cover it
``narrow``          a 2.9 ns eye (2.1 ns late edges) with both ends in range
``random``          three seeds of random skews within +-1.4 ns, insertion
                    1.65 ns as in the top-level testbench
``stuck``           pair 5 held low, which must report no eye and keep its
                    tap, then a tap write and a second training on request
``no_pattern``      an ADC that ignores its serial port, so every pair fails
``request``         tap writes, then a second training on request
``interrupted``     an adc reset at tap 40 of the start-up training and a ctl
                    reset at tap 60 of the next one
``written``         a training on request with tap writes in the hold before
                    the sweep, at sweep tap 50 and while the trained taps are
                    set, each of which must stay in use, also after an adc
                    reset
``no_eye``          pair 5 held low as in ``stuck``, with every ``deskew_pair``
                    read in each ctl cycle up to the first pair result, which
                    must show bit 26 and no other bit besides the tap in use,
                    and pair 5 reading zero in bits 6:0, 14:8, 24 and 25 after
                    the training
``tap_pairs``       two tap writes to different pairs on consecutive ctl
                    cycles, outside a training, in the hold before the sweep
                    and at sweep tap 50, of which both must reach their delay
                    lines and ``deskew_pair``
``pps_path``        PPS edges at random phases with the PPS line settled at
                    taps 0 to 127, each anchor steady at its tap, naming the
                    sample that caught the edge, 77 to 103 ns plus the tap
                    from the pin to ``anchor_valid``
``pps_steady``      PPS edges across 42 ``pps_tap`` writes up, down and
                    repeated, and edges aimed at both ends of each load, with
                    the steady bit and tap of every anchor
``pps_reset``       PPS edges across 14 adc resets with and without a PPS
                    load, two released during a ctl reset (one with a data
                    load, one with a PPS load), every load met by a reset
                    running on to its tap with its anchors unsteady until 7
                    cycles after its last step, a steady anchor within 2 us of
                    each release that met no load, and the PPS line at the
                    last written tap at the end
``resume``          the skews of ``spread``, with every valid sample compared
                    with the model's word at the trained taps, after adc
                    resets with every line steady and during a PPS load (no
                    hold, restart at the loaded index), after a write of the
                    tap in use of one pair outside a training (no wrong
                    sample, the line not moved), after resets that meet a data
                    load between two taps of the eye, the same with a
                    ``pps_tap`` write after the release, two data loads of tap
                    127, and a data load in a 3 us stop of the DCO (no valid
                    sample until the data loads end, restart at the next 64
                    mod 128, hold up to 6.4 us)
``resume_late``     as ``resume``, with the DCO 2.6 ns late and skews within
                    +-0.35 ns, the largest clock insertion and the skew and
                    trace mismatch of the I/O budget
``tap_in_eye``      pairs 8, 2 and 11 with eyes from tap 41 to 127 (trained to
                    119), each written outside a training with the tap in use,
                    71, 127, 45 and the tap in use again, with every valid
                    sample compared with the model's word
``tap_ctl_reset``   every pair with its eye from tap 0 to 99 (trained to 21),
                    and 24 trials that write ``adc_tap_0`` to ``adc_tap_11``
                    with taps 110 to 127 on consecutive ctl cycles and cut
                    them with a ctl reset of ten cycles, 0 to 40 cycles after
                    the first, second, third or fifth word has left
                    ``adc_control``, with a write of ``adc_tap_12`` in the
                    first ctl cycle after each reset
==================  ==========================================================

``run.sh`` runs every scenario, or only those named on its command line
(``tb/unit/capture/run.sh no_eye``).

The bench uses its own DELAYF model, which queues every edge. The shared
model in ``sim/prims`` delays with an intra-assignment delay, which
Verilator runs as a blocking wait, so it drops an edge that follows the
one before by less than the delay. The ``narrow`` eye needs delays longer
than its shortest bit. In the top-level testbench the edges of one pair
stay at least 3.9 ns apart, longer than the largest delay (3.175 ns).
