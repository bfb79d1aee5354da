#!/usr/bin/env python3
"""Count the sinks of nextpnr-ecp5's constant nets in a packed netlist"""

# Read the JSON that nextpnr-ecp5 writes with --pack-only --write. Its cells
# are packed cells (TRELLIS_COMB, TRELLIS_RAMW, IOLOGIC), so a distributed RAM
# address bit counts once for each RAM LUT and once for the write port.

import argparse
import json
import re
import sys
from collections import Counter

NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", help="netlist written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--limit", type=int, help="fail when more sinks than this are left")
    args = parser.parse_args()

    with open(args.packed) as handle:
        design = json.load(handle)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        sys.exit(f"sinks: expected one module in {args.packed}, found {len(modules)}")
    module = modules[0]
    if not any(cell["type"] == "TRELLIS_COMB" for cell in module["cells"].values()):
        sys.exit(f"sinks: {args.packed} holds no TRELLIS_COMB, so it is not a packed netlist")

    # Map each constant net's bit to its name
    names = {}
    for name, net in module["netnames"].items():
        if name in NETS:
            names[net["bits"][0]] = name

    totals = Counter()
    kinds = Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if bit in names:
                    totals[names[bit]] += 1
                    mode = cell["parameters"].get("MODE", "")
                    kind = f"{cell['type']} {mode}".strip()
                    kinds[(names[bit], kind, re.sub(r"\d+$", "", port))] += 1

    for (net, kind, port), count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"sinks: {net} {kind} {port}: {count}")
    total = sum(totals.values())
    print(f"sinks: {totals[NETS[0]]} on {NETS[0]}, {totals[NETS[1]]} on {NETS[1]}, {total} in all")
    if args.limit is not None and total > args.limit:
        sys.exit(f"sinks: {total} constant sinks left, limit {args.limit}")


if __name__ == "__main__":
    main()
