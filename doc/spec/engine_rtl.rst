Correlator pool RTL
===================

The pool RTL is in ``rtl/pool``. ``engine.sv`` is one correlator engine,
``acq_group.sv`` runs one acquisition on three engines, ``acq_ctrl.sv`` holds
the four groups, ``track_seq.sv`` runs the dwells of engines 12 and 13, and
``correlator_pool.sv`` connects them to the staging read ports and the ring
arbiter. Everything runs on ``clk_pool`` and is reset by ``rst_pool``. The
arithmetic is that of the datapath section, and the pass and dwell rules are
those of the pool section.

The tables are read with ``$readmemh`` from ``rtl/pool/gold_g1.hex``,
``gold_g2.hex`` and ``carrier.hex``. The paths are relative to the repository
root, so you must run the tools from there or set ``G1_FILE``, ``G2_FILE``
and ``CARRIER_FILE``.

Engine
------

An engine takes one slot sample per cycle when ``sample_valid`` is high and
holds its state while it is low. A job is written into shadow registers and
becomes active on the next sample that has ``sample_start`` set.

=========================  =========  =====  ==============================================
Port                       Direction  Width  Use
=========================  =========  =====  ==============================================
``job_valid``              in         1      Write ``job`` into the shadow registers
``job_ready``              out        1      Shadow registers empty, not in reset
``job``                    in         198    ``engine_job_t``
``job_armed``              out        1      Shadow job primed and waiting for a start
``sample_valid``           in         1      Slot sample present
``sample_start``           in         1      First sample of a new stream
``sample_iq``              in         16     ``{I[7:0], Q[7:0]}``
``job_final``              out        1      Pulse, the final dump sample has been taken
``beat_valid``             out        1      One lane of a dump
``beat``                   out        109    ``engine_beat_t``
``beat_final``             out        1      The beat belongs to the final dump of its job
``result_valid``           out        1      Pass result ready (acquisition jobs)
``result_energy``          out        40     Largest ``E[j]``, lowest ``j`` on a tie
``result_lane``            out        4      Lane of ``result_energy``
``result_sum``             out        44     Sum of the 16 ``E[j]``
``end_samples``            out        13     Samples taken by the job, modulo 8,192
``end_carrier_phase``      out        32     ``theta`` after the final dump sample
``end_carrier_frequency``  out        48     ``F`` after the final dump sample
``end_code_phase``         out        32     ``psi`` after the final dump sample
``overrun``                out        1      Sticky, a dump came before the last was read
=========================  =========  =====  ==============================================

A tracking job gives 16 beats per dump with ``sum_i`` and ``sum_q`` and a
zero energy. An acquisition job gives no beats until its final dump, and then
16 beats with the energies and zero sums, and ``result_valid`` follows the
last beat by one cycle. The result outputs hold their values until the final
dump of the next acquisition job, and the acquisition group reads them from
there. In both modes ``last`` marks lane 15 of the final dump. ``dumps`` must
lie from 1 to 7, and 0 runs eight dumps.

The end state is the NCO state after step 4 of the final dump sample, and
``end_samples`` counts every sample the job took from its start sample to
that one, including those it ignored while waiting for its first epoch. The
engine registers these values from the next-state adders on the final dump
sample, because a start sample in the following cycle reloads the NCO before
the last advance would land. They are valid when ``job_final`` is high and
hold until the next final dump, so a tracking job's end state is still
present with its lane 15 beat when final dumps lie at least 26 samples
apart. The engine unit testbench compares them with ``advance`` of the model
at every ``job_final``.

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a sample is on the engine inputs.

=======  ==============================================================
Cycle    Step
=======  ==============================================================
0        Load the shadow job on a start sample
1        NCO state of the sample, carry out of ``psi``, epoch and dump
2        Multiplier A and B input registers hold the sample and the
         carrier table values, ``job_final`` for a final dump sample
3        Multiplier pipeline registers
4        Multiplier output registers
5        ``yI`` and ``yQ`` (14 bits), lane code
6        First sample, lane enables, input of lane 0
6 + j    Input of lane ``j``
=======  ==============================================================

The mixer uses four ``MULT18X18D`` blocks with their A and B input, pipeline
and output registers, which take the place of three fabric stages. Yosys does not
pack registers into the multiplier, so ``engine.sv`` instantiates the
primitive when ``SYNTHESIS`` is defined and uses a behavioural copy with the
same latency in simulation. The energy squares use two more blocks in the
same mode.

The carrier table is read from ``carrier_index``, a six-bit copy of the top
of ``theta`` that loads and advances with it, straight into the B input
registers. Yosys merges an address register into the read port of a table
(``memory_dff``) and then registers the table's output instead, which would
put the phase adder, its load multiplexer and the table in one cycle. It
leaves an address register alone when the register has a power-up value, so
``carrier_index`` has one (zero) and a ``keep`` attribute. Nothing reads it
before the first start sample loads it. The synthesis log must show
"address FF has fully-defined init value" for ``carrier_table``.

nextpnr 0.11 supports input registers on both inputs or on neither, and
times a block with only one of them as if neither were registered. Every
block therefore registers both inputs, the product and the output, and
nextpnr times every path through the six blocks.

Only the state machines, the dump chain from ``dump`` to ``capture``, the
readout's valid flags and counter, the write address of the lane enable
RAMs, and the status outputs are reset. The other stage flags (valid,
start, gate, epoch, load and shift in stages 0 to 4), the lane enables and
the lane restart shift register reach only the datapath. ``active``
is reset and stays low until a job has primed (31 cycles at least), so
these flags are zero within five cycles of a reset, before any job can
start. A reset in mid-stream therefore needs no flush, and the accumulators
and the first-sample registers are reloaded at the next start sample before
anything reads them.

The code NCO holds ``psi`` one step ahead together with its carry, so the
epoch and the dump decode, and the end-state enables behind them, start from
a register. A start sample loads the sum of the job's code phase and code
rate, which a separate adder forms from the shadow.

The mixer output is kept at 14 bits because inputs of at most 127 and table
values of at most 31 give ``|y| <= 7,874``. The lane code register runs four
cycles behind the NCO, in step with ``yI`` and ``yQ``, so the 16-bit code does
not travel down the pipeline. It reloads from the shadow four cycles after
the start sample, and a simulation assertion checks that the shadow code has
not changed by then.

The sums ``A[j]`` are 26 bits wide, which the datapath section shows to be
exact, and they leave the engine sign-extended to 32 bits. Each lane adds
the mixer output only when its chip is 1 (``B[j]``), and one shared 26-bit
register adds every sample (``S``), so ``A[j] = S - 2 B[j]``. Because
``A[j]`` is formed modulo 2^26, the lane accumulators keep only the low 25
bits of ``B[j]``. The first sample after an epoch or a start is held aside
and added at readout, which lets the flip-flop reset clear the accumulators.

Lane ``j`` sees the mixer output and its enable ``j`` cycles after lane 0,
through a 15-stage delay line. The lanes therefore finish one per cycle after
a dump and restart one per cycle, and the readout takes each lane from its
accumulator in its restart cycle. No copy of the 32 accumulators is needed.

The enable of lane ``j`` is its gated chip delayed ``j + 1`` cycles. The
lanes form four groups of four, and lane ``4g + r`` is first delayed ``r``
cycles in flip-flops. Each group then takes one common delay of ``4g + 1``
cycles, a flip-flop for group 0 and a 16 x 4 distributed RAM (``DPR16X4``)
for groups 1 to 3. The RAMs are written every cycle at a free-running 4-bit
address and read asynchronously ``4g + 1`` words behind it, so the enables
take 18 flip-flops, three RAMs and the address counter instead of 136
flip-flops.

In its restart cycle each lane also stores its enable, which is the chip of
the new period's first sample (zero when that sample is gated off, and then
the held sample is zero as well). The readout reads that bit with the lane,
before it is replaced, so no copy of the lane code is kept per period.

The readout takes the lane and its first-sample chip into R1. R2 forms
``S - 2 B[j]`` and adds or subtracts the held first sample by that chip, in
two carry chains, the second with the sign on its carry input. R3 holds the
sum for the tracking beat, and the input registers of the energy squares
hold the saturated sum in the same cycle, so a tracking engine keeps only
R3 and an acquisition engine only the multiplier registers. The dump flags
(final, first dump, acquisition) go from their hold registers straight to
R3, because a dump inside the ``overrun`` window below is an error, so the
hold registers do not change before lane 15 has left R2. R3 and R6 count
their lanes, since every readout is 16 lanes long.

The 16-to-1 readout multiplexer is ``lane_mux.sv``, one per channel. It
decodes the binary lane counter to a one-hot select, which is all zero
between readouts, and ORs the selected lanes along a carry chain of nine
CCU2C halves per two bits (``carry_chain.sv``). The last half gives lane 15
XOR the carry, which is the OR because at most one lane is selected. The
picked value is therefore zero between readouts. The beat fields carry no
meaning outside ``beat_valid`` and can change between readouts. The ``psi``
load, the energy clear and R2's first sample are folded into the CCU2C
halves of their adders (``carry_fold.sv``), and the peak compare is the carry
out of one chain (``carry_compare.sv``). Each of these blocks is proven equal
to the expression it replaces (*Area 04*). A form built from the slice's
wide-function multiplexers (``PFUMX``, ``L6MUX21``) takes fewer LUT4, but
neither placer found a legal placement of the whole design with it (*Engine
04*).

The ``overrun`` window is the 18 cycles after a dump, in which the readout
busy flag or the valid flag of one of the first two readout stages is set, so
no counter is kept for it.

==============================================  ===================
Event, counted from the dump sample at cycle 0  Cycle
==============================================  ===================
``job_final``                                   2
Tracking beat of lane 0                         11
Tracking beat of lane 15                        26
Acquisition beat of lane 0                      14
Acquisition beat of lane 15                     29
``result_valid``                                30
==============================================  ===================

A dump must come at least 19 samples after the dump before it, or the two
readouts collide and ``overrun`` is set. Within one job dumps are at least
2,046 samples apart, so only a job whose first epoch falls within 19 samples
of the final dump of the job before it can do this.

Context switch
~~~~~~~~~~~~~~

A job written into the shadow takes 31 cycles to prime. The engine reads the
ten G1 and G2 chips that start at the first lane's chip from a block RAM,
builds the two shift register states from them, and steps through the 16
lane half-chips. ``job_armed`` then rises. The sample with ``sample_start`` set loads the whole
job in one cycle, and the job before it ends there, so a new stream can follow
the last sample of the previous one with no idle cycle. The shadow is free
again in the next cycle, and you can write the following job while the
current one streams.

A start sample that finds no armed job makes the engine idle. A job that has
not finished its dumps when the next start arrives is dropped without beats.

Acquisition
-----------

A command goes to the lowest idle group. The group asks the ring for 8,191
words from ``block_frame`` rounded down to an even frame into its buffer. The
``words`` field cannot hold 8,192, and no pass reads past block sample 15,624.
A refusal returns the result at once with ``JOB_REFUSED`` and the ring status.

The passes run bin by bin from ``bin_first`` and, within a bin, from
``group_first`` in steps of three groups. For each pass the group finds the
engine that owns the earliest first epoch and the distance ``K`` from its
first lag to that epoch. The owner is the last valid engine of the pass, or
the one before it when the last has group 127, whose first lag wraps to 1.
``K`` is then ``2031 - 16g`` for the owner's group ``g``, 15 when group 127
follows it, and 2,045 for group 127 alone. The owner starts at ``h = 0``, the
engines before it at 2,030 and 2,014, and group 127 after it at 16.

The group then hands ``K``, the bin and its command fields to the pass planner
in ``acq_ctrl.sv``, which one group at a time:

1. steps ``fw(b)`` up from bin -128 with its remainder, at most 209 cycles,
2. divides ``K 2^32 - 1`` by ``fc`` in 15 cycles, giving ``q`` and ``r``,
3. forms ``n = q + 1 = ceil(K 2^32 / fc)``, ``psi = fc - 1 - r`` and
   ``theta = n F[47:16]``, the product taking 15 cycles.

The top 29 bits of the dividend enter the divider as one step, whose
quotient bit marks ``n`` above 2^14. Such a pass, and one whose first
address lies past sample 16,381, is skipped. The planner then holds its
outputs until the group has loaded them into its engines, two cycles in
normal operation. A plan takes at most 245 cycles and overlaps the stream of
the group's previous pass, so only the first pass of a search waits for it,
for up to four plans (980 cycles) when four searches start together. The
table below leaves that wait out.

A pass streams from buffer sample ``n`` until every engine of the pass has
raised ``job_final``, or until sample 16,381. Engines that finish send their
pass results during the next pass, and the group compares them in lag group
order with the strict rule of the datapath section. A pass takes its stream
length plus 8 cycles.

====================================  =====================
Quantity                              Value
====================================  =====================
Pass overhead                         8 cycles
Pass of groups 3p to 3p + 2           12,549 + 8 cycles
Last pass of a bin (groups 126, 127)  15,601 + 8 cycles
Full search                           87,422,839 cycles
Full search at 125 MHz                0.699 s
====================================  =====================

The plan gives 12,574 samples per pass for 48 half-chips between the first
epochs of a pass. The epochs of groups ``g`` and ``g + 2`` lie 32 half-chips
apart, and the model and the RTL both stream 12,549 samples.

Tracking
--------

A tracking job goes to the engine with fewer dwells in hand, engine 12 on a
tie, and into a free bank of that engine. The sequencer asks the ring for
``(frame[0] + samples + 1) / 2`` words from the even frame below ``frame``.
A job with zero samples or more than 2,048 words is refused at once with
``RING_INVALID``. When the fetch is done the job is written into the engine
shadow, and its stream starts from bank sample ``frame[0]`` as soon as the
engine is armed and the previous dwell of the engine has sent its last
sample. The next dwell's fetch and priming overlap the current dwell.

The stream carries exactly ``samples`` samples. A dwell whose final dump has
not reached the sequencer 7 cycles after the address of its last sample
has not ended on an epoch, and it returns one beat with ``JOB_LOST``. A refused fetch returns
one beat with ``JOB_REFUSED`` and the ring status. A completed dwell returns
lanes 0, 7, 8, 9 and 15, or all 16 lanes when ``all_lanes`` is set, with
``last`` on lane 15 of the final dump. The last beat also carries the
engine's end state (``samples``, ``end_carrier_phase``,
``end_carrier_frequency`` and ``end_code_phase``), which the sequencer takes
from the engine when it queues that beat. Every other beat, and every
``JOB_LOST`` or ``JOB_REFUSED`` beat, has zero in these fields.

Beats of one dwell leave in lane order. The two engines run side by side, so
beats of different dwells can interleave. Each engine has a queue of 32
beats in block RAM, read one beat ahead into the RAM output register, and
``beat_overflow`` is set if the control side takes beats too slowly to keep
up. The queue write and the RAM output are each registered once more in the
fabric, and a beat leaves six cycles after the engine sends it. A pool reset drops every
dwell in flight and returns nothing for it.

The four banks keep their ``engine_job_t`` in block RAM and the rest of the
job in registers. The RAM output is registered in the fabric and drives the
shadow inputs of both tracking engines. One job is read at a time, engine 12
first, at least three cycles after the one before, and it reaches the
engine's shadow four cycles after its read. The pool specification, section
*Control pipeline*, gives every register level between the sequencer and
the engines.

Pool
----

Each staging buffer registers its read twice, once behind the RAM and once
after the even, odd and bank select, and each engine registers its sample
once more in ``g_engine``, placed near the engine.

=======================================================  ======
Latency                                                  Cycles
=======================================================  ======
Buffer address to engine input                           4
Buffer address to ``job_final`` at the engine            6
Buffer address to ``job_final`` at the control           7
=======================================================  ======

The ring request ports follow the arbiter's source order, the four
acquisition groups and then the tracking sequencer. The done ports follow
its destinations 0 to 7. The command, result, job and beat ports are
valid/ready ports in the pool domain. Ready is low during reset, and the job
and command ports also hold it low in the first cycle after reset.

Out-of-context results
----------------------

The engine is synthesized alone as the whole-design flow synthesizes it
(``-abc9 -nowidelut``) and placed and routed out of context at 167 MHz, a
third above the pool clock, with the static placer and router1. The figures
below come from *Area 04*.

.. code-block:: sh

   make pnr-ooc UNIT=engine FREQ=167 PLACER=static SEED=1

=====  ==========  ==========================================================
Seed   Fmax (MHz)  Critical path
=====  ==========  ==========================================================
1      187.0       Saturation into the square multiplier (``B13`` of
                   ``g_product[5]``)
2      192.8       Lane energy accumulation into the distributed RAM write
                   data
=====  ==========  ==========================================================

*Engine 05* gave 172.6 and 176.1 MHz on the same seeds, both limited by the
lane energy accumulation (energy RAM read, energy adder, RAM write data).
With the G2 chip reduced by a compare and subtract behind its adder, seed 2
of an intermediate version gave 167.3 MHz on that path, which is why the
two sums are now formed side by side.

The path from ``carrier_index`` through the carrier table into the B input
registers arrived after at most 4.3 and 5.2 ns on the seeds of *Engine 05*,
most of it routing into the multiplier tiles, against the 5.99 ns period.

All these paths are short in logic and long in routing. Before
*Engine 04* the engine reached 136.1 and 141.7 MHz in this flow, limited by
the phase adder, its load multiplexer and the carrier table in one cycle.
With that path split, the code phase carry into the dump decode and then the
saturation in front of the energy squares came next. The zero test of the
saturation now runs on a carry chain. The 175.7 and 168.9 MHz of earlier
runs came from ``synth_ecp5`` without options.

Resources
---------

The engine figures come from the out-of-context synthesis above and the
engine figures in the whole design from ``make synth`` (*Area 01 engine*).
The pool figures come from synthesizing ``correlator_pool`` alone, with the
engine of *Engine 04* and before it, and were not taken again since. LUT4
positions count each ``CCU2C`` as two and each ``TRELLIS_DPR16X4`` as six.

==================================  ============  ======  ===  ==========  =======
Block                               LUT4 pos.     FFs     EBR  MULT18X18D  DPR16X4
==================================  ============  ======  ===  ==========  =======
Engine                              2,673         2,622   1    6           13
Engine, before *Area 01 engine*     2,679         2,801   1    6           10
Engine, before *Engine 05*          2,683         2,807   1    6
Pool, 14 engines, controllers       39,483        38,145  32   80
Pool, before                        44,799        39,975  14   80
==================================  ============  ======  ===  ==========  =======

In the whole design the 14 engines take 34,899 LUT4 positions and 31,856
FFs, against 34,871 and 34,926 before *Area 01 engine*. An acquisition
engine takes 2,519 and 2,226 (before 2,516 and 2,451), and a tracking engine
2,274 and 2,444 (before 2,248 and 2,621).

In the pool, the acquisition engines lose their sum beats, end state and
carrier rate, because their jobs fix ``acquisition`` and a zero rate and
nothing reads those outputs, and the tracking engines lose their energy
squares, peak and energy total. The pool has 80 multipliers for that reason.

In one engine, the 32 lane accumulators take 800 FFs and the two shared sums
52, the delay line 448 FFs, and the lane enables 18 FFs, three ``DPR16X4``
and a 4-bit address counter. The readout takes 113 CCU2C per 25-bit word.
The end state adds 125 FFs and a 13-bit counter.

Controllers
~~~~~~~~~~~

The controller figures come from synthesizing ``acq_ctrl`` (four groups and
the pass planner) and ``track_seq`` alone and packing each for the device.

==========================  ==========  =====  ===  ===========
Block                       LUT4 pos.   FFs    EBR  RAM LUT4s
==========================  ==========  =====  ===  ===========
``acq_ctrl``                3,674       2,495  0    0
``acq_ctrl``, before        7,900       3,376  0    0
``track_seq``               958         678    18   60
``track_seq``, before       2,009       1,539  0    288
==========================  ==========  =====  ===  ===========

Each group had its own divider, product and bin stepper, which now form the
one pass planner. The divider runs 15 steps instead of 44, because a dividend
of ``K 2^32 - 1`` has known low bits and the pass is skipped anyway when
``n`` reaches 2^14. The entry half-chips follow from the owner engine without
any modular arithmetic, and the best cell and the energy sum are cleared
ahead of the comparison so that the clear can use the flip-flop reset. The
tracking sequencer keeps the four engine jobs in block RAM instead of 1,080
FFs behind a multiplexer, the ring fetches in distributed RAM, and the beat
queues in block RAM. A queue entry is 198 bits wide because it holds the end
state as well as the sums, so each queue takes six blocks, as does the job
store. This trades 18 of the device's 208 blocks for about 500 LUT4
positions.
