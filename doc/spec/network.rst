Network unit
============

The network unit (``rtl/net``) connects the image to the host through the
RGMII PHY. It receives frames on its ``rgmii_rxc`` clock, which is
``clk_rx`` of the receive PLL at the top level, answers ARP, passes register
requests to the register bus in clk_ctl, and builds every packet of the
packet format on clk_pool, one byte per cycle, at the 1000 Mb/s line rate.
The PHY runs 1000BASE-T with its internal receive and transmit clock delays
enabled.

=================  ==============  ==============================================
Module             Clock           Function
=================  ==============  ==============================================
``rgmii_rx``       rgmii_rxc       byte assembly, preamble and SFD removal, FCS
                                   check
``mac_rx``         rgmii_rxc       address filter, ARP decode, IPv4 and UDP
                                   checks, datagram ring
``reg_bridge``     clk_ctl         sequence-number rules, register accesses,
                                   stored response
``record_link``    clk_ctl, pool   record stream into clk_pool, packet queue
``record_merge``   clk_ctl         merges status, acquisition and response
                                   records
``packetizer``     clk_pool        source arbitration, headers, CRC-64 trailer,
                                   ARP replies
``rgmii_tx``       clk_pool        preamble, padding, FCS, gap, ODDRX1F pins
``mdio_master``    clk_ctl         clause 22 reads and writes of PHY registers
``network_core``   all             everything behind the I/O cells, crossings,
                                   PHY reset
``network``        all             unit top level, IDDRX1F and ODDRX1F cells,
                                   MDIO buffer
=================  ==============  ==============================================

Receive path
------------

Every RX data pin and RX_CTL goes straight into its IDDRX1F. The receive PLL
follows RXC with its feedback taken from the global buffer of ``clk_rx``, so
``clk_rx`` reaches the I/O cells close to the phase of the RXC pin and the PHY's own
centring of RXC in the data eye is kept (*I/O timing budgets*, section
*RGMII*). The low nibble is taken on the rising edge, RX_DV is RX_CTL on
the rising edge and RX_ER is the exclusive OR of both samples.

The receive side works at 1000 Mb/s only. At 100 or 10 Mb/s RXC runs at 25
or 2.5 MHz, the receive PLL cannot lock, and ``rst_rx`` holds the receive
side in reset, so the host can reach the image only over a 1000 Mb/s link.
The same holds while RXC is stopped (see *Clocks, resets and crossings*,
section *Reset of one domain*).

A frame starts after any number of 0x55 bytes and the SFD. It is good when its
FCS is correct, RX_ER was never asserted and it holds 64 to 1,522 bytes
including the FCS. ``mac_rx`` accepts a frame whose destination is the device
MAC address or the broadcast address and which is one of the following:

* an ARP request (Ethernet, IPv4, operation 1) for the device IPv4 address,
  which queues one ARP reply to the sender,
* an IPv4 datagram with IHL 5, no fragmentation, protocol 17, a correct header
  checksum and the device address, carrying UDP to port 50000 with a UDP
  length that fits inside the IPv4 total length.

The UDP checksum is not checked. Every other frame is dropped. While the
device IPv4 address is zero the image answers only register requests
to IPv4 address 0.0.0.0, sent to the broadcast or the device MAC address,
and no ARP request. The receiver and the filter leave reset together, on the joint reset of the request path
(see *Resets*). A frame that is already under way when they leave reset is
dropped whole, and a frame whose preamble starts in the first ``rgmii_rxc``
cycle after the release is received. An ARP request
that arrives while a reply is still waiting is dropped, and the host will
repeat it.

Register datagrams are written into a 512-word ring ahead of its commit
pointer and committed only at the end of a good frame, so a frame with a bad
FCS never reaches clk_ctl. A datagram needs 134 free words when its frame
starts or it is dropped whole. Each ring entry is four header words followed
by the UDP payload in big-endian words, with a last flag on the final word.

====  =====================================================================
Word  Content
====  =====================================================================
0     sender MAC address, bits 47:16
1     sender MAC address bits 15:0, sender UDP port
2     sender IPv4 address
3     UDP payload length in bytes (bits 31:16)
4..   payload, at most 520 bytes stored, the last word zero padded
====  =====================================================================

Register bridge
---------------

``reg_bridge`` reads one datagram at a time from the request FIFO, then
applies the sequence-number rules of the register interface. The response
buffer is one EBR of 512 words in two halves. One half holds the stored
response and the other takes the next request, so a request that is refused
or malformed leaves the stored response untouched. Operations execute in
order, one register access at a time, and the read value is written over the
data field of each read.

The following points are settled by the bridge where the register interface
leaves them open:

* A malformed request is answered with status 1, an operation count of 0 and
  no operations, so the response payload is 8 bytes. It changes nothing,
  even with sequence number 0.
* An operation byte other than 0 or 1 makes the request malformed.
* A datagram longer than 520 bytes is malformed, because its length can never
  equal 8 + 8n with n at most 64.
* A session start that holds a write still clears the stored response.
* A session start that executes is not stored, so it can never be answered
  as a retry.

Register bus
~~~~~~~~~~~~

The bridge is the only master of the register bus. Every access is one
``reg_request_t`` and has exactly one completion.

==================  =========  ============================================
Signal              Direction  Meaning
==================  =========  ============================================
``reg_valid``       out        a request is offered
``reg_ready``       in         the register file takes the request
``reg_request``     out        write flag, 16-bit address, write data
``reg_done``        in         one-cycle pulse, the access has taken effect
``reg_read_data``   in         read value, valid with ``reg_done``
==================  =========  ============================================

A request transfers in a cycle where ``reg_valid`` and ``reg_ready`` are both
high. ``reg_valid`` then stays low until ``reg_done``, so at most one access
is outstanding. ``reg_done`` must come in the transfer cycle or later, exactly
once for every access (writes too), and a write must have taken effect by
then, because the next operation can read the same address. The register file
must keep ``reg_ready`` low and send no ``reg_done`` during its own reset.

The track registers at offsets 0 to 7 are staged in a block RAM, which is
read at the address of the access in every cycle. A staged write therefore
reads the address that it writes, and that read is left undefined, because a
write answers zero. A staged read or a command gather never shares its cycle
with a write.

A write of bit 2 of ``reset_request`` sets ``ctl_reset_pending`` in the
register file. The rest of that request executes, and its response carries
bit 6 in its descriptor. While ``ctl_reset_pending`` is high the bridge takes
no word from the request FIFO, so every later request waits there or in the
receive ring and is dropped whole by the reset, neither executed nor
answered. ``response_sent`` pulses in clk_ctl once the frame of the marked
response has left the packetizer, and the register file then asks for the
clk_ctl reset. A response of an earlier request that is still queued carries
no mark and releases nothing.

A clk_pool reset resets the single-record link. The link takes no word
while its clk_ctl side is in reset, so a marked response whose first word has
not been taken when the reset comes waits in the bridge and is sent whole
after it, and it releases the clk_ctl reset as usual. Once its first word has
been taken, the reset drops the rest of the response with every packet in the
link, and it can also drop the ``response_sent`` pulse in its crossing. No
later response could release the reset, because the bridge takes no request
while it waits. The bridge therefore also drives ``response_sent`` while the
clk_ctl side of the link is in reset after the first word of a marked
response has been taken, and the clk_ctl reset follows at once. The marked
response is then lost unless it had already left.

Record streams
--------------

Other units offer records on four streams in clk_ctl, each a 32-bit word
stream with ``valid``, ``ready`` and ``last`` (high on the final word of a
record). A record is a descriptor followed by its payload, most significant
byte first in each word.

====  =====================================================================
Word  Content
====  =====================================================================
0     bits 31:24 packet type, 23:16 slot number (0xFF when none), 15:8 time
      flags, bit 7 close the packet after this record, bit 6 release a
      pending clk_ctl reset (register responses only), bits 5:0 zero
1     bits 31:16 record length in bytes (a multiple of 4), bits 15:0 zero
2     timestamp seconds of the record
3     timestamp ticks of the record
4..   the record as laid out in the packet format, length / 4 words
====  =====================================================================

Register responses, which the bridge builds itself, carry three more
descriptor words ahead of the payload: the return MAC address bits 47:16,
then MAC bits 15:0 with the return UDP port, then the return IPv4 address.

==================  =================================  ==========  =========
Stream              Records                            FIFO words  Records
                                                                   per packet
==================  =================================  ==========  =========
``measurement``     type 1, 64 bytes                   512         1 to 16
``telemetry``       type 2, 24 bytes                   256         1 to 16
``status``          type 5, 64 bytes                   256 shared  1
``acquisition``     type 6, 48 bytes                   256 shared  1
==================  =================================  ==========  =========

Status, acquisition and register response records are merged in clk_ctl a
whole record at a time, round robin, into one link. Each link crosses into
clk_pool through ``ctl_to_pool``, one word per ctl cycle, and returns credits
through ``pool_to_ctl``. The ``ready`` of a stream is low only while its
clk_pool FIFO is within one word of full or the link is in reset.

A measurement or telemetry packet is closed after a record with the close bit,
after its sixteenth record, or ahead of a record of another slot. The packing
therefore depends only on the order of the records, never on their timing. A
packet is sent only once it is closed, so a source that never sets the close
bit holds its last packet until a record of another slot arrives. The header
takes its slot, time flags and timestamp from the first record of the packet.

The loop processor offers bare payloads, and ``loop_record_framer`` in the top
level puts the descriptor ahead of each one. It sets the close bit on every
measurement and telemetry record, so each goes out in its own packet as soon
as it has crossed. A measurement descriptor copies the time flags and the
epoch time of its record. A telemetry descriptor takes the seconds and ticks
of the record's sample index from the latest anchor at or before it (or the
previous one), and the time flags as they stand when the first payload word
arrives.

Raw snapshots
~~~~~~~~~~~~~

The packetizer reads the capture unit's snapshot RAM directly in clk_pool and
sends the snapshot as 8 packets of 256 words.

=================  =========  ==================================================
Signal             Direction  Meaning
=================  =========  ==================================================
``raw_ready``      in         a snapshot is complete, held until ``raw_done``
``raw_index``      in         sample index of the first word, 48 bits
``raw_seconds``    in         timestamp seconds of the first word
``raw_ticks``      in         timestamp ticks of the first word
``raw_flags``      in         time flags for the header
``raw_read``       out        read enable
``raw_address``    out        word address, 0 to 2,047
``raw_data``       in         word, one clk_pool cycle after ``raw_read``
``raw_done``       out        one-cycle pulse after the eighth packet
=================  =========  ==================================================

Transmit path
-------------

The packetizer serves one packet at a time in two classes. Measurement
packets and the packets of the single-record link (register responses,
status and acquisition records) form the first class, and they take turns
whenever both are waiting. Telemetry packets, raw snapshot parts and ARP
replies form the second class, take turns among themselves, and are chosen
only while no packet of the first class waits. Each raw part is a separate
choice, so a snapshot holds off the first class for at most one part. The
choice is registered, so a packet starts two cycles after the packetizer
became idle.

A measurement packet waits at most for the frame on the wire and one packet
of the single-record link. A single-record packet waits at most for the frame
on the wire and one measurement packet. The second class is delayed as long as
the first keeps the line busy.

Register requests sent back to back can hold the second class off without
end. The bridge turns a one-operation request of the register file around in
at most 52 ``clk_ctl`` cycles (0.83 µs, see *Register response time*), and
such requests can arrive every 84 byte times (0.67 µs), while the response
takes 114 byte times (0.91 µs) on the wire. A response then waits at every packet choice, and the second
class never goes. The telemetry link holds about 25 records (10 words each in
256), which is 15 ms at the 1,625 records/s of 52 tracks and less when the
records of many tracks fall together. Once it is full, the loop processor
waits in its record step, its result queue fills and loop updates are missed.
The register interface therefore allows one request outstanding at a time
(see *Registers*, section *Response time*).

With one request outstanding, the single-record link is empty at the first
packet choice after the last packet that a request causes, because the next
request has not yet been sent. That choice goes to a waiting measurement
packet or to the second class. Measurement packets come at most once per
track in each 2 ms period, so in any 2 ms they take at most 52 of those
choices. The second class therefore waits at most for 52 rounds of a
measurement packet (1.30 µs), a response of 64 operations (4.94 µs) and a
status or acquisition packet (1.30 µs), about 390 µs, and then gets every
choice that follows a request, in turn with raw snapshot parts. That leaves
far more than the 52 telemetry packets (0.98 µs each) that the tracks can
send in one 2 ms period. The figures are derived here and were not run.

Register response time
~~~~~~~~~~~~~~~~~~~~~~

A register response starts on the RGMII pins within the time below after the
last byte of its request. The bound holds for a request of ``n`` operations
that the register file answers itself or reads from the gain, power, ADC
serial port or track state registers, when no other request waits ahead of it
in the bridge and the single-record link holds no other record ahead of it.

=========================================  ==================  ============
Step                                       Bound               Time
=========================================  ==================  ============
FCS check, commit and crossing into        10 ``clk_ctl``      0.16 µs
clk_ctl                                    cycles
datagram words into the bridge             6 + 2n cycles       0.10 µs
                                                               + 0.032n µs
operations, at most 14 cycles each for a   2 + 14n cycles      0.03 µs
track state read behind one read of the                        + 0.224n µs
track count, 6 for a register of the
register file
response record into the link, behind at   34 + 2n cycles      0.54 µs
most one status record in the merge                            + 0.032n µs
packet choice and descriptor               20 ``clk_pool``     0.16 µs
                                           cycles
frame on the wire (a raw part)             1,134 byte times    9.07 µs
one measurement packet of 16 records       1,122 byte times    8.98 µs
total                                                          19.04 µs
                                                               + 0.29n µs
=========================================  ==================  ============

A one-operation request is therefore answered within 19.4 µs, and one of 64
operations within 37.6 µs. Each status or acquisition record ahead of the
response in the single-record link adds at most 10.3 µs (its own frame of at
most 162 byte times and one measurement packet), and each request waiting
ahead of it in the bridge adds its own bound. A track command (offset 15)
waits for the scheduler's command queue and a read of a unit that does not
answer waits ``EXTERNAL_CYCLES`` (1,023 ``clk_ctl`` cycles, 16.4 µs), so
neither is covered. The top-level testbench requires every response within
40 µs of the time its request is queued at the PHY model.

Every data packet is addressed to ``host_mac``, ``host_ip`` and ``host_port``
and is dropped without sending while ``net_enable`` is clear. Register
responses go to the address in their descriptor and are sent regardless of
``net_enable``. All packets leave from UDP port 50000. The packet sequence
number counts the packets sent of each type, and the IPv4 identification
counts every IPv4 packet sent. Both restart at 0 after a clk_pool reset.

The CRC-64 is computed over the packet header and payload as the bytes leave,
and is then shifted out as the trailer. ``rgmii_tx`` adds 7 preamble bytes and
the SFD, pads a frame to 60 bytes, appends the FCS and keeps at least 12 idle
byte times between frames. TXD, TX_CTL and TXC all come from ODDRX1F on
clk_pool, with TXC edge aligned to the data (D0 high, D1 low), because the
PHY delays TXC internally. If a source ever ran dry inside a frame, the
missing bytes would be sent with TX_ER asserted so that the receiver drops
the frame.

PHY management
--------------

``mdio_master`` runs one clause 22 frame at a time, with a 32-bit preamble,
from a command of write flag, PHY address, register address and data. The
register file offers the command from ``mdio_command`` and keeps the last
read value for ``mdio_status`` (see *Registers*). MDC is
clk_ctl divided by 32 (1.95 MHz). MDIO changes at the falling MDC edge and is
sampled just before the rising edge. ``mdio_read_valid`` pulses with the read
value at the end of a read.

A clk_ctl reset ends a frame at once and releases MDIO, but a high MDC phase
that it meets runs on for another half period (16 cycles) before MDC falls,
and the master takes no command until then. Every MDC phase therefore lasts
at least 256 ns, against the 160 ns minimum of clause 22, and a cut frame
ends without a runt clock edge.

``phy_reset_n`` is held low for ``PHY_RESET_CYCLES`` ctl cycles (2^20 cycles,
16.8 ms) after configuration and after every ``phy_reset_request`` pulse,
which a write to ``phy_reset`` sends. A
clk_ctl reset does not reset the PHY, so the link stays up across it.

Clock crossings
---------------

================================  ===========================  ==============
Content                           From, to                     Method
================================  ===========================  ==============
register datagram words           rgmii_rxc to clk_ctl         ``async_fifo``,
                                                               16 x 33 bits
device MAC and IPv4 address       clk_ctl to rgmii_rxc         ``handshake_cdc``
ARP reply request                 rgmii_rxc to clk_pool        ``handshake_cdc``
network settings                  clk_ctl to clk_pool          2:1 in place
record words                      clk_ctl to clk_pool          ``ctl_to_pool``
record link credits               clk_pool to clk_ctl          ``pool_to_ctl``
response sent                     clk_pool to clk_ctl          ``pool_to_ctl``
MDIO input                        pin to clk_ctl               ``sync_bit``
================================  ===========================  ==============

The settings crossings run continuously, so a register write reaches the
filter and the packet headers within a few cycles. The packet builder copies
the settings straight from the register file's flops on the mid-cycle pool
edge of every idle cycle pair (``config_take``), and holds its copy through
each packet, so the settings have no launch or capture copy of their own.
``net_enable`` is taken on the same edges into a flop of its own, because it
is read at the end of the descriptor.

Resets
------

The receive side has its own reset, ``rst_receive``, asserted by ``rst_rx``
or by bit 3 of ``reset_request``, which the register file sends as a
one-cycle ``rx_reset_request``. The request path (receiver, ``mac_rx`` ring,
request FIFO and the datagram reader of the bridge) is reset as one unit from
``rst_receive`` or ``rst_ctl``. A datagram that
is being received or read when either resets is dropped whole. Each record
link is reset as one unit from ``rst_ctl`` or ``rst_pool``.

=============  ===============================================================
Reset          Effect
=============  ===============================================================
``rst_rx``     the frame being received and every datagram not yet executed
               are dropped, the stored response is kept, and the request
               being executed still completes and is answered (the same for
               ``rst_receive``)
``rst_ctl``    the frame being received, every datagram not yet executed, the
               request being executed, the stored response, the record
               links with every packet not yet sent, and an MDIO frame in
               progress are dropped
``rst_pool``   the frame on the wire is cut short (the receiver sees a bad
               FCS), every packet not yet sent is lost, sequence counters
               restart, a raw snapshot restarts from part 0
=============  ===============================================================

A record that a source was offering when its link was reset from the pool
side is dropped up to its last word, and the next record goes through.

Every port of the unit refuses transfers while the logic behind it is in
reset. The record streams, the register bus, the MDIO command port and the
``response_sent`` pulse are held low during ``rst_ctl``, and the snapshot
reads, ``raw_done`` and the transmit pins' frame enable during ``rst_pool``.
A simulation check in ``network_core`` reports any of them that is not.

Rates and latency
-----------------

Every packet costs 98 byte times besides its records: preamble and SFD (8),
Ethernet header (14), IPv4 (20), UDP (8), packet header (24), CRC-64 (8), FCS
(4) and the gap (12).

===============================  =============  ============  ===========
Load                             Records/s      Wire time     Link share
===============================  =============  ============  ===========
measurements, 52 tracks, one     26,000         162 bytes     3.4%
record per packet
measurements, 16 per packet      26,000         1,122 bytes   1.5%
                                                per 16
telemetry, 52 tracks, one        1,625          122 bytes     0.2%
record per packet
raw snapshot                     8 packets      9,072 bytes   72.6 µs per
                                                              snapshot
===============================  =============  ============  ===========

The measurement load is 52 tracks x 500 records/s x 64 bytes, 13.3 Mb/s of
records. Each record stream moves one word per ctl cycle (250 MB/s), twice the
line rate, and a 64-byte measurement record with its descriptor takes 20 ctl
cycles. A closed packet reaches the pins about 25 clk_pool cycles (0.2 µs)
after its last word crosses into clk_pool when the transmitter is idle, and at
most one longest frame (9.07 µs) later otherwise. Register responses are
bounded in *Register response time*.

Timing and size
---------------

The unit's logic behind the I/O cells, ``network_core``, is synthesized alone
with ``synth_ecp5 -abc9 -nowidelut`` and the module as top. LUT4 positions
count each CCU2C as two LUT4 and each TRELLIS_DPR16X4 as six, which is the
``Total LUT4s`` figure that nextpnr prints before packing. The I/O cells of
``network`` add 5 IDDRX1F and 6 ODDRX1F.

=================================  ======
Resource                           Count
=================================  ======
LUT4 positions                     3,310
LUT4 (Yosys)                       2,560
carry cells (CCU2C)                363
distributed RAM (TRELLIS_DPR16X4)  4
flip-flops                         3,635
EBR (DP16KD)                       9
=================================  ======

The structure described below took the unit from 4,758 LUT4 positions and
4,548 flip-flops to about these figures, with the bytes of every packet
unchanged. Most of what remains is the packetizer's header multiplexer and
CRC-64, the receive filter, the register bridge and the three record links.
Every field that reaches the wire is a parallel register or port, so a
multiplexer over it costs about 0.7 LUT4 per bit. The structure below
therefore keeps fields in one place, shares them between packet types and
moves whatever arrives as a word stream through RAM or a shift window
instead of a multiplexer.

The unit is timed out of context as ``network_core``, because nextpnr places
an IDDRX1F or ODDRX1F only at a top-level pin, and ``network`` is left with
nothing but the I/O cells and the MDIO buffer. ``make pnr-ooc UNIT=network_core
CLOCKS="clk_pool=167 rgmii_rxc=167 clk_ctl=83"`` gives the clock targets
167 MHz for clk_pool and rgmii_rxc and 83 MHz for clk_ctl, a third above
each clock, because the routes of the full device take that margin back. The
static placer and router1 give the figures below.

=============  =========  =========  =========  =========
Clock          Seed 1     Seed 2     Seed 3     Seed 4
=============  =========  =========  =========  =========
clk_pool       175.2 MHz  182.3 MHz  170.7 MHz  174.5 MHz
rgmii_rxc      190.5 MHz  194.5 MHz  182.8 MHz  180.4 MHz
clk_ctl        174.2 MHz  180.8 MHz  175.4 MHz  178.6 MHz
=============  =========  =========  =========  =========

Every clock meets its target on every seed, clk_pool with at least 2.2%
to spare. The slowest clk_pool paths are now in the record links: from the
arriving word through the slot compare of ``first`` into the ``freed`` and
``write_pointer`` adders (seeds 3 and 4), and from a storage EBR read
without output register into ``word_data`` (seed 1, 4.26 ns of it the
EBR's clock to output). Hold is met with 0.09 ns on every seed.

Implementation
~~~~~~~~~~~~~~

Packetizer
  The header is read one 16-bit word at a time from an AND-OR multiplexer
  in three registered parts: the Ethernet addresses with the ARP words, the
  IPv4 and UDP words, and the packet header with the snapshot record. Its
  selects are one-hot byte positions (one flop per header byte of a UDP
  frame and of an ARP reply), so no decoder sits in front of it. Word k is
  selected at byte position 2k - 1, one byte before its high byte is loaded,
  and only the OR of the three parts reaches the byte register. Word 0 is
  selected by position 0 for the whole descriptor, and the low byte of each
  word waits in a holding register. A field that only some packets use is
  cleared while unused and shares its header word with the field it
  replaces, as the descriptor's slot, time flags and timestamp do with those
  of a raw snapshot. The destination address is taken from the host address
  at the start of every packet, and a register response overwrites it with
  the return address of descriptor words 4 to 6. The ARP reply takes its
  device address words from the same inputs as the UDP header. The raw
  snapshot record (index, part number and word count) is sent as six more
  header words.

  The IPv4 header checksum has a multiplexer and adder of its own. The
  constant words 0x4500, 0x4000 and 0x4011 start the sum at 0xC511. The
  total length, the identification and the four address words are
  registered and added with an end-around carry in the first six cycles of
  the frame, and two empty steps fold the carry, so the checksum is ready
  nine cycles after the descriptor, long before byte 23 selects it.

  The sequence number of each packet type and the IPv4 identification are
  16-bit words of one distributed RAM (4 TRELLIS_DPR16X4). After each
  counted packet, read-modify-write steps add one to the low sequence word,
  the identification and, on a carry, the high sequence word. The RAM is
  cleared in the 16 cycles after a clk_pool reset, before the first packet is
  chosen. The header and the checksum read the RAM through a register, so
  each sequence word is addressed two bytes before the header selects it.

  Payload words are read three cycles before their first byte is needed, one
  every four cycles, so they arrive in order with no FIFO. This relies on the
  transmitter taking every byte after the first without a stall, which a
  simulation check confirms. The header parts and the counter register are
  loaded in every cycle and rely on the same. The record links and the
  snapshot register hold their words at zero while another source is read,
  so the payload path is an OR of the four sources. The CRC-64 keeps its
  next trailer byte in a register instead of shifting its state.

Record link
  A link stores only the first record's descriptor of each packet, followed
  by the payload of every record, so the packetizer reads the descriptor and
  then exactly the packet's byte count in words. A record length that is not
  a whole number of words is rounded up, and the packet header then reports
  the rounded length. Every source sends whole words.

Receive filter
  The filter keeps the last three bytes in a window and checks or stores
  each header field as its last byte arrives, so it holds only the fields
  that it writes to the ring or the ARP reply. Descriptor words are written
  to the ring as they complete, in the order 0, 2, 1, 3, and payload words
  are collected in the window. A last word that is not full is completed
  with zero bytes while the FCS arrives.

Register bridge
  Request word w is written at word w - 4 of its half of the response
  buffer, so the sequence number becomes response word 0 and the return
  address lands on words 252 to 254, where the response descriptor reads it
  back. The length word goes to word 0 ahead of the sequence number, so a
  datagram without payload leaves a zero there. The operation count and
  status are written to response word 1 just before a response is sent, for
  a retry as well, where only the status changes.

Structure for timing
~~~~~~~~~~~~~~~~~~~~

The following choices keep the logic between flops short.

* Every EBR of the unit (the receive ring, the response buffer, and the
  storage and packet queue of each record link) is a ``net_ram``, which
  leaves a read and a write of the same address in one cycle undefined. No
  reader ever reads a word in the cycle it is written, and a simulation
  check reports it if one does. Synthesis therefore adds no forwarding logic
  after the EBR output.
* An EBR output feeds registers only. The receive ring and the response
  buffer read ahead into a two-word register buffer, and their reads and
  moves depend on registered counts, never on the ready of the next stage.
  The register bridge registers each request word before it checks it, and
  each record link registers its packet totals once more after the queue.
* The receive filter tracks the byte offset with one flop per header byte.
  Each header comparison is registered and applied in the cycle after its
  byte, which is possible because frame_end comes more than 20 cycles after
  the last header byte.
* Header and payload bytes leave the packetizer from one register, so the
  CRC-64 takes its byte straight from a flop. The header multiplexer is
  registered a byte ahead in three parts, the checksum has its own
  multiplexer, and the counter RAM's read is registered before either uses
  it. The last byte of a frame and the last descriptor step are flagged
  from registers.
* The transmit byte is chosen between the byte register and the CRC-64
  trailer register by a flop that repeats ``state == P_FRAME``, so no state
  decode sits in front of the FCS logic of ``rgmii_tx``. A simulation check
  reports any cycle where the flop and the state disagree.
* A record link keeps the totals of the packet that the arriving word would
  close and queues them one cycle later, against a room flag that keeps one
  of the 32 entries spare. A full storage holds at most 28 packets. The queue
  reads its head a cycle ahead into the EBR output register and offers an
  entry only once its write is a cycle old. It never reads the slot at its
  tail, so a queue entry is never read in the cycle it is written.
* The packetizer registers its choice of source and acts on it one cycle
  later, and only when it was made in a whole idle cycle, so a source's
  queue compare never reaches the state register. The counter RAM address is
  a flop, set one cycle ahead from the byte position, and the counter index
  of the packet type is registered.
* The receive filter keeps the IPv4 total length less 20 once it has
  arrived, so the UDP length check is a single compare.
* The packetizer takes a chosen packet's totals from the registered kind one
  cycle after it chooses, not from the arbiter. A read may reach a link in
  the first cycle of that link's reset, which the link ignores.
