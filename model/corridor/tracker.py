"""Scene tracker at slot level"""

import argparse
import json
import math
import pathlib
import sys
from dataclasses import dataclass, field, replace

import numpy as np

from corridor import acquisition, engine, handoff, loops, packets, params, timebase

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
DWELL_WINDOW = params.TRACK_BANK_SAMPLES

# Anchor changes that land between an epoch and its loop update make the
# record's time flags depend on send time, so both values are accepted.
UPDATE_LATENCY_FRAMES = 2 * 3125

# A dwell is issued once the ring head is this many frames past its end.
READY_MARGIN_FRAMES = 4

# A retask that reaches the image this close to a dwell's issue may be applied
# before or after that dwell, so the model refuses to decide it.
RETASK_MARGIN_SAMPLES = 20_000


# Five-lane engine for tracking dwells

def track_lanes(job: engine.EngineJob, samples: np.ndarray) -> tuple[dict, int]:
    """Lane sums of lanes 0, 7, 8, 9 and 15 up to the first epoch, and the samples taken."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    phi, half_chip, epoch = engine._trajectory(job, len(samples))
    epochs = np.flatnonzero(epoch)
    if len(epochs) == 0:
        raise ValueError(f"no epoch within {len(samples)} samples")
    last = int(epochs[0])
    c = engine._COS[phi[:last + 1]]
    s = engine._SIN[phi[:last + 1]]
    y_i = samples[:last + 1, 0] * c + samples[:last + 1, 1] * s
    y_q = samples[:last + 1, 1] * c - samples[:last + 1, 0] * s
    code = engine.code_table(job.code)
    lanes = {}
    for lane in loops.TRACK_LANES:
        chips = code[(half_chip[:last + 1] - lane) % params.HALF_CHIPS]
        lanes[lane] = (engine.wrap_signed(int(chips @ y_i), 32), engine.wrap_signed(int(chips @ y_q), 32))
    return lanes, last + 1


def end_state(job: engine.EngineJob, count: int) -> tuple[int, int, int, int]:
    after = engine.advance(job, count)
    return after.carrier_phase, after.carrier_frequency, after.code_phase, after.half_chip


def dwell_length(code_phase: int, code_rate: int) -> tuple[int, int]:
    """Samples from half-chip 0 at code_phase to the next epoch, and the code phase after it."""
    distance = (params.HALF_CHIPS << 32) - code_phase
    samples = -(-distance // code_rate)
    return samples, samples * code_rate - distance


def lost_dwell(job: engine.EngineJob, count: int, phase_after: int) -> engine.EngineJob:
    """Context after a lost dwell of count samples, with the code carried and the frequency moved by the rate."""
    frequency = engine.wrap_signed((job.carrier_frequency + count * loops.wrap(job.carrier_rate, 32)) & MASK48, 48)
    return replace(job, code_phase=phase_after, carrier_frequency=frequency)


# Slot samples

class SlotStream:
    """Requantized slot samples by frame index, with the frames that never arrived."""

    def __init__(self, frames: np.ndarray, y_i: np.ndarray, y_q: np.ndarray):
        self.releases = []
        self.unsure = []
        self.undecided = []
        self.first = int(frames[0]) if len(frames) else 0
        self.count = int(frames[-1]) - self.first + 1 if len(frames) else 0
        self.present = np.zeros(self.count, dtype=bool)
        self.present[frames - self.first] = True
        self.data = np.zeros((self.count, params.SLOTS, 2), dtype=np.int16)
        self.data[frames - self.first, :, 0] = y_i
        self.data[frames - self.first, :, 1] = y_q

    @property
    def end(self) -> int:
        return self.first + self.count

    def get(self, slot: int, frame: int, count: int) -> np.ndarray | None:
        """Samples of frames frame .. frame + count - 1, or None when any is missing."""
        for low, high in self.unsure:
            if low <= frame < high:
                self.undecided.append(f"a dwell from frame {frame} starts in frames {low} to {high - 1}, where the "
                                      f"ring's valid-from after an ADC clock gap may fall")
        start = frame - self.first
        if start < 0 or start + count > self.count or not self.present[start:start + count].all():
            return None
        return self.data[start:start + count, slot, :].astype(np.int64)

    def restart(self, last: int, index: int) -> None:
        """Refuse the frames up to the ring's valid-from after a gap between sample indices last and index.

        The capture is held from the stop until the time base releases it, about 69 us after
        the clock returns, so valid-from follows from index_load. A dwell that starts where
        valid-from may fall cannot be decided.
        """
        self.releases.append(index)
        earliest, latest = (timebase.valid_from_frame(load) for load in timebase.restart_indices(index))
        if latest > earliest:
            self.unsure.append((earliest, latest))
        start = max(0, last // params.SLOTS + 1 - self.first)
        self.present[start:max(start, min(self.count, latest - self.first))] = False


def stream_from_stimulus(stimulus: pathlib.Path, first_index: int, gains: np.ndarray) -> SlotStream:
    from corridor import channelizer, composite
    index, words = composite.read_stimulus(stimulus, first_index)
    sample_i, sample_q, _, _ = channelizer.unpack_adc_words(words)
    out = channelizer.Channelizer().run(index, sample_i, sample_q, gains)
    stream = SlotStream(out.frames, out.y_i, out.y_q)

    # a dwell that starts before valid-from after an ADC clock gap is refused
    for position in np.flatnonzero(np.diff(index) != 1):
        stream.restart(int(index[position]), int(index[position + 1]))
    return stream


# Track plan and records

@dataclass
class TrackPlan:
    track: int
    slot: int
    code: int
    predict_carrier: int = 0
    predict_rate: int = 0
    predict_code_rate: int = params.CODE_RATE_NOMINAL
    bins: tuple = (-params.BIN_MAX, params.BIN_MAX)
    groups: tuple = (0, params.LAG_GROUPS - 1)
    threshold: int = 1787
    block_frame: int | None = None
    handoff_frame: int | None = None
    first_frame: int | None = None
    generation: int = 0
    retries: tuple = ()
    retasks: tuple = ()

    def attempts(self) -> list["Attempt"]:
        """The first search and every later one, each as block, hand-off and first tracking frame."""
        return [Attempt(self.block_frame, self.handoff_frame, self.first_frame)] + \
            [Attempt(*retry) for retry in self.retries]


@dataclass(frozen=True)
class Attempt:
    block_frame: int | None
    handoff_frame: int | None = None
    first_frame: int | None = None


@dataclass(frozen=True)
class Retask:
    """A retask command, by the image sample index at which it arrives, and its predict."""
    index: int
    frame: int
    slot: int
    code: int
    carrier: int
    rate: int
    code_rate: int


@dataclass
class Record:
    kind: int
    track: int
    slot: int
    data: bytes
    index: int
    choices: tuple


@dataclass
class TrackOutcome:
    plan: TrackPlan
    search: acquisition.SearchResult | None = None
    handed: handoff.Outcome | None = None
    records: list[Record] = field(default_factory=list)
    dwells: int = 0
    lost: int = 0
    retasked: int = 0
    stopped: str = ""
    undecided: list = field(default_factory=list)


class Anchors:
    """Anchors from a list of PPS sample indices, looked up by the sample index of an update.

    After the last PPS the time base holds over. It declares the PPS lost one window
    later and adds a synthetic anchor one measured second after the last one, one PPS
    margin late, as the RTL does in clk_ctl cycles.
    """

    def __init__(self, pps: list[int], tap_set: bool = True, first_second: int = 0, releases=(), seconds=None):
        self.pps = sorted(pps)
        self.releases = sorted(releases)
        self.tap_set = tap_set
        self.first_second = first_second
        # seconds, when given, name the second of each anchor in index order
        self.seconds = list(seconds) if seconds is not None else [first_second + k for k in range(len(self.pps))]
        step = self.pps[-1] - self.pps[-2] if len(self.pps) >= 2 else timebase.NOMINAL_SAMPLES
        tolerance = timebase.SAMPLE_TOLERANCE
        self.second = step if abs(step - timebase.NOMINAL_SAMPLES) < tolerance else timebase.NOMINAL_SAMPLES
        cycles_to_samples = timebase.NOMINAL_SAMPLES / timebase.NOMINAL_CYCLES
        self.window = int(timebase.PPS_WINDOW_CYCLES * cycles_to_samples)
        self.margin = int(timebase.PPS_MARGIN_CYCLES * cycles_to_samples)

    def at(self, index: int) -> timebase.Anchor:
        heard = [p for p in self.pps if p <= index]
        lost = not heard or index - heard[-1] > self.window
        lost_flag = timebase.FLAG_PPS_LOST if lost else 0
        if not self.tap_set:
            return timebase.Anchor(flags=timebase.FLAG_UNANCHORED | timebase.FLAG_TAP_NOT_SET | lost_flag)
        if not heard:
            return timebase.Anchor(flags=timebase.FLAG_UNANCHORED | lost_flag)
        anchors = [(p, self.seconds[k]) for k, p in enumerate(heard)]
        while index >= anchors[-1][0] + self.second + self.margin and index - heard[-1] > self.window:
            anchors.append((anchors[-1][0] + self.second, anchors[-1][1] + 1))
        latest = anchors[-1]
        previous = anchors[-2] if len(anchors) >= 2 else (0, 0)
        flags = lost_flag | (timebase.FLAG_HOLDOVER if lost else 0)

        # an ADC clock gap leaves the time unanchored until the next PPS is heard
        if any(heard[-1] < release <= index for release in self.releases):
            flags |= timebase.FLAG_UNANCHORED
        return timebase.Anchor(latest[0] & timebase.MASK48, latest[1] & MASK32, previous[0] & timebase.MASK48,
                               previous[1] & MASK32, flags)

    def choices(self, index: int) -> list[timebase.Anchor]:
        """Anchors a loop update of an epoch at index may see."""
        later = self.at(index + UPDATE_LATENCY_FRAMES * params.SLOTS)
        now = self.at(index)
        return [now] if later == now else [now, later]


# Acquisition and hand-off

def acquire(stream: SlotStream, plan: TrackPlan, outcome: TrackOutcome, block_frame: int,
            overhead: int = acquisition.PASS_OVERHEAD) -> bool:
    """Search the block, add its acquisition result record and tell whether the vehicle was detected."""
    command = acquisition.Command(plan.code, plan.predict_code_rate, loops.wrap(plan.predict_carrier, 32) << 16,
                                  plan.bins[0], plan.bins[1], plan.groups[0], plan.groups[1])
    block = stream.get(plan.slot, block_frame, params.ACQ_BLOCK_SAMPLES)
    index = timebase.epoch_index(block_frame + params.ACQ_BLOCK_SAMPLES)
    outcome.search = None
    if block is None:
        record = packets.AcquisitionRecord(plan.track, plan.slot, plan.code, packets.ACQ_REFUSED, block_frame,
                                           0, 0, 0, 0, 0, 0, 0, plan.threshold)
        outcome.records.append(Record(packets.ACQUISITION, plan.track, plan.slot, record.pack(), index, ()))
        outcome.stopped = "acquisition block not in the ring"
        return False
    result = acquisition.search(block, command, overhead)
    found = acquisition.detected(result, plan.threshold)
    record = packets.AcquisitionRecord(
        plan.track, plan.slot, plan.code, packets.ACQ_DETECTED if found else packets.ACQ_NOT_DETECTED, block_frame,
        result.best_energy, result.best_bin, 0, result.best_lag, result.energy_sum, result.cells,
        0, plan.threshold)
    outcome.records.append(Record(packets.ACQUISITION, plan.track, plan.slot, record.pack(), index, ()))
    outcome.search = result
    outcome.stopped = "" if found else "not detected"
    return found


def predicted_hz(plan: TrackPlan) -> float:
    return loops.wrap(plan.predict_carrier, 32) * 2.0 ** 16 * params.SLOT_RATE / 2.0 ** 48


def hand_off(stream: SlotStream, outcome: TrackOutcome, attempt: Attempt) -> tuple[int, float, int] | None:
    """Fine search from the hand-off frame and its record.

    Returns the half-chip index at block sample 0, the Doppler and the first tracking frame
    when the hand-off is confirmed.
    """
    plan = outcome.plan
    result = outcome.search
    block_frame = attempt.block_frame
    doppler = result.best_bin * params.BIN_HZ + predicted_hz(plan)
    target = attempt.handoff_frame - block_frame
    search_plan = handoff.plan(target / params.SLOT_RATE)

    def signal_at(start: int, length: int) -> np.ndarray:
        samples = stream.get(plan.slot, block_frame + start, length)
        if samples is None:
            raise LookupError(f"hand-off samples at frame {block_frame + start} not in the ring")
        return samples

    try:
        found = handoff.search(signal_at, result.best_lag, doppler, plan.code, target, search_plan)
    except LookupError as error:
        outcome.stopped = str(error)
        return None
    outcome.handed = found

    # Frames in the record are the model's own epochs, so an image that starts
    # off an epoch differs in the record and not only in later measurements.
    periods = handoff.dwells(result.best_lag, doppler, plan.code, target)
    handoff_frame = block_frame + periods[0].start
    lag = (result.best_lag + params.PROMPT_LANE - found.lane) % params.HALF_CHIPS
    doppler += found.offset_hz
    first_frame = None
    if found.confirmed:
        if attempt.first_frame is None:
            outcome.stopped = "no first tracking frame given"
        else:
            first_frame = block_frame + handoff.dwells(lag, doppler, plan.code, attempt.first_frame - block_frame,
                                                       periods=1)[0].start
    else:
        outcome.stopped = "hand-off not confirmed"
    record = packets.HandoffRecord(
        plan.track, plan.slot, plan.code,
        packets.HANDOFF_CONFIRMED if found.confirmed else packets.HANDOFF_NOT_CONFIRMED, handoff_frame,
        found.best_energy, round(found.offset_hz / handoff.FINE_BIN_HZ), 0, lag, found.energy_sum, found.cells,
        first_frame - handoff_frame if first_frame is not None else 0, found.threshold)
    end = periods[-1].start + periods[-1].length
    outcome.records.append(Record(packets.ACQUISITION, plan.track, plan.slot, record.pack(),
                                  timebase.epoch_index(block_frame + end), ()))
    if first_frame is None:
        return None
    return lag, doppler, first_frame


# Tracking

def first_job(plan: TrackPlan, block_frame: int, lag: int, doppler: float,
              first_frame: int) -> tuple[engine.EngineJob, int]:
    """Job of the first tracking dwell at the first engine epoch at or after first_frame."""
    dwell = handoff.dwells(lag, doppler, plan.code, first_frame - block_frame, periods=1)[0]

    # The rate register is signed, and a scene holds it as the unsigned word that is written.
    job = replace(dwell.job, carrier_rate=loops.wrap(plan.predict_rate, 32))
    return job, block_frame + dwell.start


def retask_job(retask: Retask) -> engine.EngineJob:
    """Job of a retasked track's first dwell, which starts at half-chip 0 and code phase 0 on the given frame."""
    return engine.EngineJob(False, retask.code, 0, 0, retask.code_rate, 0,
                            loops.wrap((retask.carrier & MASK32) << 16, 48), loops.wrap(retask.rate, 32), 1, False)


def track(stream: SlotStream, outcome: TrackOutcome, job: engine.EngineJob, frame: int,
          processor: loops.LoopProcessor, anchors: Anchors, end_frame: int | None = None) -> None:
    """Run the track's dwells to the end of the data, through loss of lock, lost dwells and retasks.

    Every dwell, tracking or narrow, reaches the loop processor. A dwell over frames that
    never arrived is refused and comes back lost, and the context store then carries the
    code over it and moves the carrier frequency by the carrier rate over its length, as the
    write-back of a lost dwell does. The carrier phase stays where it was.
    """
    plan = outcome.plan
    slot, code = plan.slot, plan.code
    predict_frequency = loops.wrap(job.carrier_frequency >> 16, 32)
    predict_code_rate = job.code_rate
    dwell = 0
    start = True
    pending = sorted(plan.retasks, key=lambda retask: retask.index)
    end_frame = stream.end if end_frame is None else end_frame
    while True:
        count, phase_after = dwell_length(job.code_phase, job.code_rate)

        # apply a retask that arrived before this dwell was issued
        issue = (frame + count + READY_MARGIN_FRAMES) * params.SLOTS
        if pending and abs(pending[0].index - issue) < RETASK_MARGIN_SAMPLES:
            outcome.undecided.append(f"retask at sample index {pending[0].index} lies within "
                                     f"{RETASK_MARGIN_SAMPLES} samples of the issue of dwell {dwell} "
                                     f"at {issue}")
            outcome.stopped = "retask too close to a dwell issue"
            return
        if pending and pending[0].index < issue:
            retask = pending.pop(0)
            slot, code = retask.slot, retask.code
            job = retask_job(retask)
            frame = retask.frame
            predict_frequency = retask.carrier & MASK32
            predict_code_rate = retask.code_rate
            dwell = 0
            start = True
            outcome.retasked += 1
            continue

        if frame + count > end_frame:
            break
        samples = stream.get(slot, frame, count)
        context = loops.Context(dwell, slot, code, frame, start, job.carrier_rate,
                                predict_frequency, predict_code_rate)
        start = False
        if samples is None:
            # a dwell over missing frames is refused by the ring
            result = loops.Result(plan.track, plan.generation, {}, 0, 0, 0, 0, ring_status=1)
            processor.run(context, result, anchors.at(frame << 6))
            job = lost_dwell(job, count, phase_after)
            frame += count
            dwell += 1
            outcome.lost += 1
            continue
        lanes, taken = track_lanes(job, samples)
        phase, frequency, code_phase, half_chip = end_state(job, taken)
        if half_chip != 0 or taken != count or code_phase != phase_after:
            raise RuntimeError(f"dwell {dwell} ended at half-chip {half_chip} after {taken} of {count} samples")
        result = loops.Result(plan.track, plan.generation, lanes, count, phase, frequency, code_phase)

        # run the update with every anchor it may see
        index = timebase.epoch_index(frame + count, processor.offset)
        state = processor.states.get(plan.track, loops.State())
        updates = [loops.update(state, context, result, processor.config, anchor, processor.offset)
                   for anchor in anchors.choices(index)]
        first = updates[0]
        processor.states[plan.track] = first.state
        if first.measurement is not None:
            outcome.records.append(Record(packets.MEASUREMENT, plan.track, slot, first.measurement, index,
                                          tuple(u.measurement for u in updates)))
        if first.telemetry is not None:
            outcome.records.append(Record(packets.TELEMETRY, plan.track, slot, first.telemetry,
                                          index, tuple(u.telemetry for u in updates)))
        w = first.writeback
        outcome.dwells += 1
        job = replace(job, half_chip=0, code_phase=w.code_phase, code_rate=w.code_rate,
                      carrier_phase=w.carrier_phase, carrier_frequency=w.carrier_frequency)
        frame = w.frame
        dwell += 1
    if pending:
        outcome.undecided.append(f"{len(pending)} retasks after the end of the data")
    outcome.stopped = "end of data"


def run_track(stream: SlotStream, plan: TrackPlan, processor: loops.LoopProcessor, anchors: Anchors,
              overhead: int = acquisition.PASS_OVERHEAD) -> TrackOutcome:
    outcome = TrackOutcome(plan)
    attempts = plan.attempts()
    for number, attempt in enumerate(attempts):
        if attempt.block_frame is None:
            outcome.stopped = "no block frame given"
            return outcome
        if not acquire(stream, plan, outcome, attempt.block_frame, overhead):
            continue
        if attempt.handoff_frame is None:
            outcome.stopped = "no hand-off frame given"
            return outcome
        found = hand_off(stream, outcome, attempt)
        if found is None:
            if outcome.stopped == "hand-off not confirmed":
                continue
            return outcome
        lag, doppler, first_frame = found
        job, frame = first_job(plan, attempt.block_frame, lag, doppler, first_frame)
        track(stream, outcome, job, frame, processor, anchors)
        if number + 1 < len(attempts):
            outcome.stopped += f", {len(attempts) - number - 1} later searches not run"
        return outcome
    return outcome


# Scene description

def load_plans(description: dict) -> list[TrackPlan]:
    plans = []
    for entry in description.get("tracks", []):
        entry = dict(entry)
        for key in ("bins", "groups"):
            if key in entry:
                entry[key] = tuple(entry[key])
        entry["retries"] = tuple(tuple(retry) for retry in entry.get("retries", []))
        entry["retasks"] = tuple(Retask(**retask) for retask in entry.get("retasks", []))
        plans.append(TrackPlan(**entry))
    return plans


def load_config(description: dict) -> loops.Config:
    registers = description.get("loop_registers", {})
    return loops.Config(**registers)


def run_scene(description: dict, stream: SlotStream, *, log=print) -> list[TrackOutcome]:
    config = load_config(description)
    processor = loops.LoopProcessor(config)
    anchors = Anchors(description.get("pps", []), description.get("pps_tap_set", False),
                      description.get("first_second", 0), stream.releases)
    outcomes = []
    for plan in load_plans(description):
        log(f"tracker: track {plan.track} slot {plan.slot} code {plan.code}, block at frame {plan.block_frame}")
        outcome = run_track(stream, plan, processor, anchors, description.get("pass_overhead",
                                                                              acquisition.PASS_OVERHEAD))
        outcome.undecided += stream.undecided
        stream.undecided = []
        log(f"tracker: track {plan.track}: {outcome.dwells} dwells, {outcome.lost} lost, {outcome.retasked} "
            f"retasks, {len(outcome.records)} records, stopped: {outcome.stopped}")
        outcomes.append(outcome)
    return outcomes


# Slot-level simulation for loop studies

@dataclass
class Vehicle:
    code: int = 5
    cn0: float = 45.0
    doppler: float = 0.0
    doppler_rate: float = 0.0
    code_phase: float = 100.25
    carrier_phase: float = 0.3
    bit_parity: int = 0


def simulate(vehicle: Vehicle, dwells: int, *, doppler_error: float = 0.0, code_error: float = 0.0,
             config: loops.Config | None = None, seed: int = 1, carrier_rate: int = 0,
             record=None) -> dict:
    """Track a vehicle in slot-level noise from a start state offset by the given errors.

    The first dwell starts at the first engine epoch after slot sample 0. Returns the
    per-dwell history and the bit decisions against the sent bits.
    """
    rng = np.random.default_rng(seed)
    bit_count = dwells // 2 + 4
    bits = 1 - 2 * rng.integers(0, 2, size=bit_count)
    processor = loops.LoopProcessor(config or loops.Config())
    anchor = timebase.Anchor(flags=0)

    # start state: prompt on the signal plus the code error, Doppler plus its error
    lag = vehicle.code_phase + code_error
    code_rate = handoff.code_rate_for(vehicle.doppler + doppler_error)
    base = int(round((lag + params.PROMPT_LANE) * 2 ** 32))
    start = -(-((params.HALF_CHIPS << 32) - base) // code_rate)
    total = base + start * code_rate
    job = engine.EngineJob(False, vehicle.code, (total >> 32) % params.HALF_CHIPS, total & MASK32, code_rate, 0,
                           engine.frequency_word(vehicle.doppler + doppler_error), carrier_rate, 1, False)
    predict_frequency = loops.wrap(job.carrier_frequency >> 16, 32)
    frame = start
    history = {key: [] for key in ("frame", "cn0", "lock", "frequency_hz", "code_error", "phase", "state",
                                   "bit_sync", "carrier_lock", "code_lock", "prompt_i")}
    soft = []
    for dwell in range(dwells):
        samples = acquisition.slot_signal(
            DWELL_WINDOW, code=vehicle.code, cn0_dbhz=vehicle.cn0, doppler_hz=vehicle.doppler,
            doppler_rate=vehicle.doppler_rate, code_phase=vehicle.code_phase, bits=bits,
            bit_parity=vehicle.bit_parity, carrier_phase=vehicle.carrier_phase, start=frame, rng=rng)
        lanes, count = track_lanes(job, samples)
        phase, frequency, code_phase, _ = end_state(job, count)
        context = loops.Context(dwell, 0, vehicle.code, frame, dwell == 0, job.carrier_rate, predict_frequency,
                                code_rate)
        out = processor.run(context, loops.Result(0, 0, lanes, count, phase, frequency, code_phase), anchor)
        w = out.writeback
        if out.telemetry is not None:
            values = packets.Telemetry.unpack(out.telemetry)
            soft.append((values.index >> 6, values.first_bit, values.soft_values))

        # truth at the end of the dwell
        t = (frame + count) / params.SLOT_RATE
        true_hz = vehicle.doppler + vehicle.doppler_rate * t
        true_half_chips = vehicle.code_phase + 2 * params.CHIP_RATE * t + 2 * params.CHIP_RATE * (
            vehicle.doppler * t + 0.5 * vehicle.doppler_rate * t * t) / params.NOMINAL_CARRIER
        prompt = (w.code_phase / 2 ** 32) - params.PROMPT_LANE
        history["frame"].append(frame + count)
        history["cn0"].append(w.cn0 / 256)
        history["lock"].append(processor.states[0].lock / 2 ** 30)
        history["frequency_hz"].append(loops.wrap(w.carrier_frequency, 48) * params.SLOT_RATE / 2 ** 48 - true_hz)
        history["code_error"].append(((prompt - true_half_chips + params.HALF_CHIPS / 2) % params.HALF_CHIPS)
                                     - params.HALF_CHIPS / 2)
        history["phase"].append(w.carrier_phase)
        history["state"].append(w.state)
        history["bit_sync"].append(w.bit_sync)
        history["carrier_lock"].append(w.carrier_lock)
        history["code_lock"].append(w.code_lock)
        history["prompt_i"].append(lanes[params.PROMPT_LANE][0])
        if w.state == loops.STATE_NARROW:
            break
        job = replace(job, half_chip=0, code_phase=w.code_phase, code_rate=w.code_rate,
                      carrier_phase=w.carrier_phase, carrier_frequency=w.carrier_frequency)
        frame = w.frame
        if record is not None:
            record(dwell)

    # bit decisions against the sent bits
    decisions = []
    for first_frame, _, values in soft:
        for k, value in enumerate(values):
            # bit k of a record starts two dwells after bit k - 1, about 6,250 frames
            half_chips = vehicle.code_phase + 2 * params.CHIP_RATE * first_frame / params.SLOT_RATE
            period = int(math.floor(half_chips / params.HALF_CHIPS + 0.5)) + 2 * k
            sent = bits[((period - vehicle.bit_parity) // 2) % len(bits)]
            decisions.append((1 if value >= 0 else -1, int(sent), value))
    return {"history": history, "decisions": decisions}


def bit_errors(decisions: list[tuple[int, int, int]]) -> tuple[int, int]:
    """Errors and bits after the Costas sign is resolved on the whole run."""
    if not decisions:
        return 0, 0
    agree = sum(1 for decided, sent, _ in decisions if decided == sent)
    return min(agree, len(decisions) - agree), len(decisions)


def self_check() -> int:
    """The five-lane engine must give the vectorized engine's sums."""
    rng = np.random.default_rng(3)
    passed = failed = 0
    for trial in range(6):
        job = engine.EngineJob(False, int(rng.integers(0, 64)), 0, int(rng.integers(0, 1 << 32)),
                               params.CODE_RATE_NOMINAL + int(rng.integers(-4000, 4000)),
                               int(rng.integers(0, 1 << 32)), int(rng.integers(-(1 << 40), 1 << 40)),
                               int(rng.integers(-(1 << 20), 1 << 20)), 1, False)
        samples = rng.integers(-127, 128, size=(DWELL_WINDOW, 2))
        lanes, count = track_lanes(job, samples)
        beats = engine.run_vector(job, samples)
        same = count == engine.consumed(job, DWELL_WINDOW) and all(
            lanes[b.lane] == (b.sum_i, b.sum_q) for b in beats if b.lane in lanes)
        passed += same
        failed += not same
        print(f"tracker: five-lane engine trial {trial}: {'match' if same else 'MISMATCH'}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def rate_word(hertz_per_second: float) -> int:
    return round(hertz_per_second * 2 ** 48 / params.SLOT_RATE ** 2)


def _ber_job(arguments: tuple) -> tuple[int, int, int]:
    cn0, dwells, seed = arguments
    out = simulate(Vehicle(cn0=cn0, doppler=float(np.random.default_rng(seed).uniform(-400, 400)),
                           carrier_phase=float(np.random.default_rng(seed + 1).uniform(0, 6.28))),
                   dwells, seed=seed)
    errors, bits = bit_errors(out["decisions"])
    return errors, bits, len(out["history"]["frame"])


def study_ber(cn0: float, dwells: int, jobs: int, workers: int, seed: int) -> int:
    from multiprocessing import Pool
    print(f"tracker: bit error rate at {cn0} dB-Hz, {jobs} runs of {dwells} dwells on {workers} workers", flush=True)
    errors = bits = 0
    with Pool(workers) as pool:
        for k, (run_errors, run_bits, done) in enumerate(
                pool.imap_unordered(_ber_job, [(cn0, dwells, seed + 100 * k) for k in range(jobs)])):
            errors += run_errors
            bits += run_bits
            print(f"tracker: run {k}: {run_bits} bits, {run_errors} errors, {done} dwells tracked", flush=True)
    upper = -math.log(0.05) / bits if errors == 0 else float("nan")
    print(f"tracker: {bits} bits, {errors} errors, 95% upper bound {upper:.2e} when none")
    return 0


def study_cn0(dwells: int, seed: int) -> int:
    print("tracker: C/N0 estimate against the signal", flush=True)
    for cn0 in (35.0, 45.0, 55.0):
        estimates = []
        for k in range(4):
            out = simulate(Vehicle(cn0=cn0, doppler=100.0 * k), dwells, seed=seed + k)
            estimates += out["history"]["cn0"][50:]
        values = np.array(estimates)
        print(f"tracker: {cn0:.0f} dB-Hz: mean {values.mean():.2f} dB-Hz, bias {values.mean() - cn0:+.2f} dB, "
              f"standard deviation {values.std():.2f} dB over {len(values)} dwells", flush=True)
    return 0


def study_pull_in(dwells: int, seed: int) -> int:
    print("tracker: pull-in from hand-off errors", flush=True)
    for doppler_error, code_error in ((0.0, 0.0), (42.0, 0.4), (-42.0, -0.4), (62.5, 0.5), (-62.5, 0.5),
                                      (100.0, 0.0)):
        out = simulate(Vehicle(cn0=45.0, doppler=-1500.0), dwells, doppler_error=doppler_error,
                       code_error=code_error, seed=seed)
        h = out["history"]
        locked = [k for k in range(len(h["frame"])) if all(h["carrier_lock"][k:k + 10])]
        frequency = np.array(h["frequency_hz"])
        code = np.array(h["code_error"])
        first = locked[0] if locked else None
        errors, bits = bit_errors(out["decisions"])
        print(f"tracker: start error {doppler_error:+6.1f} Hz {code_error:+.1f} half-chip: carrier lock from dwell "
              f"{first}, final state {h['state'][-1]}, last 100 dwells frequency error {frequency[-100:].mean():+.2f} "
              f"sd {frequency[-100:].std():.2f} Hz, code error {code[-100:].mean():+.3f} half-chip, "
              f"{errors} of {bits} bits wrong", flush=True)
    return 0


def study_rate(dwells: int, seed: int) -> int:
    print("tracker: 500 Hz/s Doppler rate", flush=True)
    for rate, aided in ((500.0, False), (-500.0, False), (500.0, True), (-500.0, True)):
        out = simulate(Vehicle(cn0=45.0, doppler=-2000.0 * np.sign(rate), doppler_rate=rate), dwells,
                       carrier_rate=rate_word(rate) if aided else 0, seed=seed)
        h = out["history"]
        frequency = np.array(h["frequency_hz"])
        code = np.array(h["code_error"])
        errors, bits = bit_errors(out["decisions"])
        lock = np.array(h["carrier_lock"])
        print(f"tracker: rate {rate:+.0f} Hz/s, r {'set' if aided else 'zero'}: {len(h['frame'])} dwells tracked, "
              f"final state {h['state'][-1]}, carrier lock {lock.mean():.2f} of dwells, frequency error mean "
              f"{frequency[50:].mean():+.2f} Hz, max {np.abs(frequency[50:]).max():.2f} Hz, code error max "
              f"{np.abs(code[50:]).max():.3f} half-chip, {errors} of {bits} bits wrong", flush=True)
    return 0


def gap_return(vehicle: Vehicle, gap_s: float, index_error: float, *, before_dwells: int = 100,
               limit_s: float = 0.5, seed: int = 1, config: loops.Config | None = None,
               rate_over_lost: bool = True) -> float | None:
    """Seconds from the release after an ADC clock gap to the track's return, None if not within limit_s.

    The track follows the vehicle with its carrier rate set, loses every dwell from the stop
    to valid-from, and then sees the signal index_error samples away from where its image
    index puts it. It is back at its first tracking dwell whose prompt power reaches a
    quarter of the median of its last three before the gap, the rule of the top-level check.
    With rate_over_lost clear, a lost dwell keeps the carrier frequency, as the write-back
    did before it applied the carrier rate.
    """
    rng = np.random.default_rng(seed)
    bits = 1 - 2 * rng.integers(0, 2, size=2048)
    processor = loops.LoopProcessor(config or loops.Config())
    anchor = timebase.Anchor(flags=0)
    code_rate = handoff.code_rate_for(vehicle.doppler)
    base = int(round((vehicle.code_phase + params.PROMPT_LANE) * 2 ** 32))
    start = -(-((params.HALF_CHIPS << 32) - base) // code_rate)
    total = base + start * code_rate
    job = engine.EngineJob(False, vehicle.code, (total >> 32) % params.HALF_CHIPS, total & MASK32, code_rate, 0,
                           engine.frequency_word(vehicle.doppler), rate_word(vehicle.doppler_rate), 1, False)
    predict_frequency = loops.wrap(job.carrier_frequency >> 16, 32)
    frame = start
    shift = 0.0
    release = valid_from = None
    powers = []
    dwell = 0
    while True:
        count, phase_after = dwell_length(job.code_phase, job.code_rate)
        context = loops.Context(dwell, 0, vehicle.code, frame, dwell == 0, job.carrier_rate, predict_frequency,
                                code_rate)

        # place the gap at the end of the last dwell before it, in frames of the image's index
        if dwell == before_dwells:
            shift = index_error / params.SLOTS
            release = frame + gap_s * params.SLOT_RATE + shift + timebase.RETURN_SECONDS * params.SLOT_RATE
            valid_from = release + timebase.SETTLING_FRAMES + 1
        if valid_from is not None and frame < valid_from:
            processor.run(context, loops.Result(0, 0, {}, 0, 0, 0, 0, ring_status=1), anchor)
            job = lost_dwell(job, count, phase_after) if rate_over_lost else replace(job, code_phase=phase_after)
            frame += count
            dwell += 1
            continue

        samples = acquisition.slot_signal(
            DWELL_WINDOW, code=vehicle.code, cn0_dbhz=vehicle.cn0, doppler_hz=vehicle.doppler,
            doppler_rate=vehicle.doppler_rate, code_phase=vehicle.code_phase, bits=bits,
            bit_parity=vehicle.bit_parity, carrier_phase=vehicle.carrier_phase, start=frame - shift, rng=rng)
        lanes, taken = track_lanes(job, samples)
        phase, frequency, code_phase, _ = end_state(job, taken)
        out = processor.run(context, loops.Result(0, 0, lanes, taken, phase, frequency, code_phase), anchor)
        w = out.writeback
        power = lanes[params.PROMPT_LANE][0] ** 2 + lanes[params.PROMPT_LANE][1] ** 2
        if release is None:
            powers.append(power)
        else:
            elapsed = (frame + taken - release) / params.SLOT_RATE
            if w.state == loops.STATE_TRACKING and power >= float(np.median(powers[-3:])) / 4:
                return elapsed
            if elapsed > limit_s:
                return None
        job = replace(job, half_chip=0, code_phase=w.code_phase, code_rate=w.code_rate,
                      carrier_phase=w.carrier_phase, carrier_frequency=w.carrier_frequency)
        frame = w.frame
        dwell += 1


# Clocks of the drifting top-level cases, and the most that a reload from an anchor is low by
# (*Time base*, *ADC clock gaps*)
GAP_OSC_PPM = -250.0
GAP_ADC_PPM = 45.0
ANCHOR_PATH_SAMPLES = -28


def study_gap(seed: int) -> int:
    """Return after gaps of 10 us, 100 ms and 1 s at three points of the second, before and after the fix."""
    print(f"tracker: track return after ADC clock gaps, oscillator {GAP_OSC_PPM:+.0f} ppm, ADC {GAP_ADC_PPM:+.0f} ppm, "
          f"45 dB-Hz, every dwell from the stop to valid-from lost", flush=True)
    nominal = (timebase.NOMINAL_SAMPLES, timebase.NOMINAL_CYCLES)
    cycle_rate = timebase.NOMINAL_CYCLES * (1 + GAP_OSC_PPM * 1e-6)
    sample_rate = timebase.NOMINAL_SAMPLES * (1 + GAP_ADC_PPM * 1e-6)
    window = timebase.WINDOW_CYCLES * sample_rate / cycle_rate

    # take the window one change low and high, and keep the worse
    windows = [(math.floor(window) - 8, timebase.WINDOW_CYCLES), (math.ceil(window) + 8, timebase.WINDOW_CYCLES)]
    worst = 0.0
    late = []
    print("tracker: gap, stop after the anchor, rate, restart error before and after in samples, return after", flush=True)

    # run each gap at three points of the second and four rates
    for gap_s in (10e-6, 0.1, 1.0):
        for before_s in (0.035, 0.5, 0.99):
            for rate in (0.0, 250.0, -500.0, 500.0):
                vehicle = Vehicle(cn0=45.0, doppler=-1500.0 if rate >= 0 else 1500.0, doppler_rate=rate)
                old = timebase.restart_error(before_s, gap_s, GAP_OSC_PPM, GAP_ADC_PPM, *nominal, counted=False)
                errors = [timebase.restart_error(before_s, gap_s, GAP_OSC_PPM, GAP_ADC_PPM, *scale)
                          for scale in windows]
                new = max(errors, key=abs) + ANCHOR_PATH_SAMPLES
                back_old = gap_return(vehicle, gap_s, old + ANCHOR_PATH_SAMPLES, seed=seed)
                back_new = gap_return(vehicle, gap_s, new, seed=seed)
                worst = max(worst, abs(new))
                if back_new is None:
                    late.append((gap_s, before_s, rate))
                print(f"tracker: gap {gap_s * 1e3:8.3f} ms, stop {before_s * 1e3:5.0f} ms after the anchor, "
                      f"{rate:+5.0f} Hz/s: before {old + ANCHOR_PATH_SAMPLES:+9.0f} samples, back "
                      f"{'never' if back_old is None else f'{back_old * 1e3:5.1f} ms'}; after {new:+5.0f} samples, "
                      f"back {'never' if back_new is None else f'{back_new * 1e3:5.1f} ms'}", flush=True)
    half_chip = timebase.NOMINAL_SAMPLES / (2 * params.CHIP_RATE)
    print(f"tracker: largest restart error after the fix {worst:.0f} samples ({worst / half_chip:.2f} half-chips), "
          f"{len(late)} runs not back within 500 ms", flush=True)

    # the carrier rate over lost dwells alone, with the index right
    print("tracker: 1 s gap with the reloaded index right, a lost dwell keeping its carrier frequency", flush=True)
    for rate in (250.0, -500.0, 500.0):
        vehicle = Vehicle(cn0=45.0, doppler=-1500.0 if rate >= 0 else 1500.0, doppler_rate=rate)
        back = gap_return(vehicle, 1.0, ANCHOR_PATH_SAMPLES, seed=seed, rate_over_lost=False)
        print(f"tracker: {rate:+5.0f} Hz/s: back {'never' if back is None else f'{back * 1e3:5.1f} ms'}", flush=True)

    # a gap before the first window ends, 0.75 s after the lock, when a track can first exist
    print("tracker: gap 0.75 s after PLL lock, ratio from the count since the lock against the nominal one",
          flush=True)
    count = round(0.75 * cycle_rate)
    early = [(math.floor(count * sample_rate / cycle_rate) - 8, count),
             (math.ceil(count * sample_rate / cycle_rate) + 8, count)]
    for gap_s in (10e-6, 0.02, 0.1, 1.0):
        vehicle = Vehicle(cn0=45.0, doppler=-1500.0, doppler_rate=500.0)
        old = timebase.restart_error(0.5, gap_s, GAP_OSC_PPM, GAP_ADC_PPM, *nominal) + ANCHOR_PATH_SAMPLES
        new = max((timebase.restart_error(0.5, gap_s, GAP_OSC_PPM, GAP_ADC_PPM, *scale) for scale in early),
                  key=abs) + ANCHOR_PATH_SAMPLES
        back_old = gap_return(vehicle, gap_s, old, seed=seed)
        back_new = gap_return(vehicle, gap_s, new, seed=seed)
        if back_new is None:
            late.append((gap_s, "early"))
        print(f"tracker: gap {gap_s * 1e3:8.3f} ms: nominal {old:+7.0f} samples, back "
              f"{'never' if back_old is None else f'{back_old * 1e3:5.1f} ms'}; since the lock {new:+5.0f} samples, "
              f"back {'never' if back_new is None else f'{back_new * 1e3:5.1f} ms'}", flush=True)

    # gaps with no clean window, each taking the ratio that the reload rules give it
    print("tracker: gaps with no clean window, ratio from the count since the lock or release or from the second",
          flush=True)
    nominal_only = []
    for stop_s, gap_s, origin_s, origin in ((0.75, 1.0, 0.0, "lock"), (0.04, 1.0, 0.0, "lock"),
                                            (1.2, 0.9, 0.3, "release")):
        vehicle = Vehicle(cn0=45.0, doppler=-1500.0, doppler_rate=500.0)
        stop, start = round(stop_s * cycle_rate), round(origin_s * cycle_rate)
        source = timebase.ratio_source(False, stop, start)
        if source == "count":
            cycles = timebase.count_cycles(stop, start)
            scales = [(math.floor(cycles * sample_rate / cycle_rate) - 8, cycles),
                      (math.ceil(cycles * sample_rate / cycle_rate) + 8, cycles)]
        else:
            scales = [nominal]
            nominal_only.append((stop_s, gap_s))
        fixed = ANCHOR_PATH_SAMPLES if origin == "lock" else 0
        old = timebase.restart_error(stop_s - origin_s, gap_s, GAP_OSC_PPM, GAP_ADC_PPM, *nominal) + fixed
        new = max((timebase.restart_error(stop_s - origin_s, gap_s, GAP_OSC_PPM, GAP_ADC_PPM, *scale)
                   for scale in scales), key=abs) + fixed
        back_old = gap_return(vehicle, gap_s, old, seed=seed)
        back_new = gap_return(vehicle, gap_s, new, seed=seed)
        print(f"tracker: gap {gap_s * 1e3:6.0f} ms from {stop_s * 1e3:5.0f} ms, {stop_s - origin_s:5.2f} s after the "
              f"{origin}: second {old:+7.0f} samples, back {'never' if back_old is None else f'{back_old * 1e3:5.1f} ms'}; "
              f"{source} {new:+7.0f} samples, back {'never' if back_new is None else f'{back_new * 1e3:5.1f} ms'}",
              flush=True)
        if back_new is None and source == "count":
            late.append((gap_s, stop_s, "count"))
    print(f"tracker: {len(nominal_only)} gaps within {timebase.COUNT_CYCLES} cycles of the lock or a release "
          f"still take the second", flush=True)
    return 1 if late else 0


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m corridor.tracker")
    parser.add_argument("--self-check", action="store_true")
    parser.add_argument("--scene", type=pathlib.Path, help="resolved scene JSON with its tracks section")
    parser.add_argument("--stimulus", type=pathlib.Path)
    parser.add_argument("--study", choices=["ber", "cn0", "pull-in", "rate", "gap"])
    parser.add_argument("--cn0", type=float, default=45.0)
    parser.add_argument("--dwells", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--workers", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    if args.study == "ber":
        return study_ber(args.cn0, args.dwells, args.jobs, args.workers, args.seed)
    if args.study == "cn0":
        return study_cn0(args.dwells, args.seed)
    if args.study == "pull-in":
        return study_pull_in(args.dwells, args.seed)
    if args.study == "rate":
        return study_rate(args.dwells, args.seed)
    if args.study == "gap":
        return study_gap(args.seed)
    if args.self_check or not args.scene:
        return self_check()
    description = json.loads(args.scene.read_text())
    stimulus = args.stimulus or args.scene.with_name(description["stimulus"])
    gains = np.array(description["gains"], dtype=np.int64)
    stream = stream_from_stimulus(stimulus, description.get("first_index", 0), gains)
    outcomes = run_scene(description, stream)
    return 0 if all(o.stopped == "end of data" for o in outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
