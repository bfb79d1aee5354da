Design review
=============

The plan was reviewed against the requirements before design work began, and
again later. Each row is a fault that was shown with a worked case, the fix
taken into the design, and the test or run that covers it. The state column
says whether that test or run exists and passes at the commit named in the
README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - An acquisition buffer of exactly four periods cuts the coherent sums of
       a vehicle whose epoch falls inside the block, or lets them straddle a
       4 ms bit edge, which costs up to 3 dB at 45 dB-Hz and splits the peak
       across bins.
     - high
     - Five-period buffer of 16,384 samples. Each engine integrates four whole
       periods from its own first epoch, and a pass streams about 12,550
       samples.
     - Model run with the epoch at block samples 0, 1,562 and 3,100 (*Model
       results of acquisition*), and the engine testbench that holds the RTL to
       the model bit for bit.
     - met in the model
   * - R2
     - Two outputs of one PLL are unrelated clocks to nextpnr, so a 9.5 ns
       ctl-to-pool path is reported as passing and captured wrongly.
     - high
     - Pool/ctl ports capture in mid-cycle (8 ns setup and hold by
       construction). A post-route check fails any crossing above 8 ns less
       PLL skew, and testbench assertions check the capture phase.
     - Post-route crossing check and its bad case in the flow self-test, phase
       assertions in every 2:1 boundary module.
     - check and assertions in place, routed figures not yet available
   * - R3
     - SRAM DQ output and tristate registers on clk_pool with read capture on
       a shifted clock put two clocks on one I/O cell.
     - high
     - Every SRAM pin register on clk_pool, only the forwarded clock shifted,
       DQ trimmed with DELAYF.
     - CI packing, the SRAM budget, the ring testbench's SRAM model with timing
       and contention checks.
     - met
   * - R4
     - A pool reset alone loses every context held by a job, and a ctl reset
       alone lets a result land in a cleared context.
     - high
     - Jobs carry a reset generation, contexts held by jobs are reclaimed after
       a pool reset, stale results are dropped.
     - Murphi message model with both resets, scheduler testbench with a pool
       reset under 48 tracks and a queued cancel.
     - met
   * - R5
     - Dual-clock FIFO sides reset alone replay executed register requests or
       re-read pre-gap slot words.
     - medium
     - Every dual-clock FIFO is reset as one unit from either side.
     - FIFO designer test with pointers away from zero, network testbench
       counting executed writes across a clk_ctl reset.
     - met for the register FIFO, ADC gap on the slot FIFO not tested
   * - R6
     - After an ADC clock gap the extrapolated index is several samples off and
       records carry no flag until the next PPS.
     - medium
     - Records are flagged unanchored from any adc-domain reset until the
       first PPS anchor, and carry their epoch's sample index.
     - Top-level gap case, time base testbench.
     - index carries on across a gap in the top-level reset case, and the time
       base testbench (scenario ``gap``, *Time base testbench 01*) sees the
       unanchored flag set from every gap and reload until the next anchor;
       record flags after a gap with tracks are not yet checked at pin level
   * - R7
     - A fabric PPS synchronizer's routed delay differs between builds, so the
       latched index can step by one sample after a reload.
     - medium
     - PPS captured in its pin's I/O register behind a register-set DELAYF,
       with both edge samples reported.
     - PPS phase sweep, routed reports of two seeds.
     - open: the PPS phase sweep is not built, and the PPS register's delay
       has not been compared between routed seeds
   * - R8
     - A full search at pin level takes about 12 minutes of simulation per CI
       case.
     - medium
     - A search window limits CI acquisitions to a few bins and lag groups.
     - CI logs simulated cycles and wall time per case, full search in a full-
       length target.
     - ``make full-runs`` holds the full-window case ``full_acq48``; its
       first 175 ms (``track48``) and the cold searches of ``short_acq12``
       pass, the whole 1.2 s run is open (*Top-level testbench 04*)
   * - R9
     - The loop processor budget of 2,604 ctl cycles per update is exceeded at
       52 tracks.
     - medium
     - At most 1,000 ctl cycles per update at the 64-track sizing, result
       queue holds the aligned-epoch burst.
     - Loop processor cycle-count assertion (largest update 312 cycles), full-
       length run with 52 and 64 aligned tracks.
     - assertion met; the 52- and 64-track aligned runs are not built,
       because the update time is not visible at the pins (*Top-level
       testbench 04*)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - S1
     - The 48-bit sample index wraps after 32.6 days. With valid-from left at
       its last gap, every dwell after the wrap lies "before valid-from" and
       all tracks drop.
     - high
     - Valid-from is kept no more than one ring length behind the write head
       and every frame comparison is modular.
     - Ring testbench fetches across the 48-bit wrap, model unit test of the
       window.
     - met
   * - S2
     - Acquisition results are 0.7 s old at hand-off, so a vehicle with a
       500 Hz/s Doppler rate has left its bin and the fine search around the
       reported cell misses it.
     - high
     - Code phase and Doppler are propagated from the block to the hand-off
       dwell, and the hand-off search is sized in both dimensions for the
       maximum Doppler rate, within the 1 s budget.
     - Model hand-off run at 500 Hz/s (12 of 12 found).
     - met in the model; the RTL fine search is bit-exact with the model in
       the scheduler bench, and ``track48`` hands off 48 vehicles with rates
       up to 500 Hz/s through the pins (*Top-level testbench 04*)
   * - S3
     - A reload returns the PPS delay tap to its default, so the first anchor
       after it can be one sample off without a flag.
     - medium
     - After any reload or reset that clears the tap, anchors are ignored and
       records flagged until the host writes the tap again.
     - Time base testbench, scenario ``resets``: anchors after a ctl reset
       without a tap write.
     - met
   * - S4
     - A new host session that reuses the last sequence number gets the
       stored response and its request is never executed.
     - medium
     - Sequence number 0 starts a session, always executes, may hold reads
       only, and clears the stored response.
     - Network testbench: a second session starting with 0 and then 1.
     - met

Review of the hand-off search
-----------------------------

The hand-off search was reviewed after it was added to the scheduler. Its
rates, its use of the job table, the ring window against the longest search,
resets and host commands during a search, stale results and held acquisition
results were worked through. One fault was found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - H1
     - 48 tracks and four searches that start together. The one controller
       waits for S0 to take the dwell of search A while the dwells of B, C
       and D end. Their three job-table entries are freed only by
       ``HANDOFF_DONE``, which only the controller sends, so tracking is left
       one bank. Fetch and stream then run in series, 43 us a dwell, which is
       2.07 ms of work per 2 ms period for 48 tracks (2.24 ms for 52). A
       tracking candidate is ready whenever the bank frees and tracking issues
       win, so A never issues. The four acquisitions miss 1 s, and the
       tracking backlog grows by 65 us a period until dwells are overwritten
       in the ring after about 1.2 s.
     - high
     - Free a hand-off entry on its dwell's last beat without the controller
       (the beat claim posts the done to S0), and put a search aside while it
       waits for an entry, as while it waits for the ring.
     - Scheduler testbench case ``handoff_issue_starvation``: 48 aligned
       tracks, one-bank engine timing and four results accepted together. It
       failed before the fix (each search issued one of its 12 dwells) and
       passes after it. The Murphi pipeline model checks the release and the
       withdrawn dwell, but not progress in time.
     - met

Review of the pool ports, the gain crossing and the output priority
-------------------------------------------------------------------

Three later changes were reviewed against the requirements, the
specification and the RTL: the registered ports between the scheduler and
the pool, the gain tables that cross whole into a two-bank gain RAM, and the
two output classes of the packetizer with the marked release of a clk_ctl
reset.

For the pool ports, the job queue was traced from the crossing to the offer
(three pool cycles) and from a take to the next offer, through a ctl reset
seen on a mid-cycle edge, a pool reset asserted between edges, and the first
cycles after each release, in which the pool stays in reset one cycle longer
than the queue. No job is offered or taken while the logic behind the port is
in reset. The result readies were traced with the room level one ctl cycle
older. Six beats can then be in flight behind a room level, but new results
can open at most four of the eight result slots in that time, because only
four tracking jobs are ever outstanding and a reissued job cannot return a
beat within six ctl cycles. Neither queue of depth 4 can overflow, because
the job table holds four entries of each kind.

For the gain crossing, a write during a copy, a write on the edge that sends
slot 63, a ctl reset and an adc reset in mid-copy, a copy waiting for the swap
of the one before it, and a gain write in the first ctl cycle after a reset
were traced. Every copy restarts from slot 0, the adc side accepts only slots
in order from 0, and the RAM is never read and written at one address. The
bound on the delay of a gain was recomputed with the word that is still in
the handshake at the write. The worst case, every synchronizer taking its
later edge, is about 7.99 us, so the 8 us bound holds with almost no margin.

For the output priority, the response deadline of the network specification
was recomputed from the frame lengths (1,134 byte times for a raw part and
1,122 for a measurement packet of 16 records) and the alternation of the two
sources of the first class, and it holds as stated. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - L1
     - The scheduler specification says that ``track_beat_ready`` and
       ``acq_result_ready`` are high only in the pool cycle before the
       mid-cycle edge, and that a taken word reaches ctl in the same ctl
       cycle as before. Both flip-flops are loaded from ``pool_phase`` on the
       mid-cycle edge, so they are high in the pool cycle after it, which ends
       on the shared edge. In the case ``reset_then_request``,
       ``track_beat_ready`` is high in 24,938 pool cycles that end on a shared
       edge and in none that end on a mid-cycle edge. A word taken on the
       shared edge is launched on the next mid-cycle edge and reaches ctl one
       ctl cycle after it was taken, so a beat that the pool offers in the
       first half of a ctl cycle arrives one ctl cycle later than before. A
       testbench written from the specification fails on every transfer. The
       rate of one word per ctl cycle is kept.
     - low
     - The readies are now loaded on the shared edge, so they are high in
       the pool cycle that ends on the mid-cycle edge. A word taken there goes
       straight into the crossing's launch register and reaches ctl one pool
       cycle after it was taken, and the ports move one word per ctl cycle.
       *Context store and scheduler*, section
       *Messages*, gives this timing. A simulation assertion in
       ``scheduler.sv`` stops the run when either ready is high in the pool
       cycle before the shared edge, where a taken word would meet no launch.
     - Scheduler testbench (``tb/unit/sched/run.sh``), 49 passed, 0 failed,
       and the top-level cases ``resets``, ``pll_loss``, ``reset_release``,
       ``reset_then_request`` and ``registers``, all with the assertion. A
       copy whose beat ready is loaded from the inverted phase stops at the
       assertion after 132 ns.
     - met
   * - L2
     - The crossing table in *Clocks, resets and crossings* still lists the
       slot gains (``chan.scale.gains``) as a RAM written on clk_ctl without
       a handshake. Both ports of that RAM are now on adc_clk, and the new
       word handshake ``chan.scale.gain_crossing`` is missing, so the list
       of crossings that a release checks is wrong. The adc_clk reset table
       gives the old reason for keeping the gains. *Registers* says that a
       gain register reads the gain that the requantizer uses and that a gain
       written during a calibration is applied at once. In the case
       ``gain_crossing`` a written gain reaches the requantizer 4.5 us after
       the write, and for that time the register reads a gain that no frame
       uses.
     - low
     - The crossing table lists ``chan.scale.gain_crossing`` (clk_ctl to
       adc_clk, handshake into the idle bank) in place of the RAM. The
       adc_clk and clk_ctl reset tables give the bank without reset and the
       table on clk_ctl as the reasons why the gains survive, and a gain
       copy cut by a reset has its own row. *Registers* says that a gain
       register reads the last gain written from the next cycle, that the
       requantizer uses it from the first frame more than 8 us after the
       write, and that gain and power registers survive a ctl reset.
     - The readback testbench in ``tb/unit/net/run.sh`` now reads every gain
       register after a calibration against the requantizer's clk_ctl table
       at once and against the bank in use 500 ctl cycles (8 us) later. Its
       earlier check compared bank 0 of the two-bank RAM and failed on the
       tree before this fix (50 differ). A copy whose banks never swap fails
       the new check (64 differ). The crossing table is still written by hand and no
       check compares it with the RTL.
     - met, table unchecked
   * - L3
     - A request A writes bit 2 of ``reset_request`` while its response
       waits behind a snapshot part, and the host sends a read B 0.8 us
       later. B is executed at 226.71 us with the reset pending, so both
       responses are marked (descriptor word ``0x04FF0EC0``). A's frame
       leaves at 231.44 us and B's packet starts at 231.46 us.
       ``response_sent`` reaches clk_ctl at 231.48 us, ``rst_ctl`` rises at
       231.50 us, and the packetizer gives up B's packet before its
       preamble. B was executed but is never answered, although *Registers*
       says that every request executed after A is answered until one of
       their responses has left. The host retries B after the reset, when
       the stored response is gone, so B executes twice. That matters for a
       write that the ctl reset does not undo (``phy_reset``,
       ``mdio_command``, ``snapshot_control``, bits 0, 1 and 3 of
       ``reset_request``).
     - medium
     - The bridge takes no datagram while ``ctl_reset_pending`` is high, so
       the requests behind A stay in the request FIFO and are dropped whole by
       the reset without being executed, and *Registers* says that they draw
       no response. The case then requires that B is neither answered nor
       executed. Releasing the reset only after the last marked response
       would keep the present text, but a host that keeps sending could put
       the reset off for as long as it sends. Because no later response can
       release the reset, the bridge also releases it when a clk_pool reset
       meets the marked response.
     - Top-level case ``reset_then_request``, now in the list of
       ``tb/top/run_all.sh``. B writes bit 0 of ``reset_request``, so that
       an executed B is seen at the pins as a cut frame, and B must draw no
       response. Before the fix the case ended with ``27 passed, 1 failed``
       (A had no response, B was answered and a frame was cut short). After
       it, ``29 passed, 0 failed``. The network testbench checks a read sent
       behind the reset request and the release when a pool reset drops the
       marked response, and both checks failed before the fix.
     - met
   * - L4
     - A host sends one-operation register requests back to back. The
       bridge answers each in at most 52 ctl cycles (0.83 us) while its
       response takes 0.91 us on the wire, so a response waits at every
       packet choice and telemetry, raw parts and ARP replies never go. The
       telemetry link fills after about 25 records (15 ms at 52 tracks),
       the loop processor then waits in its record step and loop updates
       are missed. The registers interface allowed such requests.
     - medium
     - *Registers* now allows one request outstanding, and *Network unit*,
       section *Transmit path*, derives that the second class then waits
       at most about 390 us and keeps far more line time than telemetry
       needs. The packetizer was not changed.
     - None. The figures are derived and were not run, and no case sends
       requests back to back for longer than a short burst.
     - specified

Review of the flip-flop reductions
----------------------------------

The changes that removed capture and input copies from the scheduler, the
pool control, the engines, the top-level crossings and the block RAMs were
reviewed against the requirements, the specification and the RTL. The
following cases were worked through cycle by cycle:

* The job and command queues, written from the ctl launch register on the
  mid-cycle edge: a job launched on the edge on which ``rst_ctl`` rises, a
  pool reset asserted between edges and released on a shared edge, a word
  behind a full queue, and the first job after each release. A word behind
  a full queue lands in a free word of the eight, never on the head being
  read, and no job is counted after a reset that started before it was
  written.
* Intake without copies in ``track_seq`` and ``acq_ctrl``. The queue changes
  its output register only on a fetch, and a fetch needs an empty output, so
  the word is held while valid is high. When a ctl reset clears valid while
  a job is decoded, the pool can still place the held word on the next edge,
  and ``rst_engines`` clears it one edge later.
* Engine results read through the shared multiplexer, now two cycles per
  engine. The engine holds its peak and total from ``result_valid`` until
  the lane 0 energy beat of its next pass, a whole pass later, and the
  compare register and ``compare_greater`` always belong to the same engine
  when ``compare_valid`` is high. The shared planner changes no output before
  the fourth edge after a group raises ``job_valid``, and the engines load
  the job words on the second.
* The crossings written in place: the valid-from pulse (one ctl cycle long,
  from a time base flip-flop), the anchor copy and the network settings held
  while ``rst_ctl`` is high, the refusal counters with a pool reset seen only
  on a shared edge, and the acquisition record launch into its queue RAM.
* Every RAM whose collision bypass was removed. In each one the read that
  meets a write is either not used, re-read before its first use, or blocked
  by a flag (``arrival_fresh``, the scan drop of the ready frames).

No fault was found in these. The faults below concern a ctl reset that
starts just after a shared edge, which is where ``clock_reset.sv`` asserts
it, and a row of the earlier review.

The simulation checks added with these changes can fire on a fault in the
logic that they watch: the phase check of the readies in ``scheduler.sv``,
the word-holding, RAM collision and flag checks of ``track_seq``,
``acq_ctrl`` and ``acq_group``, and the refusal counter check of
``corridor_top``. Two gaps remain. In a ``ctl_to_pool`` port built without
``CAPTURE_WORD`` the phase
assertion watches ``capture_valid``, which drives nothing in that mode, while
the word that the consumer takes is ``launch_data`` on ``pool_phase``. The
inverted word that ``simple_dual_port_ram`` returns on a collision exists only
in that module, so the inline ``no_rw_check`` RAMs (the job queues, the
scheduler's acquisition entries, the acquisition record queue, the result
assembler and the epoch frames) return the old word in simulation, and a used
collision there can only be seen by a check of its own, as ``track_seq`` and
``context_store`` have.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - P1
     - A ctl reset asserts just after a shared edge S, because
       ``ctl_stretch`` in ``clock_reset.sv`` is loaded on S and sets the ctl
       reset synchronizer at once. ``track_beat_ready`` was loaded on S from
       ``ctl_reset_at_pool``, which still holds the value sampled half a ctl
       cycle earlier, so it is high in the pool cycle after S. A beat offered
       there is taken on the next mid-cycle edge while ``rst_ctl`` is high,
       and the ctl side drops it. The same holds for ``acq_result_ready``.
       This breaks the port rule of *Clocks, resets and crossings* and the
       text of *Context store and scheduler*, section *Messages*, which says
       that the readies are high only while the ctl domain is out of reset.
       No data is lost that the reset would not drop anyway.
     - low
     - ``clock_reset`` exports ``ctl_reset_early`` (``ctl_hold`` since the
       fix of row P2), which is high from the mid-cycle edge before S until
       17 pool cycles after it. It clears the
       inputs of both ready flip-flops beside ``ctl_reset_at_pool``, so the
       readies stay flip-flops, keep their phase and are low from S on.
       ``ctl_reset_at_pool`` covers the rest of the reset, up to the release.
       The readies no longer depend on ``rst_ctl`` reaching the first
       mid-cycle edge after S in time.
     - Scheduler testbench (``tb/unit/sched/run.sh``), step ``ctl reset
       starting on the edge that would raise a beat ready``: the early copy
       rises 0.1 ns after a mid-cycle edge under a beat that the old inputs
       would make ready on the next shared edge S, ``rst_ctl`` rises 0.1 ns
       after S, the copy is held for 16 pool cycles (17 since row P2) and
       ``rst_ctl`` is released on the second ctl edge after that, as
       ``clock_reset`` does.
       Every transfer taken while ``rst_ctl`` is high is counted. The bench
       ends with ``49 passed, 0 failed`` (0 taken). A scratch copy without the
       early copy in the ready inputs ended with ``48 passed, 1 failed`` (1
       taken). The top-level cases ``resets``, ``pll_loss``,
       ``reset_release``, ``reset_then_request`` and ``registers`` pass, and
       the scheduler out of context reaches 186.43 MHz on clk_pool (against
       167) and 94.38 MHz on clk_ctl (against 83).
     - met
   * - P2
     - ``rst_ctl`` asserts through the asynchronous set of the ctl reset
       synchronizer, driven from ``ctl_stretch`` on clk_pool, and is sampled
       on the next mid-cycle edge by ``sched.ctl_reset_at_pool``, the
       ``ctl_rst_at_pool`` flip-flops of every ``pool_to_ctl`` and of
       ``acq_record``, the ``rst_next`` input of both job queues, and the
       enables of the anchor copy (168 flip-flops) and of the network
       settings (``config_take``). nextpnr-ecp5 has no arc from a
       flip-flop's LSR to its Q, so the routed check bounds the path from
       ``ctl_stretch`` to the synchronizer's LSR and the path from the
       synchronizer's Q through the DCCA as two separate paths, each within
       7.7 ns. Their sum with the LSR-to-Q delay can exceed the 8 ns to the
       mid-cycle edge, and nothing bounds it. *Place and route 05* reported
       up to 5.61 ns and 6.07 ns for such paths in the two directions, so
       two segments of that size would pass the check and arrive late. The
       flip-flops can then see the reset in different ctl cycles. An anchor
       accepted on S is then
       copied into some bits of the anchor copy and not others, and a
       snapshot started in that ctl cycle is timed from a torn anchor. The
       crossing table lists ``sched.ctl_reset_at_pool`` as 2:1, which
       assumes a launch on a clk_ctl edge.
     - low
     - ``ctl_stretch`` takes the request on a mid-cycle edge and steps on
       mid-cycle edges only, nine of them, and ``ctl_hold`` sets the ctl
       reset synchronizer synchronously on clk_ctl. The asynchronous set is
       kept for loss of PLL lock alone. A requested ctl reset crosses to
       clk_ctl as a 2:1 word, and ``rst_ctl`` rises as a clk_ctl register
       output on the shared edge after the request is taken, as before, so
       the routed check bounds it at every pool-side sampler.
       ``ctl_reset_early`` is ``ctl_hold`` alone, which rises on the same
       mid-cycle edge as before and now holds one pool cycle longer, and
       ``rst_ctl`` still lasts ten ctl cycles.
     - The structure was read from ``clock_reset.sv`` after the change: the
       only asynchronous input of the ctl chain is the PLL lock. The
       top-level cases ``resets``, ``pll_loss``, ``reset_release``,
       ``reset_then_request``, ``fault_counts``, ``registers`` and
       ``register_map`` and the scheduler testbench (59 passed, with its
       reset sequence moved to the new hold) pass. No routed figure exists,
       because the whole design does not route, and a zero-delay simulation
       cannot tell the two structures apart.
     - fixed
   * - P3
     - Row L1 above says that the readies are loaded on the mid-cycle edge,
       that a taken word reaches ctl one ctl cycle later than before, and
       that the assertion in ``scheduler.sv`` stops the run when a ready is
       high in the pool cycle before the mid-cycle edge. The RTL now loads
       the readies on the shared edge, they are high in exactly that cycle,
       and the assertion checks the other cycle. The row describes a design
       that no longer exists, and its bad case, a ready loaded from the
       inverted phase, is the present RTL.
     - low
     - Row L1 now gives the present phase and latency, and its bad case
       was repeated against the present assertion.
     - Row L1, covered-by column.
     - met

Review of the receive clock
---------------------------

The receive capture on a PLL that follows RXC was reviewed against the
requirements, *I/O timing budgets* (sections *Device figures*, *PLL* and
*RGMII*), *Pin and bank plan*, *Network unit*, *Clocks, resets and
crossings*, the RTL, the LPF and the Trellis database. The pin, the PLL
settings, the budget, lock and reset behaviour, link loss and speed changes,
the crossings of ``clk_rx`` and the PLL model of the testbenches were worked
through. nextpnr-ecp5 0.11 was run on the whole design (``--pack-only``,
with the packed netlist written out) and on a small routed design that holds
the receive PLL as ``clock_reset`` sets it, five IDDRX1F and the RGMII
receive pins of the LPF.

The following held. C2 is PIO A of row 11 on the left edge, in bank 7, with
the function ULC_GPLL0T_IN. Its complement C1 carries no port, bank 7 keeps
15 of 32 pins and the pin check passes. With CLKI_DIV 1, CLKFB_DIV 1 and
CLKOP_DIV 6 the phase detector runs at 125 MHz and the VCO at 750 MHz. nextpnr
places the PLL on ``EHXPLL_UL``, brings RXC to CLKI on the dedicated route,
derives 125 MHz for ``clk_rx`` and promotes eight globals (``rst_engines``,
``pool_phase``, ``rst_ctl``, ``clk_pool``, ``clk_ctl``, ``adc_dco_p``,
``clk_rx`` and ``clk_sram``). The sums of the budget come out as stated
(x = ±0.45 ns, margins of 0.245 and 0.353 ns, and the rows of 66 and 84
taps). At 100 or 10 Mb/s the VCO would have to run at 150 or 15 MHz, which
the model refuses to lock on. The request FIFO and both handshakes of
``clk_rx`` are reset as one unit from either end, so a long loss of lock holds
the clk_ctl end of the request path in reset and no word crosses. The case
``rxc_loss`` ends with ``18 passed, 0 failed`` and the primitive benches with
``10 passed, 0 failed``. The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - X1
     - The feedback of the receive PLL does not pass the global network, so
       ``clk_rx`` does not reach the I/O cells in phase with the RXC pin.
       When nextpnr-ecp5 promotes ``clk_rx`` it inserts a DCCA and moves
       every sink to the buffer output except CLKFB, which stays on the CLKOP
       net. In the packed design the CLKFB of ``clocks.rx_pll`` shares the
       net ``clk_rx`` with CLKOP and the DCCA input only, and the five
       IOLOGIC clocks are on ``$glbnet$clk_rx`` behind the DCCA at
       ``X67/Y0/TDCC2``. In the routed test design CLKFB runs from
       ``JCLKOP_PLL`` through ``JF0``, ``V02S0201``, ``V00B0000`` and
       ``JCLK0`` to ``JCLKFB3``, 0.70 ns in the timing model of nextpnr, on
       no global wire. The loop then holds CLKOP 0.70 ns ahead of RXC at
       CLKI, and the I/O cells see ``clk_rx`` one global insertion G after
       CLKOP, so x = G - 0.70 ns. With G taken as the global part of the
       clock insertion of *Device figures* (1.15 to 2.15 ns after the
       LVCMOS25 buffer), the hold margin 0.803 - x runs from 0.35 to
       -0.65 ns before the other rows of the budget, and from -0.10 to
       -1.10 ns with their ±0.45 ns. x spreads over 1.9 ns against a
       1.50 ns window, so no phase setting can centre it.
     - high
     - Fixed. A DCCA in ``clock_reset`` sits between CLKOP and ``clk_rx``,
       and CLKFB is taken from its output. The netlist step must then keep
       CLKFB and the IDDRX1F SCLK pins on the buffer output, because
       ``scripts/global_fabric_sinks.py`` keeps only flip-flop control pins
       there, and on the test design it moved exactly these six sinks back
       to the buffer input, so the step now also keeps I/O register clocks,
       RAM clocks and CLKFB on a buffer output. Routed without that step,
       the test design takes
       CLKFB from the spine that also feeds the I/O cells (``G_VPTX0000``,
       ``L_HPBX0000``, ``G_HPBX0000``, ``JCLK0``, ``JCLKFB3``), and the
       ±0.2 ns skew row of the budget then covers the difference. A check
       on the routed design that the CLKFB route of the receive PLL
       contains an HPBX wire would fail on the tree before the fix. No
       routed check of the whole design exists (it does not route).
     - ``scripts/check_rx_feedback.py`` in ``make netlist``: CLKFB and the
       five RX IDDRX1F clocks on the buffer output, CLKOP driving the buffer
       alone, FEEDBK_PATH "CLKOP". Its four rewired bad cases
       (``scripts/test_check_rx_feedback.py``) are refused in the same step.
       No simulation can show the fault (row X3).
     - fixed
   * - X2
     - The budget row for the input buffer, RXC pin against a data pin
       (±0.05 ns), leaves out the route from the RXC pad to the PLL. In the
       timing model of nextpnr the RXC pad reaches CLKI in 0.25 ns
       (``JPADDIA_PIO``, ``REFCLK1``, the PLLREFCS mux, ``CLKI_PLL``), while
       a data pad reaches its IOLOGIC in 0.05 ns. With the feedback on the
       global network (row X1 fixed), the capture edge is 0.20 ns later than
       the budget assumes, so x = +0.20 ± 0.45 ns and the margins are
       0.44 ns of setup and 0.15 ns of hold instead of 0.24 and 0.35 ns. The
       nominal x is then 0.15 ns from the window centre rather than 0.05 ns.
     - low
     - Fixed in the budget. The route is a model row of +0.20 ns in
       *RGMII*, with margins of 0.44 and 0.15 ns there and in the README's
       known issue on the receive budget. A phase shift cannot centre it,
       because CLKOP is the feedback.
     - The routed test design of row X1 with a post-route script that prints
       the route delay of each pin (``getNetinfoRouteDelay``).
     - fixed
   * - X3
     - The EHXPLLL model never reads CLKFB. It places every output edge on
       the input edge whatever drives CLKFB, and ``tb_top`` gives
       ``clk_rx`` no clock-network delay, because its comment assumes that
       the PLL cancels it. A copy of ``tb_pll_track`` with CLKFB tied low
       ends with ``84000 output edges compared`` and ``PASS``, as the
       original does. No case can therefore fail on row X1 or on any
       feedback taken from the wrong net.
     - low
     - Partly fixed. The model compares every rise of CLKFB with the last
       rise of the output named by FEEDBK_PATH and raises LOCK only after
       three rises in a row that CLKFB followed within a quarter of the
       output period. A missed rise or any other CLKFB rise drops it. Open:
       the model does not move its outputs by a feedback delay, so a late
       feedback does not make CLKOP early, and ``tb_top`` still gives
       ``clk_rx`` no clock-network delay.
     - ``tb_pll_feedback`` in ``make sim-prims``: CLKFB open, on CLKOS, on
       CLKOS2 2.67 ns after CLKOP and on an unrelated 100 MHz clock never
       raise LOCK, and opening a 1 ns feedback after lock drops LOCK within
       1.5 output periods. On the model before the change it ends with six
       wrong results. ``tb_pll_no_feedback``, written apart from the model,
       keeps copies with CLKFB unconnected, tied low, from CLKOS and from
       the input, none of which may lock, and one from CLKOP, which must.
       It failed on the model before the change with four errors.
     - open for the feedback delay
   * - X4
     - The ``clk_rx`` part of *Clocks, resets and crossings*, section *Reset
       of one domain*, says that the receive side receives nothing until
       the PLL locks again and two ``clk_rx`` edges have passed. Only
       ``rst_rx`` is released on the second edge. ``rst_receive`` follows two
       edges later, and the joint reset of the request path then waits for
       its clk_ctl end, so the receiver (``rx_link_rst``) is released on the
       11th or 12th ``clk_rx`` edge after LOCK rises. A request whose
       preamble starts on the third edge has its SFD on the tenth and is
       lost, where a testbench written from that text expects an answer.
       The case ``rxc_loss`` does not see this, because it sends its request
       after ``rx_link_rst`` falls.
     - low
     - Fixed in the text. It states that receiving resumes 11 to 12 ``clk_rx`` edges after
       LOCK rises (two for ``rst_rx``, two for ``rst_receive`` and the rest
       for the joint reset with clk_ctl), and that the release after which a
       request is received is the fall of the receiver's reset.
     - An Icarus bench of the two reset synchronizers and ``paired_reset``,
       connected as in ``clock_reset`` and ``network_core`` (``clk_rx``
       125 MHz, clk_ctl 62.5 MHz, four LOCK phases). ``rst_rx`` is released
       on edge 2 and the receiver on edge 11 or 12.
     - fixed

Review of the gap restart
-------------------------

The change that restarts the sample index from the samples counted up to an
ADC clock stop, and that moves the carrier frequency over a lost dwell, was
reviewed against the requirements, *Time base* and *Context store and
scheduler*. The following cases were worked through:

* gaps just after a ratio window starts and just before it ends, a gap inside
  a window, two gaps in one window, a gap right after the PLL lock, and a gap
  that outlasts the first window
* a ctl reset during a gap, during the return of the clock and during a
  requested reload, and a ctl reset just after the release
* loss of the PPS and of the 10 MHz before a gap, and a clock that returns at
  another frequency within 0.1%
* the crossing of the divided ADC clock into clk_ctl
* the widths of the ratio, the product and the quotient for a 1 s gap
* the shift-and-add of a lost dwell against every write-back path, at the
  longest dwell and the largest carrier rate

The divided clock crosses as one bit through the two-flop synchronizer that
the crossing table lists, and every count built from it is kept in clk_ctl.
Each level of the toggle lasts about 5 cycles, so each change is counted
exactly once, and no multi-bit value crosses. At 0.1% on both clocks a window
holds at most 13.45 million changes (24 bits hold 16.8 million) and 107.6
million samples (27 bits hold 134.2 million). A 1 s gap extrapolates about
62.5 million cycles, so the product stays below 2\ :sup:`53` of its 75 bits
and the quotient, about 10\ :sup:`8`, fits the 48-bit index. The loss of a
reference changes only the third source of the ratio. A clock that returns
at another frequency within 0.1% of nominal moves a reload by at most 14
samples, 0.2% of the 6,900 samples that it extrapolates after the return.

A lost dwell's shift-and-add ends 13 cycles after its write-back is taken. The
entry is read in S3 only after ``P_READY``, which takes two divider runs of
14 cycles, and no other write-back is taken before then. A ctl reset stops
the add together with the write-back, and a pool reset does not reach either.
The product of the longest length (8,191) and
the largest rate (2\ :sup:`31`) is below 2\ :sup:`44`, so the sign-extended
rate does not overflow the 48-bit frequency, which wraps as the engine's
does. No fault was found in these.

Each fault below was shown with the time base testbench on a scenario of its
own, whose releases were compared with the true index of the first sample
after each hold, or with a top-level case. Track return was taken from
``gap_return`` of the model at 45 dB-Hz with the 0.5 s limit. The reference
of the time base testbench applies the same ratio rules as the RTL, so in rows
G1 and G2 its ``index_load`` checks pass and the fault shows only against the
true index.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - G1
     - The first gap starts more than 67 ms after the PLL lock and ends after
       the first window (2\ :sup:`26` cycles, 1.07 s). The end of the window
       closes the count since the lock while the hold is still on, and the
       window is not clean, so the reload takes the measured second, which
       stays nominal until a trim or two anchors a second apart have been
       measured. With the clocks of ``gap_drift`` (oscillator -250 ppm, ADC
       +45 ppm, no 10 MHz, one PPS) a 1 s gap from 0.75 s restarts 29,511
       samples low. With the 10 MHz and
       the PPS present and the clocks at +20 and -20 ppm, the second PPS
       falls in the gap and no trim has been measured yet, so the same gap
       restarts 3,992 samples high. In the model no track returns from either
       error. The study in *Track return after an ADC clock gap* gives -37
       samples for this gap, because it applies the count since the lock.
     - high
     - Fixed with G2. The count since the lock no longer closes at the end
       of the first window. It counts only in ``G_RUN``, so a hold in
       progress keeps it with the cycle of its last change, and it stops once
       it spans 2\ :sup:`26` cycles of its own count. The bench reference
       (``count_at``), the model (``ratio_source``) and *ADC clock gaps*
       follow the same rule.
     - The time base testbench run of the 1 s gap from 0.75 s (clocks of
       ``gap_drift``) gives ``index_load`` 178,014,791 against a true
       178,014,791. The model study gives -37 samples and a return after
       3.9 ms. The committed scenarios ``gap_window_end`` and
       ``gap_window_end_referenced`` compare each release with the true
       index and restart 0 samples off (-29,513 and +3,989 before the fix),
       and the equivalence check passes.
     - fixed
   * - G2
     - A reload finds no clean window and no usable count since the lock. This
       happens for a gap within 67 ms of the lock, and for any reload after
       the first release until a window ends clean, which is 2.15 s after the
       lock once the first window holds a stop. The reload then takes the
       measured second. Its clk_ctl cycles stay nominal for good with the
       oscillator of ``gap_drift`` and no 10 MHz, because that oscillator lies
       outside the window in which two anchors measure them. With those
       clocks a 1 s gap from 40 ms restarts 28,332 samples low, and a 10 us
       stop at 0.3 s followed by a 0.9 s gap from 1.2 s restarts 26,551
       samples low. No track returns from either in the model. The run record holds that no
       track can be in lock within 67 ms of the lock, but ``gap_short`` has
       two tracks in lock at 35 ms.
     - medium
     - The count restarts at every release as well as at the lock, in a
       cycle count of its own (``run_cycle``), and serves any reload without
       a clean window once its last change is 2\ :sup:`22` cycles from its
       start. Only a gap within 67 ms of the lock or of a release, with no
       clean window, falls back to the second. That remainder has no fix from
       the two clocks, because a count of 67 ms is already 1.2 ppm, 120
       samples over 1 s. It is listed in the known issues with its figure.
     - Time base testbench runs with the clocks of ``gap_drift``: the 10 us
       stop at 0.3 s and 0.9 s gap from 1.2 s restart 11 samples low and
       2 samples high against the true index. The 1 s gap from 40 ms still
       restarts 29,514 low, the known remainder. In the model the second
       case returns after 3.9 ms. ``gap_early`` now expects its request
       reload from the count since the release and passes. The committed
       scenario ``gap_second_reload`` restarts 10 samples low and 4 high
       against the true index (-26,551 before the fix).
     - fixed
   * - G3
     - A ctl reset while the clock returns from a gap (the 4,096 steady
       cycles and the reload after them) or during a requested reload clears
       ``gap_step``, ``adc_hold`` and ``index_load``. The adc domain is
       released with no reload, and ``adc_control`` sends the capture unit,
       which reports that it is not running, ``index_load`` = 0 as after
       configuration. The time base counts on from its old point, since it
       sees no silence. The sample index therefore steps back by the whole
       count since configuration, every track's next frame lies that far
       ahead of the ring, and timestamps are wrong until the next anchor. The *Resets* table of *Time base* says that the index carries
       on across a gap after a ctl reset, which holds only while the clock
       stays stopped through the reset.
     - high
     - ``gap_step``, ``adc_hold``, ``index_load`` and ``valid_from_valid``
       are reset on loss of PLL lock only, so that a ctl reset in a hold ends
       in the reload that the hold was waiting for. A release inside the
       reset moves the reference point and restarts the count of G2 as any
       release does. The steady count restarts with the reset, which only
       delays the release. ``gap_count`` keeps its ctl reset.
     - Time base testbench runs with a 0.1 s gap: a ctl reset 30 us after
       the clock returns delays the release by the restarted steady count and restarts
       8 samples low against the true index, and a ctl reset in the
       arithmetic keeps the release cycle of the run without it and restarts
       7 samples low. ``clock_stop_1us``, ``clock_stop_3us`` and ``resets``
       pass, and the equivalence check compares every other port through
       such resets. A copy of ``clock_stop_3us`` with the ctl reset at
       430 us restarts at index 40,195, 2 samples below the case without
       it. The committed scenarios ``gap_reset_return`` and
       ``gap_reset_request`` restart 5 and 11 samples low against the true
       index, where the hold dropped and ``index_load`` stayed 0 before.
       Before the fix: ``clock_stop_3us`` with a ctl reset requested at
       430 us, about 28 us after the clock returns, gives a snapshot at
       stimulus word 69,796 with index 26,856, and the check reports ``the image's
       index steps by -42862 samples over the clock gap``. With the reset at
       520 us, after the release, the index restarts at 40,197 and the two
       snapshots differ by 25 samples. Both runs also fail header time checks
       that the case's host steps after a ctl reset do not model. In the time
       base testbench a ctl reset 30 us after the clock returns from a 0.1 s
       gap drops the hold with no ``valid_from`` and leaves ``index_load`` at
       0. With the clock stopped through the reset the hold comes back 17
       cycles later and the reload is 7 samples low, as without it.
     - fixed
