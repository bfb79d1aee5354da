Context store and scheduler
===========================

The context store keeps the 64 track contexts on ``clk_ctl`` (62.5 MHz). For
every track it waits until the next dwell has been written into the ring,
sends the ring fetch and the context load to a tracking engine, takes the
engine's result, and hands it to the loop processor, which writes back the
context that the next dwell starts from. Acquisition jobs take the same path
through one of the four acquisition groups.

A track context has exactly one owner at a time. The owner is recorded in the
track table and moves only as the table below shows, so you can check every
message against it. The message protocol and the scheduler pipeline were
model-checked with Rumur before the RTL was written. The models are
``formal/context_protocol.m`` and ``formal/scheduler_pipeline.m``, and the run
record *Model checking of the context protocol* gives their figures.

Owners and modes
----------------

.. list-table::
   :header-rows: 1

   * - Owner
     - Held by
     - May write the context
   * - ``STORE``
     - the context store
     - the scheduler pipeline (host commands)
   * - ``JOB``
     - one fetch-and-engine job or one acquisition job in the pool
     - nobody, the engine works on its own copy
   * - ``LOOP``
     - the result queue and then the loop processor, or the hand-off
       search from an accepted acquisition result to its write-back
     - the loop processor or the hand-off search, through its write-back,
       which S3 writes on port A of the context table

A track that is not in use is idle and has no owner. Its other fields are
undefined. An active track is in one of three modes, which the loop processor
sets at every write-back.

.. list-table::
   :header-rows: 1

   * - Mode
     - Job that the scheduler issues
   * - ``ACQUIRE``
     - cold acquisition on an acquisition group (engines 0 to 11)
   * - ``NARROW``
     - hand-off search or narrow search on engine 12 or 13
   * - ``TRACK``
     - tracking dwell on engine 12 or 13

.. list-table:: Ownership transitions
   :header-rows: 1

   * - From
     - Event
     - To
   * - idle
     - ``PREDICT`` applied
     - ``STORE``, mode ``ACQUIRE``, dwell 0
   * - ``STORE``
     - job issued (S3 of an issue)
     - ``JOB``
   * - ``JOB``
     - result of the current generation accepted (S3)
     - ``LOOP``
   * - ``JOB``
     - reclaim after a pool reset
     - ``STORE``, dwell lost, ``TRACK`` becomes ``NARROW``
   * - ``LOOP``
     - write-back (S3)
     - ``STORE``, mode from the loop processor, dwell + 1
   * - ``STORE``
     - ``CANCEL`` applied
     - idle
   * - ``STORE``
     - ``RETASK`` applied
     - ``STORE``, new predict, mode ``NARROW``
   * - any
     - ctl reset
     - idle

Any message that arrives for a track whose owner does not expect it is a
protocol error. The testbench asserts on it, and the models treat it as an
error.

Messages
--------

Every message between the scheduler and the pool uses the synchronous 2:1
crossing of the architecture. A ctl-to-pool word is captured on the pool edge
in the middle of the ctl cycle, and a pool-to-ctl word is launched on that
edge and held for the whole ctl cycle, so every message crosses in one ctl
cycle. The result port has a ready signal from the scheduler and the pool
holds a result until it is taken. A request is never refused, because the
scheduler sends one only when it holds a free job-table entry for it. The
pool chooses the engine and bank of a tracking job and the group of an
acquisition job.

Every port toward the pool leaves from a flip-flop, so that nothing but
routing lies between the scheduler and the pool. The ports work as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - ``track_job``, ``acq_command``
     - A four-entry queue in block RAM reads the head into the output
       register only while the register is empty. Valid and data are
       flip-flops, and the pool's ready only clears valid. The queue writes
       a job from the crossing's ctl launch register on the mid-cycle edge
       and counts it on the next pool edge, so a job is offered four pool
       cycles after the ctl edge that launched it, and the next job at the
       earliest three pool cycles after the last was taken.
   * - ``track_beat_ready``, ``acq_result_ready``
     - Flip-flops loaded on the shared edge, so they are high only in the
       pool cycle after it, which ends on the mid-cycle edge, and only while
       the room level is high and the ctl domain is out of reset. A requested
       ctl reset asserts just after a shared edge, so the readies are also
       cleared by ``ctl_reset_early`` from ``clock_reset``, which rises on
       the mid-cycle edge before it. A word is taken on the mid-cycle edge
       straight into the crossing's launch register, so it reaches ctl one
       pool cycle after it was taken, and the ports still move one word per
       ctl cycle. A simulation assertion in
       ``scheduler.sv`` stops the run if either ready is high in the pool
       cycle before the shared edge.
   * - ``pool_job_abort``
     - The ctl reset as seen on the mid-cycle edge, a flip-flop.

A pool reset is asserted asynchronously, so it clears the two ready
flip-flops and the valid flip-flops of the job queues at once. The valid
flip-flops also fall on the edge on which ``pool_job_abort`` rises, so no
port offers or takes a word while the logic behind it is in reset. A word
that the pool offers as a reset starts is dropped, as the pool drops its own.

.. list-table::
   :header-rows: 1

   * - Message
     - Fields (bits)
     - Sender to receiver
     - Crossing
   * - ``FETCH_REQ``
     - ring (1), slot (5), start word (15), words (11), engine (1), bank (1),
       generation (4)
     - scheduler S3 to ring controller
     - ctl to pool
   * - ``CTX_LOAD``
     - engine (1), bank (1), track (6), generation (4), dwell (8), mode (2),
       context words
     - scheduler S3 to engine shadow registers, same cycle as ``FETCH_REQ``
     - ctl to pool
   * - ``ACQ_START``
     - group (2), track (6), generation (4), slot (6), start word (15),
       search window
     - scheduler S3 to acquisition group
     - ctl to pool
   * - ``TRACK_RESULT``
     - engine (1), bank (1), track (6), generation (4), dwell (8), status
       (``OK``, ``REFUSED``), epoch sample index (48), lane sums and engine state
     - engine to scheduler S0
     - pool to ctl, held until taken
   * - ``ACQ_RESULT``
     - group (2), track (6), generation (4), status (``FOUND``, ``NONE``,
       ``REFUSED``), best cells, noise floor
     - acquisition group to scheduler S0
     - pool to ctl, held until taken
   * - ``POOL_IDLE``
     - 1
     - pool job sequencer to scheduler S0
     - pool to ctl, level
   * - ``RESULT_ENTRY``
     - track (6), kind (1), dwell (8), status (2), sums
     - scheduler S3 to loop processor through the result queue
     - ctl only
   * - ``WRITEBACK``
     - track (6), dwell (8), next mode (2)
     - loop processor to scheduler S0
     - ctl only
   * - ``HOST_CMD``
     - tag (8), kind (``PREDICT``, ``CANCEL``, ``RETASK``), track (6),
       predict (slot, Doppler, code phase)
     - register bridge to command queue
     - ctl only
   * - ``CMD_DONE``
     - tag (8), status (``APPLIED``, ``NO_TRACK``, ``BUSY``)
     - scheduler S3 to register bridge
     - ctl only
   * - ``HANDOFF_ISSUE``
     - track (6), generation (4), hand-off dwell job
     - hand-off search to S0, then ``FETCH_REQ`` and ``CTX_LOAD`` in S3
     - ctl only
   * - ``HANDOFF_DONE``
     - track (6), generation (4)
     - hand-off grid to S0 after the dwell's last beat, frees the job-table
       entry in S3
     - ctl only
   * - ``HANDOFF_RECORD``
     - fields of result codes 4 and 5
     - hand-off search to the acquisition record formatter
     - ctl only

A fetch that the ring controller refuses (data not yet written, overwritten
or before valid-from) is reported inside the pool to the engine, which then
sends a ``TRACK_RESULT`` with status ``REFUSED`` without streaming. Every job
therefore ends in exactly one result. The loop processor treats a refused
dwell as a lost dwell.

Job lifecycle
-------------

A tracking dwell runs from one code epoch to the next, about 3,125 samples
(1,563 ring words). Its lifecycle is the following:

#. The ready scanner finds that the track's next dwell has been written
   into the ring, and the track table shows owner ``STORE`` in mode
   ``NARROW`` or ``TRACK``.
#. The scheduler books a free job-table entry, one of four for engines 12
   and 13. In S3 it sends ``FETCH_REQ`` and ``CTX_LOAD`` together, sets the
   job-table entry and sets the owner to ``JOB``. The pool picks the engine
   and bank.
#. The ring controller fills the bank while the other bank streams. The
   engine loads the context into its shadow registers and starts the dwell
   when the bank is full.
#. The engine sends ``TRACK_RESULT``. The scheduler drops it if its
   generation is not the current one. Otherwise it sets the owner to
   ``LOOP``, frees the job-table entry and pushes a ``RESULT_ENTRY``.
#. The loop processor reads the context on port B, computes the update and
   sends it with ``WRITEBACK``. S3 of the write-back writes the new context
   on port A, sets the owner to ``STORE`` and advances the dwell number.

The dwell number travels with the job, and the result and the write-back
must both carry the dwell number held in the track table. Dwell n + 1 is
therefore always loaded from the write-back of dwell n.

Write-back of a tracking or narrow dwell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-back builds the next context from the lent one. Every dwell starts
at half-chip 0, and its length is the number of samples to the next epoch,
``ceil((2,046 * 2^32 - code_phase) / code_rate)``. The code phase after that
epoch is the length times the code rate less ``2,046 * 2^32 - code_phase``.

.. list-table::
   :header-rows: 1

   * - Field
     - Updated dwell
     - Lost or refused dwell
   * - Frame
     - frame plus the lent length
     - frame plus the lent length
   * - Code phase
     - from the loop processor (the engine's end state)
     - the code phase after the epoch that ends the lost dwell
   * - Code rate and carrier phase
     - from the loop processor
     - unchanged
   * - Carrier frequency
     - from the loop processor
     - plus the carrier rate times the lent length
   * - Length
     - from the new code phase and code rate
     - from the carried code phase
   * - Dwell number (context)
     - plus one
     - plus one
   * - Start flag
     - clear
     - clear
   * - Mode
     - ``TRACK`` for state ``TRACKING``, otherwise ``NARROW``
     - ``NARROW``

The frequency after a lost dwell is the one that the engine would have
reached at its end, ``F + N r`` (48-bit wrap) for the lent frequency ``F``,
length ``N`` and sign-extended carrier rate ``r``. Over the 500 lost dwells of
a 1 s ADC clock gap this keeps the carrier of a vehicle at 500 Hz/s within the
loops' pull-in, where a frequency held at its value before the gap would be
500 Hz off. The product is formed by a shift-and-add over the 13 bits of the
length while the write-back computes the dwell lengths. Note that the carrier
phase is not advanced, so the next dwell starts with the phase that the lost
dwell started with and the carrier loop pulls it in. A track in mode ``NARROW`` is
issued like a tracking dwell, with ``all_lanes`` set, and its result reaches
the loop processor.

A ``RETASK`` writes the context from the command, and the track's next dwell
starts from it. The frame is the command's block frame, or the first even
frame after the ring head when that is zero. The dwell starts there at
half-chip 0 with code phase 0, so you must give a frame at which the
vehicle's code reaches an epoch of lane 0, with the signal at half-chip
2,038 on the prompt. Frame ``f`` of a slot carries the signal of ADC sample
``64 f`` less the channelizer's delay, about 196 samples (2.0 half-chips). The
code rate and the carrier rate come from the command, the carrier word is the
command's carrier in bits 47:16, the carrier phase is 0, the command's carrier
and code rate become the loop processor's predict, and the context's dwell
number is 0 with the start flag set. The track table's 8-bit dwell number
runs on. A retask is applied only while the owner is ``STORE``, so it takes
the place of the first dwell that would be issued after it arrives, and a
dwell in flight when it arrives is still updated and reported.

Acquisition jobs and hand-off
-----------------------------

A track in mode ``ACQUIRE`` is issued as ``ACQ_START`` to a free acquisition
group, and the owner is ``JOB`` for the whole search (about 0.70 s). An
accepted ``ACQ_RESULT`` sets the owner to ``LOOP`` and goes to the hand-off
search (``rtl/sched/handoff.sv``), which keeps the track until its
write-back. If the search did not detect the vehicle, or was refused, the
write-back returns the track to ``ACQUIRE`` with a new block at the first even
frame after the ring head. Otherwise the hand-off search runs, as the model's
``handoff.search`` does, and ends with an acquisition result record of code 4
(hand-off confirmed) or 5 (not confirmed). A confirmed track is written back
in mode ``TRACK``, and any other goes back to ``ACQUIRE`` with a new block.

Hand-off search
~~~~~~~~~~~~~~~

The search takes the reported bin ``b``, lag ``q`` and block frame ``B`` and
the track's predicted carrier word ``pc`` (``F[47:16]`` of the predict). Up to
four searches run at once on ``clk_ctl``, one per accepted result, and S0
takes no acquisition result while all four are in use, so the group that
found it stays busy until one is free. One controller does the arithmetic
of every search (see Hand-off controller below). It puts a search aside
while the search waits for the ring or for the beats of its dwell, and
takes up another. Every search keeps its values in its own bank of the
controller's registers, so putting it aside saves nothing. While the
controller is idle or offers a dwell, it compares the wake frame of each
search that waits for the ring with the ring head in turn.

A dwell that the controller offers to S0 can also wait for a job-table
entry, because tracking issues win over hand-off issues. If every entry is
booked while another search needs the controller, the offer is withdrawn and
the search is put aside. S0 cannot take the dwell in a cycle in which every
entry is booked, so the withdrawal never meets a selection. Such a search is
taken up again when no other search needs the controller, and it then forms
the carrier word of its dwell again before the offer is renewed. Each search
runs the following steps:

#. It forms the code rate of the reported bin and steps epoch by epoch from
   block sample 0, with half-chip ``(q + 8) mod 2046`` there, to the first
   engine epoch at or after the ring head. That epoch is the hand-off frame
   ``H``. A block more than 1,024 epochs (about 2.05 s) old ends the search
   at once.
#. It works out the start, length and code phase of the four periods from
   ``H`` and the number of fine bins ``2 h + 1`` from the age
   ``a = H - B`` in frames, with ``h = floor((4 a + 2,343,749) / 1,562,500)``.
   This equals ``ceil(1/2 + 4 a / 1.5625e6)`` of the model's plan, and no
   frame count lies on its boundary. Because ``a`` stays below 1,024
   periods, ``h`` is at most 9 and the search has at most 19 bins, so the
   model needs no cap.
#. It runs every bin over the four periods, period by period and bin by bin
   within a period, as hand-off dwells on engine 12 or 13 with the prompt on
   lane 8, all 16 lanes and one dump. A dwell is issued only once its period
   is in the ring (``H`` plus the lengths up to its end, plus the ready
   margin, at or behind the ring head), and only one dwell of the search is
   in the pool at a time, because beats carry no dwell number and two
   dwells of one track on both engines would interleave.
#. It adds the lane energy of every beat to its grid of 32 bins by 16 lanes
   in block RAM, the first period writing and the others adding.
#. It scans the grid in bin-then-lane order, keeps the first largest cell
   and the sum of all cells, and confirms when ``sum`` is not zero and
   ``best * cells * 256 >= T * sum``, where ``T`` comes from the threshold
   table.
#. When confirmed, it forms the lag ``(q + 8 - lane) mod 2046`` and the
   carrier word and code rate of bin ``b`` plus the best fine bin, and steps
   the new code from block sample 0 to its first epoch at or after the ring
   head, which is the first tracking frame ``S``.
#. It borrows the context again and sends the record and the write-back.

The beats of every track under search are taken from the pool result
crossing ahead of the result assembler, so the loop processor never sees a
hand-off dwell, and a beat of another generation is dropped. Each hand-off
dwell passes the pipeline twice. ``HANDOFF_ISSUE`` takes a free job-table
entry like a tracking issue and applies only while the track is active with
owner ``LOOP`` and the generation is current. ``HANDOFF_DONE`` frees the
entry, and the controller has no part in it. When the grid has added the
dwell's last beat, it posts the release of that search's entry, and the
released entries are offered to S0 one at a time with the track and
generation of their search. The entry of a finished dwell is therefore free
while the controller waits on another search's dwell, and tracking never
loses a bank to it. The search goes on with its next dwell only once S3 has
freed the entry, and a search that is cut short is written back only after
its pending release has passed S3. A release of an old generation passes the
pipeline and is dropped in S2 like a stale result.

A dwell of the search uses the following job.

============================  =================================================
Field                         Value
============================  =================================================
``frame``, ``samples``        start and length of the period
``half_chip``                 0
``code_phase``                code phase at the start of the period
``code_rate``                 code rate of the reported bin
``carrier_phase``             0
``carrier_frequency``         carrier word of the fine bin
``carrier_rate``              0
``dumps``, ``all_lanes``      1, set
============================  =================================================

The write-back of a confirmed search starts the track at ``S``. It sets the
dwell length from ``S`` to the next epoch, the code phase at ``S``, the new
code rate and carrier word, a zero carrier phase, the carrier word's top 32
bits and the code rate as the loop processor's predict, dwell number 0 and
the first-dwell flag. The carrier rate stays that of the host's predict.

Hand-off arithmetic
~~~~~~~~~~~~~~~~~~~

The model forms the carrier word and the code rate in floating point. The RTL
gives the same integers with the rules below, where ``m`` is the Doppler in
125 Hz steps from the predict (``m = 2 b`` for the periods' code rate and
``m = 2 b + k`` for fine bin ``k``).

The code rate is ``round((N0 + 11,625 m 2^30 + 36,328,125 pc) / 78,125,000,000)``
rounded half up, with ``N0 = 219,687,577,190,400,000,000``. This is
``2^32 * 1.023 MHz * (1 + f / 2.2 GHz) / 1.5625 MHz`` for the Doppler ``f``
exactly. The model's floating point can differ from it only when the exact
value lies within about 10^-6 of a half, which 200,000 random cases did not
show.

The carrier word is the model's rounding of ``x = pc 2^16 + m 2^46 / 3,125``.
Write ``x = I + R / 3,125`` with ``I`` the floor and ``0 <= R < 3,125``. The
word is ``I + 1`` when ``2 R > 3,125``, and also when ``R > 0`` and
``3,125 - 2 R`` is at most the limit of the table below, where ``e`` is the
position of the leading one of ``I`` (of ``-I - 1`` when ``I`` is negative).
Otherwise it is ``I``. The limit comes from the double rounding of the model,
which keeps ``52 - e`` fraction bits of ``x`` before it adds one half, and
it changes about one word in 270 for large predicts.

=====  =====  =====  =====  =====  =====  =====  =====  ========
``e``  48     47     46     45     44     43     42     41       below 41
Limit  195    97     48     24     12     6      3      1        0
=====  =====  =====  =====  =====  =====  =====  =====  ========

The threshold for ``16 (2 h + 1)`` cells is ``threshold_register(1e-3, cells)``
of the model, held in ``rtl/sched/handoff_threshold.sv``. That file is
generated by ``scripts/gen_handoff_thresholds.py``, and
``scripts/gen_handoff_thresholds.py --check rtl/sched/handoff_threshold.sv``
compares it with the model.

===  =====  ================
h    Cells  ``T`` (Q8.8)
===  =====  ================
1    48     1,139
2    80     1,178
3    112    1,204
4    144    1,223
5    176    1,238
9    304    1,278
===  =====  ================

Lane energies need 37 bits for four periods and the cell sum 46 bits. The
four grids hold 2,048 cells of 37 bits. Both sides of the detection rule are
formed exactly, in 80 bits.

Hand-off controller
~~~~~~~~~~~~~~~~~~~

The controller is a small microcoded machine with one 16-bit adder. Its
registers are 16-bit words in one block RAM: a bank of 64 words for each
search, a bank of scratch words and a bank of constants. Each word of an
operation takes two cycles, one in which both operands are read and one in
which they are added and the sum is written, and a carry runs from word to
word, so a 42-bit frame takes three words and six cycles. Its program of
338 words sits in a second block RAM of 512 words of 36 bits. The RTL
assembles it at elaboration from the routine listed in
``rtl/sched/handoff.sv``, so the program needs no generated file. A control
word (a jump, call, return, loop step, action or the choice of the next
search) takes two cycles, one to execute and one to fetch its successor.

The second operand of an addition can also be a word of the accepted
result, of the borrowed context, of the ring head, of a threshold or of a
grid cell. The ring head is held while an operation reads it, so that its
words agree. A sum can also go to a field of the offered dwell and the
write-back, to the next word of the record, or to the grid's read address.
The record words are shifted in, and a search that is cut short shifts in
zeros after its frame.

The routines use the rules of Hand-off arithmetic in the following forms,
which give the same integers.

* The code rate is ``floor((N0 + D / 2 + 11,625 Y) / D)`` with
  ``Y = m 2^30 + 3,125 pc`` and ``D = 78,125,000,000``. Both products come
  from a shift-and-add multiplier that reads its multiplier from the top bit,
  and the quotient from a restoring division of 32 steps.
* ``I`` and ``R`` of bin 0 come from dividing ``3,125 pc 2^16 + m 2^46 +
  3,125 * 2^64`` by 3,125, where the last term only keeps the dividend
  positive. Each next bin adds 22,517,998,136 to ``I`` and 2,664 to ``R``,
  with a carry into ``I`` when ``R`` reaches 3,125. The word rounds up when
  ``2 R`` plus the limit of the table reaches 3,125.
* For every predict and bin the code rate lies between 2^31 and 2^32, so a
  period of ``2,046 * 2^32`` is ``q0`` rates plus ``r0`` with ``q0`` below
  2^16. A period that starts at code phase ``P`` then has ``q0`` samples and
  leaves ``P - r0`` when ``P >= r0``, and otherwise ``q0 + 1`` samples and
  ``P - r0`` plus the rate. Only the first epoch after block sample 0 needs a
  division. An epoch step takes 26 cycles.
* ``h`` comes from a division of 32 steps, and values above 15 become 15.

When the last beat of the last dwell has been added, the controller reads
the search's grid one cell at a time, in bin-then-lane order, through the
grid's read port, which gives way to beats of other searches. A cell takes
about 34 cycles. Because the search is part of the cell address and only one
dwell of a search is in the pool, such a read never meets the write of its
own cell, and successive beats of one search are different lanes, so a beat's
read never meets the write of the beat before it either.

The hand-off takes about 1,480 LUT4 positions (LUT4 plus two per CCU2C),
1,230 flip-flops and 13 block RAMs (the grid 5, the accepted results 6, the
registers 1 and the program 1) out of context.

Hand-off timing
~~~~~~~~~~~~~~~

A search needs the four periods after ``H`` in the ring, so its last dwell
cannot start before ``H`` plus about 8 ms. A dwell on its own takes at most
about 61 us (a fetch of 4,399 cycles with both engines on one bus, 3,157
cycles of stream and the two pipeline passes). An engine that has a dwell
queued in each bank completes one every 4,399 cycles (35 us), so the two
engines complete about 57 dwells per millisecond. Tracking issues win over
hand-off issues in S0, and in the worst case tracking dwells of 64 aligned
tracks take 1.14 ms of every 2 ms period, which leaves about 49 hand-off
dwells per period.

=========================================  ========  =====================
Case                                       Dwells    Last dwell ends by
=========================================  ========  =====================
One search, nine bins                      36        ``H`` + 10 ms
One search, 19 bins (block 2.05 s old)     76        ``H`` + 12 ms
Four searches, nine bins each              144       ``H`` + 11 ms
Four searches, 19 bins each                304       ``H`` + 15 ms
=========================================  ========  =====================

Each row counts the periods up to ``H`` + 8 ms and then the dwells that
remain at 49 per period, with one dwell per search in flight. The rows hold
only because every entry is freed at its dwell's last beat. The controller
spends about 100 cycles on each dwell, and these figures neglect that. A new
search chooses ``H`` about 4,100 cycles (66 us) after the controller takes
it up, plus 26 cycles for every epoch stepped, and puts itself aside.
Searches whose results arrive together therefore choose their ``H`` up to
about 0.3 ms apart, and a later one can take the next epoch. The fine bins
and the carrier word of bin 0 cost about 3,000 cycles when the first period
is in the ring. The end of a search costs 34 cycles per cell and, when it is
confirmed, about 5,000 cycles for the code rate, the carrier word and the
first epoch of the best bin, plus 26 cycles per epoch stepped. The ring
keeps 41.94 ms of every slot, so every period is still in the ring when its
last dwell is fetched. Four acquisitions that end together are confirmed
about 11 ms after their ``H``, which lies within one code period of the end
of the search, so the result is about 0.72 s after the command, as the
budget in the pool section assumes.

A search is cut short and reports code 5 with every field after the frame
index zero when a dwell comes back refused or lost, when the generation
changes (a pool reset), or when ``H`` cannot be reached within 1,024 epochs.
The frame index is ``H``, or zero if ``H`` was not chosen. The track then
goes back to ``ACQUIRE`` as after a search that was not confirmed.

Host commands
-------------

Host commands are queued in a four-entry command queue and applied in S3,
only while the track table shows owner ``STORE`` or the track is idle.
Commands to one track are applied in the order in which they arrived.
Commands to different tracks can overtake each other, so their order is
free. A full queue makes the register bridge return a busy status.

.. list-table::
   :header-rows: 1

   * - Command
     - Track idle
     - Track active, owner ``STORE``
     - Track in flight (``JOB`` or ``LOOP``)
   * - ``PREDICT``
     - track starts in ``ACQUIRE``, ``APPLIED``
     - refused, ``BUSY``
     - waits
   * - ``CANCEL``
     - ``NO_TRACK``
     - track becomes idle, ``APPLIED``
     - waits, so the dwell in flight is still updated and reported first
   * - ``RETASK``
     - ``NO_TRACK``
     - new predict, mode ``NARROW``, ``APPLIED``
     - waits

A command can wait for up to one acquisition and its hand-off (about
0.72 s) if its track is being searched. A cancel is applied exactly once,
because it leaves the queue in the cycle that applies it.

A command that finds its track in flight passes the pipeline without effect
and is parked. S0 selects it again only in a cycle in which S3 writes that
track's entry. Every change of owner is such a write, so the command's S1
reads the new owner, and the command is applied in its first pass after the
track returns to the store. Parking keeps a waiting command out of the
pipeline. Selected again after every pass, it would hold its track in S1 or
S2 in two of every four cycles, and two such commands to tracks under
hand-off search would keep both searches' dwells out of S0 until a reset,
because commands come before hand-off issues.

Generations and resets
----------------------

A 4-bit generation register is zero after configuration, and no domain reset
clears it. A pool reset and a ctl reset each advance it by one. The reset
after configuration advances it once for the ctl reset, and once more when
the scheduler still sees the pool in reset in the first cycle after the ctl
reset ends, which depends on the phase of the PLL lock against the clocks. The
first status record therefore shows generation 1 or 2 (2 in the testbench).
Every job
carries the generation that was current when it was issued, and the pool
returns it in the result. S2 drops any result whose generation differs from
the current one.

A pool reset alone has the following effects:

#. The engines, the staging buffers, the acquisition groups and the pool side
   of every port are cleared. The ports accept nothing while the pool is in
   reset, and the result port is not valid.
#. When the synchronized reset reaches the scheduler, the generation
   advances, the job table is cleared, every issue in S1 to S3 is squashed,
   and a reclaim sweep starts.
#. The sweep visits every active track once. A track with owner ``JOB`` goes
   back to ``STORE``, its dwell is counted as lost, and mode ``TRACK``
   becomes ``NARROW``, so the track continues with a narrow search around
   its propagated state. The sweep writes only the track table, so the
   context and the ready frame stay as they were, and the next dwell is
   issued at once from the same frame. An acquisition simply starts again.
#. Results already accepted (owner ``LOOP``) are not touched, and the loop
   processor goes on with them. A hand-off search sees the new generation,
   is cut short and writes its track back to ``ACQUIRE``.
#. No job is issued until the sweep has finished, and the sweep start frees
   every job-table entry. A request that reached the pool after the reset
   but before the sweep still runs, and its result is dropped.
#. Queued commands wait as usual and complete once their track is back in
   the store, at the latest when the sweep reaches it.

Every track is updated again within 6 ms after the pool reset is released.
The next dwell that is wholly written after the release ends within two code
periods (4 ms), and the aligned burst of 64 fetches, dwells and loop updates
then takes at most 1.05 ms.

A ctl reset alone has the following effects:

#. The track table, the job table, the command queue, the result queue, the
   loop processor and the pipeline are cleared, so every track becomes idle.
   Queued commands are discarded without a ``CMD_DONE``. The host sees the
   reset in the status packet and must send its predicts again.
#. The generation advances and is not cleared.
#. The synchronized ctl reset makes the pool job sequencer drop every job and
   clear the result port, and the pool then raises ``POOL_IDLE``. The rings
   go on writing.
#. The scheduler issues no job until ``POOL_IDLE`` is high.
#. A result that the pool launched before it saw the reset can still arrive
   in the first ctl cycle after release. It carries the old generation and
   is dropped.

Note that a 4-bit generation could only be reused by a stale result after 16
resets, and a stale result lives for a few cycles at most because the pool
drops its jobs on a ctl reset.

Scheduler pipeline
------------------

The pipeline takes one operation per ctl cycle through four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0 select
     - Picks one operation in the priority order reclaim, result,
       hand-off done, acquisition result, write-back, command, tracking
       issue, hand-off issue, acquisition issue, and skips any whose track is
       in S1 or S2 and any parked command (see Host commands).
       Reads the job table, ``POOL_IDLE``, the command queue and the ready
       scanner.
   * - S1 read
     - Reads the track-table entry, starts the block RAM read of the
       command fields and registers the context-table request (port A),
       whose block RAM read follows in S2. Both words reach their output
       registers in time for S3.
   * - S2 decide
     - Compares the generation and checks the owner. Writes nothing.
   * - S3 write
     - Writes the track table, the context table (port A) and the job table,
       pushes the result queue, sends ``FETCH_REQ``, ``CTX_LOAD`` or
       ``ACQ_START``, pops the command queue and sends ``CMD_DONE``.

.. list-table::
   :header-rows: 1

   * - Table
     - Size
     - Read in
     - Written in
   * - Track table (active, owner, mode, dwell, next epoch)
     - 64 entries
     - S1, ready scanner
     - S3
   * - Context table
     - 64 contexts, dual-port EBR
     - S1 (port A), loop processor and hand-off search (port B)
     - S3 (port A)
   * - Job table (busy, track)
     - 4 engine banks, 4 groups
     - S0
     - S3, cleared when a reclaim sweep starts
   * - Command queue
     - 4 entries
     - S0
     - register bridge (push), S3 (pop)
   * - Result queue
     - 64 entries
     - loop processor
     - S3
   * - Generation
     - 4 bits
     - S2, S3
     - pool reset, ctl reset

The pipeline has no bypass. It has the following stalls and squashes, each
of which a model showed to be needed:

* S0 does not select an operation whose track is in S1 or S2, because the
  track table is read in S1, the context table in S2, and both are written
  in S3. An operation three stages behind reads the new value.
* S0 selects no issue (tracking, hand-off or acquisition) while another
  issue is in S1, S2 or S3, because the job table is read in S0 and written
  in S3. This limits issues to one in
  four cycles, far more than the 64 per code period needed.
* The start of a reclaim sweep squashes every issue in S1 to S3.
* No issue is selected during a sweep or while ``POOL_IDLE`` is low after a
  ctl reset.

Port B only reads. The loop processor and the hand-off search send the new
context with ``WRITEBACK``, S3 of the write-back writes it on port A, and the
next issue for that track requests it in S1 at least three cycles later and
reads it in S2. Port B reads a context only while its owner is ``LOOP``,
when no S3 writes it, so the EBR read-during-write behaviour does not
matter. A port B word reaches its reader two cycles after the request is
taken, one for the registered request and one for the read.

Ready scanner
~~~~~~~~~~~~~

The ready scanner reads the ready frame of one track per ctl cycle from
block RAM into a register, and compares it with the ring head in the cycle
after. A track is a candidate when its frame is at or behind the ring head
and the track table shows it active with owner ``STORE``. S3 writes the
ready frame and the track table of the track that it handles, so a read of
that track which is in flight when S3 writes it is dropped, and the scanner
finds the track again on its next round.

The scanner holds two tracking candidates and one acquisition candidate, and
S0 takes the older tracking candidate first. Two tracks that become ready
together are therefore issued four cycles apart, as fast as the issue rule
allows. With one candidate the second track was found only on the next
round, 65 cycles later. A round takes 64 ctl cycles, so a track waits at
most 67 cycles from the cycle in which its frame is reached to the cycle in
which it is a candidate.

Loop budget and queue depth
---------------------------

An update of the loop processor, including hand-off results and host
commands, must take at most 1,000 ctl cycles. A code period is 125,000 ctl
cycles, so 64 updates take at most 64,000 cycles (1.024 ms).

Each track has at most one result outstanding, so the result queue holds
the burst of all tracks whose epochs are aligned with 64 entries and never
overflows. In that burst the two engines deliver a result about every 730
ctl cycles (64 results within 0.75 ms), while the loop processor needs up to
1,000, so the queue does fill. The last update is written back about 1.05 ms
after the aligned epoch, and dwell n + 1 is ready 2 ms after it, which leaves
0.95 ms in which the four acquisitions and queued commands also fit.

Storage and size
----------------

The tables below are kept in block RAM. Most have four or eight wide
entries, and a TRELLIS_DPR16X4 holds 16 words of 4 bits, so in distributed
RAM they would leave most of each cell unused. Block RAM is read on a clock
edge. Where the table says so, its word then goes into a fabric register on
the next edge before any logic or route uses it, because the clock-to-output
time of an EBR without its output register is about 4.3 ns. The last column
gives the reason why that word is already written.

.. list-table::
   :header-rows: 1

   * - Table
     - Bits x entries
     - Read on the edge
     - Why the word is current
   * - Result sums and end states (result assembler)
     - 64 x 64, 125 x 8
     - that moves the send position
     - a result being sent is complete and takes no beat
   * - Acquisition results waiting for S0
     - 198 x 4
     - every edge, at the queue head
     - S0 reads the track and generation from registers, and the rest is used
       first in S3, at least three cycles after the head moved or the entry
       was counted. An entry is written from the crossing's launch register
       one cycle before it is counted, and the read goes straight into the
       hand-off's block RAM.
   * - Accepted results of the hand-off
     - 212 x 4
     - that picks the search
     - a search is written only while it is free
   * - Values of a search put aside
     - 72 x 6 per search
     - one word a cycle while the search is taken up
     - putting aside and taking up never overlap
   * - Command fields that only S3 reads
     - 138 x 4
     - that moves the op into S2, then registered
     - a command is written at least two cycles before its op reaches S1
   * - Epoch frames, low 32 bits
     - 32 x 64
     - of the track register read, then registered
     - a read in the cycle of an S3 write to the same track may return either
       frame
   * - Ready frames
     - 43 x 64
     - every edge, for the ready scanner, then registered
     - a read of a track that S3 writes while the read is in flight is
       dropped, and every ready write is also an S3 write
   * - Context table
     - 340 x 64
     - after S1 or a port B request, from the registered request, and used
       from the EBR output
     - the interlock keeps S2 off the track in S3, and S3 writes a context
       only while port B does not read it
   * - Pool job queues (tracking, acquisition)
     - one job x 8, of which four are in use
     - only into an empty output register, which is the port
     - a job is read at the earliest one pool cycle after it was counted,
       two after it was written, and the job written behind a full queue
       lands in a free word, not on the head being read

The context table is the one table whose word is used straight from the
EBR. Its read enable depends in the same cycle on the loop processor's
request, so the request and the enable are registered a cycle ahead of the
read instead, with one copy of the enable for each pair of the table's ten
EBRs, which are spread over the block RAM rows. The paths from the EBR
output to the loop processor, the hand-off search and the job crossings
start with the 4.3 ns clock-to-output time, within the 16 ns of a ctl cycle.

The context table, the ready frames and the search grids leave a read of
the address being written in the same cycle undefined, so Yosys adds no
bypass to them, and the last column gives the reason why such a read is never
used. In simulation the read returns the old word with every bit inverted, so
a use of it shows up as a mismatch with the model.

A read of track register 8 or 9 is answered from registers three ctl cycles
after its request, one cycle for the block RAM, one for its register and one
for the answer.

The acquisition record unit keeps its queue of arrived results in block RAM
in the same way. A result that arrives in an empty queue is taken one cycle
later, and no hand-off outcome is taken while a result waits, even in that
cycle. A search result and a hand-off record that become ready within a
cycle of each other can therefore leave in either order. The result being
recorded stays at the head of the queue, and its fields are read from the
RAM's output register until its record has left. The queue has eight words,
room for that result and four waiting ones, and a fifth waiting result is
dropped as before.

On the pool side the unit holds one result in registers. It copies every
result that the scheduler's result crossing takes, and that crossing takes a
result only in a ``pool_phase`` cycle outside both resets, which is exactly
when the unit's own crossing can launch the held one. A simulation assertion
in ``acq_record`` fails if a result is taken while the held one still waits.
The launch register is written into the queue RAM on the next ctl edge
without a capture copy (2:1 in place, see *Clocks, resets and crossings*,
section *Clock crossings*).

The figures below come from synthesizing each unit on its own
(``read_slang``, ``synth_ecp5 -abc9``, flattened), before and after these
tables moved to block RAM and the adders of the hand-off, the dwell length
and the ready frame were merged. Positions count a CCU2C as two LUT4 and a
TRELLIS_DPR16X4 as six.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - Positions
   * - ``scheduler`` before
     - 6,928
     - 1,263
     - 516
     - 7,051
     - 17
     - 12,550
   * - ``scheduler`` after
     - 6,765
     - 1,052
     - 58
     - 7,270
     - 55
     - 9,217
   * - ``acq_record`` before
     - 1,704
     - 136
     - 110
     - 792
     - 0
     - 2,636
   * - ``acq_record`` after
     - 740
     - 113
     - 62
     - 791
     - 6
     - 1,338
   * - ``acq_record`` with a four-deep pool-side queue, as it stood before
       the held result
     - 772
     - 137
     - 62
     - 855
     - 6
     - 1,418
   * - ``acq_record`` with one held result
     - 767
     - 137
     - 12
     - 1,047
     - 6
     - 1,113

Together the two units drop from 15,186 to 10,555 positions (4,631 fewer)
and take 44 more EBR.

The present scheduler, synthesized alone with ``-abc9 -nowidelut``, takes
the positions below. The run record *Scheduler 01: registered block RAM
reads and flip-flop pool ports* gives the figures before the block RAM
reads were registered and the command order, the second divider and the S3
job registers were removed. The run record *Area 01: scheduler crossing
registers* gives them before the crossings lost their third copy of each
word.

.. list-table::
   :header-rows: 1

   * - Sub-unit
     - LUT4 positions
     - FF
     - EBR
   * - Pipeline
     - 3,576
     - 2,844
     - 17
   * - Hand-off search
     - 1,439
     - 1,227
     - 13
   * - Result assembler
     - 351
     - 151
     - 6
   * - Crossings, job queues, pool-side registers and the rest
     - 453
     - 1,667
     - 19
   * - Total
     - 5,819
     - 5,889
     - 55

The scheduler is still well above the requirements' estimate of 4,000 LUTs
and 12 RAMs. About 1,020 positions of the pipeline stage a whole context for
the write-back and select it against a new predict for the context write.

The pool-side queue of ``acq_record`` had been mapped to 50 TRELLIS_DPR16X4
for four words of 198 bits, 300 positions, while it never held more than one
result. The rest of the unit's logic is the record word multiplexer (16
words of 32 bits, with the hand-off and search fields on separate inputs),
the two shift-and-add products and their compare, and ``sample_time``. The
requirements' estimate has no row for this unit.

Model results
-------------

Both models check single ownership (an invariant counts every place that
holds a track), data (nothing changed the context while the loop processor
or the hand-off search held it, and in the pipeline model the dwell ran on
the context that the last update wrote), order (every result and write-back
carries the dwell number in the track table, and no result of an old
generation is applied), and progress (from every reachable state each active
track can reach the loop processor again, and the scheduler can drain, so
every queued command retires and every hand-off search ends). A message that
a state does not expect is an error.

The pipeline model also has acquisition jobs and the hand-off search. An
accepted ``ACQ_RESULT`` opens the search, which sends hand-off dwells one at
a time through ``HANDOFF_ISSUE`` and takes their beats at the result
crossing. The last beat posts the release that S0 takes as ``HANDOFF_DONE``,
and the search goes on only after S3 has freed the entry. It ends with a
write-back in mode ``TRACK`` or ``ACQUIRE`` once no release is pending. An
offered dwell can be withdrawn while the entry is booked and no
``HANDOFF_ISSUE`` is in S1 to S3. An invariant checks that every hand-off
dwell of the current generation, and every job-table entry that one books,
belongs to the search that waits for it.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Message protocol
     - 2 tracks, 2 engines, 1 acquisition group, 1 command slot, 2 resets of
       either domain, 1 cancel
     - 2,769,825
     - 69 s
   * - Scheduler pipeline
     - 2 tracks, 1 tracking engine bank, 1 acquisition group, 1 hand-off
       search, 1 command slot, 1 reset of either domain, 1 cancel or retask
     - 2,951,112
     - 140 s

Both models pass. Each of them fails when a protocol fault is planted in a
copy, such as dropping the generation check, the same-track interlock or
the hand-off done, or releasing a hand-off entry while its dwell runs
(``python3 formal/run_models.py --faults`` plants twenty and must catch
every one).

The pipeline model compares a claimed beat with the current generation. The
RTL compares it with the generation of its search, which is also safe,
because a search of an old generation is cut before it looks at its dwell.

The models leave the following out, to keep each run under five minutes:

* Dwell numbers are kept modulo 2, and a context is one bit of data.
* Each engine has one bank, and the message model has one acquisition group.
* The pipeline model has one tracking job-table entry, so a hand-off dwell
  and a tracking dwell compete for it, and one search, so a second
  acquisition result waits in S0 while the search is in use. With two
  entries the model reached 16.8 million states and did not finish its
  progress check in 15 minutes.
* The command queue has one slot, so reordering between tracks is not
  checked, and the model cannot show two waiting commands holding a
  hand-off dwell out of S0. It parks a command as the RTL does, and its
  progress check shows that a parked command is always taken up again. One
  ``CANCEL`` is allowed per run in the message model, and one ``CANCEL`` or
  ``RETASK`` in the pipeline model, because unlimited retasks triple the
  pipeline model's states.
* The pipeline model allows one reset, and ``NARROW`` issues as ``TRACK``.
* The hand-off search has no arithmetic, ring wait or shared controller. A
  search can ask for any number of dwells, withdraw an offered dwell, end at
  any point, and get a refused dwell back.
* The generation does not wrap in either model.
* Progress is checked as "can always reach", without fairness or time.
  The bounds above come from the budget, not from the models. For this
  reason the models cannot show a search starved of job-table entries by
  tracking issues (H1 in *Design review*).

Cases the models found
----------------------

Each case is a directed test in ``tests/cases/scheduler/cases.json``.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing sequence
     - Fix
   * - ``ctl_reset_issue_before_pool_idle``
     - A ctl reset, a ``PREDICT``, and an acquisition job accepted by the pool
       before the pool has dropped its jobs. The drop then removes the new
       job, and the track stays ``JOB`` with no job.
     - No issue until ``POOL_IDLE`` is high.
   * - ``pool_reset_issue_in_s3``
     - An issue is in S3 when the sweep starts. It is stamped with the new
       generation, and the sweep then takes the context back while the job
       runs, which gives two owners.
     - The sweep start squashes issues in S1 to S3.
   * - ``stale_result_after_ctl_reset``
     - (Generation check removed.) A result launched before a ctl reset
       arrives after it and is applied to a retired track.
     - Results of another generation are dropped.
   * - ``ctl_reset_generation_kept``
     - (Generation cleared by a ctl reset.) A job left in the pool matches
       the new generation.
     - The ctl reset advances the generation and never clears it.
   * - ``cancel_behind_issue``
     - (Interlock against S1 only.) A ``CANCEL`` two cycles behind an issue
       of the same track reads ``STORE`` and retires the track while its job
       is out.
     - Interlock against S1 and S2.
   * - ``issue_behind_issue``
     - (Issue allowed while an issue is in S3.) Two tracks become ready
       together, and their issues book the same job-table entry.
     - One issue in S1 to S3 at a time.
   * - ``command_in_flight``
     - (Commands applied in any state.) A ``RETASK`` or ``CANCEL`` changes a
       context that a job or the loop processor holds.
     - Commands wait for owner ``STORE``.
   * - ``aligned_burst``
     - (Result queue one entry short.) All tracks finish together.
     - Result queue of one entry per track (64).

The first two were found while the models were written. The others are the
failures of the planted faults, and each one stands for a rule above.
