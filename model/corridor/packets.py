"""Packets, framing and checksums"""

import struct
import sys
import zlib
from dataclasses import dataclass, field

MAGIC = 0xC0A5
VERSION = 1
REGISTER_PORT = 50000
HEADER_BYTES = 24
CRC_BYTES = 8
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806
MIN_FRAME = 60
TTL = 64
DONT_FRAGMENT = 0x4000
NO_SLOT = 0xFF

MEASUREMENT = 1
TELEMETRY = 2
RAW_SNAPSHOT = 3
REGISTER_RESPONSE = 4
STATUS = 5
ACQUISITION = 6

# acquisition result codes
ACQ_DETECTED = 0
ACQ_NOT_DETECTED = 1
ACQ_REFUSED = 2
ACQ_LOST = 3
HANDOFF_CONFIRMED = 4
HANDOFF_NOT_CONFIRMED = 5
HANDOFF_RESULTS = (HANDOFF_CONFIRMED, HANDOFF_NOT_CONFIRMED)

RECORD_BYTES = {MEASUREMENT: 64, TELEMETRY: 24, STATUS: 64, ACQUISITION: 48}
MAX_RECORDS = {MEASUREMENT: 16, TELEMETRY: 16, STATUS: 1, ACQUISITION: 1, RAW_SNAPSHOT: 1, REGISTER_RESPONSE: 1}
RAW_WORDS = 256
RAW_PARTS = 8


class PacketError(ValueError):
    pass


# CRC-64/XZ and checksums

CRC64_POLY_REFLECTED = 0xC96C5795D7870F42
CRC64_MASK = (1 << 64) - 1


def _crc64_table() -> list[int]:
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ CRC64_POLY_REFLECTED if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC64_TABLE = _crc64_table()


def crc64_xz(data: bytes) -> int:
    crc = CRC64_MASK
    for byte in data:
        crc = CRC64_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ CRC64_MASK


def ethernet_fcs(data: bytes) -> bytes:
    """The FCS as it is sent, least significant byte first."""
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def ipv4_checksum(header: bytes) -> int:
    if len(header) % 2:
        header += b"\0"
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def mac_bytes(mac: int) -> bytes:
    return mac.to_bytes(6, "big")


# Payload header

@dataclass
class Header:
    packet_type: int
    board: int = 0
    slot: int = NO_SLOT
    flags: int = 0
    sequence: int = 0
    seconds: int = 0
    ticks: int = 0
    count: int = 1
    length: int = 0
    magic: int = MAGIC
    version: int = VERSION

    def pack(self) -> bytes:
        return struct.pack(">HBBHBBIIIHH", self.magic, self.version, self.packet_type, self.board, self.slot,
                           self.flags, self.sequence, self.seconds, self.ticks, self.count, self.length)

    @staticmethod
    def unpack(data: bytes) -> "Header":
        if len(data) < HEADER_BYTES:
            raise PacketError(f"payload of {len(data)} bytes is shorter than the header")
        magic, version, packet_type, board, slot, flags, sequence, seconds, ticks, count, length = \
            struct.unpack(">HBBHBBIIIHH", data[:HEADER_BYTES])
        return Header(packet_type, board, slot, flags, sequence, seconds, ticks, count, length, magic, version)


@dataclass
class Packet:
    header: Header
    records: list[bytes] = field(default_factory=list)


def encode_payload(header: Header, body: bytes) -> bytes:
    header.length = len(body)
    data = header.pack() + body
    return data + crc64_xz(data).to_bytes(CRC_BYTES, "big")


def encode_packet(packet_type: int, records: list[bytes], *, board: int, slot: int, flags: int,
                  sequence: int, seconds: int, ticks: int) -> bytes:
    if not 1 <= len(records) <= MAX_RECORDS[packet_type]:
        raise PacketError(f"type {packet_type} holds 1 to {MAX_RECORDS[packet_type]} records, not {len(records)}")
    header = Header(packet_type, board, slot, flags, sequence, seconds, ticks, len(records))
    return encode_payload(header, b"".join(records))


def decode_payload(data: bytes) -> Packet:
    """Check the CRC-64 and split the payload into its records."""
    if len(data) < HEADER_BYTES + CRC_BYTES:
        raise PacketError(f"payload of {len(data)} bytes is too short")
    header = Header.unpack(data)
    if header.magic != MAGIC or header.version != VERSION:
        raise PacketError(f"magic {header.magic:#06x} version {header.version}")
    end = HEADER_BYTES + header.length
    if end + CRC_BYTES != len(data):
        raise PacketError(f"payload length field {header.length} does not match {len(data)} bytes")
    crc = int.from_bytes(data[end:end + CRC_BYTES], "big")
    if crc != crc64_xz(data[:end]):
        raise PacketError(f"bad CRC-64 {crc:016x}, expected {crc64_xz(data[:end]):016x}")
    body = data[HEADER_BYTES:end]

    # records
    kind = header.packet_type
    if kind in RECORD_BYTES:
        size = RECORD_BYTES[kind]
        if header.count < 1 or header.count > MAX_RECORDS[kind] or header.count * size != len(body):
            raise PacketError(f"type {kind}: {header.count} records in {len(body)} bytes")
        return Packet(header, [body[k:k + size] for k in range(0, len(body), size)])
    if kind == RAW_SNAPSHOT:
        if len(body) != 12 + 4 * RAW_WORDS or header.count != 1:
            raise PacketError(f"raw snapshot body of {len(body)} bytes")
        return Packet(header, [body])
    if kind == REGISTER_RESPONSE:
        if header.count != 1 or len(body) < 8 or (len(body) - 8) % 8:
            raise PacketError(f"register response body of {len(body)} bytes")
        return Packet(header, [body])
    raise PacketError(f"unknown packet type {kind}")


# Records

@dataclass
class Measurement:
    track: int
    slot: int
    code: int
    state: int
    flags: int
    cn0: int
    index: int
    seconds: int
    ticks: int
    dwell: int
    half_chip: int
    reserved: int
    code_phase: int
    carrier_phase: int
    carrier_frequency: int
    carrier_rate: int
    code_rate: int
    prompt_i: int
    prompt_q: int
    lock: int

    FORMAT = ">BBBBHHQIIIHHIIiiIiii"

    @classmethod
    def unpack(cls, data: bytes) -> "Measurement":
        return cls(*struct.unpack(cls.FORMAT, data))

    def pack(self) -> bytes:
        return struct.pack(self.FORMAT, *self.__dict__.values())


@dataclass
class Telemetry:
    track: int
    slot: int
    code: int
    flags: int
    first_bit: int
    index: int
    soft_values: tuple

    @classmethod
    def unpack(cls, data: bytes) -> "Telemetry":
        values = struct.unpack(">BBBBIQ8b", data)
        return cls(*values[:6], tuple(values[6:]))

    def pack(self) -> bytes:
        return struct.pack(">BBBBIQ8b", self.track, self.slot, self.code, self.flags, self.first_bit,
                           self.index, *self.soft_values)


@dataclass
class AcquisitionRecord:
    track: int
    slot: int
    code: int
    result: int
    block_frame: int
    best_energy: int
    best_bin: int
    reserved: int
    best_lag: int
    energy_sum: int
    cells: int
    cycles: int
    threshold: int
    reserved_end: int = 0

    FORMAT = ">BBBBQQbBHQIIII"

    @classmethod
    def unpack(cls, data: bytes) -> "AcquisitionRecord":
        return cls(*struct.unpack(cls.FORMAT, data))

    def pack(self) -> bytes:
        return struct.pack(self.FORMAT, *self.__dict__.values())


@dataclass
class HandoffRecord:
    """Acquisition result record of a hand-off search, result 4 or 5."""
    track: int
    slot: int
    code: int
    result: int
    handoff_frame: int
    best_energy: int
    fine_bin: int
    reserved: int
    lag: int
    energy_sum: int
    cells: int
    first_offset: int
    threshold: int
    reserved_end: int = 0

    FORMAT = AcquisitionRecord.FORMAT

    @classmethod
    def unpack(cls, data: bytes) -> "HandoffRecord":
        return cls(*struct.unpack(cls.FORMAT, data))

    def pack(self) -> bytes:
        return struct.pack(self.FORMAT, *self.__dict__.values())


def unpack_acquisition(data: bytes) -> AcquisitionRecord | HandoffRecord:
    """Record of an acquisition result packet, laid out by its result code."""
    if len(data) != RECORD_BYTES[ACQUISITION]:
        raise PacketError(f"acquisition result record of {len(data)} bytes")
    if data[3] in HANDOFF_RESULTS:
        return HandoffRecord.unpack(data)
    return AcquisitionRecord.unpack(data)


@dataclass
class StatusRecord:
    health: int
    anchor_index: int
    anchor_second: int
    pps_phase: int
    tracking: int
    refusals_a: int
    refusals_b: int
    lost_dwells: int
    fifo_overflows: int
    largest_update: int
    gaps: int

    FORMAT = ">IQIIIIIIIII16x"

    @classmethod
    def unpack(cls, data: bytes) -> "StatusRecord":
        return cls(*struct.unpack(cls.FORMAT, data))

    def pack(self) -> bytes:
        return struct.pack(self.FORMAT, *self.__dict__.values())


def raw_record(index: int, part: int, words) -> bytes:
    return struct.pack(">QHH", index, part, len(words)) + b"".join(struct.pack(">I", w) for w in words)


def unpack_raw(data: bytes) -> tuple[int, int, list[int]]:
    index, part, count = struct.unpack(">QHH", data[:12])
    if count != RAW_WORDS:
        raise PacketError(f"raw part with {count} words")
    return index, part, list(struct.unpack(f">{count}I", data[12:]))


# Register datagrams

@dataclass
class Operation:
    write: bool
    address: int
    data: int = 0


def encode_request(sequence: int, operations: list[Operation]) -> bytes:
    body = struct.pack(">IHH", sequence, len(operations), 0)
    for op in operations:
        body += struct.pack(">BBHI", int(op.write), 0, op.address, op.data)
    return body


def decode_request(data: bytes) -> tuple[int, list[Operation]]:
    if len(data) < 8:
        raise PacketError("request shorter than 8 bytes")
    sequence, count, _ = struct.unpack(">IHH", data[:8])
    if not 1 <= count <= 64 or len(data) != 8 + 8 * count:
        raise PacketError(f"request of {len(data)} bytes with {count} operations")
    operations = []
    for k in range(count):
        op, _, address, value = struct.unpack(">BBHI", data[8 + 8 * k:16 + 8 * k])
        if op > 1:
            raise PacketError(f"operation code {op}")
        operations.append(Operation(bool(op), address, value))
    return sequence, operations


def encode_response(sequence: int, status: int, operations: list[Operation]) -> bytes:
    body = struct.pack(">IHH", sequence, len(operations), status)
    for op in operations:
        body += struct.pack(">BBHI", int(op.write), 0, op.address, op.data)
    return body


def decode_response(body: bytes) -> tuple[int, int, list[Operation]]:
    sequence, count, status = struct.unpack(">IHH", body[:8])
    if len(body) != 8 + 8 * count:
        raise PacketError(f"response of {len(body)} bytes with {count} operations")
    operations = []
    for k in range(count):
        op, _, address, value = struct.unpack(">BBHI", body[8 + 8 * k:16 + 8 * k])
        operations.append(Operation(bool(op), address, value))
    return sequence, status, operations


# Ethernet, IPv4 and UDP

@dataclass
class Datagram:
    source_mac: int
    destination_mac: int
    source_ip: int
    destination_ip: int
    source_port: int
    destination_port: int
    identification: int
    payload: bytes


def udp_frame(d: Datagram) -> bytes:
    """Ethernet frame with FCS, padded to the minimum length."""
    udp = struct.pack(">HHHH", d.source_port, d.destination_port, 8 + len(d.payload), 0) + d.payload
    ip = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), d.identification & 0xFFFF, DONT_FRAGMENT, TTL, 17,
                     0, d.source_ip.to_bytes(4, "big"), d.destination_ip.to_bytes(4, "big"))
    ip = ip[:10] + struct.pack(">H", ipv4_checksum(ip)) + ip[12:]
    frame = mac_bytes(d.destination_mac) + mac_bytes(d.source_mac) + struct.pack(">H", ETHERTYPE_IPV4) + ip + udp
    frame += bytes(max(0, MIN_FRAME - len(frame)))
    return frame + ethernet_fcs(frame)


def check_fcs(frame: bytes) -> bytes:
    if len(frame) < MIN_FRAME + 4:
        raise PacketError(f"frame of {len(frame)} bytes is below the minimum")
    if ethernet_fcs(frame[:-4]) != frame[-4:]:
        raise PacketError("bad Ethernet FCS")
    return frame[:-4]


def parse_udp_frame(frame: bytes) -> Datagram:
    """Check FCS, IPv4 header and UDP length, and return the datagram."""
    body = check_fcs(frame)
    ethertype = struct.unpack(">H", body[12:14])[0]
    if ethertype != ETHERTYPE_IPV4:
        raise PacketError(f"ethertype {ethertype:#06x} is not IPv4")
    ip = body[14:34]
    version_ihl, _, total, identification, fragment, ttl, protocol, _, source, destination = \
        struct.unpack(">BBHHHBBH4s4s", ip)
    if version_ihl != 0x45:
        raise PacketError(f"IPv4 version and IHL {version_ihl:#04x}")
    if ipv4_checksum(ip) != 0:
        raise PacketError("bad IPv4 header checksum")
    if protocol != 17:
        raise PacketError(f"IPv4 protocol {protocol} is not UDP")
    if fragment & 0x3FFF:
        raise PacketError("fragmented IPv4 datagram")
    if ttl != TTL or not fragment & DONT_FRAGMENT:
        raise PacketError(f"TTL {ttl} or don't-fragment bit not as sent by the image")
    if 14 + total > len(body):
        raise PacketError(f"IPv4 total length {total} beyond the frame")
    udp = body[34:14 + total]
    source_port, destination_port, length, _ = struct.unpack(">HHHH", udp[:8])
    if length != len(udp):
        raise PacketError(f"UDP length {length} does not match {len(udp)}")
    return Datagram(int.from_bytes(body[6:12], "big"), int.from_bytes(body[0:6], "big"),
                    int.from_bytes(source, "big"), int.from_bytes(destination, "big"),
                    source_port, destination_port, identification, udp[8:])


def arp_frame(operation: int, sender_mac: int, sender_ip: int, target_mac: int, target_ip: int,
              destination_mac: int | None = None) -> bytes:
    destination = (1 << 48) - 1 if destination_mac is None else destination_mac
    arp = struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, operation, mac_bytes(sender_mac),
                      sender_ip.to_bytes(4, "big"), mac_bytes(target_mac), target_ip.to_bytes(4, "big"))
    frame = mac_bytes(destination) + mac_bytes(sender_mac) + struct.pack(">H", ETHERTYPE_ARP) + arp
    frame += bytes(max(0, MIN_FRAME - len(frame)))
    return frame + ethernet_fcs(frame)


def parse_arp_frame(frame: bytes) -> dict:
    body = check_fcs(frame)
    if struct.unpack(">H", body[12:14])[0] != ETHERTYPE_ARP:
        raise PacketError("not an ARP frame")
    hardware, protocol, hardware_size, protocol_size, operation, sender_mac, sender_ip, target_mac, target_ip = \
        struct.unpack(">HHBBH6s4s6s4s", body[14:42])
    if (hardware, protocol, hardware_size, protocol_size) != (1, ETHERTYPE_IPV4, 6, 4):
        raise PacketError("ARP for other than Ethernet and IPv4")
    return {"destination_mac": int.from_bytes(body[0:6], "big"), "operation": operation,
            "sender_mac": int.from_bytes(sender_mac, "big"), "sender_ip": int.from_bytes(sender_ip, "big"),
            "target_mac": int.from_bytes(target_mac, "big"), "target_ip": int.from_bytes(target_ip, "big")}


def frame_kind(frame: bytes) -> str:
    if len(frame) >= 14 and struct.unpack(">H", frame[12:14])[0] == ETHERTYPE_ARP:
        return "arp"
    return "udp"


# Self-check

def self_check() -> int:
    passed = failed = 0

    def expect(ok: bool, what: str) -> None:
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {what}")

    print("packets: CRC-64/XZ check value")
    expect(crc64_xz(b"123456789") == 0x995DC9BBDF1939FA, "CRC-64/XZ of '123456789'")
    expect(zlib.crc32(b"123456789") == 0xCBF43926, "CRC-32 of '123456789'")

    print("packets: measurement packet round trip")
    record = Measurement(5, 17, 33, 3, 0x0301, 12000, 0x123456789A, 7, 99, 1000, 2038, 0, 1, 2, -3, 4, 5,
                         -6, 7, 1 << 29)
    payload = encode_packet(MEASUREMENT, [record.pack(), record.pack()], board=0x1234, slot=17, flags=8,
                            sequence=42, seconds=7, ticks=99)
    frame = udp_frame(Datagram(0x020000000001, 0x020000000002, 0x0A000001, 0x0A000002, REGISTER_PORT, 50001,
                               3, payload))
    datagram = parse_udp_frame(frame)
    packet = decode_payload(datagram.payload)
    expect(packet.header.count == 2 and Measurement.unpack(packet.records[1]) == record, "measurement round trip")
    expect(packet.header.sequence == 42 and packet.header.slot == 17, "header fields")

    print("packets: hand-off record round trip")
    handoff = HandoffRecord(5, 17, 33, HANDOFF_CONFIRMED, 0x12345678, 1 << 40, -3, 0, 2045, 1 << 44, 48, 6211, 1190)
    data = handoff.pack()
    expect(len(data) == 48 and unpack_acquisition(data) == handoff, "hand-off record round trip")
    expect(data[20] == 0xFD and data[22:24] == bytes([0x07, 0xFD]), "hand-off fine bin and lag offsets")

    print("packets: register datagrams and ARP")
    operations = [Operation(False, 0x0000), Operation(True, 0x0003, 7)]
    expect(decode_request(encode_request(9, operations)) == (9, operations), "request round trip")
    response = encode_payload(Header(REGISTER_RESPONSE), encode_response(9, 0, operations))
    expect(decode_response(decode_payload(response).records[0]) == (9, 0, operations), "response round trip")
    arp = parse_arp_frame(arp_frame(1, 0x020000000002, 0x0A000002, 0, 0x0A000001))
    expect(arp["operation"] == 1 and arp["target_ip"] == 0x0A000001, "ARP round trip")

    print("packets: corrupted frames are rejected")
    for name, position in (("FCS", len(frame) - 1), ("IPv4 checksum", 14 + 8), ("CRC-64", len(frame) - 6),
                           ("record", 42 + 24 + 10)):
        bad = bytearray(frame)
        bad[position] ^= 0x10
        if name != "FCS":
            bad[-4:] = ethernet_fcs(bytes(bad[:-4]))
        try:
            decode_payload(parse_udp_frame(bytes(bad)).payload)
            expect(False, f"flipped bit in the {name} was accepted")
        except PacketError as error:
            expect(True, name)
            print(f"packets: flipped bit in the {name}: {error}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(self_check())
