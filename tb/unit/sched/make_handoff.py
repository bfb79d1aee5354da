#!/usr/bin/env python3
"""Hand-off vectors for the scheduler testbench"""

import argparse
import pathlib
import sys
from dataclasses import dataclass, replace

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from corridor import acquisition, engine, handoff, loops, params  # noqa: E402

EPOCHS = 80
H_MAX = 3
BULK_TRACKS = 60
SIGNAL_TRACK = 60
NOISE_TRACK = 61
REFUSED_TRACK = 62
ZERO_TRACK = 63
REFUSED_DWELL = 2
BLOCK = params.ACQ_BLOCK_SAMPLES

KIND_BULK = 0
KIND_SIGNAL = 1
KIND_NOISE = 2
KIND_REFUSED = 3
KIND_ZERO = 4


@dataclass
class Vehicle:
    track: int
    kind: int
    slot: int
    code: int
    carrier: int
    rate: int
    bin: int
    lag: int
    present: int = 0
    refuse: int = -1


def wrap(value: int, bits: int) -> int:
    return loops.wrap(value, bits)


def doppler_of(vehicle: Vehicle) -> float:
    predicted = wrap(vehicle.carrier, 32) * 2.0 ** 16 * params.SLOT_RATE / 2.0 ** 48
    return vehicle.bin * params.BIN_HZ + predicted


def epochs(lag: int, doppler: float, code: int) -> list[tuple[int, int, int]]:
    return [(d.start, d.length, d.job.code_phase) for d in handoff.dwells(lag, doppler, code, 0, periods=EPOCHS)]


def age_bounds() -> list[int]:
    """Smallest block age in frames with 2 h + 1 fine bins, for h = 2 .. 10."""
    bounds = []
    for h in range(2, 11):
        low, high = 0, 1 << 24
        while low < high:
            middle = (low + high) // 2
            if len(handoff.plan(middle / params.SLOT_RATE).offsets_hz) >= 2 * h + 1:
                high = middle
            else:
                low = middle + 1
        bounds.append(low)
    return bounds


def outcome(vehicle: Vehicle, grid: np.ndarray, h: int, target: int) -> handoff.Outcome:
    """The model's search over fine bins -h .. h, with lane sums taken from the grid."""
    doppler = doppler_of(vehicle)
    base = handoff.dwells(vehicle.lag, doppler, vehicle.code, target)
    starts = {dwell.start: index for index, dwell in enumerate(base)}
    words = {engine.frequency_word(doppler + handoff.FINE_BIN_HZ * k): k for k in range(-H_MAX, H_MAX + 1)}
    original = engine.run_vector

    # serve each dwell's beats from the grid by its period and fine bin
    def beats_of(job, stream):
        period = starts[int(stream[0, 0])]
        row = words[job.carrier_frequency] + H_MAX
        return [engine.Beat(lane, lane == params.LANES - 1, int(grid[period, row, lane, 0]),
                            int(grid[period, row, lane, 1]), 0) for lane in range(params.LANES)]

    engine.run_vector = beats_of
    try:
        plan = handoff.Plan(tuple(handoff.FINE_BIN_HZ * k for k in range(-h, h + 1)), 0.0, 0.0)
        found = handoff.search(lambda start, length: np.full((length, 2), start), vehicle.lag, doppler,
                               vehicle.code, target, plan)
    finally:
        engine.run_vector = original
    return found


def model_grid(vehicle: Vehicle, target: int, truth: dict, seed: int) -> np.ndarray:
    """Lane sums of the model's engine on a model signal, for the dwells from target."""
    doppler = doppler_of(vehicle)
    rng = np.random.default_rng(seed)
    bits = rng.choice([-1, 1], size=4096)
    grid = np.zeros((4, 2 * H_MAX + 1, params.LANES, 2), dtype=np.int64)
    for period, dwell in enumerate(handoff.dwells(vehicle.lag, doppler, vehicle.code, target)):
        stream = acquisition.slot_signal(dwell.length, code=vehicle.code, doppler_hz=truth["doppler"],
                                         code_phase=truth["phase"], bits=bits, carrier_phase=0.7,
                                         start=dwell.start, rng=rng, **truth["level"])
        for k in range(-H_MAX, H_MAX + 1):
            job = replace(dwell.job, carrier_frequency=engine.frequency_word(doppler + handoff.FINE_BIN_HZ * k))
            for beat in engine.run_vector(job, stream):
                grid[period, k + H_MAX, beat.lane] = (beat.sum_i, beat.sum_q)
    return grid


def synthetic_grid(rng: np.random.Generator, bin_offset: int, lane: int) -> np.ndarray:
    grid = rng.normal(0.0, 20000.0, size=(4, 2 * H_MAX + 1, params.LANES, 2)).round().astype(np.int64)
    grid[:, bin_offset + H_MAX, lane, 0] = rng.integers(300000, 400000, size=4) * rng.choice([-1, 1], size=4)
    return grid


def write_vehicle(out, vehicle: Vehicle, grid: np.ndarray, hs: list[int], target: int, bounds: list[int]) -> dict:
    doppler = doppler_of(vehicle)
    numbers = [vehicle.track, vehicle.kind, vehicle.slot, vehicle.code, vehicle.carrier, vehicle.rate, vehicle.bin,
               vehicle.lag, vehicle.present, vehicle.refuse, handoff.code_rate_for(doppler)]
    for start, length, phase in epochs(vehicle.lag, doppler, vehicle.code):
        numbers += [start, length, phase]
    numbers += bounds
    numbers += [engine.frequency_word(doppler + handoff.FINE_BIN_HZ * k) for k in range(-H_MAX, H_MAX + 1)]
    numbers += [int(v) for v in grid.reshape(-1)]
    summary = {}
    for h in range(1, H_MAX + 1):
        if h not in hs:
            numbers += [0] * (11 + 3 * EPOCHS)
            continue
        found = outcome(vehicle, grid, h, target)
        lag = (vehicle.lag + params.PROMPT_LANE - found.lane) % params.HALF_CHIPS
        new_doppler = doppler + found.offset_hz
        numbers += [1, int(found.confirmed), round(found.offset_hz / handoff.FINE_BIN_HZ), found.lane,
                    found.best_energy, found.energy_sum, found.cells, found.threshold, lag,
                    handoff.code_rate_for(new_doppler), engine.frequency_word(new_doppler)]
        for start, length, phase in epochs(lag, new_doppler, vehicle.code):
            numbers += [start, length, phase]
        summary[h] = found
    out.write(" ".join(str(n) for n in numbers) + "\n")
    return summary


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    bounds = age_bounds()
    print(f"make_handoff: fine bins grow at block ages {bounds[:3]} frames", flush=True)

    with args.output.open("w") as out:
        out.write(f"{BULK_TRACKS + 4} {EPOCHS} {H_MAX}\n")

        # bulk tracks: one strong cell, any hand-off frame
        for track in range(BULK_TRACKS):
            carrier = int(rng.integers(-(1 << 31), 1 << 31)) if track % 3 else int(rng.integers(-40000, 40000))
            vehicle = Vehicle(track, KIND_BULK, track, track, carrier & 0xFFFF_FFFF,
                              int(rng.integers(-(1 << 20), 1 << 20)) & 0xFFFF_FFFF,
                              int(rng.integers(-2, 3)), int(rng.integers(0, params.HALF_CHIPS)))
            grid = synthetic_grid(rng, int(rng.integers(-1, 2)), int(rng.integers(4, 13)))
            found = write_vehicle(out, vehicle, grid, [1, 2, 3], BLOCK + 3125, bounds)
            if not all(f.confirmed for f in found.values()):
                raise SystemExit(f"make_handoff: bulk track {track} not confirmed by the model")
        print(f"make_handoff: {BULK_TRACKS} tracks with one strong cell", flush=True)

        # directed tracks: the result is presented 300 frames after an epoch, so the hand-off frame is the next one
        # The zero track's grid has no energy in any cell. The testbench checks its outcome against the
        # rule itself, so the model's outcome is written but not required here.
        for track, kind, level in ((SIGNAL_TRACK, KIND_SIGNAL, {"cn0_dbhz": 45.0}),
                                   (NOISE_TRACK, KIND_NOISE, {"cn0_dbhz": None, "amplitude": 0.0}),
                                   (REFUSED_TRACK, KIND_REFUSED, {"cn0_dbhz": 45.0}),
                                   (ZERO_TRACK, KIND_ZERO, None)):
            vehicle = Vehicle(track, kind, track - 40, track - 20, int(rng.integers(-(1 << 31), 1 << 31)) & 0xFFFF_FFFF,
                              int(rng.integers(-(1 << 20), 1 << 20)) & 0xFFFF_FFFF, int(rng.integers(-2, 3)),
                              int(rng.integers(0, params.HALF_CHIPS)),
                              refuse=REFUSED_DWELL if kind == KIND_REFUSED else -1)
            base = epochs(vehicle.lag, doppler_of(vehicle), vehicle.code)
            first = next(n for n, (start, _, _) in enumerate(base) if start >= BLOCK + 1000)
            vehicle.present = base[first][0] + 300
            target = base[first + 1][0]
            age = target
            h = len(handoff.plan(age / params.SLOT_RATE).offsets_hz) // 2
            truth = {"doppler": doppler_of(vehicle) + 130.0, "phase": (vehicle.lag - 2.0 + 0.1) % params.HALF_CHIPS,
                     "level": level}
            if level is None:
                grid = np.zeros((4, 2 * H_MAX + 1, params.LANES, 2), dtype=np.int64)
            else:
                grid = model_grid(vehicle, target, truth, args.seed + track)
            found = write_vehicle(out, vehicle, grid, [h], target, bounds)[h]
            print(f"make_handoff: track {track}, hand-off frame block + {target}, {2 * h + 1} bins, model "
                  f"{'confirmed' if found.confirmed else 'not confirmed'} at {found.offset_hz:+.0f} Hz lane "
                  f"{found.lane}", flush=True)
            if kind != KIND_ZERO and found.confirmed != (kind != KIND_NOISE):
                raise SystemExit(f"make_handoff: track {track} outcome is not the one the case needs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
