#!/usr/bin/env python3
"""Count the flip-flop control sets of a Yosys JSON netlist"""

# Two flip-flops share a slice only if they share clock, LSR and CE, so the
# sum over control sets of half their size, rounded up, bounds the slices
# that the flip-flops need from below.

import argparse
import json
import math
import sys
from collections import Counter

SLICES = 41_820


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="top module")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle).get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"control sets: module {args.top} not found in {args.netlist}")

    sets = Counter()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            sets[tuple(str(cell["connections"].get(pin, ["0"])[0]) for pin in ("CLK", "LSR", "CE"))] += 1
    if not sets:
        sys.exit(f"control sets: no TRELLIS_FF in {args.top}")

    flops = sum(sets.values())
    slices = sum(math.ceil(count / 2) for count in sets.values())
    print(f"control sets: {flops} FF in {len(sets)} control sets, {sum(1 for n in sets.values() if n == 1)} of one FF")
    print(f"control sets: {len({key[1] for key in sets})} LSR and {len({key[2] for key in sets})} CE nets")
    print(f"control sets: at least {slices} of {SLICES} slices ({slices / SLICES:.1%})")


if __name__ == "__main__":
    main()
