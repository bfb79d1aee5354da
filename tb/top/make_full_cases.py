"""Full-length top-level cases"""

import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from corridor import composite, params  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
EDGE_HZ = params.USABLE_FRACTION / 2 * params.SLOT_SPACING
FRAMES_PER_US = params.SLOT_RATE / 1e6
GROUP_SIZE = 4
GROUP_SPACING_US = 12000
FIRST_ACQUIRE_US = 10900
BLOCK_LEAD_US = 6000
SECOND_US = 1_000_000


def vehicles(count: int, seed: int, cn0: float, dropout_index: int) -> list[dict]:
    """Vehicles in distinct usable slots, two at the slot edges and one with a 2 ms dropout."""
    rng = np.random.default_rng(seed)
    slots = sorted(rng.choice(composite.USABLE_SLOTS, size=count, replace=False).tolist())
    codes = rng.choice(params.CODE_NUMBERS, size=count, replace=count > params.CODE_NUMBERS).tolist()
    result = []
    for number, (slot, code) in enumerate(zip(slots, codes)):
        doppler = float(rng.uniform(-0.9 * EDGE_HZ, 0.9 * EDGE_HZ))
        if number == 0:
            doppler = EDGE_HZ
        elif number == 1:
            doppler = -EDGE_HZ
        entry = {"slot": int(slot), "code": int(code), "code_phase": round(float(rng.uniform(0, params.CODE_LENGTH)), 2),
                 "doppler": round(doppler, 1), "doppler_rate": round(float(rng.uniform(-500.0, 500.0)), 1),
                 "cn0": cn0, "carrier_phase": round(float(rng.uniform(0, 1)), 3)}
        if number == 2:
            entry["dropouts"] = [[dropout_index, dropout_index + 200_000]]
        result.append(entry)
    return result


def setup_steps() -> list[dict]:
    return [{"at_us": 20, "do": "output_check", "state": "on"},
            {"at_us": 30, "do": "session"},
            {"at_us": 80, "do": "address"},
            {"at_us": 130, "do": "setup"},
            {"at_us": 250, "do": "snapshot"},
            {"at_us": 1000, "do": "pps", "width_ns": 20000}]


def narrow_steps(tracks: int) -> tuple[list[dict], int]:
    """Narrow acquisitions in groups of four, each block a few ms before its command; returns the last command time."""
    steps = []
    at = FIRST_ACQUIRE_US
    for track in range(tracks):
        group, place = divmod(track, GROUP_SIZE)
        at = FIRST_ACQUIRE_US + group * GROUP_SPACING_US + place * 10
        block = max(256, int((at - BLOCK_LEAD_US) * FRAMES_PER_US))
        steps.append({"at_us": at, "do": "acquire", "track": track, "vehicle": track, "block_frame": block})
    return steps, at


def acquisition_case(name: str, description: str, tracked: int, cold: int, cold_after_us: int, end_us: int,
                     handoff_limit_us: dict, seed: int) -> dict:
    samples = (end_us + 2000) * 100
    steps = setup_steps()
    narrow, last = narrow_steps(tracked)
    steps += narrow

    # Cold searches over the whole window, from predicts up to 15 kHz off
    cold_start = last + cold_after_us
    rng = np.random.default_rng(seed + 1)
    for number in range(cold):
        track = tracked + number
        steps.append({"at_us": cold_start + 10 * number, "do": "acquire", "track": track, "vehicle": track,
                      "block_frame": 0, "cold": True,
                      "carrier_error_hz": round(float(rng.uniform(-15000.0, 15000.0)), 1)})

    # PPS once a second, and the status read at the end
    for second in range(1, end_us // SECOND_US + 1):
        steps.append({"at_us": 1000 + second * SECOND_US, "do": "pps", "width_ns": 20000})
    steps.append({"at_us": end_us - 200, "do": "read", "names": ["acq_status", "status"]})
    steps.sort(key=lambda step: step["at_us"])

    limits = {str(track): limit for track, limit in handoff_limit_us.items()}
    return {
        "description": description,
        "generated_by": "tb/top/make_full_cases.py",
        "scene": {"seed": seed, "samples": samples,
                  "vehicles": vehicles(tracked + cold, seed, 45.0, dropout_index=min(last + 30000, end_us - 10000) * 100)},
        "clocks": {"osc_ppm": -250, "adc_ppm": 45, "adc_wander_ppm": 10, "adc_wander_us": 3000, "phy_ppm": 60},
        "index_offset": -75,
        "gain": "offline",
        "require_tracks": {"measurement": tracked + cold},
        "update_check": True,
        "handoff_within_us": limits,
        "steps": steps,
        "end_us": end_us,
        "timeout_s": 5 * 3600,
    }


def opening(case: dict, end_us: int, tracked: int) -> dict:
    """The first part of a case, without its cold searches."""
    cut = json.loads(json.dumps(case))
    cut["end_us"] = end_us
    cut["scene"]["samples"] = (end_us + 2000) * 100
    cut["steps"] = [step for step in case["steps"] if step["at_us"] < end_us - 1000 and not step.get("cold")]
    cut["steps"].append({"at_us": end_us - 200, "do": "read", "names": ["acq_status", "status"]})
    cut["handoff_within_us"] = {}
    cut["require_tracks"] = {"measurement": tracked}
    return cut


def build_cases() -> dict:
    cases = {}
    cases["full_acq48"] = acquisition_case(
        "full_acq48", "48 vehicles at 45 dB-Hz brought into track through narrow searches, then four cold "
        "searches over the whole window, each handed off within 1 s", tracked=48, cold=4, cold_after_us=20000,
        end_us=1_200_000, handoff_limit_us={48 + k: SECOND_US for k in range(4)}, seed=21)
    cases["track48"] = opening(cases["full_acq48"], 175000, 48)
    cases["track48"]["description"] = "The first 175 ms of full_acq48, in which all 48 vehicles come into track"
    cases["short_acq12"] = acquisition_case(
        "short_acq12", "Twelve vehicles of the same kind as the 48-track set in a short run: narrow searches, hand-off "
        "times and every loop update", tracked=12, cold=0, cold_after_us=0, end_us=58000,
        handoff_limit_us={k: 30000 for k in range(12)}, seed=21)
    return cases


def main(argv: list[str] | None = None) -> int:
    parser = argparse.ArgumentParser(prog="make_full_cases.py")
    parser.add_argument("--check", action="store_true", help="fail if a committed case differs from its generation")
    args = parser.parse_args(argv)
    status = 0
    for name, case in build_cases().items():
        path = CASES / f"{name}.json"
        text = json.dumps(case, indent=1) + "\n"
        if args.check:
            if not path.exists() or path.read_text() != text:
                print(f"make_full_cases: {path.relative_to(ROOT)} differs from its generation")
                status = 1
        else:
            path.write_text(text)
            print(f"make_full_cases: wrote {path.relative_to(ROOT)}, {len(case['steps'])} steps, "
                  f"{len(case['scene']['vehicles'])} vehicles, {case['end_us'] / 1000:.0f} ms")
    return status


if __name__ == "__main__":
    sys.exit(main())
