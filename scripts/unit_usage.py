#!/usr/bin/env python3
"""Resources per unit of a synthesized netlist"""

# Yosys keeps the instance path in the names of the cells it maps, so each
# cell is charged to the first part of its name (the second part inside the
# correlator pool). Cells named after a top-level signal stay in "top level".

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

POSITIONS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4")
SPLIT = {"pool"}


def unit_of(name, coarse=False):
    parts = name.split(".")
    if len(parts) == 1:
        return "top level"

    # Merge the pool into engines and their control for maps
    if coarse:
        if parts[0] in SPLIT and len(parts) > 2:
            return "engines" if parts[1].startswith("g_engine") else "pool control"
        return re.sub(r"\[\d+\]", "", parts[0])

    depth = 2 if parts[0] in SPLIT and len(parts) > 2 else 1
    return re.sub(r"\[\d+\]", "[]", ".".join(parts[:depth]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", help="Markdown table to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"usage: module {args.top} not found in {args.netlist}")

    positions = Counter()
    counts = defaultdict(Counter)
    for name, cell in module["cells"].items():
        unit = unit_of(name)
        kind = cell["type"]
        positions[unit] += POSITIONS.get(kind, 0)
        if kind in COUNTED:
            counts[unit][kind] += 1
    total = sum(positions.values())
    if total == 0:
        sys.exit(f"usage: no logic cells in {args.top}")

    lines = ["| Unit | LUT4 positions | Share | FF | EBR | MULT18X18D | DPR16X4 |",
             "|---|---|---|---|---|---|---|"]
    units = sorted(set(positions) | set(counts), key=lambda unit: (-positions[unit], -counts[unit]["TRELLIS_FF"], unit))
    for unit in units + ["total"]:
        if unit == "total":
            row = Counter()
            for unit_counts in counts.values():
                row.update(unit_counts)
            logic = total
        else:
            row = counts[unit]
            logic = positions[unit]
        lines.append(f"| {unit} | {logic:,} | {100 * logic / total:.1f}% | {row['TRELLIS_FF']:,} | "
                     f"{row['DP16KD']} | {row['MULT18X18D']} | {row['TRELLIS_DPR16X4']} |")
    table = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(table)
    print(table, end="")


if __name__ == "__main__":
    main()
