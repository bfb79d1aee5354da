Resource plan
=============

The image must fit one LFE5U-85F. The device has 83,640 LUT4, 83,640
flip-flops, 208 DP16KD block RAMs (EBR) and 156 MULT18X18D multipliers. Its
die has 365 I/O sites, of which the CABGA554 package bonds 259, and the image
uses 185 of them (see *Pin and bank plan*).

Per unit
--------

Each unit has three figures: the customer's estimate from the requirements,
the EBR and multiplier counts of the plan in *Telemetry demultiplexer and
tracker architecture*, section *Units* (which gives no LUT figures), and the
figure of a run where one exists. LUT figures are LUT4
positions, which count each CCU2C carry cell as two LUT4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (LUT / EBR / MULT)
     - Plan (EBR / MULT)
     - Measured (LUT / EBR / MULT)
     - Run
   * - ADC capture, deskew, raw mode
     - 1,200 / 4 / 0
     - 4 / 0
     - 911 / 3 / 0 for the capture unit, in the whole design
     - *Area 01*
   * - Channelizer, gains, requantizer
     - 5,000 / 10 / 20
     - about 15 / about 24
     - 4,003 / 12 / 30 in the whole design
     - *Place and route 05*
   * - SRAM ring controllers (2)
     - 3,200 / 8 / 0
     - 8 / 0
     - 3,640 / 0 / 0 for both controllers, the packing and the arbiter, in
       the whole design
     - *Ring 01*
   * - Correlator engines (14)
     - 26,600 / 42 / 56
     - 42 / 56
     - 35,041 / 14 / 80 for the engines and 3,859 / 18 / 0 for the
       acquisition groups and the tracking sequencer, in the whole design
     - *Place and route 05*
   * - Dwell staging buffers
     - 2,400 / 48 / 0
     - about 80 / 0
     - not measured
     -
   * - Context store and scheduler
     - 4,000 / 12 / 0
     - 12 / 0
     - 5,816 / 55 / 2 and 515 / 6 / 0 for the acquisition records, in
       the whole design
     - *Place and route 05*, *Area 01* for the acquisition records
   * - Loop processor, lock and bit sync
     - 3,500 / 4 / 8
     - 4 / 8
     - 4,241 / 4 / 1 in the whole design, with the narrowed datapath
     - *Place and route 05*
   * - MAC, packetizer, register bridge
     - 4,000 / 8 / 0
     - 8 / 0
     - 4,216 / 9 / 0 in the whole design
     - *Area 01*
   * - Time base, holdover, health
     - 800 / 0 / 0
     - 0 / 0
     - 1,825 / 0 / 0 in the whole design
     - *Place and route 05*
   * - Total
     - 50,700 / 136 / 84
     - 173 / 88
     - 67,181 / 207 / 113
     - *Place and route 05*

Against the device, the estimate takes 61% of the LUTs, 65% of the EBR and 54%
of the multipliers. The plan takes 83% of the EBR and 56% of the
multipliers.

The whole-design figures are from the synthesis of the design recorded in
*Place and route 05*, charged to units by instance path (``make synth``
writes them to ``build/synth/usage.md``), so a unit's figure includes what
synthesis moved into it across its ports. They are before the netlist step,
which adds 360 local constant drivers and removes the carry feed-ins.

Staging buffers
~~~~~~~~~~~~~~~

The staging buffers hold the largest share of the EBR, and the plan's figure
is derived here. Every sample is 16 bits (8 I and 8 Q).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Count
     - Words x bits
     - EBR mode
     - EBR each
     - EBR
   * - Acquisition
     - 4
     - 16,384 x 16
     - 16K x 1
     - 16
     - 64
   * - Tracking bank
     - 4 (2 buffers of 2 banks)
     - 4,096 x 16
     - 4K x 4
     - 4
     - 16
   * - Total
     -
     -
     -
     -
     - 80

The requirements' 48 EBR are fewer than the 64 that the four five-period
acquisition buffers alone need.

Whole design
------------

The first whole-design synthesis (*Synthesis 01*) gave the following figures.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - LFE5U-85F
     - Share
   * - LUT4 positions (48,733 LUT4 and 16,940 CCU2C)
     - 82,613
     - 83,640
     - 99%
   * - Flip-flops
     - 83,084
     - 83,640
     - 99%
   * - EBR (DP16KD)
     - 130
     - 208
     - 63%
   * - MULT18X18D
     - 111
     - 156
     - 71%
   * - DELAYF
     - 91
     -
     -
   * - EHXPLLL
     - 1
     -
     -

The design does not fit. The 1,060 TRELLIS_DPR16X4 of distributed RAM and the
6,651 PFUMX of that run also take logic cells and are not in the LUT figure.
The correlator pool alone takes more than two thirds of the LUTs, and the loop processor and
the time base are each about twice their estimates or more. The 91 DELAYF are
the 14 of the capture unit (12 data pairs, over-range and PPS), the 72 of the
SRAM DQ pins and the 5 of RGMII receive.

No run record yet covers placement and routing of the whole design, so the
logic cell count, the routing and the timing of the full image are not
measured.

Flip-flops and distributed RAM
------------------------------

An ECP5 slice holds two LUT4 and two flip-flops that share one clock, one
clock enable and one local set/reset. A distributed RAM cell (DPR16X4) takes
two slices for its 16 x 4 bits and the write port of a third. Placement
therefore gets harder with the flip-flop count, with the number of small
control sets and with the number of distributed RAM cells, not only with the
LUT count.

The figures below come from synthesizing the whole design with the hierarchy
kept (``read_slang --keep-hierarchy`` and ``synth_ecp5 -abc9 -noflatten``)
at commit dc2b155, before the channelizer and FIFO changes below, and count
every instance on its own. They are higher than the flattened
synthesis of the flow, which removes outputs that no parent reads (the end
state of the acquisition engines, for example).

.. list-table::
   :header-rows: 1

   * - Block
     - Instances
     - FF
     - DPR16X4
     - Control sets
   * - Correlator engine
     - 14
     - 2,826 each, 39,564 in all
     - 10 each
     - 52 each
   * - Acquisition control and tracking sequencer
     - 1 each
     - 3,173
     - 15
     - 177
   * - Context store and scheduler
     - 1
     - 5,224
     - 464
     - 161
   * - Everything else
     -
     - 20,560
     - 414
     - 909
   * - Whole design
     -
     - 68,521
     - 1,033
     - 1,975

The engines hold 58% of the flip-flops, and nearly all of them follow from
the engine's arithmetic and its one-beat-per-cycle readout: 884 in the lane
accumulators, 448 in the stagger delay line and 136 in the lane enables that
let each lane be read straight from its accumulator, and 492 in the shadow
job and the running NCO state. Their control sets are few and large (16 of
them are the lane accumulators, 52 flip-flops each), so they pack two to a
slice.

Three rules keep flip-flops and distributed RAM out of the other units:

* A register in front of or behind a multiplier is placed inside the
  MULT18X18D. Yosys does not do this itself, so the filter bank, the
  twiddle multipliers and the requantizer instantiate the primitive under
  ``SYNTHESIS`` with its input and output registers, as the engine does, and
  keep a behavioural copy of the same latency for simulation. This removes
  1,128 flip-flops from the channelizer out of context (3,629 to 2,501) at
  the same latency.
* A RAM written and read on two clocks is block RAM. ``async_fifo`` and the
  gain RAM set ``RAM_STYLE`` of ``simple_dual_port_ram`` to ``block``. Between
  two clocks no collision logic is added, and the read register moves into
  the EBR, so each such RAM trades its distributed RAM cells and read
  register for one or two EBR (57 DPR16X4 and 113 flip-flops for four EBR).
* A same-clock RAM stays in distributed RAM where its read must return the
  old word on a collision, because Yosys emulates that behaviour around an
  EBR with about 40 flip-flops and 25 LUT4 for a 16-bit word. The exception
  is a RAM whose distributed form needs a wide read multiplexer, such as the
  gain and power RAMs of ``readback`` (64 DPR16X4), where the emulation
  costs far less than the multiplexer.

Note that an EBR output without its output register arrives 4.1 ns after the
clock at speed grade 8, so a RAM whose read feeds arithmetic in the same
cycle (the FFT delay lines, the engine's lane energies) stays in distributed
RAM to keep the clock targets.


Logic outside the engines
-------------------------

Outside the 14 engines, most LUTs went into read multiplexers over
registers or distributed RAM, into wide compares with constants, and into
write steering whose select was decoded again in every data bit. The
changes below remove these without changing any port of the unit in any
cycle. Each unit was checked against its previous RTL in a lockstep
testbench on random inputs. The ring units also pass the ring testbench,
and the top-level units the register, snapshot and PLL-loss cases.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - LUT4 positions
     - FF
     - DPR16X4
     - EBR
   * - ``readback``
     - gain and power RAMs in EBR, answer selected behind the RAM outputs
     - 1,117 to 224
     - 35 to 180
     - 64 to 0
     - 0 to 3
   * - ``status_record``
     - record shifted out of word 0 instead of a 20-way read multiplexer
     - 801 to 466
     - 484 to 583
     - 0
     - 0
   * - ``loop_record_framer`` (both)
     - the first six payload words kept in registers, one read port left
     - 985 to 621
     - 416 to 293
     - 36 to 16
     - 0
   * - ``register_file``
     - read source decoded to a six-bit code when the access is taken
     - 1,404 to 1,218
     - 898 to 904
     - 0
     - 1
   * - ``timebase``
     - PPS-lost count stops past its window, compares with constants on
       their own bits, one adder for ``valid_from_frame``
     - 2,011 to 1,719
     - 1,108 to 1,086
     - 0
     - 0
   * - ``ring_arbiter``
     - one turn counter and one request multiplexer for both buses
     - 757 to 548
     - 244 to 241
     - 0
     - 0
   * - ``ring_pack``
     - even samples read one cycle ahead with a write bypass
     - 553 to 461 (EBR), then back to distributed RAM
     - 252 to 253
     - 16 to 0, then 16
     - 0 to 1, then 0
   * - ``staging``
     - write destinations decoded into registered selects
     - 973 to 577
     - 107 to 123
     - 0
     - 80
   * - Total
     -
     - 8,601 to 5,834
     - 3,544 to 3,663
     - 116 to 16
     - +4

LUT4 positions count LUT4, two per CCU2C and six per DPR16X4. Each unit was
synthesized alone (``synth_ecp5 -abc9``, flattened), so the figures are a
little above what the unit takes inside the whole design.

Note that the PPS-lost count used to wrap at 48 bits. It now stops at one
cycle past the 1.001 s window, which is the only value it is compared with,
so the flag can no longer clear itself after 52 days without an edge.
``status_record`` shows a different ``record_data`` while ``record_valid``
is low after a ``clk_ctl`` reset in the middle of a record, and is the same
in every other cycle. ``ring_pack`` reads its even samples one cycle ahead,
and the bypass covers the slot written in that cycle, because the RAM leaves
a read of the word being written undefined. With the samples in EBR it
reaches 180.6 MHz out of context against 167 MHz. The scheduler then took
most of the free EBR, so the samples and the loop processor's record buffers
went back to distributed RAM, which keeps the design at 207 of 208 EBR.


Floorplan
---------

The floorplan gives every unit a region of the LFE5U-85F grid, on which
slices occupy columns 2 to 124 and rows 2 to 93, EBR rows 22, 46, 70 and 82
and multipliers rows 10, 34 and 58. ``scripts/floorplan.py`` holds the
regions and applies them in ``make pnr`` before placement. Each unit is found
by the instance path prefix of its cells (``pool.g_engine[3].``, ``chan.``),
so the floorplan follows the RTL as long as the instance names stay.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Reason
   * - ``net``
     - columns 2 to 23, rows 2 to 30
     - next to the RGMII pins of bank 7 on the left edge
   * - ``chan``
     - columns 2 to 23, rows 31 to 63
     - next to the ADC pins of bank 6 on the left edge, with the nine DSP
       blocks of columns 4 to 23
   * - ``capture``
     - columns 2 to 10, rows 64 to 93
     - below the channelizer, beside the ADC pins
   * - 14 engines
     - seven columns of 13 or 14 tiles between columns 24 and 121, rows 5
       to 33 and 35 to 63
     - each engine in its own block with two DSP blocks of its own
   * - ``ring_a``
     - columns 24 to 121, rows 2 to 4
     - under the SRAM A pins on the top edge
   * - ``ring_b``
     - columns 122 to 124
     - beside the SRAM B pins on the right edge
   * - ``loops``, ``time_base``, ``acquisition_records``, ``sched``,
       ``buffers``, ``acquisition``, ``tracking``
     - side by side in rows 64 to 93, from column 11 to 121
     - under the engines, where EBR rows 70 and 82 hold the scheduler's and
       tracking sequencer's memories

Region sizes
~~~~~~~~~~~~

A region is sized from its unit's cells after packing and a target fill. A
slice holds two logic cells (LUT4 or carry halves) and two flip-flops, and a
distributed RAM write port takes the place of two logic cells. The fill of a
region is the larger of its logic-cell and flip-flop shares, and
``scripts/floorplan.py`` stops the run when a region passes 90%. The targets
are about 87% for the engines, whose arithmetic packs densely, and 75 to 83%
for the control units, whose nets have many distinct inputs per LUT (see
*Place and route 05*). The whole device is 81% full, so the regions cover
nearly all of it, and the logic of units without a region (the register
file, the arbiter, the record framers, about 3,700 logic cells) fills the
space left inside the regions.

The figures below are those of the netlist of commit 4cb2aa7, which
``make pnr`` writes to ``build/pnr/seed1/floorplan.md``.

.. list-table::
   :header-rows: 1

   * - Region
     - Logic cells
     - FF
     - Slices
     - Fill
     - EBR
     - MULT
     - DSP blocks
   * - ``chan``
     - 4,338
     - 2,503
     - 2,640
     - 82%
     - 12
     - 30
     - 9
   * - ``net``
     - 4,072
     - 3,688
     - 2,376
     - 86%
     - 9
     - 0
     - 0
   * - engines 0 to 11, each
     - 2,607 to 2,628
     - 2,459 to 2,485
     - 1,512
     - 86 to 87%
     - 1
     - 6
     - 2
   * - engines 12 and 13, each
     - 2,315 to 2,319
     - 2,629
     - 1,512
     - 87%
     - 1
     - 4
     - 1
   * - ``ring_a``
     - 1,586
     - 1,289
     - 1,176
     - 67%
     - 0
     - 0
     - 0
   * - ``ring_b``
     - 1,544
     - 1,208
     - 1,020
     - 76%
     - 0
     - 0
     - 0
   * - ``capture``
     - 293
     - 728
     - 544
     - 67%
     - 3
     - 0
     - 0
   * - ``loops``
     - 4,292
     - 2,902
     - 2,688
     - 80%
     - 4
     - 1
     - 1
   * - ``time_base``
     - 1,837
     - 1,075
     - 1,232
     - 75%
     - 0
     - 0
     - 0
   * - ``acquisition_records``
     - 1,517
     - 792
     - 1,008
     - 75%
     - 6
     - 0
     - 0
   * - ``sched``
     - 5,945
     - 5,800
     - 3,584
     - 83%
     - 55
     - 2
     - 1
   * - ``tracking``
     - 873
     - 676
     - 560
     - 78%
     - 18
     - 0
     - 0
   * - ``buffers``
     - 379
     - 123
     - 560
     - 34%
     - 80
     - 0
     - 0
   * - ``acquisition``
     - 3,059
     - 2,423
     - 1,904
     - 80%
     - 0
     - 0
     - 0

For example, an engine of 2,616 logic cells at 87% needs 2,616 / 2 / 0.87 =
1,503 slices, and a column of 14 tiles by 27 slice rows holds 1,512.

Block RAM and multipliers
~~~~~~~~~~~~~~~~~~~~~~~~~

EBR and multiplier sites sit in rows of their own, so a region names, apart
from its logic, the rows from which it takes them. Regions take their sites
in the order of the table, nearest to the centre of their logic first. The
design uses 207 of the 208 EBR, so the staging buffers (80 EBR) and the
scheduler (55 EBR) take their memories across whole EBR rows, and their logic
sits where its EBR rows are densest.

Multipliers are taken in whole DSP blocks (two DSP slices, four
MULT18X18D). nextpnr-ecp5 lets the multipliers of one block share four clock
nets and moves a second clock to another CLK pin, but it times every
multiplier register against CLK0. A block that held an ADC and a pool
multiplier was therefore timed on the wrong clock (*Place and route 06*), so
no block may hold multipliers of two clocks. A block also takes at most four
distinct enable and reset nets, and each group of multipliers that shares
local constant drivers brings two of them, so a block holds at most two such
groups. ``scripts/floorplan.py`` counts the blocks each region needs from its
groups and fails a region that gets fewer, and so does a clocked multiplier
outside every region.

Placement modes
~~~~~~~~~~~~~~~

The static placer of nextpnr-ecp5 0.11 does not converge with the logic
constrained to regions (*Place and route 06*). ``make pnr`` therefore binds
every EBR and multiplier to a site of its unit's region
(``FLOORPLAN_MODE=sites``, the default) and leaves the logic to the placer,
which the bound sites pull towards the regions. ``FLOORPLAN_MODE=regions``
constrains every cell of a unit to its region and is meant for the heap
placer. In both modes, ``scripts/floorplan.py --verify`` checks after routing
that every constrained cell stayed in its region, and
``scripts/check_crossings.py`` checks that every register was timed on its
own clock and that no DSP block holds two clocks.
