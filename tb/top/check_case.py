"""Capture checks of a top-level run"""

import argparse
import json
import math
import pathlib
import struct
import sys
from collections import defaultdict

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from corridor import channelizer, composite, expect, packets, params, timebase, tracker  # noqa: E402

ANCHOR_TOLERANCE = 2
INDEX_TOLERANCE = 64
# An ADC clock stop restarts the clock at a random phase within one period
TRUE_TICK_TOLERANCE = ANCHOR_TOLERANCE + 1
STATUS_WINDOW_NS = 40_000
ANCHOR_STATUS_NS = 100_000
BUSY_MARGIN_NS = 2_000
PREAMBLE_BYTES = 8
# A pool reset request can cut the part that is on the wire when it arrives
RESET_CUT_NS = 20_000
SNAPSHOT_CONTROL = 0x0210
SNAPSHOT_STATUS = 0x0211
STATUS = 0x0005
DESKEW_PAIR = 0x0220
CALIBRATE = 0x0400
GAIN = 0x0440
POWER = 0x0480
CTL_PERIOD_PS = 16_000

# Header times
# A register response or status packet carries the current time of the
# moment it was built, which lies between its trigger and its first bit on
# the wire. The anchor path from the PPS pin to clk_ctl takes 77 to 106 ns,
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
SECOND_SET = 0x0105
# The PPS delay line can still be stepping 2.6 us after a pps_tap write
TAP_SETTLE_NS = 10_000
HALF_SECOND_NS = 500_000_000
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
    answered_ns = {}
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
            answered_ns[number] = frame.time_ns
    return values, by_request, answered_ns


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
        for address, high, low, want in entry.get("fields", []):
            if not tally.check(address in got, f"request {entry['sequence']} does not read register {address:#06x}"):
                continue
            field = (got[address] >> low) & ((1 << (high - low + 1)) - 1)
            tally.check(field == want, f"request {entry['sequence']}: register {address:#06x} bits {high}:{low} "
                        f"read {field}, expected {want} (register {got[address]:#010x})")


# Raw snapshots

def check_snapshots(decoded, checks: dict, stimulus: pathlib.Path, tally: Tally) -> int | None:
    """Every snapshot word against the stimulus; returns the image index of stimulus word 0."""
    parts = defaultdict(dict)
    sent = defaultdict(list)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.RAW_SNAPSHOT:
            index, part, words = packets.unpack_raw(packet.records[0])
            parts[index][part] = words
            sent[index].append((frame.time_ns, part))

    # Parts leave in order, and a snapshot starts again from part 0 only after a pool reset
    pool_resets = [request["at_us"] * 1000 for request in checks["requests"] if request["note"] == "reset pool"]
    for index, order in sent.items():
        for (before_ns, before), (time_ns, part) in zip(order, order[1:]):
            if part == before + 1:
                continue
            restarted = part == 0 and any(before_ns - RESET_CUT_NS <= reset < time_ns for reset in pool_resets)
            tally.check(restarted, f"raw snapshot at index {index}: part {part} at {time_ns} ns follows part "
                        f"{before}" + ("" if part else " with no pool reset between"))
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
        checks.setdefault("snapshot_positions", {})[index] = int(positions[start])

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


# Status records

def status_fields(record: bytes) -> dict:
    fields = dict(packets.StatusRecord.unpack(record).__dict__)
    fields["dropped"], fields["faults"] = struct.unpack_from(">II", record, 48)
    return fields


def status_packets(decoded) -> list[tuple[int, dict]]:
    return sorted((frame.time_ns, status_fields(packet.records[0])) for frame, packet in decoded
                  if packet.header.packet_type == packets.STATUS)


def check_status_records(decoded, checks: dict, tally: Tally) -> None:
    """Fields of the status record that answers each status request of the case."""
    found = status_packets(decoded)
    for entry in checks.get("status_checks", []):
        start = entry["at_us"] * 1000
        answers = [fields for time_ns, fields in found if start < time_ns <= start + STATUS_WINDOW_NS]
        if not tally.check(bool(answers), f"no status packet within {STATUS_WINDOW_NS // 1000} us of the status "
                           f"request at {entry['at_us']} us"):
            continue
        fields = answers[0]
        print(f"check_case: status at {entry['at_us']} us: fifo_overflows {fields['fifo_overflows']}, gaps "
              f"{fields['gaps']}, faults {fields['faults']:#x}", flush=True)
        for name, high, low, want in entry["fields"]:
            value = (fields[name] >> low) & ((1 << (high - low + 1)) - 1)
            tally.check(value == want, f"status record after the request at {entry['at_us']} us: {name} bits "
                        f"{high}:{low} are {value}, expected {want} ({name} {fields[name]:#x})")


# Delay lines

def check_delay_taps(events: list, checks: dict, by_request: dict, tally: Tally) -> None:
    """Taps of the DELAYF models against the case and against the deskew_pair registers read before."""
    logged = {int(parts[0]): [int(value) for value in parts[2:]] for parts in events if parts[1] == "delay_taps"}
    for entry in checks.get("tap_checks", []):
        at_ns = round(entry["at_us"] * 1000)
        taps = logged.get(at_ns)
        if not tally.check(taps is not None and len(taps) == 14,
                           f"no delay taps of 14 pairs logged at {entry['at_us']} us"):
            continue
        print(f"check_case: delay taps at {entry['at_us']} us: {' '.join(str(tap) for tap in taps)}", flush=True)
        for pair, want in entry["expect"].items():
            tally.check(taps[int(pair)] == want, f"delay line of pair {pair} at tap {taps[int(pair)]} at "
                        f"{entry['at_us']} us, expected {want}")
        if not entry["match_deskew_pairs"]:
            continue

        # The latest deskew_pair read of each pair before the taps were logged
        shown = {}
        for number, request in enumerate(checks["requests"]):
            if request["at_us"] < entry["at_us"] and number in by_request:
                for pair in range(13):
                    if DESKEW_PAIR + pair in by_request[number]:
                        shown[pair] = (by_request[number][DESKEW_PAIR + pair] >> 16) & 0x7F
        for pair in range(13):
            if not tally.check(pair in shown, f"pair {pair} has no deskew_pair read before {entry['at_us']} us"):
                continue
            tally.check(taps[pair] == shown[pair], f"delay line of pair {pair} at tap {taps[pair]} at "
                        f"{entry['at_us']} us, while deskew_pair_{pair} shows tap {shown[pair]} in use")


# Snapshot busy

def check_snapshot_busy(decoded, checks: dict, by_request: dict, answered_ns: dict, tally: Tally) -> None:
    """Busy from the accepted trigger until the last part has been sent, and every part sent once.

    A read whose response left before the last part started was executed while the
    snapshot was pending, and a read sent after the last part had ended must see it idle.
    """
    sent = defaultdict(list)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.RAW_SNAPSHOT:
            index, part, _ = packets.unpack_raw(packet.records[0])
            sent[index].append((frame.time_ns, frame.time_ns + (len(frame.data) + PREAMBLE_BYTES) * 8, part))
    for index, parts in sorted(sent.items()):
        numbers = sorted(part for _, _, part in parts)
        tally.check(numbers == list(range(packets.RAW_PARTS)),
                    f"raw snapshot at index {index} sent parts {numbers}, each of 0 to {packets.RAW_PARTS - 1} "
                    f"once is expected")
    print(f"check_case: {sum(len(parts) for parts in sent.values())} raw parts of {len(sent)} snapshots", flush=True)

    # Triggers in request order, with the place of the write in its request
    triggers = []
    for number, request in enumerate(checks["requests"]):
        for place, (write, address, data) in enumerate(request["operations"]):
            if write and address == SNAPSHOT_CONTROL and data & 3:
                triggers.append((request["at_us"] * 1000, number, place))
    snapshots = []
    ended = -1
    for index, parts in sorted(sent.items(), key=lambda item: min(start for start, _, _ in item[1])):
        first = min(start for start, _, _ in parts)
        last_start, last_end = max((start, end) for start, end, _ in parts)
        accepted = [trigger for trigger in triggers if ended < trigger[0] < first]
        if tally.check(bool(accepted), f"raw snapshot at index {index} has no trigger of its own after the "
                       f"snapshot before it ended at {ended} ns"):
            snapshots.append((accepted[0], index, last_start, last_end))
        ended = last_end

    # Busy bits of every read against the snapshots' times
    checked = 0
    for number, request in enumerate(checks["requests"]):
        if number not in by_request:
            continue
        start = request["at_us"] * 1000
        answer = answered_ns[number]
        for place, (write, address, _) in enumerate(request["operations"]):
            if write or address not in (SNAPSHOT_STATUS, STATUS):
                continue
            busy = (by_request[number][address] >> (0 if address == SNAPSHOT_STATUS else 8)) & 1
            name = "snapshot_status bit 0" if address == SNAPSHOT_STATUS else "status bit 8"
            for (trigger_ns, trigger_request, trigger_place), index, last_start, last_end in snapshots:
                after_trigger = (number, place) > (trigger_request, trigger_place) and start >= trigger_ns
                later_triggers = [t for t in triggers if last_end < t[0] <= answer]
                want = None
                if after_trigger and answer < last_start:
                    want = 1
                elif start > last_end + BUSY_MARGIN_NS and not later_triggers:
                    want = 0
                if want is None:
                    continue
                checked += 1
                tally.check(busy == want, f"request {request['sequence']} at {request['at_us']} us (answered at "
                            f"{answer} ns) reads {name} = {busy}, expected {want}: the snapshot at index {index} was "
                            f"triggered at {trigger_ns / 1000} us and its last part was sent from {last_start} to "
                            f"{last_end} ns")
    tally.check(checked > 0, "no read of the snapshot busy bits falls in a decided window")
    print(f"check_case: {checked} busy reads checked against {len(snapshots)} snapshots", flush=True)


# Triggers around the hand-over

def check_snapshot_sweeps(events: list, checks: dict, tally: Tally) -> None:
    """Ctl cycles around each hand-over of a snapshot to the pool that a sweep's triggers met.

    A cycle is counted from the pool edge on which the capture unit hands the
    snapshot over, and each ctl cycle from window_cycles before to window_cycles
    after it must carry a trigger in one of the pairs.
    """
    sweeps = checks.get("snapshot_sweeps", [])
    if not sweeps:
        return
    triggers = [int(parts[2]) for parts in events if parts[1] == "snapshot_trigger"]
    handovers = [int(parts[2]) for parts in events if parts[1] == "snapshot_handover"]
    tally.check(len(handovers) == checks["raw_snapshots"],
                f"{len(handovers)} hand-overs logged, the case makes {checks['raw_snapshots']} snapshots")
    window = max(sweep["window_cycles"] for sweep in sweeps)
    offsets = defaultdict(int)
    for handover in handovers:
        for trigger in triggers:
            if abs(trigger - handover) <= 2 * window * CTL_PERIOD_PS:
                offsets[math.floor((trigger - handover) / CTL_PERIOD_PS + 0.6)] += 1
    cycles = range(-window, window + 1)
    missing = [cycle for cycle in cycles if offsets[cycle] == 0]
    tally.check(not missing, f"no trigger met ctl cycles {missing} around a hand-over")
    print(f"check_case: triggers met {len(cycles) - len(missing)} of the {len(cycles)} ctl cycles from {window} before "
          f"to {window} after a hand-over, {sum(offsets[cycle] for cycle in cycles)} in all", flush=True)


# ARP

def check_arp(frames: list[expect.Frame], checks: dict, tally: Tally) -> None:
    """One ARP reply to the host within the response deadline of every request that the image must answer."""
    replies = []
    for frame in frames:
        if packets.frame_kind(frame.data) != "arp":
            continue
        try:
            replies.append((frame.time_ns, packets.parse_arp_frame(frame.data)))
        except packets.PacketError as error:
            tally.check(False, f"capture line {frame.line}: {error}")
    for request in checks.get("arp_checks", []):
        start = request["at_us"] * 1000
        seen = [reply for time_ns, reply in replies if start < time_ns <= start + STATUS_WINDOW_NS]
        if not request["answered"]:
            tally.check(not seen, f"ARP request at {request['at_us']} us is answered, expected no reply")
            continue
        want = {"destination_mac": checks["host_mac"], "operation": 2, "sender_mac": request["device_mac"],
                "sender_ip": request["device_ip"], "target_mac": checks["host_mac"], "target_ip": checks["host_ip"]}
        if tally.check(len(seen) == 1, f"ARP request at {request['at_us']} us has {len(seen)} replies, expected 1"):
            tally.check(seen[0] == want, f"ARP reply to the request at {request['at_us']} us is {seen[0]}, "
                        f"expected {want}")
    if checks.get("arp_checks"):
        print(f"check_case: {len(replies)} ARP replies for {len(checks['arp_checks'])} ARP requests", flush=True)


# Noise-only calibration

def check_calibration(by_request: dict, answered_ns: dict, checks: dict, events: list, stimulus: pathlib.Path,
                      offset: int | None, tally: Tally) -> None:
    """Power sums and gains of the first calibration against the model's power meter on the stimulus.

    The power meter starts at the first aligned frame after the calibrate write
    reaches it, which lies between the request and its response. The model's
    sums are formed for every aligned start around that window, and the image
    must match the one inside it, slot for slot.
    """
    requests = checks["requests"]
    command = next((number for number, request in enumerate(requests)
                    if any(write and address == CALIBRATE for write, address, _ in request["operations"])), None)
    if not tally.check(command is not None, "the case asks for a calibration check but writes no calibrate"):
        return
    if not tally.check(command in answered_ns, "the calibrate request has no executed response"):
        return
    if not tally.check(offset is not None, "no raw snapshot gives the image index, so the calibration is unchecked"):
        return
    edges = [(int(parts[0]), int(parts[2])) for parts in events if parts[1] == "pps"]
    if not tally.check(bool(edges), "no PPS edge ties the host time to the stimulus, so the calibration is unchecked"):
        return

    # Read the sums and gains, the last read of each after the command
    read = {}
    for number in sorted(by_request):
        if number > command:
            read.update(by_request[number])
    missing = [address for address in range(GAIN, POWER + 2 * params.SLOTS) if address not in read]
    if not tally.check(not missing, f"{len(missing)} gain and power registers are not read after the calibration "
                       f"(first {missing[:1]})"):
        return
    high_bits = [slot for slot in range(params.SLOTS) if read[POWER + 2 * slot + 1] >> (params.POWER_BITS - 32)]
    tally.check(not high_bits, f"power high words of slots {high_bits} have bits above {params.POWER_BITS - 1}")
    power = [read[POWER + 2 * slot] | read[POWER + 2 * slot + 1] << 32 for slot in range(params.SLOTS)]
    gains = [read[GAIN + slot] for slot in range(params.SLOTS)]

    # Frames at the power meter from the request to its response
    edge_ns, edge_position = edges[0]
    rate = 0.1 * (1 + checks.get("adc_ppm", 0.0) * 1e-6)

    def frame_at(time_ns: float) -> int:
        index = offset + edge_position + (time_ns - edge_ns) * rate
        return math.floor((index - params.SLOTS + 1) / params.SLOTS)

    align = params.POWER_START_ALIGN
    earliest = -(-(frame_at(requests[command]["at_us"] * 1000) - 2) // align) * align
    latest = -(-(frame_at(answered_ns[command]) + 2) // align) * align

    # Model sums for every aligned start near the window
    positions, words = composite.read_stimulus(stimulus, 0)
    sample_i, sample_q, _, _ = channelizer.unpack_adc_words(words)
    frames, x_re, x_im = channelizer.Channelizer().spectrum(offset + positions, sample_i, sample_q)
    frames_log2 = checks.get("power_frames_log2", params.POWER_FRAMES_LOG2)
    matched = []
    for start in range(earliest - 4 * align, latest + 5 * align, align):
        measured = channelizer.power_meter(frames, x_re, x_im, start, frames_log2)
        if measured is not None and measured[0] == start and [int(p) for p in measured[1]] == power:
            matched.append(start)
    print(f"check_case: calibration command between frames {earliest} and {latest}, image sums match the model "
          f"from frame {matched or 'none'}", flush=True)
    if not tally.check(len(matched) == 1 and earliest <= matched[0] <= latest,
                       f"power sums match the model from frames {matched}, expected one start from {earliest} "
                       f"to {latest}"):
        measured = channelizer.power_meter(frames, x_re, x_im, earliest, frames_log2)
        if measured is not None:
            wrong = [slot for slot in range(params.SLOTS) if int(measured[1][slot]) != power[slot]]
            print(f"check_case: from frame {measured[0]} the sums of slots {wrong} differ", flush=True)
        return
    expected = [channelizer.gain_from_power(p, frames_log2) for p in power]
    wrong = [slot for slot in range(params.SLOTS) if gains[slot] != expected[slot]]
    tally.check(not wrong, f"gains of slots {wrong} read {[gains[s] for s in wrong]}, the sums give "
                f"{[expected[s] for s in wrong]}")
    print(f"check_case: calibrated gains {min(gains)} to {max(gains)}, {gains.count(params.GAIN_MAX)} at the limit",
          flush=True)


# Header times against the true time

def check_true_times(decoded, checks: dict, events: list, stimulus: pathlib.Path, tally: Tally) -> None:
    """Header time of every raw snapshot against the time of its first sample since the PPS edge.

    The stimulus positions count the samples that an ADC clock stop leaves out, so the
    true ticks are the position of the first sample less the position at the PPS edge.
    A snapshot flagged unanchored must follow a clock stop, and its ticks may then be
    off by a reload's error.
    """
    if not tally.check(not any(parts[1] == "adc_gap" for parts in events),
                       "the true-time check needs the clock stops in the stimulus, not in the host script"):
        return
    words = np.fromfile(stimulus, dtype="<u4")
    positions, _ = composite.read_stimulus(stimulus, 0)
    stops = [int(positions[word - number]) for number, word in enumerate(np.flatnonzero(words & composite.GAP_FLAG))]
    found = status_packets(decoded)
    edges = []
    for parts in events:
        if parts[1] != "pps":
            continue
        edge_ns, position = int(parts[0]), int(parts[2])
        after = [fields for time_ns, fields in found if edge_ns < time_ns <= edge_ns + ANCHOR_STATUS_NS]
        if tally.check(bool(after), f"no status packet within {ANCHOR_STATUS_NS // 1000} us of the PPS edge at "
                       f"{edge_ns} ns"):
            edges.append((position, edge_ns, after[0]["anchor_second"]))

    headers = defaultdict(set)
    for frame, packet in decoded:
        if packet.header.packet_type == packets.RAW_SNAPSHOT:
            header = packet.header
            headers[packets.unpack_raw(packet.records[0])[0]].add((header.seconds, header.ticks, header.flags))
    positions_of = {int(index): position for index, position in checks.get("snapshot_positions", {}).items()}
    checked = 0
    for index, seen in sorted(headers.items()):
        if not tally.check(len(seen) == 1, f"the parts of the raw snapshot at index {index} carry different header "
                           f"times {sorted(seen)}"):
            continue
        seconds, ticks, flags = next(iter(seen))
        position = positions_of.get(index)
        if not tally.check(position is not None, f"raw snapshot at index {index} is not found in the stimulus"):
            continue
        earlier = [edge for edge in edges if edge[0] <= position]
        if not earlier:
            continue
        edge_position, edge_ns, second = earlier[-1]
        true_ticks = position - edge_position
        stopped = any(edge_position < stop <= position for stop in stops)
        checked += 1
        print(f"check_case: raw snapshot at index {index}: header {seconds}.{ticks} flags {flags:#x}, true time "
              f"{second}.{true_ticks} since the PPS edge at {edge_ns} ns{', after a clock stop' if stopped else ''}",
              flush=True)
        if flags & timebase.FLAG_UNANCHORED:
            tally.check(stopped and abs(ticks - true_ticks) <= INDEX_TOLERANCE,
                        f"raw snapshot at index {index} is flagged unanchored after the accepted anchor of the PPS "
                        f"edge at {edge_ns} ns with {'a' if stopped else 'no'} clock stop since, and its ticks "
                        f"{ticks} lie {ticks - true_ticks} from the true {true_ticks}")
        else:
            tally.check(seconds == second and abs(ticks - true_ticks) <= TRUE_TICK_TOLERANCE,
                        f"raw snapshot at index {index}: header time {seconds}.{ticks} with flags {flags:#x}, the "
                        f"first sample lies {true_ticks} ticks after the PPS edge of second {second} (off by "
                        f"{ticks - true_ticks} ticks){' after a clock stop' if stopped else ''}, and the "
                        f"unanchored flag is clear")
    tally.check(checked > 0, "no raw snapshot after a PPS edge, so no header time is checked against the true time")
    after_stops = sum(1 for index in headers if any(
        any(edge[0] < stop <= positions_of.get(index, -1) for stop in stops) for edge in edges))
    tally.check(not stops or after_stops > 0, "no raw snapshot follows a clock stop")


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

class Era:
    """Time base state between one ctl reset and the next.

    A ctl reset clears the anchors, the current time and pps_tap, so every era
    starts before its first anchor and counts its own seconds from 0, or from
    a second_set written in it.
    """

    def __init__(self, reset: tuple[float, float], until: float):
        self.reset = reset
        self.until = until
        self.accepted: list[int] = []
        self.heard: list[int] = []
        self.anchors = None

    def at(self, index: int) -> timebase.Anchor:
        anchor = self.anchors.at(index)
        if not any(p <= index for p in self.accepted):
            # Edges heard before the tap is written clear PPS lost but are not anchors
            lost = not any(0 <= index - p <= self.anchors.window for p in self.heard)
            flags = timebase.FLAG_UNANCHORED | (timebase.FLAG_PPS_LOST if lost else 0)
            anchor = timebase.Anchor(flags=flags)
        return anchor


class HeaderTimes:
    """Header seconds, ticks and flags that the time base allows, from the model's anchors.

    Data packets are timed by the sample index of their first record with the
    anchors in effect between that sample and the packet's departure. Register
    responses and status packets carry the current time, which the ticks since
    the anchor's PPS edge bound from both sides. Every ctl reset starts a new
    era of the time base.
    """

    def __init__(self, checks: dict, description: dict, script: list, events: list, offset: int | None,
                 anchor_indices: list[int], responses: dict, osc_ppm: float, adc_ppm: float):
        self.offset = offset
        self.tick_rate = 0.1 * (1 + osc_ppm * 1e-6)
        self.sample_rate = 0.1 * (1 + adc_ppm * 1e-6)
        self.edges = [int(parts[0]) for parts in events if parts[1] == "pps"]
        self.reference_switched = any(parts[1] == "ref" for parts in script)
        self.problems = []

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
        second_writes = []
        adc_resets = []
        for request in checks["requests"]:
            start = request["at_us"] * 1000
            answered = responses.get(id(request))
            end = (answered if answered is not None else float("inf")) + CTL_RESET_NS
            writes = {address for write, address, _ in request.get("operations", []) if write}
            if request["note"] == "reset ctl":
                self.resets.append((start if answered is None else answered - RESPONSE_AHEAD_NS, end))
            if request["note"] == "reset adc":
                adc_resets.append(self.index_at(start))
            if PPS_TAP in writes:
                self.tap_writes.append((start, end))
            if STATUS_REQUEST in writes:
                self.status_requests.append(start)
            second_writes += [(start, answered if answered is not None else float("inf"), data)
                              for write, address, data in request.get("operations", [])
                              if write and address == SECOND_SET]
        self.resets.sort()

        # Split the anchors and the edges heard into eras
        self.eras = [Era(reset, later[1] if later else float("inf"))
                     for reset, later in zip(self.resets, self.resets[1:] + [None])]
        # An adc reset by register unanchors the time as a gap does
        releases = [index for _, _, index in description.get("image_gaps", [])] + adc_resets
        edge_indices = [int(parts[2]) + (offset or 0) for parts in events if parts[1] == "pps"]
        for index in edge_indices:
            self.era_of(self.time_of(index), f"PPS edge at index {index}").heard.append(index)
        for index in anchor_indices:
            self.era_of(self.time_of(index), f"anchor at index {index}").accepted.append(index)

        # Number each era's anchors from 0, or from a second_set written since the anchor before
        for era in self.eras:
            era.accepted.sort()
            times = [self.time_of(index) for index in era.accepted]
            seconds = []
            for number, at in enumerate(times):
                since = times[number - 1] if number else era.reset[1]
                if number and at - since < HALF_SECOND_NS:
                    self.problems.append(f"anchors at {since:.0f} and {at:.0f} ns lie within half a second, "
                                         f"which the header check does not model")
                second = seconds[-1] + 1 if seconds else 0
                for start, answered, value in second_writes:
                    if since <= start and answered < at:
                        second = value
                    elif start <= at <= answered:
                        self.problems.append(f"second_set written at {start:.0f} ns may or may not reach the "
                                             f"anchor at {at:.0f} ns")
                seconds.append(second)
            era.anchors = tracker.Anchors(era.accepted, True, 0, releases, seconds)

    def era_of(self, time_ns: float, what: str) -> Era:
        """Era that holds an instant, which must lie outside every reset window."""
        for era in self.eras:
            if era.reset[0] <= time_ns <= era.reset[1]:
                self.problems.append(f"{what} falls at {time_ns:.0f} ns, inside the ctl reset window "
                                     f"{era.reset[0]:.0f} to {era.reset[1]:.0f} ns")
        return [era for era in self.eras if era.reset[0] <= time_ns][-1]

    def index_at(self, time_ns: float) -> int:
        return round(time_ns * self.sample_rate) + (self.offset or 0)

    def time_of(self, index: int) -> float:
        return (index - (self.offset or 0)) / self.sample_rate

    def candidates(self, first_index: int, last_index: int) -> list[tuple[Era, timebase.Anchor]]:
        """Eras and their anchors in effect at some point between two sample indices."""
        found = []
        for era in self.eras:
            low = max(first_index, self.index_at(era.reset[0]))
            high = min(last_index, self.index_at(era.until)) if era.until != float("inf") else last_index
            if low > high:
                continue
            points = [low] + [p for p in era.accepted if low < p <= high] + [high]
            for point in points:
                anchor = era.at(point)
                if (era, anchor) not in found:
                    found.append((era, anchor))
        return found

    def flag_values(self, era: Era, anchor: timebase.Anchor, low_ns: float, high_ns: float) -> set[int]:
        """Flags that a packet built between two instants may carry with this anchor of an era."""
        def settled(name: str, at: float) -> set[int]:
            start, end = era.reset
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

        low_ns = max(low_ns, era.reset[0])
        high_ns = min(high_ns, era.until)
        values = {}
        for name in ("tap_not_set", "reference_lost", "pps_lost", "unanchored"):
            values[name] = settled(name, low_ns) | settled(name, high_ns)
        # Keep holdover across an ADC clock gap, which flags the time unanchored but keeps the anchor.
        # The model's anchor before the first PPS of an era has index 0.
        has_anchor = not anchor.flags & timebase.FLAG_UNANCHORED or anchor.index != 0
        allowed = set()
        for tap in values["tap_not_set"]:
            for reference in values["reference_lost"]:
                for lost in values["pps_lost"]:
                    for unanchored in values["unanchored"] | ({1} if tap else set()):
                        holdover = has_anchor and not tap and (lost or reference)
                        allowed.add(int(holdover) * timebase.FLAG_HOLDOVER + reference * timebase.FLAG_REFERENCE_LOST
                                    + lost * timebase.FLAG_PPS_LOST + unanchored * timebase.FLAG_UNANCHORED
                                    + tap * timebase.FLAG_TAP_NOT_SET)
        return allowed

    def for_index(self, index: int, sent_ns: int) -> list[tuple[int, int, set[int]]]:
        """Times and flags of a packet timed by a sample index and sent at an instant."""
        last = self.index_at(sent_ns) + SEND_MARGIN_SAMPLES
        allowed = []
        for era, anchor in self.candidates(index, max(index, last)):
            seconds, ticks = timebase.epoch_time(index, anchor)
            allowed.append((seconds, ticks, self.flag_values(era, anchor, self.time_of(index), sent_ns)))
        return allowed

    def current(self, low_ns: float, sent_ns: int) -> list[tuple[int, tuple[int, int] | None, set[int]]]:
        """Seconds, tick range and flags of the current time between a trigger and the departure."""
        allowed = []
        for era, anchor in self.candidates(self.index_at(low_ns), self.index_at(sent_ns)):
            if anchor.flags & timebase.FLAG_UNANCHORED:
                # the ticks before the first anchor are not specified
                allowed.append((anchor.second, None, self.flag_values(era, anchor, low_ns, sent_ns)))
                continue
            edge = self.time_of(anchor.index)
            near = [time for time in self.edges if abs(time - edge) < 1_000]
            edge = near[0] if near else edge
            first = max(low_ns, edge)
            ticks = (int((first - edge - ANCHOR_PATH_NS) * self.tick_rate) - TICK_SLACK,
                     int((sent_ns - edge) * self.tick_rate) + TICK_SLACK)
            allowed.append((anchor.second, ticks, self.flag_values(era, anchor, first, sent_ns)))
        return allowed

    def missed_anchors(self) -> list[str]:
        """PPS edges that the time base must accept but that no status anchor shows."""
        missed = []
        for era in self.eras:
            for index in era.heard:
                at = self.time_of(index)
                written = [done for begun, done in self.tap_writes if begun >= era.reset[0] and done < at]
                if written and at - max(written) >= TAP_SETTLE_NS and at < era.until \
                        and not any(abs(index - p) <= ANCHOR_TOLERANCE for p in era.accepted):
                    missed.append(f"PPS edge at index {index} ({at:.0f} ns) follows the pps_tap write of its era "
                                  f"by {(at - max(written)) / 1000:.1f} us, and no status packet shows its anchor")
        return missed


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
    for problem in model.problems:
        tally.check(False, f"header times not decided: {problem}")
    for missed in model.missed_anchors():
        tally.check(False, missed)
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

    values, by_request, answered_ns = check_responses(decoded, checks, tally)
    check_reads(values, by_request, checks, tally)
    check_arp(frames, checks, tally)
    check_status_records(decoded, checks, tally)
    check_delay_taps(events, checks, by_request, tally)
    offset = check_snapshots(decoded, checks, folder / description["stimulus"], tally)
    if checks.get("busy_check"):
        check_snapshot_busy(decoded, checks, by_request, answered_ns, tally)
    check_snapshot_sweeps(events, checks, tally)
    if checks.get("time_check"):
        check_true_times(decoded, checks, events, folder / description["stimulus"], tally)
    if checks.get("calibration_check"):
        check_calibration(by_request, answered_ns, checks, events, folder / description["stimulus"], offset, tally)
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
