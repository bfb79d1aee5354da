"""Expected packets of a top-level run"""

import argparse
import json
import pathlib
import struct
import sys
from collections import defaultdict
from dataclasses import dataclass, field

import numpy as np

from corridor import packets, timebase, tracker

# A measurement or telemetry record is required once the capture runs this
# long after its epoch, which covers the loop burst of 64 aligned tracks.
RECORD_LATENCY_SAMPLES = 200_000

# A hand-off search must end this long after it can start: one period to its
# hand-off frame, four periods in the ring and up to 19 bins of fine dwells.
# Searches may run one at a time, so one starts when the one before it ends.
SEARCH_DUE_SAMPLES = 1_500_000

KINDS = ("acquisition", "hand-off", "measurement", "telemetry")


@dataclass
class Frame:
    time_ns: int
    data: bytes
    line: int


@dataclass
class Captured:
    packet_type: int
    header: packets.Header
    record: bytes
    frame: Frame
    position: int


@dataclass
class Tally:
    passed: int = 0
    failed: int = 0
    messages: list = field(default_factory=list)
    summary: object = None

    def check(self, ok: bool, message: str) -> bool:
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            self.messages.append(message)
            print(f"FAIL {message}", flush=True)
        return ok


def read_frames(path: pathlib.Path) -> list[Frame]:
    frames = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split()
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: expected '<time in ns> <frame hex>'")
        try:
            frames.append(Frame(int(parts[0]), bytes.fromhex(parts[1]), number))
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line") from None
    return frames


def write_frames(path: pathlib.Path, frames: list[Frame], note: str) -> None:
    lines = [f"# {note}"] + [f"{frame.time_ns} {frame.data.hex()}" for frame in frames]
    path.write_text("\n".join(lines) + "\n")


CUT_SHORT = "the image cut the hand-off search short (every field after the frame index zero), " \
            "which the model does not reproduce"


def cut_short(record: bytes) -> bool:
    return record[3] == packets.HANDOFF_NOT_CONFIRMED and not any(record[12:])


def kind_name(kind: int, record: bytes) -> str:
    if kind == packets.ACQUISITION:
        return "hand-off" if record[3] in packets.HANDOFF_RESULTS else "acquisition"
    return {packets.MEASUREMENT: "measurement", packets.TELEMETRY: "telemetry"}[kind]


def differences(kind: int, got: bytes, want: bytes) -> str:
    if kind == packets.MEASUREMENT:
        a, b = packets.Measurement.unpack(got), packets.Measurement.unpack(want)
    elif kind == packets.TELEMETRY:
        a, b = packets.Telemetry.unpack(got), packets.Telemetry.unpack(want)
    elif kind == packets.ACQUISITION:
        a, b = packets.unpack_acquisition(got), packets.unpack_acquisition(want)
        if type(a) is not type(b):
            return f"got {a} expected {b}"
        if cut_short(got):
            return CUT_SHORT
    else:
        return f"got {got.hex()} expected {want.hex()}"
    return ", ".join(f"{name} {getattr(a, name)} expected {getattr(b, name)}"
                     for name in a.__dataclass_fields__ if getattr(a, name) != getattr(b, name))


# Decode the capture

def decode_capture(frames: list[Frame], tally: Tally, host_port: int) -> list[Captured]:
    captured = []
    for frame in frames:
        if packets.frame_kind(frame.data) == "arp":
            try:
                packets.parse_arp_frame(frame.data)
                tally.check(True, "")
            except packets.PacketError as error:
                tally.check(False, f"line {frame.line}: ARP frame: {error}")
            continue
        try:
            datagram = packets.parse_udp_frame(frame.data)
            packet = packets.decode_payload(datagram.payload)
        except (packets.PacketError, struct.error) as error:
            tally.check(False, f"line {frame.line}: frame at {frame.time_ns} ns rejected: {error}")
            continue
        tally.check(datagram.source_port == packets.REGISTER_PORT,
                    f"line {frame.line}: sent from UDP port {datagram.source_port}")
        kind = packet.header.packet_type
        if kind != packets.REGISTER_RESPONSE:
            tally.check(datagram.destination_port == host_port,
                        f"line {frame.line}: data packet to port {datagram.destination_port}, host port {host_port}")
        for position, record in enumerate(packet.records):
            captured.append(Captured(kind, packet.header, record, frame, position))
    return captured


def check_sequences(captured: list[Captured], tally: Tally) -> None:
    """Every packet type counts its packets from 0 with no gap."""
    seen = defaultdict(list)
    for item in captured:
        if item.position == 0:
            seen[item.header.packet_type].append((item.header.sequence, item.frame.line))
    for kind, numbers in sorted(seen.items()):
        expected = 0
        for sequence, line in numbers:
            if not tally.check(sequence == expected,
                               f"line {line}: type {kind} packet sequence {sequence}, expected {expected}"
                               f"{' (a packet is missing)' if sequence > expected else ''}"):
                expected = sequence
            expected += 1


# Compare with the model

def header_time(kind: int, record: bytes, anchors: tracker.Anchors) -> list[tuple[int, int, int]]:
    """Header seconds, ticks and flags that the first record allows."""
    if kind == packets.MEASUREMENT:
        value = packets.Measurement.unpack(record)
        return [(value.seconds, value.ticks, value.flags & 0x1F)]
    index = packets.Telemetry.unpack(record).index
    return [(*timebase.epoch_time(index, anchor), anchor.flags)
            for anchor in anchors.choices(index)]


def record_keys(kinds: list[int], records: list[bytes]) -> list[tuple]:
    """Keys of one track's records: search results by their place, telemetry by first bit and index.

    A measurement is keyed by its dwell number and by how many records of that dwell
    number came before it, because a retask or a new hand-off starts again from dwell 0.
    """
    keys = []
    searches = 0
    dwells = defaultdict(int)
    for kind, record in zip(kinds, records):
        if kind == packets.ACQUISITION:
            keys.append(("search", searches))
            searches += 1
        elif kind == packets.MEASUREMENT:
            dwell = packets.Measurement.unpack(record).dwell
            keys.append(("measurement", dwell, dwells[dwell]))
            dwells[dwell] += 1
        else:
            value = packets.Telemetry.unpack(record)
            keys.append(("telemetry", value.first_bit, value.index))
    return keys


@dataclass
class Summary:
    compared: dict = field(default_factory=lambda: dict.fromkeys(KINDS, 0))
    different: int = 0
    missing: int = 0
    extra: int = 0
    out_of_order: int = 0
    tracks: dict = field(default_factory=lambda: {name: set() for name in KINDS})

    def line(self) -> str:
        counts = ", ".join(f"{self.compared[name]} {name}" for name in KINDS)
        return (f"expect: records compared with the model: {counts}; {self.different} different, "
                f"{self.missing} missing, {self.extra} extra, {self.out_of_order} out of order")


def compare_track(outcome: tracker.TrackOutcome, items: list[Captured], enabled: set, end_index: int,
                  anchors: tracker.Anchors, tally: Tally, summary: Summary) -> None:
    """Every record of one track against the model, record by record and in order."""
    track = outcome.plan.track
    slot = outcome.plan.slot
    want = [record for record in outcome.records if record.kind in enabled]
    want_keys = record_keys([record.kind for record in want], [record.data for record in want])
    have_keys = record_keys([item.packet_type for item in items], [item.record for item in items])
    position_of = {key: position for position, key in enumerate(want_keys)}
    counts = [sum(1 for record in want if kind_name(record.kind, record.data) == name) for name in KINDS]
    got = [sum(1 for item in items if kind_name(item.packet_type, item.record) == name) for name in KINDS]
    print(f"expect: track {track}: captured {', '.join(f'{n} {name}' for n, name in zip(got, KINDS))}; "
          f"model {', '.join(str(n) for n in counts)}", flush=True)

    # match each captured record with the model's record of the same key
    placed = {}
    for ordinal, (item, key) in enumerate(zip(items, have_keys)):
        name = kind_name(item.packet_type, item.record)
        position = position_of.get(key)
        if position is None or position in placed:
            summary.extra += 1
            tally.check(False, f"line {item.frame.line}: unexpected {name} record of track {track} "
                        f"({'repeated' if position is not None else 'not in the model'}, key {key})"
                        + (f", {CUT_SHORT}" if item.packet_type == packets.ACQUISITION and cut_short(item.record)
                           else ""))
            continue
        placed[position] = ordinal
        record = want[position]
        summary.compared[kind_name(record.kind, record.data)] += 1
        choices = [choice for choice in record.choices if choice is not None] or [record.data]
        if tally.check(item.record in choices, f"line {item.frame.line}: track {track} {name} record {key}: "
                       f"{differences(item.packet_type, item.record, record.data)}"):
            summary.tracks[name].add(track)
        else:
            summary.different += 1

        # header of the packet's first record
        header = item.header
        if item.position == 0 and item.packet_type != packets.ACQUISITION:
            allowed = header_time(item.packet_type, item.record, anchors)
            tally.check(header.slot == slot and (header.seconds, header.ticks, header.flags) in allowed,
                        f"line {item.frame.line}: {name} header slot {header.slot} time "
                        f"{header.seconds}.{header.ticks} flags {header.flags:#x}, expected slot {slot} "
                        f"and one of {allowed}")
        else:
            tally.check(header.slot == slot, f"line {item.frame.line}: {name} record of slot {slot} in a packet "
                        f"of slot {header.slot}")

    # every model record that had time to come out
    for position, record in enumerate(want):
        if position not in placed and record.index + RECORD_LATENCY_SAMPLES <= end_index:
            summary.missing += 1
            tally.check(False, f"track {track}: {kind_name(record.kind, record.data)} record {want_keys[position]} "
                        f"of sample index {record.index} is missing")

    # order within each kind, and tracking records after the search result they follow
    governing = []
    last_search = None
    for position, record in enumerate(want):
        governing.append(last_search)
        if record.kind == packets.ACQUISITION:
            last_search = position
    latest = {}
    for position in sorted(placed, key=placed.get):
        record = want[position]
        before = governing[position]
        late_search = before is not None and before in placed and placed[before] > placed[position]
        in_order = position > latest.get(record.kind, -1) and not late_search
        if not in_order:
            summary.out_of_order += 1
        tally.check(in_order, f"line {items[placed[position]].frame.line}: track {track} "
                    f"{kind_name(record.kind, record.data)} record {want_keys[position]} is out of order")
        latest[record.kind] = max(position, latest.get(record.kind, -1))


def compare_tracks(captured: list[Captured], outcomes: list[tracker.TrackOutcome], enabled: set, end_index: int,
                   index_offset: int, anchors: tracker.Anchors, tally: Tally) -> Summary:
    summary = Summary()
    kinds = (packets.ACQUISITION, packets.MEASUREMENT, packets.TELEMETRY)
    by_track = defaultdict(list)
    for item in captured:
        if item.packet_type in kinds:
            by_track[item.record[0]].append(item)
    for outcome in outcomes:
        track = outcome.plan.track
        items = by_track.get(track, [])
        compare_track(outcome, items, enabled, end_index, anchors, tally, summary)
        if outcome.stopped == "no block frame given":
            tally.check(False, f"track {track}: the image sent no acquisition result")
        for reason in outcome.undecided:
            tally.check(False, f"track {track}: the model cannot decide the records, {reason}")
    check_searches_end(captured, end_index, index_offset, tally)
    for track in [outcome.plan.track for outcome in outcomes]:
        by_track.pop(track, None)
    for track, items in sorted(by_track.items()):
        for item in items:
            summary.extra += 1
            tally.check(False, f"line {item.frame.line}: {kind_name(item.packet_type, item.record)} record of "
                        f"track {track}, which the scene does not run")
    return summary


def check_searches_end(captured: list[Captured], end_index: int, index_offset: int, tally: Tally) -> None:
    """Every detection is followed by its hand-off result, with the searches queued one behind another."""
    pending = {}
    searches = []
    for item in captured:
        if item.packet_type != packets.ACQUISITION:
            continue
        track = item.record[0]
        sent = item.frame.time_ns // 10 + index_offset
        if item.record[3] == packets.ACQ_DETECTED:
            pending[track] = len(searches)
            searches.append([sent, track, None, item.frame.line])
        elif item.record[3] in packets.HANDOFF_RESULTS and track in pending:
            searches[pending.pop(track)][2] = sent

    # a search starts when its detection is sent and the search ahead of it has ended
    free = None
    for detected, track, ended, line in sorted(searches):
        due = max(detected, free if free is not None else detected) + SEARCH_DUE_SAMPLES
        if ended is None:
            tally.check(due > end_index, f"line {line}: track {track} was detected, and no hand-off result "
                        f"followed by sample index {due}")
            free = due
        else:
            free = ended


def fill_decisions(description: dict, captured: list[Captured]) -> None:
    """Take the timing that only the image decides from its search results where the scene leaves it open.

    That is the block frame of every acquisition, and the hand-off frame and the first tracking
    frame of every hand-off. Everything else in those records is the model's own. A retask is
    placed at the sample index of the time at which the host sent it.
    """
    searches = defaultdict(list)
    for item in captured:
        if item.packet_type == packets.ACQUISITION:
            searches[item.record[0]].append(packets.unpack_acquisition(item.record))
    for entry in description.get("tracks", []):
        for retask in entry.get("retasks", []):
            if retask.get("index") is None:
                retask["index"] = round(retask.pop("at_us") * 100) + description.get("capture_index_offset", 0)
            retask.pop("at_us", None)
        attempts = []
        for record in searches.get(entry["track"], []):
            if not isinstance(record, packets.HandoffRecord):
                attempts.append([record.block_frame, None, None])
            elif attempts and attempts[-1][1] is None:
                first = record.handoff_frame + record.first_offset \
                    if record.result == packets.HANDOFF_CONFIRMED else None
                attempts[-1][1:] = [record.handoff_frame, first]
        if not attempts:
            continue
        for key, value in zip(("block_frame", "handoff_frame", "first_frame"), attempts[0]):
            if entry.get(key) is None:
                entry[key] = value
        if not entry.get("retries"):
            entry["retries"] = attempts[1:]
        print(f"expect: track {entry['track']} timing from the image: "
              + "; ".join(f"block {block}, hand-off {handoff}, first tracking {first}"
                          for block, handoff, first in attempts), flush=True)


def model(description: dict, stream: tracker.SlotStream) -> list[tracker.TrackOutcome]:
    return tracker.run_scene(description, stream, log=lambda text: print(text, flush=True))


# Expected capture, for checking the checker

def expected_frames(description: dict, outcomes: list[tracker.TrackOutcome]) -> list[Frame]:
    """One record per packet, in sample index order, as the image would send them."""
    network = description.get("network", {})
    device_mac = network.get("device_mac", 0x020000000001)
    host_mac = network.get("host_mac", 0x020000000002)
    device_ip = network.get("device_ip", 0x0A000001)
    host_ip = network.get("host_ip", 0x0A000002)
    host_port = network.get("host_port", 50001)
    board = description.get("board_id", 0)
    anchors = tracker.Anchors(description.get("pps", []), description.get("pps_tap_set", False),
                              description.get("first_second", 0))
    records = [record for outcome in outcomes for record in outcome.records]
    records.sort(key=lambda record: record.index)
    sequence = defaultdict(int)
    frames = []
    for identification, record in enumerate(records):
        if record.kind == packets.ACQUISITION:
            seconds = ticks = flags = 0
        else:
            seconds, ticks, flags = header_time(record.kind, record.data, anchors)[0]
        payload = packets.encode_packet(record.kind, [record.data], board=board, slot=record.slot, flags=flags,
                                        sequence=sequence[record.kind], seconds=seconds, ticks=ticks)
        sequence[record.kind] += 1
        frame = packets.udp_frame(packets.Datagram(device_mac, host_mac, device_ip, host_ip, packets.REGISTER_PORT,
                                                   host_port, identification, payload))
        frames.append(Frame(record.index * 10, frame, 0))
    return frames


DAMAGE = {
    "flip": "lowest bit of a measurement's C/N0",
    "drop": "a measurement packet left out",
    "swap": "two measurement records of one track exchanged",
    "telemetry": "lowest bit of a telemetry soft value",
    "handoff": "lowest bit of a hand-off best energy",
    "timing": "hand-off first tracking offset one frame late",
}


def corrupt(frames: list[Frame], how: str) -> list[Frame]:
    """A copy of a capture with one record damaged as DAMAGE names it, every checksum good again."""
    out = [Frame(f.time_ns, f.data, f.line) for f in frames]
    payloads = {}
    for k, frame in enumerate(out):
        if packets.frame_kind(frame.data) == "udp":
            payloads[k] = packets.decode_payload(packets.parse_udp_frame(frame.data).payload)

    def of_type(kind: int, result=None) -> list[int]:
        return [k for k, packet in payloads.items() if packet.header.packet_type == kind
                and (result is None or packet.records[0][3] in result)]

    def rewrite(k: int, header: packets.Header, body: bytes) -> None:
        datagram = packets.parse_udp_frame(out[k].data)
        datagram.payload = packets.encode_payload(header, body)
        out[k] = Frame(out[k].time_ns, packets.udp_frame(datagram), out[k].line)

    def flip(k: int, offset: int, value: int = 1, add: bool = False) -> None:
        packet = payloads[k]
        body = bytearray(b"".join(packet.records))
        if add:
            body[offset:offset + 4] = (int.from_bytes(body[offset:offset + 4], "big") + value).to_bytes(4, "big")
        else:
            body[offset] ^= value
        rewrite(k, packet.header, bytes(body))

    measurements = of_type(packets.MEASUREMENT)
    handoffs = of_type(packets.ACQUISITION, (packets.HANDOFF_CONFIRMED,))
    telemetry = of_type(packets.TELEMETRY)
    needed = {"flip": measurements, "drop": measurements, "swap": measurements, "telemetry": telemetry,
              "handoff": handoffs, "timing": handoffs}[how]
    if not needed:
        raise ValueError(f"no packet for damage '{how}'")
    k = needed[len(needed) // 2]
    if how == "flip":
        flip(k, 7)
    elif how == "drop":
        del out[k]
    elif how == "telemetry":
        flip(k, 16)
    elif how == "handoff":
        flip(k, 19)
    elif how == "timing":
        flip(k, 36, 1, add=True)
    else:
        # exchange the records and header times of two packets of one track, keeping the sequence numbers
        track = payloads[k].records[0][0]
        k, j = [m for m in measurements if payloads[m].records[0][0] == track][:2]
        first, second = payloads[k], payloads[j]
        header_k = packets.Header(**{**second.header.__dict__, "sequence": first.header.sequence})
        header_j = packets.Header(**{**first.header.__dict__, "sequence": second.header.sequence})
        rewrite(k, header_k, b"".join(second.records))
        rewrite(j, header_j, b"".join(first.records))
    return out


def check(description: dict, stream: tracker.SlotStream, frames: list[Frame], last_index: int) -> Tally:
    tally = Tally()
    host_port = description.get("network", {}).get("host_port", 50001)
    registers = description.get("loop_registers", {})
    end_index = description.get("end_index", last_index)
    print(f"expect: {len(frames)} frames captured", flush=True)
    captured = decode_capture(frames, tally, host_port)
    print(f"expect: {len(captured)} records decoded", flush=True)
    check_sequences(captured, tally)
    fill_decisions(description, captured)
    outcomes = model(description, stream)
    anchors = tracker.Anchors(description.get("pps", []), description.get("pps_tap_set", False),
                              description.get("first_second", 0), stream.releases)
    enabled = {packets.ACQUISITION}
    if registers.get("measurements_enable", True) and registers.get("measurement_rate", 1) != 0:
        enabled.add(packets.MEASUREMENT)
    if registers.get("telemetry_enable", True):
        enabled.add(packets.TELEMETRY)
    summary = compare_tracks(captured, outcomes, enabled, end_index, description.get("capture_index_offset", 0),
                             anchors, tally)
    others = sum(1 for item in captured if item.packet_type in (packets.STATUS, packets.REGISTER_RESPONSE,
                                                                packets.RAW_SNAPSHOT))
    print(f"expect: {others} status, register response and raw records decoded, content not compared", flush=True)
    print(summary.line(), flush=True)
    tally.summary = summary
    return tally


def load(description_path: pathlib.Path, stimulus: pathlib.Path | None) -> tuple[dict, tracker.SlotStream, int]:
    description = json.loads(description_path.read_text())
    if "gains" not in description:
        raise ValueError(f"{description_path} has no gains, so the requantized slots are unknown")
    stimulus = stimulus or description_path.with_name(description["stimulus"])
    print(f"expect: channelizing {stimulus}", flush=True)
    stream = tracker.stream_from_stimulus(stimulus, description.get("first_index", 0),
                                          np.array(description["gains"], dtype=np.int64))
    last_index = description.get("last_index", (stream.end << 6) - 1)
    return description, stream, last_index


def demo_scene(folder: pathlib.Path, samples: int = 12_600_000) -> tuple[dict, dict]:
    """A one-vehicle scene that reaches telemetry, as the checker sees it and with the image's timing."""
    from corridor import channelizer, composite
    folder.mkdir(parents=True, exist_ok=True)
    scene = composite.Scene(seed=5, samples=samples, vehicles=[
        composite.Vehicle(slot=5, code=9, code_phase=300.3, doppler=3020.0, doppler_rate=0.0, cn0=50.0,
                          bits=[0, 1], dropouts=[[9_000_000, 9_200_000]])])
    description_path = folder / "scene.json"
    resolved = composite.write_scene(scene, folder / "stimulus.bin", description_path)

    # gains from a short power measurement
    index, words = composite.read_stimulus(folder / "stimulus.bin")
    sample_i, sample_q, _, _ = channelizer.unpack_adc_words(words)
    _, _, gains = channelizer.Channelizer().calibrate(index, sample_i, sample_q, frames_log2=12)
    resolved.update({
        "gains": [int(g) for g in gains],
        "board_id": 0x0102,
        "pps": [3_000_000],
        "pps_tap_set": True,
        "first_second": 17,
        "loop_registers": {"measurement_rate": 1},
        "tracks": [{"track": 3, "slot": 5, "code": 9, "bins": [10, 14], "groups": [76, 80], "threshold": 1537,
                    "block_frame": None, "handoff_frame": None, "first_frame": None}],
    })
    description_path.write_text(json.dumps(resolved, indent=1) + "\n")

    # The model finds the epochs at or after these frames, as an image would pick them.
    image_view = json.loads(json.dumps(resolved))
    image_view["tracks"][0].update({"block_frame": 1_000, "handoff_frame": 17_000, "first_frame": 29_600})
    return resolved, image_view


def demo(folder: pathlib.Path) -> int:
    """Check the model's own capture of the demo scene, then every kind of damage to it."""
    _, image_view = demo_scene(folder)
    description, stream, last_index = load(folder / "scene.json", None)
    frames = expected_frames(image_view, model(image_view, stream))
    failures = 0
    for how in ["none"] + list(DAMAGE):
        print(f"expect: demo capture, damage {how}", flush=True)
        damaged = frames if how == "none" else corrupt(frames, how)
        write_frames(folder / f"capture_{how}.txt", damaged, f"frames built by corridor.expect, damage {how}")
        tally = check(json.loads(json.dumps(description)), stream, read_frames(folder / f"capture_{how}.txt"),
                      last_index)
        print(f"{tally.passed} passed, {tally.failed} failed")
        bad = tally.failed > 0 or tally.passed == 0
        if bad != (how != "none"):
            print(f"expect: demo with damage {how} gave the wrong verdict")
            failures += 1
    print(f"expect: demo {'FAILED' if failures else 'done'}")
    return 1 if failures else 0


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m corridor.expect")
    parser.add_argument("--scene", type=pathlib.Path,
                        help="resolved scene JSON with gains, tracks and loop registers")
    parser.add_argument("--stimulus", type=pathlib.Path, help="ADC stimulus, by default the scene's own")
    parser.add_argument("--frames", type=pathlib.Path,
                        help="captured frames, one a line: time in ns, then the frame in hex with its FCS")
    parser.add_argument("--write-expected", type=pathlib.Path, help="write the model's own capture here")
    parser.add_argument("--corrupt", choices=list(DAMAGE), help="with --write-expected, damage one record")
    parser.add_argument("--demo", type=pathlib.Path, help="build a short scene in this folder and check the checker")
    args = parser.parse_args(argv)

    if args.demo:
        return demo(args.demo)
    if not args.scene:
        parser.error("--scene is required")
    description, stream, last_index = load(args.scene, args.stimulus)
    if args.write_expected:
        outcomes = model(json.loads(json.dumps(description)), stream)
        frames = expected_frames(description, outcomes)
        note = "frames built by corridor.expect from the model"
        if args.corrupt:
            frames = corrupt(frames, args.corrupt)
            note += f", damaged: {DAMAGE[args.corrupt]}"
        write_frames(args.write_expected, frames, note)
        print(f"expect: wrote {len(frames)} frames to {args.write_expected}")
        return 0
    if not args.frames:
        parser.error("--frames is required")
    try:
        frames = read_frames(args.frames)
    except ValueError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    tally = check(description, stream, frames, last_index)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
