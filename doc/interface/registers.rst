Registers
=========

Registers are 32 bits wide at 16-bit word addresses and live in the clk_ctl
domain. You reach them with UDP datagrams to port 50000 of the image's IPv4
address. A request carries a sequence number and up to 64 operations, and is
answered by one register response packet (type 4).

Requests
--------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       4     sequence number
4       2     operation count ``n``, 1 to 64
6       2     reserved, zero
8       8n    operations: op (1 byte, 0 read, 1 write), reserved (1 byte),
              address (2 bytes), data (4 bytes, ignored for a read)
======  ====  ==========================================================

Operations execute in order, so a read after a write to the same address in
one request returns the written value. A request whose length does not match
``8 + 8n`` or whose ``n`` is 0 or above 64 is not executed and is answered
with status 1.

Sequence numbers
----------------

The register bridge keeps the response to the last executed request.

1. A request with sequence number 0 starts a session. It is always executed,
   may hold reads only (a write in it is refused with status 2 and nothing in
   the request executes), and clears the stored response. Every host session
   must begin with one.
2. A request whose sequence number is not 0 and equals that of the stored
   response is a retry, even if it is malformed. It is not executed, and the
   stored response is sent again unchanged.
3. Any other request is executed, and its response is stored.

The first request of a new session therefore always executes, even when it
reuses a number that an earlier session ended with. A reset of clk_ctl clears
the stored response. A datagram that is still being received when the receive
side or clk_ctl is reset is dropped whole, and so is a frame that starts
before the receive side has left its reset.

Response time
-------------

Register responses go out in turn with measurement packets, ahead of
telemetry, raw snapshot parts and ARP replies. *Network unit*, section
*Register response time*, bounds the time from the last byte of a request to
its response when you wait for each response before you send the next
request.

You must keep at most one request outstanding. Send a request only after the
response to the one before it has arrived, or after 40 µs without one.
Requests sent back to back are still answered in order, each behind the ones
before it, but a long run of them keeps telemetry off the line until the
loop processor stalls and loop updates are missed. *Network unit*, section
*Transmit path*, derives the limit.

Response payload
----------------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       4     sequence number of the request
4       2     operation count ``n``
6       2     status: 0 executed, 1 malformed, 2 write in a session start,
              3 retry answered from the stored response
8       8n    operations as received, with the read value in the data
              field of every read
======  ====  ==========================================================

A session start that holds a write is answered with status 2 and all ``n``
operations as received, and none of its reads is executed.

Note that a retry answer carries status 3, so the stored response is sent
with only this field changed and the CRC recomputed.

Register map
------------

The gain, power, deskew result and track staging registers keep their words
through a clk_ctl reset. Every other register returns to its default, and the
device MAC and IPv4 addresses default to zero. While the device IPv4 address
is zero the image answers only register requests to IPv4 address
0.0.0.0, sent to the broadcast or the device MAC address, so a host always
begins by writing the addresses. Unlisted addresses read as zero and ignore
writes. Bits outside a register's field read as zero and ignore writes, except
in the track staging registers, which keep all 32 bits. ``rw`` registers read
back what was written, ``ro`` are read-only, ``wo`` trigger an action and
read as zero, and the ``spi`` register sends a serial frame on a write and
reads the port's status.

Global
~~~~~~

=======  ===================  ====  ========================================
Address  Name                 Type  Content
=======  ===================  ====  ========================================
0x0000   id                   ro    0x43525831
0x0001   version              ro    image version
0x0002   board_id             rw    board identifier, bits 15:0
0x0003   control              rw    bit 0 net_enable, bit 1 measurements
                                    enable, bit 2 telemetry enable
0x0004   reset_request        wo    bit 0 resets clk_pool logic, bit 1
                                    resets adc_clk logic, bit 2 resets
                                    clk_ctl logic once the response to
                                    this request has been sent, bit 3
                                    resets the RGMII receive side
0x0005   status               ro    health flags (below)
0x0006   status_request       wo    any write sends a status packet
0x0007   measurement_rate     rw    bits 14:0, a measurement record every
                                    N code periods of each track, 0 off,
                                    default 1 (every period)
0x0008   device_mac_high      rw    MAC address bits 47:32
0x0009   device_mac_low       rw    MAC address bits 31:0
0x000A   device_ip            rw    IPv4 address
0x000B   host_mac_high        rw    host MAC address bits 47:32
0x000C   host_mac_low         rw    host MAC address bits 31:0
0x000D   host_ip              rw    host IPv4 address
0x000E   host_port            rw    host UDP port for data packets
0x0010   mdio_command         wo    starts one MDIO frame: bit 26 write (1)
                                    or read (0), bits 25:21 PHY address,
                                    bits 20:16 PHY register, bits 15:0
                                    write data
0x0011   mdio_status          ro    bit 31 busy, bit 30 PHY held in reset,
                                    bit 29 last command refused, bits 15:0
                                    value of the last read frame
0x0012   phy_reset            wo    any write holds the PHY in reset for
                                    16.8 ms
=======  ===================  ====  ========================================

A ``mdio_command`` written while ``mdio_status`` shows busy is refused and
sets bit 29, which the next accepted command clears. Busy also shows for up
to 16 clk_ctl cycles after a clk_ctl reset that cut a frame, while MDC ends
its high phase. A frame takes 64 MDC
periods (32.8 µs), so you poll ``mdio_status`` until bit 31 is clear before
you read bits 15:0. The PHY is also held in reset for 16.8 ms after
configuration, and a clk_ctl reset leaves it alone.

A request that writes bit 2 of ``reset_request`` is answered before the
clk_ctl reset takes effect. Every request that arrives after it, up to the
reset, is neither executed nor answered. You must send such a request again
after the reset, in a new session, and because it was never executed, it
cannot take effect twice. A clk_pool reset that comes before the response to
the reset request has started into the packet queue only delays it. One that
comes after the response has started loses it, and the clk_ctl reset then
still follows.

The status flags are: bit 0 PLL locked, bit 1 ADC clock present, bit 2
10 MHz present, bit 3 PPS present, bit 4 holdover, bit 5 unanchored, bit 6
PPS tap not set, bit 7 calibration running, bit 8 snapshot busy, bit 9
SRAM A clock feedback present, bit 10 SRAM B clock feedback present.

Time base
~~~~~~~~~

=======  ===================  ====  ========================================
Address  Name                 Type  Content
=======  ===================  ====  ========================================
0x0100   pps_tap              rw    PPS input delay tap, bits 6:0; a write
                                    also clears "PPS tap not set"
0x0101   pps_phase            ro    bit 0 rising-edge sample, bit 1
                                    falling-edge sample of the last PPS
                                    anchor, bits 14:8 the tap in use,
                                    bit 15 set when the delay line was
                                    still stepping to that tap
0x0102   anchor_index_low     ro    sample index of the last anchor, 31:0
0x0103   anchor_index_high    ro    sample index of the last anchor, 47:32
0x0104   anchor_second        ro    PPS count of the last anchor
0x0105   second_set           rw    PPS count to give the next anchor
0x0106   oscillator_trim      ro    measured clk_ctl cycles per 10 MHz
                                    second, used by holdover and pps_out
=======  ===================  ====  ========================================

After a reload or any reset that clears ``pps_tap``, every PPS anchor is
ignored and every record carries the "PPS tap not set" and unanchored
flags until the host writes ``pps_tap`` again with the station's stored
value. The first anchor taken after that write clears the unanchored flag.

Capture and raw mode
~~~~~~~~~~~~~~~~~~~~

=======  ===================  ====  ========================================
Address  Name                 Type  Content
=======  ===================  ====  ========================================
0x0200   adc_tap_0 .. 12      rw    input delay tap of data pair 0 to 11
                                    and of the over-range pair (0x020C),
                                    bits 6:0
0x0210   snapshot_control     wo    bit 0 capture now, bit 1 capture at the
                                    next PPS
0x0211   snapshot_status      ro    bit 0 busy, bits 31:16 triggers refused
                                    while busy
0x0212   adc_spi              spi   serial access to the ADC's registers
0x0213   deskew_start         wo    any write starts a deskew training
0x0214   deskew_status        ro    deskew outcome (below)
0x0220   deskew_pair_0 .. 12  ro    eye and tap of data pair 0 to 11 and
                                    of the over-range pair (0x022C)
=======  ===================  ====  ========================================

A trigger that arrives while a snapshot is being captured or sent is
refused and counted. The running snapshot is not disturbed. Busy
(``snapshot_status`` bit 0 and ``status`` bit 8) is set from the accepted
trigger, so a read after the write in the same request already shows it,
and stays set while a trigger with bit 1 waits for its PPS. It clears once
the last of the 8 raw parts has been sent and the buffer is released, or
once an adc reset has lost the snapshot.

The image trains the taps of the 13 data pairs once after configuration,
and again on every write of ``deskew_start``. *ADC capture and deskew*
gives the sequence, the choice of tap and the failure rule. The samples are
held for about 75 us while it runs, and a write to ``adc_spi`` in that time
is dropped. An ``adc_tap`` write sets the tap of its pair until the next
training. Outside a training the delay line is stepped from its tap to the
written one while the samples flow, so a write whose old and new taps both
lie in the pair's eye gives no wrong sample (*ADC capture and deskew*,
section *Tap writes*). A write made while a training runs is applied after its sweep and
replaces the tap that this training found. The register reads back what you
wrote, while ``deskew_pair`` shows the tap in use.

=====  ======================================================================
Bits   ``deskew_status``
=====  ======================================================================
0      training requested or running
1      the last training found an eye on every pair
2      the last training left at least one pair without an eye
15:8   trainings completed, modulo 256
28:16  pairs without an eye in the last training, one bit per pair
=====  ======================================================================

=====  ======================================================================
Bits   ``deskew_pair_N``
=====  ======================================================================
6:0    first tap of the longest clean run in the last training, zero for a
       pair without an eye
14:8   last tap of that run, zero for a pair without an eye
22:16  tap in use
24     the run starts above tap 0 (low edge seen)
25     the run ends below tap 127 (high edge seen)
26     no eye in the last training, or no training yet
=====  ======================================================================

The deskew registers and the taps in use keep their values across a clk_ctl
reset, because the delay lines keep their taps. A tap write that the reset
meets before it has left for its delay line is dropped, and ``deskew_pair``
keeps the tap of that line. A training cut short by a
reset starts again, and bit 0 of ``deskew_status`` stays set until one ends.
After configuration and before the first training every pair shows bit 26.

A write to ``adc_spi`` sends bits 23:0 as one 24-bit frame, MSB first, in SPI
mode 0 (SCLK idle low, MOSI changing on the falling edge) at 3.9 MHz. A read
gives bit 31 busy and in bits 7:0 the last eight bits sampled on ``adc_miso``.
A write while bit 31 is set is dropped, and so is a write during a clk_ctl
reset. A reset ends a frame, but a high SCLK phase that it meets runs on to
its normal 8 clk_ctl cycles before SCLK falls, and CSN rises only with SCLK
low. Bit 31 shows busy until SCLK is low and CSN high. MISO passes
a two-flop synchronizer, so it is sampled two clk_ctl cycles (32 ns) before
each rising edge of SCLK, and the ADC must drive it within 96 ns of the
falling edge, less the pin and board delays.

Channelizer
~~~~~~~~~~~

=======  ===================  ====  ========================================
Address  Name                 Type  Content
=======  ===================  ====  ========================================
0x0400   calibrate            wo    any write starts a power measurement
                                    over 2^16 frames and then sets every
                                    gain
0x0401   calibrate_status     ro    bit 0 running, bits 31:16 calibrations
                                    completed
0x0440   gain_0 .. 63         rw    gain of slot 0 to 63, bits 15:0
0x0480   power_0 .. 63 low    ro    power meter sum of slot ``s`` at
                                    0x0480 + 2s, bits 31:0
0x0481   power_0 .. 63 high   ro    at 0x0481 + 2s, bits 46:32
=======  ===================  ====  ========================================

A gain register reads the last gain written to its slot, by you or by a
calibration, from the cycle after the write. The requantizer takes the new
gain at a frame boundary, about 4.5 µs after the write and at the latest from
the first frame that reaches it more than 8 µs after the write. Until then
frames use the gain that the slot had before, so for up to 8 µs the register
reads a gain that no frame has used yet. Writes that follow each other more
closely than one copy takes (4.5 to 6.7 µs) take effect together, within 8 µs
of the last of them. After a calibration the registers read the
calibrated gains. A gain written while a calibration runs takes effect in the
same way and is then replaced by the calibrated value when the calibration
ends. A second write to ``calibrate`` while one is running is ignored.

Acquisition
~~~~~~~~~~~

=======  ===================  ====  ========================================
Address  Name                 Type  Content
=======  ===================  ====  ========================================
0x0800   detect_threshold     rw    threshold ``T``, Q8.8, default 1,787
0x0801   acq_status           ro    bits 3:0 groups busy
0x0810   k_phase              rw    bits 5:0, default 11
0x0811   k_freq               rw    bits 5:0, default 10
0x0812   k_fll                rw    bits 5:0, default 15
0x0813   k_code               rw    bits 5:0, default 0
0x0814   aid                  rw    default 1,997,000
0x0815   lock_threshold       rw    default 751,619,277 (0.7 in Q2.30)
0x0816   cn0_threshold        rw    bits 15:0, 1/256 dB-Hz, default 7,680
=======  ===================  ====  ========================================

An acquisition is detected when ``energy_sum`` is not zero and
``best_energy * cells * 256 >= T * energy_sum``. The loop registers are the shifts and thresholds of the loop
processor section of the specification.

Tracks
~~~~~~

Track ``k`` (0 to 63) has 16 registers at ``0x1000 + 16k``. Offsets 0 to 7
stage a command, offsets 8 and 9 report the track and offset 15 issues it.
The staging registers read zero after configuration and are not cleared by a
clk_ctl reset, so you write every staging word that a command uses before you
issue it.

======  ===================  ====  =========================================
Offset  Name                 Type  Content
======  ===================  ====  =========================================
0       predict_slot         rw    bits 5:0 slot, bits 13:8 code number
1       predict_carrier      rw    carrier offset ``F[47:16]``, signed
2       predict_rate         rw    carrier rate ``r``, signed
3       predict_code_rate    rw    ``fc``
4       predict_block_low    rw    frame index of the acquisition block,
                                   bits 31:0
5       predict_block_high   rw    bits 41:32
6       search_bins          rw    bits 7:0 first bin, bits 15:8 last bin,
                                   signed, -80 to 80
7       search_groups        rw    bits 6:0 first lag group, bits 14:8
                                   last lag group
8       track_state          ro    bits 2:0 state, bits 31:16 flags
9       track_epoch          ro    frame index of the last epoch, 31:0
15      command              wo    1 acquire, 2 cancel, 3 retask
======  ===================  ====  =========================================

A command is queued by the scheduler and applied only while the context
store owns the track, so a command never changes a context that a dwell or
the loop processor holds. The outcomes when a command meets a track in
flight are given in the scheduler section of the specification. A block
frame index of zero asks for the first whole block after the command is
applied.
