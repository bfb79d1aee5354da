"""Capture checks of a top-level run"""

import argparse
import json
import pathlib
import sys
from collections import defaultdict

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from corridor import composite, expect, packets, timebase, tracker  # noqa: E402

ANCHOR_TOLERANCE = 2
INDEX_TOLERANCE = 64

# Header times
# A register response or status packet carries the current time of the
# moment it was built, which lies between its trigger and its first bit on
# the wire. The anchor path from the PPS pin to clk_ctl takes about 108 ns,
# so up to ANCHOR_PATH_NS is allowed on top of the tick rounding.
ANCHOR_PATH_NS = 300
TICK_SLACK = 2
CTL_RESET_NS = 2_000
PLL_LOCK_NS = 100_000
RESPONSE_AHEAD_NS = 5_000
GATE_NS = 1_000_000
GATE_SPREAD_NS = 2_000
STATUS_REQUEST = 0x0006
PPS_TAP = 0x0100
SEND_MARGIN_SAMPLES = 2_000
FLAG_BITS = {"holdover": timebase.FLAG_HOLDOVER, "reference_lost": timebase.FLAG_REFERENCE_LOST,
             "pps_lost": timebase.FLAG_PPS_LOST, "unanchored": timebase.FLAG_UNANCHORED,
             "tap_not_set": timebase.FLAG_TAP_NOT_SET}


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
        checks.setdefault("snapshot_offsets", []).append([int(positions[start]), here])

        # The index must carry on across resets and gaps, within the extrapolation error
        if offset is not None:
            tally.check(abs(here - offset) <= INDEX_TOLERANCE,
                        f"sample index moved by {here - offset} samples between the first snapshot and the one at "
                        f"index {index}")
        if offset is None:
            offset = here
    return offset


def image_gaps(stimulus: pathlib.Path, checks: dict, tally: Tally) -> list[tuple[int, int, int]] | None:
    """Stimulus word, missing samples as the image counts them, and image index after each ADC clock gap.

    The image reloads its index after a gap from its own clocks, so the gap's length in the
    image comes from the raw snapshots on either side of it.
    """
    words = np.fromfile(stimulus, dtype="<u4")
    gap_words = np.flatnonzero(words & composite.GAP_FLAG)
    if not len(gap_words):
        return []
    positions, _ = composite.read_stimulus(stimulus, 0)
    snapshots = sorted(checks.get("snapshot_offsets", []))
    gaps = []
    for number, word in enumerate(gap_words):
        after = int(positions[word - number])
        before_offsets = [offset for position, offset in snapshots if position < after]
        after_offsets = [offset for position, offset in snapshots if position >= after]
        if not tally.check(bool(before_offsets and after_offsets),
                           f"no raw snapshot on each side of the clock gap at stimulus word {word}, so the "
                           f"image's index after it is unknown"):
            return None
        missing = int(words[word] & composite.GAP_LIMIT) + after_offsets[0] - before_offsets[-1]
        if not tally.check(missing > 0, f"the image's index steps by {missing} samples over the clock gap at "
                           f"stimulus word {word}"):
            return None
        gaps.append((int(word), missing, after + after_offsets[0]))
        print(f"check_case: clock gap at stimulus word {word} is {missing} samples in the image, which restarts "
              f"at index {after + after_offsets[0]}", flush=True)
    return gaps


def check_gap_recovery(decoded, checks: dict, gaps: list, tally: Tally) -> None:
    """After every ADC clock gap, each track's prompt power returns within the case's limit.

    A track is back at its first tracking record after the gap whose prompt power reaches a
    quarter of the median over its last three records before the gap. Code lock alone would
    not do, because the C/N0 average holds it for many dwells after the signal is lost.
    """
    limit_us = checks.get("gap_recovery_us")
    if not limit_us:
        return
    if not tally.check(bool(gaps), "the case asks for gap recovery, and the image shows no clock gap"):
        return
    series = defaultdict(list)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.MEASUREMENT:
            for record in packet.records:
                value = packets.Measurement.unpack(record)
                series[value.track].append((value.index, value.state, value.prompt_i ** 2 + value.prompt_q ** 2))
    for _, _, release in gaps:
        for track in sorted(int(t) for t in checks.get("acquire_at_us", {})):
            before = [power for index, _, power in series[track] if index < release][-3:]
            if not tally.check(len(before) == 3, f"track {track} has {len(before)} records before the clock gap "
                               f"at index {release}, three are needed"):
                continue
            floor = float(np.median(before)) / 4
            back = [index for index, state, power in series[track]
                    if index > release and state == 3 and power >= floor]
            took_us = (back[0] - release) / 100 if back else None
            print(f"check_case: track {track} back "
                  f"{'never' if took_us is None else f'{took_us / 1000:.1f} ms'} after the clock gap at index {release}",
                  flush=True)
            tally.check(took_us is not None and took_us <= limit_us,
                        f"track {track} is not back within {limit_us} us of the clock gap at index {release}")


# Loop updates and hand-off times

DWELL_SAMPLES = 200_000
DWELL_TOLERANCE = 400
END_MARGIN_SAMPLES = 3 * DWELL_SAMPLES


def check_handoff_times(decoded, checks: dict, tally: Tally) -> None:
    """A confirmed hand-off record for each listed track within its limit of the acquire command."""
    confirmed = {}
    for frame, packet in decoded:
        if packet.header.packet_type != packets.ACQUISITION:
            continue
        for record in packet.records:
            value = packets.HandoffRecord.unpack(record)
            if value.result == packets.HANDOFF_CONFIRMED and value.track not in confirmed:
                confirmed[value.track] = frame.time_ns
    for track, limit_us in checks.get("handoff_within_us", {}).items():
        start_us = checks["acquire_at_us"].get(str(track))
        if start_us is None:
            tally.check(False, f"track {track} has a hand-off limit but no acquire command")
            continue
        if not tally.check(int(track) in confirmed, f"track {track} sent no confirmed hand-off record"):
            continue
        took_us = confirmed[int(track)] / 1000.0 - start_us
        print(f"check_case: track {track} handed off {took_us / 1000.0:.1f} ms after its acquire command", flush=True)
        tally.check(took_us <= limit_us, f"track {track} handed off {took_us:.0f} us after its acquire command, "
                    f"limit {limit_us} us")


def check_updates(decoded, checks: dict, offset: int | None, rate: int, tally: Tally) -> None:
    """Every track's measurement records follow each other one dwell apart up to the end of the run."""
    if offset is None:
        tally.check(False, "no raw snapshot gives the image index, so loop updates are not checked")
        return
    if not tally.check(rate == 1, f"the update check needs a measurement record every dwell, the rate is {rate}"):
        return
    updates = defaultdict(list)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.MEASUREMENT:
            for record in packet.records:
                value = packets.Measurement.unpack(record)
                updates[value.track].append((value.dwell, value.index))
    end_index = round(checks["end_us"] * 100) + offset
    tracked = sorted(checks.get("acquire_at_us", {}), key=int)
    for track in tracked:
        track = int(track)
        series = updates.get(track, [])
        if not tally.check(bool(series), f"track {track} sent no measurement record"):
            continue
        missed = 0
        for (dwell, index), (next_dwell, next_index) in zip(series, series[1:]):
            step = next_index - index
            if next_dwell != dwell + 1 or abs(step - DWELL_SAMPLES) > DWELL_TOLERANCE:
                missed += 1
                tally.check(False, f"track {track}: dwell {dwell} at index {index} is followed by dwell {next_dwell} "
                            f"{step} samples later")
        if missed == 0:
            tally.check(True, "")
        last_dwell, last_index = series[-1]
        tally.check(last_index >= end_index - END_MARGIN_SAMPLES,
                    f"track {track}: last update (dwell {last_dwell}) at index {last_index}, "
                    f"{(end_index - last_index) / 1e5:.1f} ms before the end of the run")
    print(f"check_case: loop updates of {len(tracked)} tracks checked, "
          f"{sum(len(updates.get(int(t), [])) for t in tracked)} measurement records", flush=True)


# Model comparison

def model_check(folder: pathlib.Path, description: dict, offset: int, decoded, frames, events: list, end_us: float,
                required: dict, tally: Tally) -> None:
    stimulus = folder / description["stimulus"]
    edges = [int(parts[2]) + offset for parts in events if parts[1] == "pps"]

    # Records are required up to the end of the run, which the stimulus may outlast
    description["end_index"] = min(description["last_index"] + offset, round(end_us * 100) + offset)
    description["capture_index_offset"] = offset

    # Give every clock gap the length that the image's index gives it
    gaps = description.get("image_gaps", [])
    if gaps:
        words = np.fromfile(stimulus, dtype="<u4")
        for word, missing, _ in gaps:
            words[word] = composite.GAP_FLAG | missing
        stimulus = folder / "stimulus_image_gaps.bin"
        words.tofile(stimulus)
        description["stimulus"] = stimulus.name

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


# Header time of every packet

class HeaderTimes:
    """Header seconds, ticks and flags that the time base allows, from the model's anchors.

    Data packets are timed by the sample index of their first record with the
    anchors in effect between that sample and the packet's departure. Register
    responses and status packets carry the current time, which the ticks since
    the anchor's PPS edge bound from both sides.
    """

    def __init__(self, checks: dict, description: dict, script: list, events: list, offset: int | None,
                 anchor_indices: list[int], responses: dict, osc_ppm: float, adc_ppm: float):
        self.offset = offset
        self.tick_rate = 0.1 * (1 + osc_ppm * 1e-6)
        self.sample_rate = 0.1 * (1 + adc_ppm * 1e-6)
        self.anchors = tracker.Anchors(anchor_indices, True, description.get("first_second", 0),
                                       [index for _, _, index in description.get("image_gaps", [])])
        self.edges = [int(parts[0]) for parts in events if parts[1] == "pps"]
        self.reference_switched = any(parts[1] == "ref" for parts in script)

        # ctl resets as the earliest start and latest end: power-up, every loss of the oscillator
        # until the PLL locks again, and every register reset of the ctl domain, which waits for
        # its own response to leave the packetizer
        self.resets = [(0, CTL_RESET_NS)]
        for number, parts in enumerate(script):
            if parts[1:] == ["osc", "off"]:
                back = [int(later[0]) for later in script[number:] if later[1:] == ["osc", "on"]]
                self.resets.append((int(parts[0]), back[0] + PLL_LOCK_NS if back else float("inf")))
        self.tap_writes = []
        self.status_requests = []
        for request in checks["requests"]:
            start = request["at_us"] * 1000
            answered = responses.get(id(request))
            end = (answered if answered is not None else float("inf")) + CTL_RESET_NS
            writes = {address for write, address, _ in request.get("operations", []) if write}
            if request["note"] == "reset ctl":
                self.resets.append((start if answered is None else answered - RESPONSE_AHEAD_NS, end))
            if PPS_TAP in writes:
                self.tap_writes.append((start, end))
            if STATUS_REQUEST in writes:
                self.status_requests.append(start)

    def index_at(self, time_ns: float) -> int:
        return round(time_ns * self.sample_rate) + (self.offset or 0)

    def time_of(self, index: int) -> float:
        return (index - (self.offset or 0)) / self.sample_rate

    def candidates(self, first_index: int, last_index: int) -> list[timebase.Anchor]:
        """Anchors in effect at some point between two sample indices."""
        points = [first_index] + [p for p in self.anchors.pps if first_index < p <= last_index] + [last_index]
        found = []
        for point in points:
            anchor = self.anchors.at(point)
            if anchor not in found:
                found.append(anchor)
        return found

    def flag_values(self, anchor: timebase.Anchor, low_ns: float, high_ns: float) -> set[int]:
        """Flags that a packet built between two instants may carry with this anchor."""
        def settled(name: str, at: float, reset: tuple[float, float]) -> set[int]:
            # the flag at an instant if this ctl reset was the last one before it
            start, end = reset
            if name == "tap_not_set":
                written = [w for w in self.tap_writes if w[0] >= start]
                if any(done <= at for _, done in written):
                    return {0}
                return {0, 1} if any(begun <= at for begun, _ in written) else {1}
            if name == "reference_lost":
                if self.reference_switched:
                    return {0, 1}
                if at < start + GATE_NS * (1 - 300e-6):
                    return {1}
                return {0} if at > end + GATE_NS + GATE_SPREAD_NS else {0, 1}
            return {int(bool(anchor.flags & FLAG_BITS[name]))}

        def states(name: str, at: float) -> set[int]:
            # A reset that may or may not have begun leaves either state possible
            begun = sorted(reset for reset in self.resets if reset[0] <= at)
            values = settled(name, at, begun[-1])
            if at < begun[-1][1] and len(begun) > 1:
                values |= settled(name, at, begun[-2])
            return values

        values = {}
        for name in ("tap_not_set", "reference_lost", "pps_lost", "unanchored"):
            values[name] = states(name, low_ns) | states(name, high_ns)
        anchored = not anchor.flags & timebase.FLAG_UNANCHORED
        allowed = set()
        for tap in values["tap_not_set"]:
            for reference in values["reference_lost"]:
                for lost in values["pps_lost"]:
                    for unanchored in values["unanchored"] | ({1} if tap else set()):
                        holdover = anchored and not tap and (lost or reference)
                        allowed.add(int(holdover) * timebase.FLAG_HOLDOVER + reference * timebase.FLAG_REFERENCE_LOST
                                    + lost * timebase.FLAG_PPS_LOST + unanchored * timebase.FLAG_UNANCHORED
                                    + tap * timebase.FLAG_TAP_NOT_SET)
        return allowed

    def for_index(self, index: int, sent_ns: int) -> list[tuple[int, int, set[int]]]:
        """Times and flags of a packet timed by a sample index and sent at an instant."""
        last = self.index_at(sent_ns) + SEND_MARGIN_SAMPLES
        allowed = []
        for anchor in self.candidates(index, max(index, last)):
            seconds, ticks = timebase.epoch_time(index, anchor)
            allowed.append((seconds, ticks, self.flag_values(anchor, self.time_of(index), sent_ns)))
        return allowed

    def current(self, low_ns: float, sent_ns: int) -> list[tuple[int, tuple[int, int] | None, set[int]]]:
        """Seconds, tick range and flags of the current time between a trigger and the departure."""
        allowed = []
        for anchor in self.candidates(self.index_at(low_ns), self.index_at(sent_ns)):
            if anchor.flags & timebase.FLAG_UNANCHORED:
                # the ticks before the first anchor are not specified
                allowed.append((anchor.second, None, self.flag_values(anchor, low_ns, sent_ns)))
                continue
            edge = self.time_of(anchor.index)
            near = [time for time in self.edges if abs(time - edge) < 1_000]
            edge = near[0] if near else edge
            first = max(low_ns, edge)
            ticks = (int((first - edge - ANCHOR_PATH_NS) * self.tick_rate) - TICK_SLACK,
                     int((sent_ns - edge) * self.tick_rate) + TICK_SLACK)
            allowed.append((anchor.second, ticks, self.flag_values(anchor, first, sent_ns)))
        return allowed


def header_index(packet: packets.Packet) -> int | None:
    """Sample index that times a data packet: the epoch of its first record."""
    kind, record = packet.header.packet_type, packet.records[0]
    if kind == packets.MEASUREMENT:
        return packets.Measurement.unpack(record).index
    if kind == packets.TELEMETRY:
        return packets.Telemetry.unpack(record).index
    if kind == packets.ACQUISITION:
        value = packets.unpack_acquisition(record)
        frame = value.handoff_frame if isinstance(value, packets.HandoffRecord) else value.block_frame
        return frame << 6
    if kind == packets.RAW_SNAPSHOT:
        return packets.unpack_raw(record)[0]
    return None


def check_header_times(folder: pathlib.Path, decoded, checks: dict, description: dict, events: list,
                       offset: int | None, anchor_indices: list[int], tally: Tally) -> None:
    """Header time and flags of every packet against the model's time base."""
    clocks = {}
    for line in (folder / "plusargs.txt").read_text().split():
        name, _, value = line.lstrip("+").partition("=")
        if name in ("osc_ppm", "adc_ppm"):
            clocks[name] = float(value)
    script = [line.split() for line in (folder / "script.txt").read_text().splitlines()
              if line and not line.startswith("#")]
    edges = [parts for parts in events if parts[1] == "pps"]
    if edges and offset is None:
        tally.check(False, "PPS edges without a raw snapshot that gives the image index, so header times are unchecked")
        return

    # the response that answers each request, matched as check_responses does
    responses = {}
    answered = defaultdict(list)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.REGISTER_RESPONSE:
            answered[packets.decode_response(packet.records[0])[0]].append(frame.time_ns)
    requests = checks["requests"]
    for number, request in enumerate(requests):
        start = request["at_us"] * 1000
        times = [time for time in answered.get(request["sequence"], []) if time >= start]
        later = [other["at_us"] * 1000 for other in requests[number + 1:] if other["sequence"] == request["sequence"]]
        times = [time for time in times if not later or time < min(later)]
        responses[id(request)] = times[0] if times else None

    # every anchor lies on a PPS edge of the testbench
    for anchor in anchor_indices:
        tally.check(offset is not None and any(abs(anchor - int(parts[2]) - offset) <= ANCHOR_TOLERANCE
                                               for parts in edges),
                    f"status anchor at index {anchor} is not within {ANCHOR_TOLERANCE} of a PPS edge")
    model = HeaderTimes(checks, description, script, events, offset, anchor_indices, responses,
                        clocks.get("osc_ppm", 0.0), clocks.get("adc_ppm", 0.0))
    triggers = sorted([int(parts[0]) for parts in edges] + model.status_requests)
    counts = defaultdict(int)
    for frame, packet in decoded:
        header = packet.header
        kind = header.packet_type
        name = {packets.MEASUREMENT: "measurement", packets.TELEMETRY: "telemetry",
                packets.RAW_SNAPSHOT: "snapshot", packets.REGISTER_RESPONSE: "register response",
                packets.STATUS: "status", packets.ACQUISITION: "acquisition"}[kind]
        if kind == packets.ACQUISITION and packet.records[0][3] in packets.HANDOFF_RESULTS:
            name = "hand-off"
        got = f"{header.seconds}.{header.ticks} flags {header.flags:#x}"
        counts[name] += 1

        index = header_index(packet)
        if index is not None:
            allowed = model.for_index(index, frame.time_ns)
            ok = any(header.seconds == seconds and header.ticks == ticks and header.flags in flags
                     for seconds, ticks, flags in allowed)
            tally.check(ok, f"capture line {frame.line}: {name} header time {got} for sample index {index}, "
                        f"the model allows {[(s, t, sorted(f)) for s, t, f in allowed]}")
            continue

        # register responses from their request, status packets from their PPS edge or request
        if kind == packets.REGISTER_RESPONSE:
            sequence = packets.decode_response(packet.records[0])[0]
            starts = [request["at_us"] * 1000 for request in requests
                      if request["sequence"] == sequence and request["at_us"] * 1000 <= frame.time_ns]
            low = max(starts) if starts else 0
        else:
            earlier = [time for time in triggers if time <= frame.time_ns]
            low = earlier[-1] if earlier else 0
        allowed = model.current(low, frame.time_ns)
        ok = any(header.seconds == seconds and header.flags in flags
                 and (ticks is None or ticks[0] <= header.ticks <= ticks[1]) for seconds, ticks, flags in allowed)
        tally.check(ok, f"capture line {frame.line}: {name} header time {got}, built between {low} ns and "
                    f"{frame.time_ns} ns, the model allows {[(s, t, sorted(f)) for s, t, f in allowed]}")
    print(f"check_case: header times checked: {', '.join(f'{n} {name}' for name, n in sorted(counts.items()))}",
          flush=True)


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
    # Every gap unanchors the header times after it, so its place in the image is needed with or without tracks
    gaps = image_gaps(folder / description["stimulus"], checks, tally)
    check_gap_recovery(decoded, checks, gaps or [], tally)
    description["image_gaps"] = gaps or []

    if checks.get("handoff_within_us"):
        check_handoff_times(decoded, checks, tally)
    if checks.get("update_check"):
        check_updates(decoded, checks, offset, description["loop_registers"]["measurement_rate"], tally)

    # Gains read back after a calibration stand in for the written ones
    if description.get("gains") is None:
        gains = {}
        for read in values.values():
            gains.update({address - 0x0440: value for address, value in read.items() if 0x0440 <= address < 0x0480})
        if len(gains) == 64:
            description["gains"] = [gains[slot] for slot in range(64)]

    anchors = []
    for frame, packet in decoded:
        if packet.header.packet_type == packets.STATUS:
            record = packets.StatusRecord.unpack(packet.records[0])
            if record.anchor_index and record.anchor_index not in anchors:
                anchors.append(record.anchor_index)
    check_header_times(folder, decoded, checks, description, events, offset, anchors, tally)

    if checks["model_check"]:
        if offset is None:
            tally.check(False, "no raw snapshot gives the image index of the stimulus, so the model is not run")
        elif gaps is None:
            tally.check(False, "the image's index after a clock gap is unknown, so the model is not run")
        elif description.get("gains") is None:
            tally.check(False, "the gains are unknown, so the model is not run")
        else:
            model_check(folder, description, offset, decoded, frames, events, checks["end_us"],
                        checks.get("require_tracks", {}), tally)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or tally.passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
