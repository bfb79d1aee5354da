Packets
=======

Every packet is an Ethernet II frame carrying IPv4 and UDP, sent by the MAC at
1000 Mb/s over RGMII. The IPv4 header has no options, a TTL of 64, the
don't-fragment bit set and an identification field that counts up by one per
packet. The UDP checksum is sent as zero, which IPv4 allows, because the
payload carries its own CRC. The image answers ARP requests for its own IPv4
address once that address is set (never for 0.0.0.0) and ignores every other
frame type, and every IPv4 packet that is not
UDP to its register port.

Data packets (measurement, telemetry, raw snapshot, status and acquisition
result) go to the host address held in the network registers, and only while
the ``net_enable`` bit is set. Register responses go back to the MAC, IPv4
address and UDP port that the request came from.

The payload is framed as the reference documents frame theirs: a header with a
timestamp counter synchronized to the PPS, the board identifier and the slot
number (Research on ROACH2-GPU Cluster Correlator, section 5; AMiBA four-antenna
spectro-correlator, section III), and an 8-byte CRC appended after the payload
(Research on ROACH2-GPU Cluster Correlator, section 5). Every multi-byte field
is big-endian.

Header
------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       2     magic, 0xC0A5
2       1     format version, 1
3       1     packet type (table below)
4       2     board identifier (register ``board_id``)
6       1     slot number, 0xFF where the packet is not about one slot
7       1     time flags: bit 0 holdover, bit 1 10 MHz lost, bit 2 PPS
              lost, bit 3 unanchored, bit 4 PPS tap not set
8       4     packet sequence number, one counter per packet type
12      4     timestamp seconds (PPS count)
16      4     timestamp ticks, 100 MHz sample periods since that PPS
20      2     record count
22      2     payload length in bytes, header and CRC excluded
======  ====  ==========================================================

The timestamp of a measurement, telemetry or acquisition packet is the anchored
time of its first record's epoch sample. The timestamp of a raw snapshot
packet is the time of the snapshot's first sample. Status packets and register
responses carry the time at which they were built, so a testbench can only
check them against a window.

The CRC is CRC-64/XZ (polynomial 0x42F0E1EBA9EA3693, reflected input and
output, initial value and final XOR all ones, check value 0x995DC9BBDF1939FA
for the ASCII string ``123456789``) over the header and the payload. It is
appended most significant byte first.

Packet types
------------

====  ====================  ===========================  =======
Type  Name                  Record                       Records
====  ====================  ===========================  =======
1     measurement           64 bytes, one track epoch    1 to 16
2     telemetry             24 bytes, 8 bits of a track  1 to 16
3     raw snapshot          256 ADC words                1
4     register response     see registers                1
5     status                64 bytes                     1
6     acquisition result    48 bytes                     1
====  ====================  ===========================  =======

A measurement or telemetry packet holds records of one slot only, so the slot
number in the header always applies.

Measurement record
------------------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     track number
1       1     slot number
2       1     code number
3       1     track state (0 idle, 1 acquiring, 2 hand-off search,
              3 tracking, 4 narrow search, 5 lost)
4       2     flags: bits 0 to 4 as the header's time flags, bit 8
              carrier lock, bit 9 code lock, bit 10 bit sync, bit 11
              dwell lost, bit 12 beacon mode
6       2     C/N0 estimate, unsigned, 1/256 dB-Hz
8       8     ADC sample index of the epoch (48 bits, upper 16 zero)
16      4     epoch time, seconds
20      4     epoch time, ticks
24      4     dwell number of the track's context, 0 at the first dwell
              after a predict, retask or hand-off. A lost dwell counts,
              a dwell reclaimed after a pool reset does not.
28      2     prompt half-chip index at the epoch sample (2038)
30      2     reserved, zero
32      4     prompt code phase fraction ``psi`` at the epoch sample
36      4     carrier phase ``theta`` at the epoch sample
40      4     carrier frequency ``F[47:16]``, signed
44      4     carrier rate ``r``, signed
48      4     code rate ``fc``
52      4     prompt I sum of the dwell, signed
56      4     prompt Q sum of the dwell, signed
60      4     phase lock indicator, signed, Q1.30
======  ====  ==========================================================

The epoch sample of a record is the first sample of the track's next dwell,
where the prompt half-chip index is 2038 because the engine's lane 0 runs
8 half-chips ahead of the prompt. The code and carrier fields give the
state at that sample. Its 48-bit ADC sample index is 64 times its frame
index. The capture unit numbers every sample at the pins and the channelizer
carries the frame index with the data, so the latency from the ADC pins to
this index is the same after every reset and reload, and the filter's group
delay of 192.5 samples is part of the station's range calibration.

Telemetry record
----------------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     track number
1       1     slot number
2       1     code number
3       1     flags: bit 0 bit sync, bit 1 unanchored, bit 2 dwell lost
              within these bits
4       4     number of the first bit since bit sync
8       8     ADC sample index of the first bit's leading epoch
16      8     soft values of 8 bits, signed 8-bit each, oldest first;
              a negative value is a 1
======  ====  ==========================================================

Raw snapshot record
-------------------

A snapshot of 2,048 consecutive ADC words is sent as 8 packets of 256 words.

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       8     ADC sample index of the snapshot's first word
8       2     part number, 0 to 7
10      2     word count, 256
12      1024  ADC words, 32 bits each, ``{6'b0, or_i, or_q, i[11:0],
              q[11:0]}``
======  ====  ==========================================================

Status record
-------------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       4     health flags (register ``status``)
4       8     ADC sample index of the last PPS anchor
12      4     PPS count of the last anchor
16      4     PPS phase report (register ``pps_phase``)
20      4     tracks in tracking (state 3 in ``track_state``), counted
              in the last whole pass over the 64 track states, which takes
              192 ``clk_ctl`` cycles (3.1 µs) and restarts after a clk_ctl
              reset
24      4     ring refusals since reset, bus A
28      4     ring refusals since reset, bus B
32      4     lost dwells since reset
36      4     slot FIFO overflows since reset, each a run of slot words
              that the FIFO refused up to the next word taken (never
              expected to be nonzero)
40      4     largest loop update in ctl cycles since reset
44      4     ADC clock gaps since reset
48      4     results dropped for a stale reset generation
52      4     sticky faults: bit 0 ADC over-range on a valid sample,
              bit 1 pool fault (ring write overflow, dropped half word,
              staging collision, engine overrun, beat overflow, kept until
              a pool or clk_ctl reset), bit 2 scheduler protocol
              error, bit 3 scheduler queue overflow, bit 4 slot FIFO
              overflow, bit 5 PPS anchor overrun, bits 11:8 reset
              generation
56      8     reserved, zero
======  ====  ==========================================================

A status packet is sent after every accepted or synthetic anchor and on a
write to ``status_request``. When the time base makes up
several missed seconds at once after a PPS loss, only the last of them is
announced, so one status packet covers the whole catch-up.

Acquisition result record
-------------------------

======  ====  ==========================================================
Offset  Size  Field
======  ====  ==========================================================
0       1     track number
1       1     slot number
2       1     code number
3       1     result: 0 detected, 1 not detected, 2 refused by the ring,
              3 lost to a reset or cancelled, 4 hand-off confirmed, 5
              hand-off not confirmed
4       8     frame index of the block start
12      8     best cell energy
20      1     best cell Doppler bin, signed
21      1     reserved, zero
22      2     best cell lag (0 to 2047)
24      8     sum of the energy of every cell searched
32      4     cells searched
36      4     reserved, zero
40      4     detection threshold used, Q8.8
44      4     reserved, zero
======  ====  ==========================================================

For code 2, offsets 12 to 35 hold no result and are undefined.

Every detected vehicle gets a second record with code 4 or 5 when its
hand-off search ends. It has the layout above, and its header carries the
time of the hand-off frame. After code 5 the track searches a new block, as
after code 1. A search cut short by a refused or lost dwell, a pool reset or
a block too old reports code 5 with every field after offset 11 zero.

======  ====  ==========================================================
Offset  Size  Field of a code 4 or 5 record
======  ====  ==========================================================
4       8     hand-off frame, the frame index of the first hand-off dwell
12      8     best cell energy of the fine grid
20      1     fine bin of the best cell, signed, in 125 Hz steps from
              the Doppler of the reported bin
22      2     lag after the hand-off, the half-chip index at block
              sample 0, ``(best lag + 8 - lane) mod 2046``
24      8     sum of the energy of every fine cell
32      4     fine cells searched, 16 per bin
36      4     frames from the hand-off frame to the start of the first
              tracking dwell, 0 when not confirmed
40      4     threshold used, Q8.8
44      4     reserved, zero
======  ====  ==========================================================
