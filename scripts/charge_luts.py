#!/usr/bin/env python3
"""LUT4 positions of one instance charged to the RTL signals that make them"""

# Yosys names most mapped cells and nets after a neighbour (autoname), so only
# the names without a cell type in them are RTL signals. A cell whose output
# carries such a name is charged to it. Any other cell is charged to the
# signals first reached through its fan-out, shared equally when several are
# reached at the same depth, and else to those reached through its fan-in.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

POSITIONS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
OUTPUTS = {"LUT4": ("Z",), "CCU2C": ("S0", "S1", "COUT"), "TRELLIS_DPR16X4": ("DO0", "DO1", "DO2", "DO3"),
           "TRELLIS_FF": ("Q",)}
MAPPED = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX21)(_|$)")
MEMORY = re.compile(r"^(.*?)\.\d+\.\d+$")
MAX_DEPTH = 12


def base_name(name, prefix):
    name = name[len(prefix):]
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="module holding the instance")
    parser.add_argument("--prefix", default="", help="instance path with its trailing dot, empty for the whole module")
    parser.add_argument("--out", help="Markdown table to write")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"charge: cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top) if isinstance(design, dict) else None
    if module is None:
        sys.exit(f"charge: module {args.top} not found in {args.netlist}")

    # Index RTL names by bit
    print(f"charge: indexing {len(module['netnames'])} nets of {args.top}", file=sys.stderr)
    names = defaultdict(set)
    for name, net in module["netnames"].items():
        if not name.startswith(args.prefix) or name.startswith("$") or MAPPED.search(name):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].add(base_name(name, args.prefix))

    # Keep one name per bit, the one nearest the instance, so that port
    # aliases of a submodule are not counted twice
    for bit, labels in names.items():
        names[bit] = {min(labels, key=lambda label: (label.count("."), label))}

    # Drivers and sinks by bit
    cells = {name: cell for name, cell in module["cells"].items() if name.startswith(args.prefix)}
    if not any(cell["type"] in POSITIONS for cell in cells.values()):
        sys.exit(f"charge: no LUT4, CCU2C or DPR16X4 under '{args.prefix}' in {args.top}")
    driver = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = name
                else:
                    sinks[bit].append(name)

    def outputs(name):
        cell = cells[name]
        ports = OUTPUTS.get(cell["type"])
        if ports is None:
            ports = [p for p, d in cell.get("port_directions", {}).items() if d == "output"]
        return [b for p in ports for b in cell["connections"].get(p, []) if isinstance(b, int)]

    def inputs(name):
        cell = cells[name]
        return [b for p, d in cell.get("port_directions", {}).items() if d == "input"
                for b in cell["connections"].get(p, []) if isinstance(b, int)]

    def search(start, forward):
        seen = {start}
        frontier = [start]
        for _ in range(MAX_DEPTH):
            found = Counter()
            following = []
            for name in frontier:
                bits = outputs(name) if forward else inputs(name)
                for bit in bits:
                    if names.get(bit):
                        for label in names[bit]:
                            found[label] += 1
                        continue
                    nexts = sinks.get(bit, []) if forward else [driver[bit]] if bit in driver else []
                    for other in nexts:
                        if other not in seen:
                            seen.add(other)
                            following.append(other)
            if found:
                return found
            frontier = following
            if not frontier:
                break
        return Counter()

    # Charge every logic cell
    print(f"charge: charging {sum(c['type'] in POSITIONS for c in cells.values())} logic cells", file=sys.stderr)
    charged = defaultdict(Counter)
    how = Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in POSITIONS:
            continue
        memory = MEMORY.match(name[len(args.prefix):]) if kind == "TRELLIS_DPR16X4" else None
        own = Counter()
        for bit in outputs(name):
            for label in names.get(bit, ()):
                own[label] += 1
        if memory:
            found, route = Counter({memory.group(1): 1}), "memory"
        elif own:
            found, route = own, "output"
        else:
            found, route = search(name, True), "fan-out"
            if not found:
                found, route = search(name, False), "fan-in"
        how[route] += 1
        if not found:
            charged["(unattributed)"][kind] += 1
            continue
        share = 1.0 / sum(found.values())
        for label, weight in found.items():
            charged[label][kind] += share * weight

    total = {label: sum(POSITIONS[k] * n for k, n in kinds.items()) for label, kinds in charged.items()}
    grand = sum(total.values())
    lines = ["| Signal | LUT4 | CCU2C | DPR16X4 | LUT4 positions |", "|---|---|---|---|---|"]
    for label in sorted(total, key=lambda key: -total[key]):
        kinds = charged[label]
        lines.append(f"| `{label}` | {kinds['LUT4']:.1f} | {kinds['CCU2C']:.1f} | {kinds['TRELLIS_DPR16X4']:.1f} | "
                     f"{total[label]:.1f} |")
    lines.append(f"| total | | | | {grand:.0f} |")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"charge: {grand:.0f} positions, by output name {how['output']}, fan-out {how['fan-out']}, "
          f"fan-in {how['fan-in']}, memory {how['memory']} cells", file=sys.stderr)
    if "(unattributed)" in charged:
        sys.exit(f"charge: {sum(charged['(unattributed)'].values())} cells reach no RTL signal")


if __name__ == "__main__":
    main()
