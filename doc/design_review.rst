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
       base testbench sees the unanchored flag set from every gap and reload
       until the next anchor; record flags after a gap not yet checked at pin
       level
   * - R7
     - A fabric PPS synchronizer's routed delay differs between builds, so the
       latched index can step by one sample after a reload.
     - medium
     - PPS captured in its pin's I/O register behind a register-set DELAYF,
       with both edge samples reported.
     - PPS phase sweep, routed reports of two seeds.
     - open
   * - R8
     - A full search at pin level takes about 12 minutes of simulation per CI
       case.
     - medium
     - A search window limits CI acquisitions to a few bins and lag groups.
     - CI logs simulated cycles and wall time per case, full search in a full-
       length target.
     - open for the full-length target
   * - R9
     - The loop processor budget of 2,604 ctl cycles per update is exceeded at
       52 tracks.
     - medium
     - At most 1,000 ctl cycles per update at the 64-track sizing, result
       queue holds the aligned-epoch burst.
     - Loop processor cycle-count assertion (largest update 312 cycles), full-
       length run with 52 and 64 aligned tracks.
     - assertion met, full-length run open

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
     - met in the model, RTL fine search open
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
