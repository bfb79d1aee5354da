Clocks, resets and crossings
============================

The image runs on five clocks. Each clock domain has its own active-high
synchronous reset, which is asserted at once, even with its clock stopped,
and released on two edges of its own clock by ``reset_sync``. A requested
ctl reset is asserted on a ``clk_ctl`` edge instead (see `Reset sources`_),
and only the loss of PLL lock asserts ``rst_ctl`` at once. Every
structure that spans two domains (dual-clock FIFO, handshake, record link)
is reset as one unit by ``paired_reset``. A reset of either side is asserted
in both sides together, and each side is released only after the other side
has run its own reset on its own clock. A crossing therefore stays in reset
while one of its two clocks is stopped.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Logic
   * - ``adc_clk``
     - ADC DCO on ``adc_dco_p`` (PCLKT6_0)
     - 100 MHz, stops during an ADC clock gap
     - capture unit, channelizer, write side of the slot FIFO, snapshot
       buffer writes, ``adc_clock_divider``
   * - ``clk_pool``
     - EHXPLLL CLKOP from ``osc_25m``
     - 125 MHz
     - ring packing, ring controllers and SRAM pin registers, staging
       buffers, correlator pool, pool side of the record links, packetizer,
       RGMII transmit, PPS output, raw snapshot hand-over
   * - ``clk_ctl``
     - EHXPLLL CLKOS
     - 62.5 MHz, every rising edge on a rising edge of ``clk_pool``
     - scheduler, context store, loop processor, time base, register file,
       register bridge, ADC SPI, MDIO
   * - ``clk_sram``
     - EHXPLLL CLKOS2
     - 125 MHz, 4.0 ns after ``clk_pool``
     - the ODDRX1F of ``sram_a_clk`` and ``sram_b_clk`` only
   * - ``clk_rx``
     - CLKOP of the receive EHXPLLL, which follows the PHY receive clock on
       ``rgmii_rxc`` (ULC_GPLL0T_IN)
     - 125 MHz, in phase with the ``rgmii_rxc`` pin, only at 1000 Mb/s
     - RGMII receive, receive filter, write side of the register request
       FIFO (the network unit's ``rgmii_rxc`` clock)

The PLL settings and the phase of ``clk_sram`` are derived in *I/O timing
budgets*, section *PLL*, and the receive PLL in section *RGMII*.

The pool and ctl domains exchange words at 2:1 without synchronizers.
``pool_phase`` is high in the ``clk_pool`` cycle that starts on an edge shared
with ``clk_ctl``, so a pool register enabled by it changes on the pool edge in
the middle of the ctl cycle. A ctl-to-pool word is launched by ``clk_ctl`` and
captured on that mid-cycle edge. A pool-to-ctl word is launched on the
mid-cycle edge and held until the next one, so ``clk_ctl`` captures it in the
middle of its stable time. Both directions get 8 ns of setup and 8 ns of hold.

``pool_phase`` itself is found by sampling a ``clk_ctl`` toggle on every
rising edge of ``clk_pool``. The toggle launched on a shared edge is taken on
the mid-cycle edge one pool period later, so the path has 8 ns less the PLL
output skew, like every other 2:1 crossing. The sample taken on the shared
edge itself must still see the old value. That is a hold condition between
the two PLL outputs, which nextpnr does not check, so the routed check bounds
the earliest arrival at ``toggle_at_pool`` instead (see *Routed bound*). If
the sample took the new value, ``pool_phase`` would mark the wrong half of
every ctl cycle.

The ctl domain reset ``rst_ctl``, the engine reset ``rst_engines`` and
``pool_phase`` each reach between 1,000 and 2,200 cell pins spread over most
of the array. Each is driven through a DCCA onto one of the eight global
networks that can feed fabric pins, so that it uses no general routing. The
five clocks take the other five of those eight networks, because each of them
also reaches a block RAM or multiplier clock pin, which nextpnr counts as a
fabric pin. A ninth global buffer would leave one clock on general routing
without a warning, so ``rst_pool`` stays on general routing.
The global network adds its insertion delay to each of these paths, which
nextpnr times like any other path in the domain.

So that no ``rst_pool`` net spans the die, the pool reset synchronizer
repeats its last stage, and each copy drives the units of one part of the
array. The floorplan places the copies of the two ring controllers, the
network and the scheduler group in the regions of their units, in sites mode
on the flip-flop site nearest each region's centre, because the placer would
otherwise put every copy next to the first stage. The pin counts below are
those of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Net
     - Units
     - Pins
   * - ``rst_pool``
     - ring packing and arbiter, ring frame, refusal counters, valid-from,
       slot FIFO read side, capture crossings, raw snapshot hand-over
     - 128
   * - ``rst_pool_ring_a``, ``rst_pool_ring_b``
     - ring controllers A and B
     - 144 each
   * - ``rst_pool_net``
     - network
     - 67
   * - ``rst_pool_pps``
     - PPS output
     - 32
   * - ``rst_pool_control``
     - scheduler, staging buffers, acquisition records, engine reset
     - 30

Every copy samples the synchronizer's first stage on the same edge as the
last stage, so every unit leaves a pool reset on the same ``clk_pool`` cycle
as it did from one net. After a release that is asynchronous to ``clk_pool``
(PLL lock) two copies can differ by one cycle only if the first stage is
still unresolved when they sample it, the same event that would make a
single last stage metastable. Note that a copy placed across the die leaves
the first stage less of its cycle to resolve than a neighbouring last stage,
and that the path from the first stage to each copy is a ``clk_pool`` path
as long as the die is wide.

Reset sources
-------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Length
   * - ``rst_adc``
     - an ADC clock gap (``adc_hold`` of the time base), bit 1 of
       ``reset_request``
     - the gap and the index reload, or about 217 ``clk_ctl`` cycles
       (3.5 µs) for a register request, which goes through the same hold and
       reload
   * - ``rst_pool``
     - bit 0 of ``reset_request``, loss of PLL lock
     - one ``clk_ctl`` cycle of request plus the synchronizer, about four
       ``clk_pool`` cycles
   * - ``rst_ctl``
     - bit 2 of ``reset_request`` once a register response has left the
       packetizer, loss of PLL lock
     - ten ``clk_ctl`` cycles for a request, which the pool side holds for
       nine mid-cycle edges and which sets the synchronizer on the
       ``clk_ctl`` edges between them
   * - ``rst_rx``
     - loss of lock of either PLL, and for the network's receive side alone
       (``rst_receive``) bit 3 of ``reset_request``
     - while either PLL is unlocked, plus two ``clk_rx`` edges, or one
       ``clk_ctl`` cycle of request plus two ``clk_rx`` edges

A requested ctl reset starts in the pool domain. ``ctl_stretch`` takes the
request on a mid-cycle edge and counts nine mid-cycle edges, and while it
runs it sets the ctl reset synchronizer synchronously on each ``clk_ctl``
edge. ``rst_ctl`` therefore rises as a ``clk_ctl`` register output on the
shared edge after the request is taken, and reaches every pool-side sampler
(``sched.ctl_reset_at_pool``, the ``ctl_rst_at_pool`` flip-flops of every
``pool_to_ctl`` and of ``acq_record``, the job queues, the anchor copy and the
network settings) as a 2:1 word within the routed bound. The scheduler's
``ctl_reset_early`` is the pool-side hold itself, high from the mid-cycle
edge that takes the request.

A ctl reset is held back until ``response_sent`` pulses, so the host receives
the response to the write that asked for it. The register bridge takes no
request while the reset waits, so that response is the only one marked to
release it, and every request behind it is dropped by the reset without being
executed (see *Network unit*, section *Register bus*). If a clk_pool reset
meets the marked response after the bridge has begun to offer it, the reset
follows at once and the response can be lost.

A loss of lock of the oscillator's PLL resets ``clk_pool``, ``clk_ctl`` and
``clk_rx`` together. A loss of lock of the receive PLL resets ``clk_rx``
alone. The adc domain is reset by neither, and the sample index runs on.

Port rule
---------

A port whose logic is in reset holds ``ready`` and ``valid`` low. A word that
is offered to it waits and is not lost. Ports inside one domain accept a
transfer in the first cycle after that domain's release, except the pool's
job and command ports, whose ready is a flip-flop of its own and rises in the
second cycle. A crossing releases
its two sides later than the domain reset, by two to four cycles of the slower
clock, so a transfer offered to a crossing in the first cycle after release
waits those cycles. The 2:1 ports are not built with ``paired_reset``. A
ctl-to-pool port refuses words until the pool reset has been seen clear on a
mid-cycle edge, one or two ``clk_ctl`` cycles after ``rst_pool`` is released,
and a pool-to-ctl port refuses until the ctl reset has been seen clear in the
same way.

Reset of one domain
-------------------

The sections named below give the details of their own units. The tables say
what each reset alone does everywhere else.

``adc_clk``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit or port
     - Effect
   * - Capture unit
     - The sample stream stops and the sample index is lost. The DELAYF taps,
       their stepper and the tap port are not reset, so a load runs on to
       its tap. After release the unit waits for
       ``index_load`` from ``adc_control``, which sends it once the
       synchronized reset is low, and numbers samples from it. See *Time
       base*, section *ADC clock gaps*.
   * - Channelizer
     - The pipeline and the frame tags are cleared. The first frame that
       leaves is ``t0 + 7`` (see *Channelizer*, section *Frame validity*).
       The gains are kept, because the bank of the gain RAM in use has no
       reset and the gain table on ``clk_ctl`` runs on. A copy not yet
       swapped in is dropped, and a new one starts from slot 0 once the gain
       handshake has left its reset.
   * - Slot FIFO
     - Both pointers restart and the words in it are lost. The pool side
       shows no word until both sides are released. ``ring_pack`` drops the
       even sample left without its partner and sets the pool fault bit.
   * - Ring controllers
     - The write head stays. At the release the time base sends
       ``valid_from_frame``, and every dwell before it is refused.
   * - Time base
     - Records are unanchored until the next accepted anchor. An ADC clock gap
       is counted, a requested adc reset is not (see *Time base*, section
       *Resets*).
   * - Pool, scheduler, network
     - No change. Tracks whose dwells are refused continue as *Context store
       and scheduler* describes.
   * - Ctl and pool sides of the adc crossings
     - ``ready`` low until the adc side has run its own reset, which for a
       gap is after the clock returns.

``clk_pool``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit or port
     - Effect
   * - Slot FIFO
     - Reset as one unit. The adc side refuses slot words for the reset and
       about three ``adc_clk`` and two ``clk_pool`` cycles after it. Those
       words are lost and counted once in ``fifo_overflows`` (status packet,
       fault bit 4), or not at all if no slot word was offered in that time.
   * - Ring packing and controllers
     - Queues, write head and valid-from are cleared. A write already on the
       SRAM bus still drives its data cycle. Words written before the reset
       are never served, because valid-from restarts at the pair after the
       first write. The request ports accept in the first cycle after
       ``fetch_abort`` falls, which is one cycle after ``rst_pool`` and the
       first cycle after the requesters' own release.
   * - Staging buffers and correlator pool
     - Cleared. Every dwell and acquisition in flight is dropped and returns
       nothing. The job and command ports accept from the second cycle
       after release. The scheduler reclaims every context held by a job (see
       *Context store and scheduler*, section *Generations and resets*).
   * - PPS output
     - Low until the next accepted or synthetic anchor (see *Time base*,
       section *Resets*).
   * - Network
     - See *Network unit*, section *Resets*.
   * - Raw snapshot hand-over
     - A snapshot that the pool holds is offered again by the capture unit
       and sent again from part 0.
   * - Status counters
     - The ring refusal counts restart at 0. The pool fault bit is cleared,
       and the first unpaired frame after release can set it again.
   * - Capture and network crossings to the pool
     - ``ready`` low until both sides are released. A snapshot done that the
       handshake had not yet accepted is sent again after release. One that it
       had accepted is offered again like a held snapshot.

``clk_ctl``
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit or port
     - Effect
   * - Register file
     - Every register returns to its default, among them ``device_mac``,
       ``device_ip``, ``control`` and ``pps_tap``. Until you write them
       again the image answers only requests to 0.0.0.0 (see *Registers*,
       section *Register map*) and sends no data packets. The ``adc_tap``
       registers read 0, while the DELAYF taps keep their settings. The gain,
       power and track staging registers keep their words, which are held in
       RAM without reset. ``reg_ready`` is high in
       the first cycle after release.
   * - Register request path
     - Reset as one unit with its ``clk_rx`` side (see *Network unit*,
       section *Resets*). While ``clk_rx`` is stopped or the receive PLL is
       unlocked the path stays in reset.
   * - Scheduler, context store, loop processor
     - See *Context store and scheduler*, section *Generations and resets*.
   * - Correlator pool
     - Reset through ``pool_job_abort`` one ``clk_pool`` cycle after the
       reset is seen on a mid-cycle edge. The rings and the staging buffers
       run on, but every ring fetch taken before that cycle is dropped (see
       *Ring fetches across an abort*).
   * - Time base and PPS output
     - See *Time base*, section *Resets*.
   * - Capture unit and channelizer
     - They run on, and the index is not reloaded. A hold or reload that the
       reset meets runs on, and the capture unit gets the ``index_load`` of
       its release. Their ctl-side crossings
       are reset as one unit, except the tap port, which is not reset. The gain table keeps its words and the
       requantizer keeps the bank in use. A gain copy in progress is dropped
       and sent again from slot 0 after the release.
   * - Status counters
     - ``fifo_overflows``, the fault bits, the gap count, the lost dwells and
       the dropped results restart at 0. The generation advances. The pool
       fault flag is cleared at its source in ``clk_pool`` by
       ``rst_engines``, which starts within two ``clk_ctl`` cycles of the
       reset (see *Counts and faults across clocks*).
   * - PHY
     - ``phy_reset_n`` stays high, so the link stays up. An MDIO frame in
       progress is cut, and a high MDC phase that the reset meets lasts
       another 16 cycles before MDC falls.

``clk_rx``
~~~~~~~~~~

``rst_rx`` is asserted with the domains of the oscillator's PLL and while the
receive PLL is unlocked, and the network's receive side alone can be reset by
bit 3 of ``reset_request``. *Network unit*, section *Resets*, gives the
effect on the receive side. A stop of RXC, which a PHY reset or a link loss
can cause, or a link at 100 or 10 Mb/s unlocks the receive PLL, so the
receive side is reset and receives
nothing until the PLL locks again at 125 MHz. ``rst_rx`` is released on the
second ``clk_rx`` edge after LOCK rises, ``rst_receive`` two edges later, and
the joint reset of the request path then waits for its clk_ctl end, so the
receiver leaves reset on the 11th or 12th ``clk_rx`` edge after LOCK rises.
A frame cut by the stop is dropped, and a request whose frame starts in the
first ``clk_rx`` cycle after the receiver's release is received. Nothing outside
the receive side is reset, and a ctl reset during the stop holds the
register request path in reset until the receive side is released. The PLL
model of the testbenches runs its outputs on through a stopped input and
drops LOCK at the first input edge after it. The top-level case
``rxc_loss`` stops RXC in the middle of a request frame.

Requests across a reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Slot FIFO with pointers away from zero, adc or pool reset
     - Both pointers restart together and every word in the FIFO is lost.
       No word from before the reset reaches the SRAM after it.
   * - Register request FIFO with pointers away from zero, ctl or PLL reset
     - Datagrams not yet executed are dropped whole and none is executed
       twice.
   * - Datagram being received
     - Dropped whole (see *Network unit*, section *Resets*).
   * - Tracking result in flight, ctl reset
     - It can arrive in the first ctl cycle after release with the old
       generation and is dropped.
   * - Dwell or acquisition in flight, pool reset
     - Nothing is returned. The context is reclaimed and the dwell is counted
       as lost.
   * - Acquisition result already taken by ``acq_record``, ctl reset
     - It crosses after release and is sent as an acquisition record, while
       the scheduler has dropped its track.
   * - Ring fetch held by the arbiter or queued in a ring controller, ctl
       reset
     - Dropped. A fetch already on the SRAM bus runs to its end without
       staging writes or done.
   * - Word launched into a 2:1 port when the receiving side resets
     - Dropped. The sending side sees ``ready`` low until the reset has been
       seen clear.
   * - PPS anchor in the handshake, adc or ctl reset
     - Lost. The time base waits for the next one.
   * - Tap write in the handshake, adc reset
     - Kept. The tap port takes no adc reset, and a load being stepped runs
       on, during an ADC clock gap once the clock returns. The samples stay
       invalid after the release until every data load has ended, and PPS
       anchors stay unsteady until the PPS load has ended.
   * - Tap write in the handshake, ctl reset
     - Kept. The tap port is reset only at configuration, so every word
       that it has taken reaches its line, and ``adc_control`` counts a word
       as the tap in use when the port takes it, in the reset too. Writes
       that still wait in ``adc_control`` are dropped, and their pairs keep
       the taps of their lines in ``deskew_pair``.
   * - Gain copy in the handshake (``chan.scale.gain_crossing``), adc or
       ctl reset
     - The word in flight and the rest of the copy are lost. The adc side
       swaps in only a copy that arrived whole from slot 0, so every frame
       keeps the old gains until the copy sent after the release is
       swapped in.
   * - Power sum in the handshake, ctl reset
     - Lost, so that slot keeps its old gain. The calibration goes on in the
       adc domain and sets the gains of the later slots, but it is not
       counted in ``calibrate_status``.
   * - Calibration running, adc reset
     - Abandoned, and ``calibrate_status`` bit 0 is cleared. The next
       ``calibrate`` write after the adc domain has left its reset starts a
       new calibration.
   * - Snapshot trigger waiting for the arm crossing, adc reset
     - Waits, and arms the capture unit once the crossing has left its
       reset. ``snapshot_status`` shows busy throughout.
   * - Arm in the crossing, snapshot armed or being written, adc reset
     - Lost, and no raw packets are sent for it. Busy falls once
       ``clk_ctl`` sees the adc reset.
   * - Snapshot trigger accepted, ctl reset
     - An arm still in the crossing is lost and busy restarts low. A
       snapshot that the capture unit has already taken is captured and
       sent, and busy stays high until then.
   * - Snapshot held by the pool, adc reset
     - Sent in full. The capture unit has forgotten it, and the next arm is
       refused while the pool still holds the buffer.
   * - Snapshot held by the pool, pool reset
     - Sent again from part 0. The capture unit sees ``rst_pool`` through its
       own synchronizer and offers the held buffer again once the done
       handshake is out of reset. A release that was still in its handshake
       is lost with it, so a snapshot that had just been sent in full is sent
       a second time.
   * - Record being offered to a record link, pool or ctl reset
     - See *Network unit*, section *Resets*.

Ring fetches across an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracking sequencer and the acquisition groups restart their fetch tags
at 0 whenever ``rst_engines`` resets them, and the ring controllers are not
reset with them. The ring arbiter and both ring controllers therefore take
``rst_engines`` as ``fetch_abort``, which is high in exactly the cycles in
which the requesters are in reset. While it is high:

* the arbiter and the controllers hold ``ready`` low on every request port,
* the arbiter drops every request that it holds and every done that it has
  not yet passed on,
* each controller empties its request queue and its read return pipeline,
  and the fetch in service runs to its end on the SRAM bus with its staging
  writes and its done suppressed.

The rule that verification needs is that no staging write and no done of a
fetch taken before the last cycle of ``fetch_abort`` appears after that
cycle, so every done that a requester sees belongs to a fetch that it made
since its own reset. A fetch that was suppressed still holds its bus for up
to 8,191 read cycles, which delays the first fetches after the abort. The
ring testbench's ``abort`` group checks the rule with aborts of 20 cycles and
of one cycle, new fetches that reuse the old tags on the same and the other
bus, and a fetch that was queued behind the one in service.

Clock crossings
---------------

The table lists every signal that is launched in one clock and captured in
another. It was checked against a structural scan of the flattened top level
(every flip-flop and memory port traced back to its launching clocks). The
methods are:

* *Gray FIFO*: ``async_fifo``, Gray pointers through two flops.
* *Handshake*: ``handshake_cdc``, a request toggle through two flops. The
  word is held at the source and sampled only after the toggle has arrived.
* *Two flops*: ``sync_bit`` or two plain flops, for a level.
* *Gray count*: ``gray_count_cdc``, a count of runs of an event in Gray code
  through two flops.
* *2:1*: ``ctl_to_pool`` or ``pool_to_ctl``, or the same launch and capture
  written in place.
* *Dual-clock RAM*: written on one clock, read on the other, with the order
  kept by a handshake.
* *Reset*: an asynchronous assert and a synchronized release.

.. list-table::
   :header-rows: 1

   * - Signal (instance)
     - From
     - To
     - Method
     - Phase assertion
   * - slot words (``slot_fifo``)
     - adc_clk
     - clk_pool
     - Gray FIFO
     - not needed
   * - delay tap (``capture.tap_crossing``)
     - clk_ctl
     - adc_clk
     - Handshake
     - not needed
   * - deskew command (``capture.deskew_crossing``)
     - clk_ctl
     - adc_clk
     - Handshake
     - not needed
   * - deskew pair result (``capture.result_crossing``)
     - adc_clk
     - clk_ctl
     - Handshake
     - not needed
   * - index load (``capture.index_crossing``)
     - clk_ctl
     - adc_clk
     - Handshake
     - not needed
   * - snapshot arm (``capture.arm_crossing``)
     - clk_ctl
     - adc_clk
     - Handshake
     - not needed
   * - PPS anchor (``capture.anchor_crossing``)
     - adc_clk
     - clk_ctl
     - Handshake
     - not needed
   * - calibration start (``chan.calibration_command``)
     - clk_ctl
     - adc_clk
     - Handshake
     - not needed
   * - power sums (``chan.power_result``)
     - adc_clk
     - clk_ctl
     - Handshake
     - not needed
   * - slot gains (``chan.scale.gain_crossing``)
     - clk_ctl
     - adc_clk
     - Handshake, one slot and gain a word, into the idle bank of a gain
       RAM whose ports are both on adc_clk
     - not needed
   * - raw snapshot (``capture.snapshot``)
     - adc_clk
     - clk_pool
     - Dual-clock RAM
     - not needed
   * - snapshot done (``capture.done_crossing``)
     - adc_clk
     - clk_pool
     - Handshake
     - not needed
   * - snapshot release (``capture.release_crossing``)
     - clk_pool
     - adc_clk
     - Handshake
     - not needed
   * - ADC clock copy (``time_base.divided_sync``)
     - adc_clk
     - clk_ctl
     - Two flops
     - not needed
   * - adc reset state (``time_base.adc_reset_sync``,
       ``capture_control.adc_reset_sync``)
     - adc_clk
     - clk_ctl
     - Two flops
     - not needed
   * - deskew hold (``capture_control.holding_sync``)
     - adc_clk
     - clk_ctl
     - Two flops
     - not needed
   * - capture running (``capture_control.running_sync``)
     - adc_clk
     - clk_ctl
     - Two flops
     - not needed
   * - slot FIFO overflow (``overflow_count``)
     - adc_clk
     - clk_ctl
     - Gray count
     - not needed
   * - over-range fault (``over_range_count``)
     - adc_clk
     - clk_ctl
     - Gray count
     - not needed
   * - jobs, commands, second starts, room, record words
       (``track_job_crossing``, ``acq_command_crossing``, ``room_crossing``,
       ``second_crossing``, three ``word_crossing``)
     - clk_ctl
     - clk_pool
     - 2:1 (``ctl_to_pool``)
     - yes
   * - beats, results, pool status, response sent, record credits
       (``beat_crossing``, ``acq_result_crossing``, ``status_crossing``,
       ``response_sent_crossing``, three ``credit_crossing``)
     - clk_pool
     - clk_ctl
     - 2:1 (``pool_to_ctl``)
     - yes
   * - anchor copy (``anchor_index_pool``, ``anchor_second_pool``,
       ``previous_index_pool``, ``previous_second_pool``,
       ``time_flags_pool``), valid-from (``valid_from_captured``,
       ``invalidate_frame``), network settings (``net.core.config_take``
       into ``net.core.builder``)
     - clk_ctl
     - clk_pool
     - 2:1 in place, captured from the source flops
     - no
   * - acquisition result (``acquisition_records.launch_data``,
       ``acquisition_records.launch_valid``)
     - clk_pool
     - clk_ctl
     - 2:1 in place, written straight into the queue RAM
     - no
   * - refusal counters (``refusals_a_launch``, ``refusals_b_launch``)
     - clk_pool
     - clk_ctl
     - 2:1 in place, launched every ctl cycle
     - no
   * - ctl reset seen by the pool (``sched.ctl_reset_at_pool``)
     - clk_ctl
     - clk_pool
     - 2:1 in place
     - no
   * - ctl reset request (``clocks.ctl_stretch``)
     - clk_ctl
     - clk_pool
     - 2:1 in place
     - no
   * - ctl reset hold (``clocks.ctl_chain``)
     - clk_pool
     - clk_ctl
     - 2:1 in place, a synchronous set of the ctl reset synchronizer
     - no
   * - ctl toggle (``clocks.phase_tracker.toggle_at_pool``)
     - clk_ctl
     - clk_pool
     - 2:1, sampled on every edge, earliest arrival bounded
     - ``pool_phase`` against both clocks
   * - SRAM clock feedback (``feedback_a_sync``, ``feedback_b_sync``)
     - clk_pool
     - clk_ctl
     - Two flops
     - not needed
   * - pool faults (``pool_fault_sync``)
     - clk_pool
     - clk_ctl
     - Two flops, sticky at the source until a pool or ctl reset
     - not needed
   * - snapshot capture busy (``snapshot_capture_sync``)
     - adc_clk
     - clk_ctl
     - Two flops
     - not needed
   * - snapshot hand-over busy (``snapshot_busy_sync``)
     - clk_pool
     - clk_ctl
     - Two flops
     - not needed
   * - register requests (``net.request_fifo``)
     - clk_rx
     - clk_ctl
     - Gray FIFO
     - not needed
   * - device addresses (``net.config_to_rx``)
     - clk_ctl
     - clk_rx
     - Handshake, repeated
     - not needed
   * - ARP requests (``net.arp_to_pool``)
     - clk_rx
     - clk_pool
     - Handshake
     - not needed
   * - PLL lock (``lock_sync``)
     - PLL
     - clk_ctl
     - Two flops
     - not needed
   * - ``ref_10m``, ``phy_mdio``, ``adc_miso``
     - pin
     - clk_ctl
     - Two flops
     - not needed
   * - ``sram_a_clk_fb``, ``sram_b_clk_fb``
     - pin
     - clk_pool
     - IDDRX1F and two flops
     - not needed
   * - ``pps_in``
     - pin
     - adc_clk
     - DELAYF, IDDRX1F and one fabric flop
     - not needed
   * - resets (``clocks.*_reset``, every ``paired_reset``)
     - any
     - any
     - Reset
     - not needed

Every two-flop synchronizer is fed by a register of its source domain. The
handshakes carry words without a synchronizer on the data, so
their data routes must stay within the bound below.

Snapshot busy is the OR of two such flags, the capture unit's state
(``snapshot_capture_sync``) and the pool's hand-over state
(``snapshot_busy_sync``), and it has no gap at the hand-over between them.
The capture unit keeps its state until the release of its buffer arrives,
and the pool side sends that release only after its own state has left
``RAW_IDLE``, so the capture flag is high for the whole hand-over and reaches
``clk_ctl`` low after the hand-over flag. Only an adc reset removes the
capture flag early, and the hand-over flag then covers a held snapshot
alone.

The slot gain row was written by hand after the gain crossing was changed to
a handshake, and no scan or script has compared it with the RTL since. The
gain table itself stays on ``clk_ctl``, and the gain RAM is written and read
on ``adc_clk`` only, so no read can meet a write from another clock. See
*Channelizer*, section *Gain writes*, for the copy and the bank swap.

Counts and faults across clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A loss of slot words and an over-range are counted in ``adc_clk`` by
``gray_count_cdc``, once per run. A run starts with a refused slot word, or a
valid sample with either over-range bit set, and ends at the next word taken
or clean valid sample, so a run of any length counts once and two runs never
cancel. The count steps at most once in two ``adc_clk`` cycles (20 ns), less
often than ``clk_ctl`` samples it, and in Gray code only one bit changes per
step, so every sample that ``clk_ctl`` takes is a count that was held and no
step is lost. The count has no reset, because a count that returned to zero
would look like steps to ``clk_ctl``. An adc reset therefore counts nothing,
and a run cut by it ends there. ``clk_ctl`` adds the steps since its last
sample to ``fifo_overflows`` and sets fault bit 0 on any over-range step. Both
are held at zero while ``rst_ctl`` is high, so a run from before or during a
ctl reset is not counted after the release, except one that starts in about
the last three cycles of the reset, whose step is still in the synchronizer. The Gray
bits must reach ``clk_ctl`` with less skew than one step, which the routed
bound below gives with margin. The unit testbench ``tb/unit/gray_count``
counts 5,000 runs, from one hit and one clear each up to 20 hits with idle
cycles, through source resets inside runs and destination resets, and each
of its checks is shown to catch a planted fault.

The pool fault flag collects pulses from several pool units and is kept in
``clk_pool``. It is cleared by ``rst_engines``, which is high through a pool
reset and follows a ctl reset (``pool_job_abort``), and ``clk_ctl`` shows its
synchronized level as fault bit 1. The other sticky bits are set from
``clk_ctl`` signals and cleared by ``rst_ctl``.

Routed bound
~~~~~~~~~~~~

nextpnr treats all five clocks as unrelated and reports, for each pair of
clocks, only the largest routed delay between them, without a verdict.
``scripts/check_crossings.py`` reads that figure from the report of every
seed, checks it against the log, and fails as follows.

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Limit
     - Reason
   * - ``clk_ctl`` and ``clk_pool``, both directions, rising edges
     - 7.7 ns
     - 8 ns of 2:1 capture less 0.3 ns of PLL output skew (assumed)
   * - ``clk_ctl`` and ``clk_pool``, launch and capture on opposite edges
     - 3.7 ns
     - half a pool period less the skew. The image has no such path, and
       one that appears fails here rather than at 7.7 ns.
   * - every other pair
     - 8.0 ns
     - one ``clk_pool`` or ``clk_rx`` period, and less than one period of
       ``adc_clk`` or ``clk_ctl``

Because each pair is checked by its largest delay, every synchronizer input
and handshake word in the pair is held to the same limit. A pair that
``--sync-pair`` names but that has no routed path fails, so the check cannot
pass on a missing report. Crossings from pins have no launching clock and no
routed bound.

The check also reads the earliest arrival at every endpoint whose name
contains ``toggle_at_pool`` and fails if it is below the PLL output skew plus
the largest hold time of the speed grade's timing database (0.62 ns for
speed grade 8), if that endpoint is not captured on a rising edge of a
synchronous pair, or if no such endpoint is found.

Assertions
~~~~~~~~~~

``ctl_to_pool`` and ``pool_to_ctl`` each carry a simulation assertion that
fails if their boundary register changes in a pool cycle outside its phase.
``pool_phase`` asserts that it alternates and, where the testbench drives the
``clk_ctl`` edges onto ``clk_pool`` edges, that it is high exactly in the pool
cycles that start on a ``clk_ctl`` edge. Under Verilator an assertion ends
the top-level testbench with an error. The correctness of the 2:1 ports in
hardware rests on these assertions and on the routed bound together.

The 2:1 transfers written in place (refusal counters, anchor copy,
valid-from, network settings, acquisition result, ``ctl_reset_at_pool``,
``ctl_stretch``) have no assertion. Each is enabled by ``pool_phase``
directly, so it cannot change outside its phase, but no check would see a
wrong phase there. The anchor copy and the network settings are held while
``rst_ctl`` is high, as a ``ctl_to_pool`` port holds its word. No crossing in the design is a
multicycle path. Apart from the held word of a handshake, none depends on a
signal being quasi-static.

Known gaps
----------

The following outcomes of the present RTL break the port rule or a figure
given elsewhere, and are not yet fixed:

* ``fifo_overflows`` counts runs of refused slot words, not the words, so the
  status packet shows that slot words were lost but not how many.
* A pool reset is counted as a slot FIFO overflow, and an adc or pool reset
  can set the pool fault bit, so the status packet cannot tell a reset from
  a fault.
* ``pool_phase`` has no error bit in hardware. A wrong phase is seen only by
  the simulation assertion and, for the routed design, by the earliest-arrival
  bound.
