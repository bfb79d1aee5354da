#!/usr/bin/env python3
"""Channelizer testbench vectors"""

import argparse
import json
import math
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from corridor import channelizer, composite, params  # noqa: E402

INDEX_MASK = (1 << params.INDEX_BITS) - 1
FRAME_MASK = (1 << params.FRAME_BITS) - 1
ADC_MAX = 2047
ADC_MIN = -2048

# Frames whose outputs can still be in the pipeline when rst_adc rises. The
# pipeline is far shorter than this, and a longer one would alias the RTL's
# eight frame tags anyway.
FRAMES_IN_FLIGHT = 8

# input samples between the calibration command and its armed frame
CALIBRATE_LEAD = 1500

# adc_clk cycles from the last gain write until the new table is in use at
# the latest, the bound that the channelizer specification gives
GAIN_SETTLE_CYCLES = 800

# adc_clk cycles that the testbench takes to write one table of 64 gains
# back to back at 62.5 MHz, rounded up
TABLE_WRITE_CYCLES = 110


def make_gains(kind, rng: np.random.Generator) -> np.ndarray:
    if isinstance(kind, list):
        return np.array(kind, dtype=np.int64)
    if kind == "max":
        return np.full(params.SLOTS, params.GAIN_MAX, dtype=np.int64)
    if kind == "powers":
        # powers of two put X * G exactly on the rounding midpoint for many X
        return np.array([1 << (4 + slot % 12) for slot in range(params.SLOTS)], dtype=np.int64)
    if kind == "random":
        # log-uniform, so that some slots saturate and some do not
        exponent = rng.uniform(4.0, 16.0, size=params.SLOTS)
        return np.minimum(params.GAIN_MAX, np.floor(2.0 ** exponent)).astype(np.int64)
    raise ValueError(f"unknown gains {kind!r}")


def segment_samples(segment: dict, first_index: int, rng: np.random.Generator,
                    seed: int) -> tuple[np.ndarray, np.ndarray]:
    count = segment["samples"]
    source = segment["source"]
    index = first_index + np.arange(count, dtype=np.int64)
    if source == "random":
        return rng.integers(ADC_MIN, ADC_MAX + 1, size=count), rng.integers(ADC_MIN, ADC_MAX + 1, size=count)
    if source == "constant":
        value_i, value_q = segment["value"]
        return np.full(count, value_i, dtype=np.int64), np.full(count, value_q, dtype=np.int64)
    if source == "alternating":
        return (np.where(rng.integers(0, 2, size=count) == 1, ADC_MAX, ADC_MIN),
                np.where(rng.integers(0, 2, size=count) == 1, ADC_MAX, ADC_MIN))
    if source == "tone":
        cycles = np.mod(index * (segment["frequency"] / params.ADC_RATE), 1.0)
        value = segment["amplitude"] * np.exp(2j * np.pi * cycles)
        return (np.clip(np.floor(value.real + 0.5), ADC_MIN, ADC_MAX).astype(np.int64),
                np.clip(np.floor(value.imag + 0.5), ADC_MIN, ADC_MAX).astype(np.int64))
    if source == "noise":
        value = rng.standard_normal((2, count)) * segment["rms"]
        value = np.clip(np.floor(value + 0.5), ADC_MIN, ADC_MAX).astype(np.int64)
        return value[0], value[1]
    if source == "composite":
        setup = dict(segment["scene"])
        scene = composite.Scene(seed=seed, samples=count, first_index=first_index,
                                adc_rms=setup.get("adc_rms", 256.0))
        scene.vehicles = composite.random_vehicles(setup.get("vehicles", 8), np.random.default_rng(seed),
                                                   setup.get("cn0", 45.0))
        _, sample_i, sample_q, _, _, _ = composite.generate(scene)
        return sample_i, sample_q
    raise ValueError(f"unknown source {source!r}")


def calibrated_gains(model: channelizer.Channelizer, first_index: int,
                     sample_i: np.ndarray, sample_q: np.ndarray) -> np.ndarray:
    """Gains from the model's power meter over the longest aligned window that fits."""
    frames, x_re, x_im = channelizer.channelize_run(first_index, sample_i, sample_q, model.coeff)
    aligned = frames[frames % params.POWER_START_ALIGN == 0]
    if len(aligned) == 0:
        raise ValueError("calibrated gains need an aligned frame")
    available = int(frames[-1] - aligned[0] + 1)
    frames_log2 = int(math.floor(math.log2(available)))
    _, power = channelizer.power_meter(frames, x_re, x_im, int(aligned[0]), frames_log2)
    return np.array([channelizer.gain_from_power(int(p), frames_log2) for p in power], dtype=np.int64)


class Vectors:
    def __init__(self):
        self.stimulus = []
        self.expected = []
        self.outputs = 0
        self.optional = 0
        self.either = 0

    def gains(self, gains: np.ndarray) -> None:
        for slot, gain in enumerate(gains.tolist()):
            self.stimulus.append(f"G {slot} {gain:04x}")
        self.stimulus.append(f"I {GAIN_SETTLE_CYCLES}")

    def live_gains(self, tables: list[np.ndarray]) -> None:
        for gains in tables:
            for slot, gain in enumerate(gains.tolist()):
                self.stimulus.append(f"H {slot} {gain:04x}")

    def samples(self, first_index: int, sample_i: np.ndarray, sample_q: np.ndarray,
                calibrate_at: int | None = None) -> None:
        for offset, (value_i, value_q) in enumerate(zip(sample_i.tolist(), sample_q.tolist())):
            if calibrate_at is not None and offset == calibrate_at:
                self.stimulus.append("C")
            self.stimulus.append(f"S {(first_index + offset) & INDEX_MASK:012x} {value_i} {value_q}")

    def slot_samples(self, frames: np.ndarray, words: np.ndarray, optional_from: int | None,
                     alternative: np.ndarray | None = None, either_rows: np.ndarray | None = None) -> None:
        for row, frame in enumerate(frames.tolist()):
            marker = "o" if optional_from is not None and frame >= optional_from else "O"
            either = alternative is not None and bool(either_rows[row])
            for slot in range(params.SLOTS):
                line = f"{marker} {frame & FRAME_MASK:011x} {slot} {int(words[row, slot]):04x}"
                if either:
                    line = f"{'a' if marker == 'o' else 'A'}{line[1:]} {int(alternative[row, slot]):04x}"
                    self.either += 1
                self.expected.append(line)
            if marker == "o":
                self.optional += params.SLOTS
            else:
                self.outputs += params.SLOTS


def build_case(case: dict, power_frames_log2: int) -> tuple[Vectors, dict]:
    seed = case["seed"]
    rng = np.random.default_rng(seed)
    model = channelizer.Channelizer()
    vectors = Vectors()
    calibrate = case.get("calibrate")

    # gather the samples of every segment, then group them into runs
    runs = []
    position = None
    for number, segment in enumerate(case["segments"]):
        join = segment["join"]
        if join == "start":
            first_index = segment["start_index"]
        elif join in ("none", "ctl_reset", "live_gains"):
            first_index = position
        elif join == "jump":
            first_index = position + segment["jump"]
        elif join in ("bubble", "drain", "calibrated"):
            first_index = segment.get("start_index", position + segment["idle"])
        elif join == "reset":
            first_index = segment.get("start_index", position)
        else:
            raise ValueError(f"unknown join {join!r}")
        sample_i, sample_q = segment_samples(segment, first_index, rng, seed * 1000 + number)
        position = first_index + len(sample_i)
        if join in ("none", "ctl_reset", "live_gains") and runs:
            run = runs[-1]
            run["i"].append(sample_i)
            run["q"].append(sample_q)
            run["pieces"].append((number, segment, first_index, sample_i, sample_q))
        else:
            runs.append({"first_index": first_index, "join": segment, "i": [sample_i], "q": [sample_q],
                         "pieces": [(number, segment, first_index, sample_i, sample_q)]})

    # run the model over every run
    for run in runs:
        run["frames"], run["x_re"], run["x_im"] = channelizer.channelize_run(
            run["first_index"], np.concatenate(run["i"]), np.concatenate(run["q"]), model.coeff)

    # The channelizer sets every gain from its power sum as the sum reaches
    # ctl, so frames after the power window may carry the old or the new gain.
    summary = {"outputs": 0, "optional": 0, "power": 0}
    power = None
    calibrated = None
    window_end = None
    if calibrate:
        ahead = [run for run in runs if run["join"]["join"] != "calibrated"]
        measured = channelizer.power_meter(np.concatenate([run["frames"] for run in ahead]),
                                           np.concatenate([run["x_re"] for run in ahead]),
                                           np.concatenate([run["x_im"] for run in ahead]),
                                           calibrate["armed_frame"], power_frames_log2)
        if measured is None:
            raise ValueError("the calibration case runs out of frames")
        first, power = measured
        window_end = first + (1 << power_frames_log2) - 1
        calibrated = np.array([channelizer.gain_from_power(int(p), power_frames_log2) for p in power],
                              dtype=np.int64)
        summary["power_first_frame"] = first

    # write the stimulus and the expected outputs run by run
    gains = None
    switched = False
    for run_number, run in enumerate(runs):
        segment = run["join"]
        join = segment["join"]

        if join == "start":
            if case["gains"] == "calibrated":
                gains = calibrated_gains(model, run["first_index"], np.concatenate(run["i"]),
                                         np.concatenate(run["q"]))
            else:
                gains = make_gains(case["gains"], rng)
            vectors.gains(gains)
        elif join in ("bubble", "drain"):
            vectors.stimulus.append(f"I {segment['idle']}")
            if "gains" in segment:
                gains = make_gains(segment["gains"], rng)
                vectors.gains(gains)
        elif join == "calibrated":
            if calibrated is None:
                raise ValueError("a calibrated join needs a calibration")
            vectors.stimulus.append("W")
            vectors.stimulus.append(f"I {segment['idle']}")
            gains = calibrated
            switched = True
        elif join == "reset":
            vectors.stimulus.append(f"R {segment['reset']}")

        switches = []
        for number, piece, first_index, sample_i, sample_q in run["pieces"]:
            if piece["join"] == "ctl_reset":
                vectors.stimulus.append(f"Q {piece['reset']}")
            if piece["join"] == "live_gains":
                tables = [make_gains(kind, rng) for kind in piece["gains"]]
                vectors.live_gains(tables)
                switches.append((first_index, len(tables), tables[-1]))
            calibrate_at = None
            if calibrate and calibrate["segment"] == number:
                calibrate_at = calibrate["armed_frame"] * params.SLOTS - CALIBRATE_LEAD - first_index
                if not 0 <= calibrate_at < len(sample_i):
                    raise ValueError("calibration command falls outside its segment")
            vectors.samples(first_index, sample_i, sample_q, calibrate_at)

        frames = run["frames"]
        y_i, y_q = channelizer.requantize(run["x_re"], run["x_im"], gains)
        words = channelizer.pack_slot_samples(y_i, y_q)
        alternative = None
        either_rows = None
        if switches:
            # Gains written while the samples stream: frames that reach the
            # requantizer from just before the first write until the settle
            # bound after the last one may take either table, whole frames only
            alternative = words.copy()
            either_rows = np.zeros(len(frames), dtype=bool)
            windows = summary.setdefault("gain_windows", [])
            for write_index, tables, new_gains in switches:
                new_i, new_q = channelizer.requantize(run["x_re"], run["x_im"], new_gains)
                new_words = channelizer.pack_slot_samples(new_i, new_q)
                first = (write_index - 4 * params.SLOTS) // params.SLOTS
                last = (write_index + tables * TABLE_WRITE_CYCLES + GAIN_SETTLE_CYCLES) // params.SLOTS + 1
                if windows and first <= windows[-1][1]:
                    raise ValueError("live gain changes closer than their settle windows")
                window = (frames >= first) & (frames <= last)
                alternative = np.where(window[:, None], new_words, alternative)
                either_rows |= window
                words = np.where((frames > last)[:, None], new_words, words)
                gains = new_gains
                windows.append([int(first), int(last)])
        elif calibrated is not None and not switched:
            alt_i, alt_q = channelizer.requantize(run["x_re"], run["x_im"], calibrated)
            alternative = channelizer.pack_slot_samples(alt_i, alt_q)
            either_rows = frames >= window_end + 1

        # the last frames before a reset of the adc domain may be lost
        optional_from = None
        if run_number + 1 < len(runs) and runs[run_number + 1]["join"]["join"] == "reset":
            last_frame = (run["first_index"] + sum(len(piece) for piece in run["i"])) // params.SLOTS - 1
            optional_from = last_frame - FRAMES_IN_FLIGHT + 1
        vectors.slot_samples(frames, words, optional_from, alternative, either_rows)

    # power meter results
    if power is not None:
        for slot, value in enumerate(power.tolist()):
            vectors.expected.append(f"P {slot} {value:012x}")
        summary["power"] = params.SLOTS
    summary["outputs"] = vectors.outputs
    summary["optional"] = vectors.optional
    summary["either"] = vectors.either
    vectors.stimulus.append("E")
    return vectors, summary


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--power-frames-log2", type=int, default=8)
    args = parser.parse_args()

    case = json.loads(args.case.read_text())
    print(f"vectors: {args.case.stem}: {case.get('description', '')}", flush=True)
    vectors, summary = build_case(case, args.power_frames_log2)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "stimulus.txt").write_text("\n".join(vectors.stimulus) + "\n")
    (args.out / "expected.txt").write_text("\n".join(vectors.expected) + "\n")
    (args.out / "summary.json").write_text(json.dumps(summary) + "\n")
    print(f"vectors: {args.case.stem}: {len(vectors.stimulus)} stimulus lines, {summary['outputs']} slot samples "
          f"expected, {summary['optional']} optional, {summary['either']} with either gain, {summary['power']} power sums", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
