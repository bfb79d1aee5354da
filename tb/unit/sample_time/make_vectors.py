#!/usr/bin/env python3
"""Sample time vectors from the time base model and the specification's rule across the wrap"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from corridor import timebase  # noqa: E402

MASK32 = timebase.MASK32
MASK48 = timebase.MASK48
SECOND = timebase.NOMINAL_SAMPLES


def anchor(index: int, second: int, previous_index: int, previous_second: int) -> timebase.Anchor:
    return timebase.Anchor(index & MASK48, second & MASK32, previous_index & MASK48, previous_second & MASK32)


def around(value: int) -> list[int]:
    return [(value + step) & MASK48 for step in (-2, -1, 0, 1, 2)]


def straddles(index: int, held: timebase.Anchor) -> bool:
    """An index within a few seconds of the latest anchor that the wrap puts on the other side of it."""
    ahead = (index - held.index) & MASK48
    close = min(ahead, (held.index - index) & MASK48) < 4 * SECOND
    return close and specified_time(index, held) != timebase.epoch_time(index, held)


def specified_time(index: int, held: timebase.Anchor) -> tuple[int, int]:
    """Seconds and ticks by the rule of the time base specification, read on the wrapping index.

    An index is at or after the latest anchor when it lies less than half the
    index range ahead of it, as every other comparison of sample indices and
    frames is made.
    """
    if (index - held.index) & MASK48 < 1 << 47:
        return held.second, (index - held.index) & MASK32
    return held.previous_second, (index - held.previous_index) & MASK32


def timebase_anchors() -> list[timebase.Anchor]:
    """Anchors that the time base model holds through a short PPS history."""
    base = timebase.TimeBase()
    anchors = [base.anchor(0)]
    base.write_tap()
    base.write_second(41)
    now = 62_501_000
    index = 105_000_123
    for _ in range(3):
        base.pps(now, index)
        anchors.append(base.anchor(now))
        now += timebase.NOMINAL_CYCLES
        index += SECOND - 23

    # lose the PPS for three seconds, then hear a late edge
    base.advance(now + 3 * timebase.NOMINAL_CYCLES)
    anchors.append(base.anchor(now + 3 * timebase.NOMINAL_CYCLES))
    late = base.anchor(now).index + 12
    base.pps(now + 3 * timebase.NOMINAL_CYCLES + 20, late)
    anchors.append(base.anchor(now + 3 * timebase.NOMINAL_CYCLES + 20))

    # an ADC reset leaves the anchors in place and only flags them
    base.adc_reset()
    anchors.append(base.anchor(now + 3 * timebase.NOMINAL_CYCLES + 40))
    return anchors


def cases(rng: np.random.Generator) -> dict[str, list[tuple[int, timebase.Anchor]]]:
    groups: dict[str, list[tuple[int, timebase.Anchor]]] = {}

    # unanchored: every field zero after reset
    empty = timebase.TimeBase().anchor(0)
    groups["unanchored"] = [(index, empty) for index in (0, 1, 64, SECOND, MASK32, MASK32 + 1, MASK48)]

    # either side of the latest anchor and of the previous one
    steady = anchor(305_000_090, 43, 205_000_100, 42)
    groups["before"] = [(index, steady) for index in around(steady.index)[:2] + around(steady.previous_index)]
    groups["at"] = [(steady.index, steady), (steady.previous_index, steady),
                    (0, anchor(0, 7, 0, 6)), (MASK48, anchor(MASK48, 9, MASK48 - SECOND, 8))]
    groups["after"] = [(index, steady) for index in around(steady.index)[3:]]
    groups["after"] += [(steady.index + SECOND + step, steady) for step in (-1, 0, 1, 150_000_000)]

    # ticks past 2^32 samples from either anchor
    far = anchor(5 << 32, 1000, 1 << 32, 999)
    groups["tick_wrap"] = [(far.index + MASK32 + step, far) for step in (-1, 0, 1, 2)]
    groups["tick_wrap"] += [(far.previous_index + MASK32 + step, far) for step in (-1, 0, 1, 2)]
    groups["tick_wrap"] += [(index, far) for index in (far.previous_index - 1, 0)]

    # the 48-bit index and the 32-bit second at their ends
    top = anchor(MASK48 - 10, MASK32, MASK48 - 10 - SECOND, MASK32 - 1)
    groups["index_end"] = [(index, top) for index in (MASK48, MASK48 - 10, MASK48 - 11)]
    carry = anchor(1 << 32, 0, (1 << 32) - SECOND, MASK32)
    groups["index_end"] += [(index, carry) for index in around(1 << 32)]

    # indices and anchors on both sides of the 48-bit wrap
    after_wrap = anchor(SECOND - 10, 7, MASK48 - 9, 6)
    before_wrap = anchor(MASK48 - 10, 6, MASK48 - 10 - SECOND, 5)
    groups["wrap"] = [(index & MASK48, after_wrap) for index in (-6, -1, 0, 1, SECOND - 11, SECOND - 10, SECOND + 50)]
    groups["wrap"] += [(index & MASK48, before_wrap) for index in (0, 5, 64, SECOND // 2, MASK48 - 11, MASK48)]

    # anchors the time base model holds
    groups["timebase"] = []
    for held in timebase_anchors():
        points = around(held.index) + around(held.previous_index)
        points += [(held.index + 150_000_000) & MASK48, (held.index - SECOND // 2) & MASK48]
        groups["timebase"] += [(index, held) for index in points]

    # random anchors a second apart, indices near them and anywhere
    groups["random"] = []
    for _ in range(2000):
        latest = int(rng.integers(0, 1 << 48))
        step = SECOND + int(rng.integers(-20_000, 20_000))
        held = anchor(latest, int(rng.integers(0, 1 << 32)), latest - step, int(rng.integers(0, 1 << 32)))
        choice = rng.random()
        if choice < 0.4:
            index = latest + int(rng.integers(-2 * SECOND, 2 * SECOND))
        elif choice < 0.8:
            index = latest + int(rng.integers(-64, 64))
        else:
            index = int(rng.integers(0, 1 << 48))
        groups["random"].append((index & MASK48, held))

    # Vectors across the wrap take the specification's rule, where the model differs
    for name in groups:
        if name != "wrap":
            groups["wrap"] += [vector for vector in groups[name] if straddles(*vector)]
            groups[name] = [vector for vector in groups[name] if not straddles(*vector)]
    return groups


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="vector file to write")
    parser.add_argument("--seed", type=int, default=16)
    arguments = parser.parse_args()

    groups = cases(np.random.default_rng(arguments.seed))
    lines = []
    for name, vectors in groups.items():
        for index, held in vectors:
            # the model's own rule away from the wrap, the specification's across it
            if name == "wrap":
                second, ticks = specified_time(index, held)
            else:
                second, ticks = timebase.epoch_time(index, held)
            lines.append(f"{name} {index:x} {held.index:x} {held.second:x} {held.previous_index:x} "
                         f"{held.previous_second:x} {second:x} {ticks:x}")
        before = sum(index < held.index for index, held in vectors)
        print(f"make_vectors: {name}: {len(vectors)} vectors, {before} before the latest anchor")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(f"vectors {len(lines)}\n" + "\n".join(lines) + "\n")
    print(f"make_vectors: wrote {len(lines)} vectors to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
