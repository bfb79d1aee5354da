#!/usr/bin/env python3
"""Time base testbench events and trace check"""

import argparse
import bisect
import json
from fractions import Fraction
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import reference  # noqa: E402
from reference import (ANNOUNCE_LATE, ANNOUNCE_TOLERANCE, FLAG_NAMES, LOAD_STABLE, MASK42,  # noqa: E402
                       SETTLING_FRAMES, TICK_TOLERANCE, TRUE_INDEX_TOLERANCE)


class Tally:
    def __init__(self, name: str):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.groups: dict[str, list[int]] = {}

    def check(self, group: str, ok: bool, message: str) -> bool:
        counts = self.groups.setdefault(group, [0, 0])
        if ok:
            self.passed += 1
            counts[0] += 1
        else:
            self.failed += 1
            counts[1] += 1
            if counts[1] <= 8:
                print(f"timebase check: {self.name}: FAIL {group}: {message}", flush=True)
        return ok


def write_events(case: pathlib.Path, out: pathlib.Path) -> int:
    scenario = json.loads(case.read_text())
    model = reference.Reference(scenario)
    expected = model.run()
    events = sorted(model.events, key=lambda item: item[0])
    lines = [f"# {case.stem}: {scenario['description']}"]
    lines += [f"{cycle} {command} {' '.join(str(value) for value in values)}" for cycle, command, values in events]
    out.mkdir(parents=True, exist_ok=True)
    (out / "events.txt").write_text("\n".join(lines) + "\n")
    (out / "expected.json").write_text(json.dumps({
        "events": len(events), "levels": expected.levels, "edges": expected.edges, "probes": expected.probes,
        "converts": expected.converts, "releases": expected.releases, "announces": expected.announces,
        "ctl_resets": expected.ctl_resets, "adc_half_fs": model.half_fs(80, model.adc),
        "end": events[-1][0]}, indent=0) + "\n")
    (out / "reference.log").write_text("\n".join(model.log) + "\n")
    intervals = sum(len(items) for items in expected.levels.values())
    print(f"timebase bench: {case.stem}: {len(events)} events, {intervals} level intervals, "
          f"{len(expected.edges)} PPS output edges, {len(expected.releases)} reloads, "
          f"{len(expected.probes)} time probes, {len(expected.converts)} conversions")
    return 0


def read_trace(path: pathlib.Path) -> tuple[dict, list, list, list, list, list, int | None]:
    series: dict[str, list[tuple[int, int]]] = {}
    valid_from, pulses, probes, converts, announces = [], [], [], [], []
    ended = None

    def add(name: str, cycle: int, value: int) -> None:
        series.setdefault(name, []).append((cycle, value))

    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) < 2 or not parts[0].isdigit():
            continue
        cycle, kind, values = int(parts[0]), parts[1], [int(value) for value in parts[2:] if value.lstrip("-").isdigit()]
        if kind == "anchor":
            for name, value in zip(("index", "second", "previous_index", "previous_second"), values):
                add(name, cycle, value)
            for bit, name in enumerate(FLAG_NAMES):
                add(name, cycle, values[4] >> bit & 1)
        elif kind == "present":
            for name, value in zip(("adc_hold", "adc_clock_present", "reference_present", "pps_present",
                                    "anchor_ready"), values):
                add(name, cycle, value)
        elif kind in ("seconds", "index_load", "gaps", "trim", "pps_phase"):
            add(kind, cycle, values[0])
        elif kind == "valid_from":
            valid_from.append((cycle, values[0]))
        elif kind == "second_start":
            announces.append((cycle, values[0], values[1]))
        elif kind == "pps_out":
            pulses.append((cycle, values[0]))
        elif kind == "probe":
            probes.append((cycle, values[0], values[1]))
        elif kind == "convert":
            converts.append((cycle, values[0], values[1], values[2]))
        elif kind == "end":
            ended = values[0]
    return series, valid_from, pulses, probes, converts, announces, ended


def value_at(changes: list[tuple[int, int]], cycle: int) -> int | None:
    position = bisect.bisect_right(changes, (cycle, float("inf"))) - 1
    return changes[position][1] if position >= 0 else None


def matches(value: int | None, want) -> bool:
    if isinstance(want, list):
        return value is not None and want[0] <= value <= want[1]
    return value == want


def check_levels(expected: dict, series: dict, tally: Tally) -> None:
    for name, intervals in expected["levels"].items():
        changes = series.get(name)
        if changes is None:
            tally.check(name, False, f"the trace has no {name}")
            continue
        cycles = [cycle for cycle, _ in changes]
        for start, stop, want in intervals:
            first = value_at(changes, start)
            inside = changes[bisect.bisect_right(cycles, start):bisect.bisect_right(cycles, stop)]
            wrong = [(cycle, value) for cycle, value in inside if not matches(value, want)]
            ok = matches(first, want) and not wrong
            detail = f"{first} at cycle {start}" if not matches(first, want) else \
                f"{wrong[0][1]} at cycle {wrong[0][0]}" if wrong else ""
            tally.check(name, ok, f"{name} must be {want} over cycles {start} to {stop}, the trace has {detail}")


def check_true_index(case: str, item: dict, release: int, got: int | None, releases: list, loads: list,
                     rate: Fraction, tally: Tally) -> None:
    """Hold a reload to the index that the simulated ADC clock reaches at the release.

    The true index runs on from the reload's reference point as if the clock had not stopped. An
    anchor gives its index at the PPS edge, so the anchor path counts as error, and a release
    gives the index_load of the previous release in the trace, so each reload answers for its own.
    """
    kind, point_cycle, point_index = item["point"]
    if kind == "release":
        earlier = [cycle for cycle in releases if cycle < release]
        if not earlier:
            tally.check("true_index", False, f"the reload at cycle {release} starts from a release, and the trace "
                        f"has none before it")
            return
        point_cycle = earlier[-1]
        point_index = value_at(loads, point_cycle)
        if point_index is None:
            tally.check("true_index", False, f"the reload at cycle {release} starts from the release at cycle "
                        f"{point_cycle}, which has no index_load")
            return
    true = (point_index + int((release - point_cycle) * rate)) & reference.MASK48
    error = None if got is None else (got - true + (1 << 47)) % (1 << 48) - (1 << 47)
    print(f"timebase check: {case}: release at cycle {release} from the {kind} at cycle {point_cycle}: index_load "
          f"{got}, true index {true}, error {error} samples", flush=True)
    tally.check("true_index", error is not None and abs(error) <= TRUE_INDEX_TOLERANCE,
                f"index_load {got} at the release in cycle {release} is {error} samples off the true index {true} "
                f"(+-{TRUE_INDEX_TOLERANCE}), which runs on from index {point_index} at the {kind} in cycle "
                f"{point_cycle}")


def check_reloads(case: str, expected: dict, series: dict, valid_from: list, tally: Tally) -> None:
    # Samples per clk_ctl cycle, eight for every half period of the divided clock in femtoseconds
    rate = Fraction(8 * 16_000_000, expected["adc_half_fs"])
    hold = series.get("adc_hold", [])
    releases = [cycle for (cycle, value), (_, before) in zip(hold[1:], hold) if value == 0 and before == 1]
    holds = [cycle for (cycle, value), (_, before) in zip(hold[1:], hold) if value == 1 and before == 0]
    loads = series.get("index_load", [])
    used = set()
    for item in expected["releases"]:
        found = [cycle for cycle in releases if item["low"] <= cycle <= item["high"] and cycle not in used]
        if not tally.check("release", bool(found), f"no release of the adc hold within cycles {item['low']} to "
                           f"{item['high']} after the {item['reason']} at cycle {item['after']} "
                           f"(releases at {releases})"):
            continue
        release = found[0]
        used.add(release)
        # the index of the first sample after the hold: the reference point, the samples counted
        # from it to the stop, and the cycles after the stop at the measured second
        want = (item["reference_index"] + item["counted"]
                + (release - item["span_from"]) * item["samples"] // item["cycles"]) & reference.MASK48
        got = value_at(loads, release)
        tolerance = item["tolerance"]
        tally.check("index_load", got is not None and abs(got - want) <= tolerance,
                    f"index_load {got} at the release in cycle {release}, expected {want} +-{tolerance} "
                    f"({item['reference_index']} at cycle {item['reference_cycle']}, {item['counted']} samples "
                    f"counted to cycle {item['span_from']}, {item['samples']} samples in {item['cycles']} cycles "
                    f"after it)")
        changed = [cycle for cycle, _ in loads if release - LOAD_STABLE < cycle <= release]
        tally.check("index_load", not changed, f"index_load changed at cycle {changed} within {LOAD_STABLE} "
                    f"cycles before the release in cycle {release}")
        ends = [cycle for cycle in holds if cycle > release] + [cycle for cycle in expected["ctl_resets"]
                                                                 if cycle > release] + [expected["end"]]
        later = [cycle for cycle, _ in loads if release < cycle < min(ends)]
        tally.check("index_load", not later, f"index_load changed at cycle {later} before the next hold")
        check_true_index(case, item, release, got, releases, loads, rate, tally)
        frame = None if got is None else (-(-got // 64) + SETTLING_FRAMES) & MASK42
        sent = [(cycle, value) for cycle, value in valid_from if release - 1 <= cycle <= release + 2]
        tally.check("valid_from", len(sent) == 1 and sent[0][1] == frame,
                    f"valid_from around the release in cycle {release} is {sent}, expected one of frame {frame}")
    extra = [cycle for cycle in releases if cycle not in used]
    tally.check("release", not extra, f"releases at cycles {extra} that no gap or request explains")
    stray = [item for item in valid_from if not any(abs(item[0] - cycle) <= 2 for cycle in used)]
    tally.check("valid_from", not stray, f"valid_from sent at {stray} without a release")


def check_pulses(expected: dict, pulses: list, tally: Tally) -> None:
    taken = [False] * len(pulses)
    for low, high, level in expected["edges"]:
        found = None
        for number, (cycle, value) in enumerate(pulses):
            if not taken[number] and value == level and low <= cycle <= high:
                found = number
                break
        if tally.check("pps_out", found is not None, f"no {'rising' if level else 'falling'} edge of pps_out in "
                       f"cycles {low} to {high}"):
            taken[found] = True
    stray = [pulses[number] for number, used in enumerate(taken) if not used]
    tally.check("pps_out", not stray, f"pps_out edges that the reference does not make: {stray[:6]}")


def check_announces(expected: dict, announces: list, tally: Tally) -> None:
    # a run of synthetic anchors, one a cycle, is announced once, for its last anchor
    wanted: dict[int, dict] = {}
    last = None
    for item in sorted(expected["announces"], key=lambda entry: entry["cycle"]):
        if last is not None and item["cycle"] - last <= 1:
            del wanted[last]
        wanted[item["cycle"]] = item
        last = item["cycle"]
    taken = [False] * len(announces)
    for cycle, item in sorted(wanted.items()):
        found = [number for number, (when, _, _) in enumerate(announces)
                 if not taken[number] and cycle <= when <= cycle + ANNOUNCE_LATE]
        if not tally.check("second_start", len(found) == 1, f"{len(found)} second starts announced in cycles "
                           f"{cycle} to {cycle + ANNOUNCE_LATE}, expected one"):
            continue
        taken[found[0]] = True
        when, offset, period = announces[found[0]]
        want = (when - item["phase"]) % item["period"]
        tally.check("second_start", abs(offset - want) <= ANNOUNCE_TOLERANCE and offset < period,
                    f"second_offset {offset} at cycle {when} (period {period}), expected {want} "
                    f"+-{ANNOUNCE_TOLERANCE} for the second that started at cycle {item['phase']}")
    stray = [announces[number][0] for number, used in enumerate(taken) if not used]
    tally.check("second_start", not stray, f"second starts announced at cycles {stray[:6]} that the reference "
                f"does not make")


def check_trace(case: pathlib.Path, folder: pathlib.Path) -> int:
    expected = json.loads((folder / "expected.json").read_text())
    tally = Tally(case.stem)
    series, valid_from, pulses, probes, converts, announces, ended = read_trace(folder / "trace.txt")
    tally.check("run", ended == expected["events"], f"the run played {ended} of {expected['events']} events")

    check_levels(expected, series, tally)
    check_reloads(case.stem, expected, series, valid_from, tally)
    check_pulses(expected, pulses, tally)
    check_announces(expected, announces, tally)

    seen = {cycle: (seconds, ticks) for cycle, seconds, ticks in probes}
    for probe in expected["probes"]:
        got = seen.get(probe["cycle"])
        tally.check("time", got is not None and got[0] == probe["seconds"]
                    and abs(got[1] - probe["ticks"]) <= TICK_TOLERANCE,
                    f"current time at cycle {probe['cycle']} is {got}, expected second {probe['seconds']} and "
                    f"{probe['ticks']} +-{TICK_TOLERANCE} ticks")
    seen = {(cycle, index): (second, ticks) for cycle, index, second, ticks in converts}
    for item in expected["converts"]:
        got = seen.get((item["cycle"], item["index"]))
        tally.check("conversion", got == (item["second"], item["ticks"]),
                    f"index {item['index']} at cycle {item['cycle']} converts to {got}, expected "
                    f"{(item['second'], item['ticks'])}")

    for group, (passed, failed) in sorted(tally.groups.items()):
        print(f"timebase check: {case.stem}: {group}: {passed} passed, {failed} failed")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("events", "check"))
    parser.add_argument("case", type=pathlib.Path, help="scenario file from tests/cases/timebase")
    parser.add_argument("folder", type=pathlib.Path, help="run folder")
    arguments = parser.parse_args()
    if arguments.action == "events":
        return write_events(arguments.case, arguments.folder)
    return check_trace(arguments.case, arguments.folder)


if __name__ == "__main__":
    sys.exit(main())
