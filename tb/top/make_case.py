"""Top-level case builder"""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from corridor import channelizer, composite, engine, expect, handoff, packets, params  # noqa: E402

DEVICE_MAC = 0x020000000001
HOST_MAC = 0x020000000002
DEVICE_IP = 0x0A000001
HOST_IP = 0x0A000002
HOST_PORT = 50001
BROADCAST = (1 << 48) - 1
RESPONSE_DEADLINE_US = 40.0
# The channelizer's slot sample of frame f carries the signal of ADC sample
# 64 f less this delay, measured through the model as 2.0 half-chips.
CHANNELIZER_DELAY_SAMPLES = 196
FRAME_GAP_US = 2.0
THRESHOLD_WINDOW = 1223

REGISTERS = {
    "id": 0x0000, "version": 0x0001, "board_id": 0x0002, "control": 0x0003, "reset_request": 0x0004,
    "status": 0x0005, "status_request": 0x0006, "measurement_rate": 0x0007,
    "device_mac_high": 0x0008, "device_mac_low": 0x0009, "device_ip": 0x000A,
    "host_mac_high": 0x000B, "host_mac_low": 0x000C, "host_ip": 0x000D, "host_port": 0x000E,
    "pps_tap": 0x0100, "pps_phase": 0x0101, "anchor_index_low": 0x0102, "anchor_index_high": 0x0103,
    "anchor_second": 0x0104, "second_set": 0x0105, "oscillator_trim": 0x0106,
    "mdio_command": 0x0010, "mdio_status": 0x0011, "phy_reset": 0x0012,
    "snapshot_control": 0x0210, "snapshot_status": 0x0211, "adc_spi": 0x0212, "deskew_start": 0x0213,
    "deskew_status": 0x0214,
    "calibrate": 0x0400, "calibrate_status": 0x0401,
    "detect_threshold": 0x0800, "acq_status": 0x0801,
}
LOOP_REGISTERS = {"k_phase": 0x0810, "k_freq": 0x0811, "k_fll": 0x0812, "k_code": 0x0813, "aid": 0x0814,
                  "lock_threshold": 0x0815, "cn0_threshold": 0x0816}
REGISTERS.update(LOOP_REGISTERS)
REGISTERS.update({f"adc_tap_{pair}": 0x0200 + pair for pair in range(13)})
REGISTERS.update({f"deskew_pair_{pair}": 0x0220 + pair for pair in range(13)})
RESET_BITS = {"pool": 1, "adc": 2, "ctl": 4, "receive": 8}
STATUS_FIELDS = list(packets.StatusRecord.__dataclass_fields__) + ["dropped", "faults"]
FIELD = re.compile(r"^([^\[\]]+)(?:\[(\d+)(?::(\d+))?\])?$")


def register_address(name: str) -> int:
    return REGISTERS[name] if name in REGISTERS else int(name, 0)


def field_key(key: str) -> tuple[str, int, int]:
    """Name and bit range of a key such as ``status[8]`` or ``snapshot_status[31:16]``."""
    match = FIELD.match(key)
    if not match:
        raise ValueError(f"cannot read the field '{key}'")
    name, high, low = match.group(1), match.group(2), match.group(3)
    if high is None:
        return name, 31, 0
    return name, int(high), int(low if low is not None else high)


def read_expectation(sequence: int, request: int, expected: dict) -> dict:
    """Whole registers and bit fields that a read must return."""
    values = {}
    fields = []
    for key, want in expected.items():
        register, high, low = field_key(key)
        if (high, low) == (31, 0):
            values[register_address(register)] = want
        else:
            fields.append([register_address(register), high, low, want])
    return {"sequence": sequence, "request": request, "values": values, "fields": fields}


def gain_address(slot: int) -> int:
    return 0x0440 + slot


def track_address(track: int, offset: int) -> int:
    return 0x1000 + 16 * track + offset


def wrap32(value: int) -> int:
    return value & 0xFFFFFFFF


class Host:
    """Builds the host script: request datagrams with their send times and expectations."""

    def __init__(self, network: dict):
        self.lines = []
        self.sequence = 0
        self.identification = 0
        self.last = None
        self.requests = []
        self.addressed = False
        self.device_mac = network.get("device_mac", DEVICE_MAC)
        self.device_ip = network.get("device_ip", DEVICE_IP)
        self.host_port = network.get("host_port", HOST_PORT)

    def frame(self, payload: bytes) -> bytes:
        # Until the image has its own addresses it only hears broadcast to 0.0.0.0.
        mac, ip = (self.device_mac, self.device_ip) if self.addressed else (BROADCAST, 0)
        datagram = packets.Datagram(HOST_MAC, mac, HOST_IP, ip, self.host_port, packets.REGISTER_PORT,
                                    self.identification, payload)
        self.identification += 1
        return packets.udp_frame(datagram)

    def line(self, at_us: float, text: str) -> None:
        self.lines.append((at_us, len(self.lines), text))

    def request(self, at_us: float, operations: list, *, sequence: int | None = None, status: int = 0,
                expect: bool = True, note: str = "", dropped: bool = False) -> int:
        if sequence is None:
            self.sequence += 1
            sequence = self.sequence
        payload = packets.encode_request(sequence, operations)
        frame = self.frame(payload)
        self.last = (sequence, payload)
        self.line(at_us, f"forget {sequence}")
        self.line(at_us, f"frame {frame.hex()}")

        # A dropped request must draw no response by its deadline
        if dropped:
            self.line(at_us + RESPONSE_DEADLINE_US, f"expect {sequence} none")
            return sequence
        self.requests.append({"at_us": at_us, "sequence": sequence, "status": status, "note": note,
                              "operations": [[int(op.write), op.address, op.data] for op in operations]})
        if expect:
            self.line(at_us + RESPONSE_DEADLINE_US, f"expect {sequence} {status}")
        return sequence

    def session(self, at_us: float) -> None:
        self.sequence = 0
        self.request(at_us, [packets.Operation(False, REGISTERS["id"])], sequence=0, note="session start")

    def writes(self, at_us: float, values: list, note: str = "", expect: bool = True, dropped: bool = False) -> int:
        return self.request(at_us, [packets.Operation(True, address, wrap32(value)) for address, value in values],
                            note=note, expect=expect, dropped=dropped)

    def reads(self, at_us: float, addresses: list, note: str = "", expect: bool = True, dropped: bool = False) -> int:
        return self.request(at_us, [packets.Operation(False, address) for address in addresses], note=note,
                            expect=expect, dropped=dropped)

    def text(self) -> str:
        ordered = sorted(self.lines, key=lambda entry: (entry[0], entry[1]))
        return "".join(f"{round(at_us * 1000)} {text}\n" for at_us, _, text in ordered)


# Search window around a vehicle's true cell

def code_phase_at(vehicle: composite.Vehicle, scene: composite.Scene, index: int) -> float:
    """Chips of the vehicle's code at an ADC sample index, as the generator makes them."""
    elapsed = (index - scene.first_index) / params.ADC_RATE
    doppler_cycles = vehicle.doppler * elapsed + 0.5 * vehicle.doppler_rate * elapsed ** 2
    return vehicle.code_phase + params.CHIP_RATE * (elapsed + doppler_cycles / scene.carrier_frequency)


def predict(vehicle: composite.Vehicle, scene: composite.Scene, block_frame: int, offset: int,
            bins: int, groups: int, carrier_error_hz: float = 0.0) -> dict:
    """Predict registers of one track with a window of bins and lag groups around the truth."""
    index = block_frame * params.SLOTS - offset
    elapsed = (index - scene.first_index) / params.ADC_RATE
    doppler = vehicle.doppler + vehicle.doppler_rate * elapsed + carrier_error_hz
    half_chip = (2.0 * code_phase_at(vehicle, scene, index)) % params.HALF_CHIPS
    group = int(half_chip // params.LANES)
    first = max(0, group - groups)
    last = min(params.LAG_GROUPS - 1, group + groups)
    edge = min(half_chip - first * params.LANES, (last + 1) * params.LANES - half_chip)
    return {
        "carrier": wrap32(engine.frequency_word(doppler) >> 16),
        "rate": wrap32(round(vehicle.doppler_rate * 2 ** 48 / params.SLOT_RATE ** 2)),
        "code_rate": handoff.code_rate_for(doppler),
        "bins": (-bins, bins),
        "groups": (first, last),
        "half_chip": half_chip,
        "edge": edge,
    }


def retask_frame(vehicle: composite.Vehicle, scene: composite.Scene, earliest: int, offset: int,
                 code_error: float = 0.0) -> tuple[int, float]:
    """First frame from earliest at which the prompt of a dwell from half-chip 0 meets the signal.

    Returns the frame and the prompt's error in half-chips there, code_error included.
    """
    best = None
    for frame in range(earliest, earliest + 2 * params.HALF_CHIPS):
        index = frame * params.SLOTS - offset - CHANNELIZER_DELAY_SAMPLES
        error = (params.PROMPT_LANE - params.HALF_CHIPS + 2.0 * code_phase_at(vehicle, scene, index) + code_error)
        error = (error + params.HALF_CHIPS / 2) % params.HALF_CHIPS - params.HALF_CHIPS / 2
        if abs(error) <= 0.66:
            return frame, error
        if best is None or abs(error) < abs(best[1]):
            best = (frame, error)
    return best


# Case

def build(case_path: pathlib.Path, out: pathlib.Path, regenerate: bool = True) -> dict:
    case = json.loads(case_path.read_text())
    name = case_path.stem
    out.mkdir(parents=True, exist_ok=True)
    print(f"make_case: {name} into {out}", flush=True)

    # Stimulus
    scene = composite.Scene.from_dict(case["scene"])
    stimulus = out / "stimulus.bin"
    description = out / "scene.json"
    if regenerate or not stimulus.exists():
        resolved = composite.write_scene(scene, stimulus, description)
    else:
        resolved = json.loads(description.read_text())

    network = case.get("network", {})
    host = Host(network)
    offset = case.get("index_offset", 0)
    board = case.get("board_id", 0x0102)
    gain = case.get("gain", 1024)
    gains = case.get("gains", [gain] * params.SLOTS)
    if gain == "offline":
        # Take the gains from a short power measurement of the model, as the host would
        index, words = composite.read_stimulus(stimulus, 0)
        sample_i, sample_q, _, _ = channelizer.unpack_adc_words(words)
        _, _, measured = channelizer.Channelizer().calibrate(index, sample_i, sample_q, frames_log2=12)
        gains = [int(value) for value in measured]
        print(f"make_case: gains from the model's power meter, {min(gains)} to {max(gains)}", flush=True)
    threshold = case.get("detect_threshold", THRESHOLD_WINDOW)
    control = case.get("control", 7)
    rate = case.get("measurement_rate", 1)
    tracks = []
    acquire_at = {}
    expected_reads = []
    status_checks = []
    tap_checks = []
    sweeps = []
    arp_checks = []
    allowed_bad = 0
    first_second = 0
    end_us = case["end_us"]

    for step in case["steps"]:
        at = float(step["at_us"])
        kind = step["do"]

        if kind == "session":
            if step.get("broadcast"):
                host.addressed = False
            host.session(at)
        elif kind == "address":
            # Give the image its addresses, then talk to it there
            host.writes(at, [(REGISTERS["device_mac_high"], host.device_mac >> 32),
                             (REGISTERS["device_mac_low"], host.device_mac & 0xFFFFFFFF),
                             (REGISTERS["device_ip"], host.device_ip),
                             (REGISTERS["host_mac_high"], HOST_MAC >> 32),
                             (REGISTERS["host_mac_low"], HOST_MAC & 0xFFFFFFFF),
                             (REGISTERS["host_ip"], HOST_IP),
                             (REGISTERS["host_port"], host.host_port)], note="addresses")
            host.addressed = True
        elif kind == "setup":
            values = [(REGISTERS["board_id"], board), (REGISTERS["measurement_rate"], rate),
                      (REGISTERS["detect_threshold"], threshold), (REGISTERS["pps_tap"], step.get("pps_tap", 20))]
            values += [(LOOP_REGISTERS[name], value) for name, value in case.get("loop_registers", {}).items()]
            host.writes(at, values, note="setup")
            if step.get("gains", True):
                host.writes(at + FRAME_GAP_US, [(gain_address(slot), gains[slot]) for slot in range(params.SLOTS)],
                            note="gains")
            host.writes(at + 2 * FRAME_GAP_US, [(REGISTERS["control"], control)], note="enable")
        elif kind == "readback":
            # Read back what setup wrote and the identifier
            addresses = [REGISTERS["id"], REGISTERS["board_id"], REGISTERS["control"], REGISTERS["measurement_rate"],
                         REGISTERS["detect_threshold"], REGISTERS["host_port"], REGISTERS["device_ip"]]
            values = [0x43525831, board, control, rate, threshold, host.host_port, host.device_ip]
            sequence = host.reads(at, addresses, note="readback")
            expected_reads.append({"sequence": sequence, "request": len(host.requests) - 1,
                                   "values": dict(zip(addresses, values))})
            if step.get("gains", True):
                sequence = host.reads(at + FRAME_GAP_US, [gain_address(slot) for slot in range(params.SLOTS)],
                                      note="gain readback")
                expected_reads.append({"sequence": sequence, "request": len(host.requests) - 1,
                                       "values": {gain_address(s): gains[s] for s in range(params.SLOTS)}})
        elif kind == "write":
            first_second = next((value for key, value in step["values"]
                                 if register_address(key) == REGISTERS["second_set"]), first_second)
            host.writes(at, [(register_address(key), value) for key, value in step["values"]], note="write",
                        dropped=step.get("dropped", False))
        elif kind == "read":
            addresses = [register_address(key) for key in step["names"]]
            sequence = host.reads(at, addresses, note="read", dropped=step.get("dropped", False))
            if "expect" in step and not step.get("dropped"):
                expected_reads.append(read_expectation(sequence, len(host.requests) - 1, step["expect"]))
        elif kind == "request":
            # Writes and reads in one request, executed in their order
            operations = []
            for entry in step["operations"]:
                if entry[0] not in ("read", "write"):
                    raise ValueError(f"{case_path}: operation '{entry[0]}' is neither read nor write")
                write = entry[0] == "write"
                operations.append(packets.Operation(write, register_address(entry[1]),
                                                    wrap32(entry[2]) if write else 0))
                if write and register_address(entry[1]) == REGISTERS["second_set"]:
                    first_second = entry[2]
            sequence = host.request(at, operations, note=step.get("note", "request"))
            if "expect" in step:
                expected_reads.append(read_expectation(sequence, len(host.requests) - 1, step["expect"]))
        elif kind == "status_request":
            host.writes(at, [(REGISTERS["status_request"], 1)], note="status request")
            fields = []
            for key, want in step.get("expect", {}).items():
                field, high, low = field_key(key)
                if field not in STATUS_FIELDS:
                    raise ValueError(f"{case_path}: '{field}' is not a field of the status record")
                fields.append([field, high, low, want])
            status_checks.append({"at_us": at, "fields": fields})
        elif kind == "delay_taps":
            host.line(at, "delay_taps")
            tap_checks.append({"at_us": at, "expect": step.get("expect", {}),
                               "match_deskew_pairs": step.get("match_deskew_pairs", False)})
        elif kind == "acquire":
            vehicle = scene.vehicles[step["vehicle"]]
            track = step["track"]
            block = step["block_frame"]
            if step.get("cold"):
                # Search the whole window around a predict that is off by carrier_error_hz
                window = predict(vehicle, scene, block, offset, params.BIN_MAX, params.LAG_GROUPS,
                                 step.get("carrier_error_hz", 0.0))
            else:
                window = predict(vehicle, scene, block, offset, step.get("bins", 1), step.get("groups", 1))
            acquire_at[track] = at
            if window["edge"] < 4 and not step.get("cold"):
                print(f"make_case: track {track} lies {window['edge']:.1f} half-chips from its window edge",
                      flush=True)
            bins = window["bins"]
            groups = window["groups"]
            host.writes(at, [(track_address(track, 0), vehicle.slot | vehicle.code << 8),
                             (track_address(track, 1), window["carrier"]),
                             (track_address(track, 2), window["rate"]),
                             (track_address(track, 3), window["code_rate"]),
                             (track_address(track, 4), block & 0xFFFFFFFF),
                             (track_address(track, 5), block >> 32),
                             (track_address(track, 6), (bins[0] & 0xFF) | (bins[1] & 0xFF) << 8),
                             (track_address(track, 7), groups[0] | groups[1] << 8),
                             (track_address(track, 15), 1)], note=f"acquire track {track}")
            tracks.append({"track": track, "slot": vehicle.slot, "code": vehicle.code,
                           "predict_carrier": window["carrier"], "predict_rate": window["rate"],
                           "predict_code_rate": window["code_rate"], "bins": list(bins),
                           "groups": list(groups), "threshold": threshold,
                           "block_frame": block if block else None, "handoff_frame": None, "first_frame": None})
            print(f"make_case: track {track} slot {vehicle.slot} code {vehicle.code}, half-chip "
                  f"{window['half_chip']:.1f} in groups {groups[0]}..{groups[1]}, bins {bins[0]}..{bins[1]}",
                  flush=True)
        elif kind == "retask":
            # A new predict on the vehicle's truth, off by the step's errors, from a frame given to the image
            vehicle = scene.vehicles[step["vehicle"]]
            track = step["track"]
            earliest = round((at + step.get("lead_us", 1000.0)) * 100 + offset) // params.SLOTS
            frame, error = retask_frame(vehicle, scene, earliest, offset, step.get("code_error", 0.0))
            window = predict(vehicle, scene, frame, offset, 0, 0, step.get("carrier_error_hz", 0.0))
            host.writes(at, [(track_address(track, 0), vehicle.slot | vehicle.code << 8),
                             (track_address(track, 1), window["carrier"]),
                             (track_address(track, 2), window["rate"]),
                             (track_address(track, 3), window["code_rate"]),
                             (track_address(track, 4), frame & 0xFFFFFFFF),
                             (track_address(track, 5), frame >> 32),
                             (track_address(track, 15), 3)], note=f"retask track {track}")
            entry = next(entry for entry in tracks if entry["track"] == track)
            entry.setdefault("retasks", []).append({
                "at_us": at, "index": None, "frame": frame, "slot": vehicle.slot, "code": vehicle.code,
                "carrier": window["carrier"], "rate": window["rate"], "code_rate": window["code_rate"]})
            print(f"make_case: track {track} retasked at {at} us from frame {frame}, prompt {error:+.2f} half-chips "
                  f"and {step.get('carrier_error_hz', 0.0):+.1f} Hz off the signal", flush=True)
        elif kind == "cancel":
            host.writes(at, [(track_address(step["track"], 15), 2)], note=f"cancel track {step['track']}")
        elif kind == "snapshot":
            host.writes(at, [(REGISTERS["snapshot_control"], 2 if step.get("on_pps") else 1)], note="snapshot")
        elif kind == "snapshot_sweep":
            # Pairs of triggers, the second of each pair moved on by step_ns from one pair to the next
            trigger = [packets.Operation(True, REGISTERS["snapshot_control"], 1),
                       packets.Operation(False, REGISTERS["snapshot_status"]),
                       packets.Operation(False, REGISTERS["status"])]
            refused = step.get("refused_before", 0)
            for pair in range(step["count"]):
                first = at + pair * step["period_us"]
                second = first + step["second_after_us"] + pair * step["step_ns"] / 1000
                sequence = host.request(first, trigger, note="snapshot trigger")
                expected_reads.append(read_expectation(sequence, len(host.requests) - 1, {
                    "snapshot_status[0]": 1, "snapshot_status[31:16]": refused + pair, "status[8]": 1}))
                sequence = host.request(second, trigger, note="snapshot trigger at the hand-over")
                expected_reads.append(read_expectation(sequence, len(host.requests) - 1, {
                    "snapshot_status[0]": 1, "snapshot_status[31:16]": refused + pair + 1, "status[8]": 1}))
            sweeps.append({"count": step["count"], "window_cycles": step["window_cycles"]})
        elif kind == "calibrate":
            host.writes(at, [(REGISTERS["calibrate"], 1)], note="calibrate")
        elif kind == "read_gains":
            host.reads(at, [gain_address(slot) for slot in range(params.SLOTS)], note="gains after calibration")
        elif kind == "read_powers":
            # Two requests, because a request holds at most 64 operations
            for half in range(2):
                host.reads(at + half * FRAME_GAP_US, [0x0480 + 64 * half + k for k in range(64)], note="power sums")
        elif kind == "reset":
            # A pool reset can cut its own response off the wire, so that response is not required
            host.writes(at, [(REGISTERS["reset_request"], RESET_BITS[step["domain"]])],
                        note=f"reset {step['domain']}", expect=step["domain"] != "pool")
            allowed_bad += 1 if step["domain"] == "pool" else 0
        elif kind == "burst":
            # Back-to-back reads across a reset, so that one lands in the first cycle after it.
            # Those that meet the reset may be dropped, and the last one must be answered.
            if step.get("broadcast"):
                host.addressed = False
            for k in range(step["count"]):
                last = k == step["count"] - 1
                host.reads(at + k * step.get("spacing_us", 0.3), [REGISTERS["id"]], expect=last,
                           note="burst end" if last else "burst")
        elif kind == "at_release":
            # A request whose frame starts in the first rgmii_rxc cycle after the named reset ends
            if step.get("broadcast"):
                host.addressed = False
            if step.get("action") == "snapshot":
                operations = [packets.Operation(True, REGISTERS["snapshot_control"], 1)]
            else:
                operations = [packets.Operation(False, REGISTERS[key]) for key in step["names"]]
            dropped = step.get("dropped", False)
            host.sequence += 1
            sequence = host.sequence
            frame = host.frame(packets.encode_request(sequence, operations))
            deadline = at + step.get("delay_us", 10.0) + RESPONSE_DEADLINE_US
            host.line(at, f"forget {sequence}")
            host.line(at, f"frame_at_release {step['reset']} {frame.hex()}")
            host.line(deadline, f"expect {sequence} {'none' if dropped else 0}")
            if not dropped:
                host.requests.append({"at_us": at, "sequence": sequence, "status": 0,
                                      "note": f"at release of {step['reset']}",
                                      "operations": [[int(op.write), op.address, op.data] for op in operations]})
        elif kind == "retry":
            sequence, payload = host.last
            host.line(at, f"forget {sequence}")
            host.line(at, f"frame {host.frame(payload).hex()}")
            host.line(at + RESPONSE_DEADLINE_US, f"expect {sequence} 3")
        elif kind == "bad_fcs":
            sequence = host.sequence + 1
            host.sequence = sequence
            frame = bytearray(host.frame(packets.encode_request(sequence, [packets.Operation(False, 0)])))
            frame[-1] ^= 0x01
            host.line(at, f"forget {sequence}")
            host.line(at, f"frame {bytes(frame).hex()}")
            host.line(at + RESPONSE_DEADLINE_US, f"expect {sequence} none")
        elif kind == "rx_error":
            sequence = host.sequence + 1
            host.sequence = sequence
            frame = host.frame(packets.encode_request(sequence, [packets.Operation(False, 0)]))
            host.line(at, f"forget {sequence}")
            host.line(at, f"frame_rx_error 30 {frame.hex()}")
            host.line(at + RESPONSE_DEADLINE_US, f"expect {sequence} none")
        elif kind == "malformed":
            sequence = host.sequence + 1
            host.sequence = sequence
            body = packets.encode_request(sequence, [packets.Operation(False, 0), packets.Operation(False, 1)])
            if step["how"] == "length":
                body = body[:-4]
            elif step["how"] == "count":
                body = body[:4] + b"\x00\x00" + body[6:]
            elif step["how"] == "opcode":
                body = body[:8] + b"\x07" + body[9:]
            elif step["how"] == "odd":
                body = body + b"\x00\x00"
            host.line(at, f"forget {sequence}")
            host.line(at, f"frame {host.frame(body).hex()}")
            host.line(at + RESPONSE_DEADLINE_US, f"expect {sequence} 1")
        elif kind == "write_in_session":
            host.sequence = 0
            host.request(at, [packets.Operation(True, REGISTERS["board_id"], 7)], sequence=0, status=2)
        elif kind == "arp":
            # An ARP request from the host, broadcast, for the device address or another
            target = step.get("target_ip", host.device_ip)
            host.line(at, f"frame {packets.arp_frame(1, HOST_MAC, HOST_IP, 0, target).hex()}")
            arp_checks.append({"at_us": at, "answered": target == host.device_ip and host.addressed,
                               "device_mac": host.device_mac, "device_ip": host.device_ip})
        elif kind in ("osc", "ref", "rxc"):
            host.line(at, f"{kind} {step['state']}")
        elif kind == "pps":
            host.line(at, f"pps {step.get('width_ns', 10000)}")
        elif kind == "adc_gap":
            host.line(at, f"adc_gap {round(step['duration_us'] * 1000)}")
        elif kind == "output_check":
            host.line(at, f"output_check {step['state']}")
        elif kind == "note":
            host.line(at, f"note {step['text']}")
        else:
            raise ValueError(f"{case_path}: unknown step '{kind}'")
    host.line(end_us, "end")
    unknown = set(case.get("require_tracks", {})) - set(expect.KINDS)
    if unknown:
        raise ValueError(f"{case_path}: require_tracks names {sorted(unknown)}, not one of {expect.KINDS}")

    # Host script and run settings
    (out / "script.txt").write_text(f"# host script of case {name}, written by tb/top/make_case.py\n" + host.text())
    clocks = case.get("clocks", {})
    plusargs = [f"+{key}={value}" for key, value in clocks.items()]
    plusargs.append(f"+allowed_bad_frames={case.get('allowed_bad_frames', allowed_bad)}")
    if case.get("adc_spi_cuts"):
        plusargs.append(f"+adc_spi_cuts={case['adc_spi_cuts']}")
    if case.get("ignore_phy_reset", True):
        plusargs.append("+ignore_phy_reset")
    (out / "plusargs.txt").write_text("\n".join(plusargs) + "\n")
    (out / "timeout.txt").write_text(f"{case.get('timeout_s', 600)}\n")

    # Scene description for the checker, completed after the run
    resolved.update({
        "board_id": board,
        "network": {"device_mac": host.device_mac, "host_mac": HOST_MAC, "device_ip": host.device_ip,
                    "host_ip": HOST_IP, "host_port": host.host_port},
        "gains": None if case.get("calibrated") else gains,
        "pps_tap_set": any(step["do"] == "setup" for step in case["steps"]),
        "first_second": first_second,
        "loop_registers": {"measurement_rate": rate, "measurements_enable": bool(control & 2),
                           "telemetry_enable": bool(control & 4), **case.get("loop_registers", {})},
        "tracks": tracks,
    })
    snapshots = sum(1 for step in case["steps"] if step.get("complete", True) and (
        step["do"] == "snapshot" or step["do"] == "at_release" and step.get("action") == "snapshot"))
    snapshots += sum(sweep["count"] for sweep in sweeps)
    checks = {"case": name, "requests": host.requests, "expected_reads": expected_reads,
              "model_check": case.get("model_check", bool(tracks)), "require_tracks": case.get("require_tracks", {}),
              "raw_snapshots": case.get("raw_snapshots", snapshots), "status_checks": status_checks,
              "tap_checks": tap_checks, "busy_check": case.get("busy_check", False), "snapshot_sweeps": sweeps,
              "time_check": case.get("time_check", False),
              "calibration_check": case.get("calibration_check", False), "adc_ppm": clocks.get("adc_ppm", 0.0),
              "arp_checks": arp_checks, "host_mac": HOST_MAC, "host_ip": HOST_IP,
              "end_us": end_us, "acquire_at_us": acquire_at, "handoff_within_us": case.get("handoff_within_us", {}),
              "update_check": case.get("update_check", False), "gap_recovery_us": case.get("gap_recovery_us")}
    (out / "scene.json").write_text(json.dumps(resolved, indent=1) + "\n")
    (out / "checks.json").write_text(json.dumps(checks, indent=1) + "\n")
    print(f"make_case: {len(host.lines)} script lines, {len(host.requests)} requests, {len(tracks)} tracks, "
          f"end at {end_us} us", flush=True)
    return checks


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="make_case.py")
    parser.add_argument("case", type=pathlib.Path, help="case description in tests/cases/top")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--keep-stimulus", action="store_true", help="reuse a stimulus already in --out")
    args = parser.parse_args(argv)
    build(args.case, args.out, regenerate=not args.keep_stimulus)
    return 0


if __name__ == "__main__":
    sys.exit(main())
