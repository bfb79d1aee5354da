"""Capture checks of a top-level run"""

import argparse
import json
import pathlib
import sys
from collections import defaultdict

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from corridor import composite, expect, packets  # noqa: E402

ANCHOR_TOLERANCE = 2
INDEX_TOLERANCE = 64


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok: bool, message: str) -> bool:
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}", flush=True)
        return ok


def decode(frames: list[expect.Frame], tally: Tally) -> list[tuple[expect.Frame, packets.Packet]]:
    decoded = []
    for frame in frames:
        if packets.frame_kind(frame.data) == "arp":
            continue
        try:
            datagram = packets.parse_udp_frame(frame.data)
            decoded.append((frame, packets.decode_payload(datagram.payload)))
        except (packets.PacketError, ValueError) as error:
            tally.check(False, f"capture line {frame.line}: {error}")
    return decoded


# Register responses

def check_responses(decoded, checks: dict, tally: Tally) -> dict:
    """Statuses and echoed operations of every request, and the read values by sequence."""
    responses = defaultdict(list)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.REGISTER_RESPONSE:
            sequence, status, operations = packets.decode_response(packet.records[0])
            responses[sequence].append((frame, status, operations))
    print(f"check_case: {sum(len(v) for v in responses.values())} register responses", flush=True)

    # Match each request with the first response after it and before the next request with its number
    values = {}
    by_request = {}
    for number, request in enumerate(checks["requests"]):
        sequence = request["sequence"]
        start = request["at_us"] * 1000
        later = [other["at_us"] * 1000 for other in checks["requests"][number + 1:]
                 if other["sequence"] == sequence and other["at_us"] * 1000 > start]
        stop = min(later) if later else float("inf")
        after = [item for item in responses.get(sequence, []) if start <= item[0].time_ns < stop]
        if after:
            frame, status, operations = after[0]
        else:
            if request["note"] != "burst" and request["note"] != "reset pool":
                tally.check(False, f"request {sequence} ({request['note']}) at {request['at_us']} us has no response")
            continue
        tally.check(status == request["status"], f"request {sequence} ({request['note']}): status {status}, "
                    f"expected {request['status']}")
        if status == 0:
            sent = request["operations"]
            same = len(operations) == len(sent) and all(
                int(op.write) == write and op.address == address and (not write or op.data == data)
                for op, (write, address, data) in zip(operations, sent))
            tally.check(same, f"request {sequence}: response operations do not echo the request")
            values[sequence] = {op.address: op.data for op in operations if not op.write}
            by_request[number] = values[sequence]
    return values, by_request


def check_reads(values: dict, by_request: dict, checks: dict, tally: Tally) -> None:
    # A sequence number can recur after a session start, so a read is found by its request
    for entry in checks["expected_reads"]:
        got = by_request.get(entry["request"]) if "request" in entry else values.get(entry["sequence"])
        if got is None:
            tally.check(False, f"read-back request {entry['sequence']} has no executed response")
            continue
        for address, want in entry["values"].items():
            address = int(address)
            tally.check(got.get(address) == want, f"register {address:#06x} reads {got.get(address)}, "
                        f"expected {want}")


# Raw snapshots

def check_snapshots(decoded, checks: dict, stimulus: pathlib.Path, tally: Tally) -> int | None:
    """Every snapshot word against the stimulus; returns the image index of stimulus word 0."""
    parts = defaultdict(dict)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.RAW_SNAPSHOT:
            index, part, words = packets.unpack_raw(packet.records[0])
            parts[index][part] = words
    complete = {index: got for index, got in parts.items() if sorted(got) == list(range(packets.RAW_PARTS))}
    tally.check(len(complete) == checks["raw_snapshots"],
                f"{len(complete)} complete raw snapshots, the case asks for {checks['raw_snapshots']}")
    if not complete:
        return None
    positions, words = composite.read_stimulus(stimulus, 0)
    offset = None
    for index, got in sorted(complete.items()):
        snapshot = np.array([w for part in range(packets.RAW_PARTS) for w in got[part]], dtype=np.uint32)
        starts = np.flatnonzero(words[:len(words) - len(snapshot) + 1] == snapshot[0])
        found = [s for s in starts if np.array_equal(words[s:s + len(snapshot)], snapshot)]
        if not tally.check(len(found) == 1, f"raw snapshot at index {index} found {len(found)} times in the stimulus"):
            continue
        start = int(found[0])
        contiguous = positions[start + len(snapshot) - 1] - positions[start] == len(snapshot) - 1
        tally.check(contiguous, f"raw snapshot at index {index} spans a clock gap")
        here = index - int(positions[start])
        print(f"check_case: raw snapshot at index {index} matches stimulus word {start}, offset {here}", flush=True)

        # The index must carry on across resets and gaps, within the extrapolation error
        if offset is not None:
            tally.check(abs(here - offset) <= INDEX_TOLERANCE,
                        f"sample index moved by {here - offset} samples between the first snapshot and the one at "
                        f"index {index}")
        if offset is None:
            offset = here
    return offset


# Model comparison

def model_check(folder: pathlib.Path, description: dict, offset: int, decoded, frames, events: list, end_us: float,
                required: dict, tally: Tally) -> None:
    stimulus = folder / description["stimulus"]
    edges = [int(parts[2]) + offset for parts in events if parts[1] == "pps"]

    # Records are required up to the end of the run, which the stimulus may outlast
    description["end_index"] = min(description["last_index"] + offset, round(end_us * 100) + offset)
    description["capture_index_offset"] = offset

    # Drop stimulus words ahead of the image's index 0
    if offset < 0:
        words = np.fromfile(stimulus, dtype="<u4")
        if np.any(words[:-offset] & composite.GAP_FLAG):
            tally.check(False, "a clock gap lies before the image's first sample")
            return
        trimmed = folder / "stimulus_from_zero.bin"
        words[-offset:].tofile(trimmed)
        description["stimulus"] = trimmed.name
        description["last_index"] = description["last_index"] + offset
        offset = 0
    else:
        description["last_index"] = description["last_index"] + offset
    description["first_index"] = offset

    # Anchors from the status packets, checked against the testbench's PPS edges
    anchors = []
    for frame, packet in decoded:
        if packet.header.packet_type == packets.STATUS:
            record = packets.StatusRecord.unpack(packet.records[0])
            if record.anchor_index and record.anchor_index not in anchors:
                anchors.append(record.anchor_index)
    for anchor in anchors:
        tally.check(any(abs(anchor - edge) <= ANCHOR_TOLERANCE for edge in edges),
                    f"PPS anchor at index {anchor} is not within {ANCHOR_TOLERANCE} of a PPS edge {edges}")
    description["pps"] = anchors

    (folder / "scene_resolved.json").write_text(json.dumps(description, indent=1) + "\n")
    print(f"check_case: model comparison with first index {offset}", flush=True)
    description, stream, last_index = expect.load(folder / "scene_resolved.json", None)
    result = expect.check(description, stream, frames, last_index)
    tally.passed += result.passed
    tally.failed += result.failed

    # A case can ask for records of some kind from a number of tracks, so that it cannot pass empty
    for name, count in required.items():
        matched = sorted(result.summary.tracks[name])
        tally.check(len(matched) >= count, f"{len(matched)} tracks sent a {name} record that matches the model "
                    f"(tracks {matched}), the case needs {count}")


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="check_case.py")
    parser.add_argument("folder", type=pathlib.Path, help="run folder with scene.json, checks.json and capture.txt")
    args = parser.parse_args(argv)
    folder = args.folder
    tally = Tally()

    checks = json.loads((folder / "checks.json").read_text())
    description = json.loads((folder / "scene.json").read_text())
    frames = expect.read_frames(folder / "capture.txt")
    events = [line.split() for line in (folder / "events.txt").read_text().splitlines()
              if line and not line.startswith("#")]
    print(f"check_case: {checks['case']}: {len(frames)} frames captured", flush=True)
    decoded = decode(frames, tally)

    values, by_request = check_responses(decoded, checks, tally)
    check_reads(values, by_request, checks, tally)
    offset = check_snapshots(decoded, checks, folder / description["stimulus"], tally)

    # Gains read back after a calibration stand in for the written ones
    if description.get("gains") is None:
        gains = {}
        for read in values.values():
            gains.update({address - 0x0440: value for address, value in read.items() if 0x0440 <= address < 0x0480})
        if len(gains) == 64:
            description["gains"] = [gains[slot] for slot in range(64)]

    if checks["model_check"]:
        if offset is None:
            tally.check(False, "no raw snapshot gives the image index of the stimulus, so the model is not run")
        elif description.get("gains") is None:
            tally.check(False, "the gains are unknown, so the model is not run")
        else:
            model_check(folder, description, offset, decoded, frames, events, checks["end_us"],
                        checks.get("require_tracks", {}), tally)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
