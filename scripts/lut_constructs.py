#!/usr/bin/env python3
"""LUT4 positions of a synthesized netlist charged to the nets that need them"""

# A LUT4 is one position, a CCU2C two and a TRELLIS_DPR16X4 six, as in the
# usage table. Each cell is charged to the net on its output when the RTL
# named that net. An unnamed output is followed through the LUTs and
# distributed RAM it feeds to the first named nets or flip-flops (charged to
# the flip-flop's Q net), and the charge is split evenly among them. Cells that reach nothing named are
# charged to the named nets on their inputs. Names made by the autoname pass
# (X_LUT4_Z_D and the like) do not count as RTL names.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

POSITIONS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
OUTPUTS = {
    "LUT4": ("Z",),
    "CCU2C": ("S0", "S1", "COUT"),
    "TRELLIS_DPR16X4": ("DO",),
    "TRELLIS_FF": ("Q",),
}
COMBINATIONAL = ("LUT4", "CCU2C", "TRELLIS_DPR16X4")
AUTONAME = re.compile(r"_(LUT4|CCU2C|TRELLIS_[A-Z0-9]+|DP16KD|MULT18X18D|ALU54B|PFUMX|L6MUX21|DCC|DCS|EHXPLLL)_")
MAX_DEPTH = 12


def in_unit(name, unit):
    return unit == "all" or name.startswith(unit + ".")


def construct_of(name):
    return re.sub(r"\[\d+\]", "[]", name)


def common_prefix(left, right):
    size = 0
    for a, b in zip(left.split("."), right.split(".")):
        if a != b:
            break
        size += 1
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--unit", action="append", required=True,
                        help="instance prefix to report (repeat for several), or all")
    parser.add_argument("--rows", type=int, default=25, help="constructs listed per unit")
    parser.add_argument("--nets", nargs="*", default=[], help="net name prefixes to describe by fan-out and fan-in")
    args = parser.parse_args()

    # Load the netlist
    print(f"constructs: reading {args.netlist}", file=sys.stderr)
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"constructs: cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"constructs: module {args.top} not found in {args.netlist}")
    cells = module["cells"]
    if not cells:
        sys.exit(f"constructs: module {args.top} has no cells")
    wide = Counter(cell["type"] for cell in cells.values() if cell["type"] in ("PFUMX", "L6MUX21"))
    if wide:
        sys.exit(f"constructs: {sum(wide.values())} PFUMX or L6MUX21 cells, which the charge does not follow; "
                 "synthesize with -nowidelut")

    # Name each bit after the RTL nets that carry it
    bit_names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name or AUTONAME.search(name):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names[bit].append(name)

    # Index drivers and sinks
    driver = {}
    sinks = defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                direction = "output" if port.rstrip("0123456789") in OUTPUTS.get(kind, ()) else "input"
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = name
                else:
                    sinks[bit].append((name, port))

    def best_name(bit, owner):
        names = bit_names.get(bit)
        if not names:
            return None
        return max(names, key=lambda name: (common_prefix(name, owner), -len(name)))

    def output_bits(name):
        cell = cells[name]
        ports = OUTPUTS[cell["type"]]
        return [bit for port, bits in cell["connections"].items()
                if port.rstrip("0123456789") in ports for bit in bits if isinstance(bit, int)]

    # Follow each cell's outputs to named nets or flip-flops
    def fan_out_targets(name):
        frontier = output_bits(name)
        seen = set(frontier)
        for _ in range(MAX_DEPTH):
            found = []
            following = []
            for bit in frontier:
                named = best_name(bit, name)
                if named:
                    found.append(named)
                    continue
                for sink, port in sinks.get(bit, ()):
                    kind = cells[sink]["type"]
                    if kind == "TRELLIS_FF":
                        q = best_name(cells[sink]["connections"]["Q"][0], sink)
                        if q:
                            tag = "" if port == "DI" else f" ({port.lower()})"
                            found.append(q + tag)
                    elif kind in COMBINATIONAL:
                        for out in output_bits(sink):
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
            if found:
                return found, "fan-out"
            if not following:
                break
            frontier = following
        inputs = [best_name(bit, name) for port, bits in cells[name]["connections"].items()
                  if port.rstrip("0123456789") not in OUTPUTS[cells[name]["type"]]
                  for bit in bits if isinstance(bit, int)]
        inputs = [item for item in inputs if item]
        if inputs:
            return inputs, "fan-in"
        return [AUTONAME.split(name)[0] + " (unresolved)"], "unresolved"

    # Charge every cell, then give each construct to the unit that names it
    print(f"constructs: charging {len(cells):,} cells", file=sys.stderr)
    charged = defaultdict(Counter)
    methods = defaultdict(Counter)
    unit_totals = Counter()
    by_cell_name = Counter()
    for name, cell in cells.items():
        positions = POSITIONS.get(cell["type"])
        if positions is None:
            continue
        home = next((unit for unit in args.unit if in_unit(name, unit)), None)
        if home:
            by_cell_name[home] += positions
        targets, method = fan_out_targets(name)
        share = positions / len(targets)
        for target in targets:
            unit = next((unit for unit in args.unit if in_unit(target, unit)), None)
            if unit is None:
                continue
            charged[unit][construct_of(target)] += share
            methods[unit][method] += share
            unit_totals[unit] += share

    missing = [unit for unit in args.unit if unit_totals[unit] < 1]
    if missing:
        sys.exit(f"constructs: no LUT4, CCU2C or DPR16X4 cells under {', '.join(missing)}")

    for unit in args.unit:
        method = methods[unit]
        print(f"\n## {unit}: {unit_totals[unit]:,.0f} positions charged, {by_cell_name[unit]:,} by cell name "
              f"(output or fan-out {method['fan-out']:,.0f}, fan-in {method['fan-in']:,.0f}, "
              f"unresolved {method['unresolved']:,.0f})\n")
        print("| Construct | Positions |")
        print("|---|---|")
        for target, positions in charged[unit].most_common(args.rows):
            print(f"| {target} | {positions:,.0f} |")

    # Describe the named nets, widest first
    def base(name):
        return construct_of(AUTONAME.split(name)[0])

    if args.nets:
        print("\n## Nets\n")
        print("| Net | Bits | Driver | Sink pins (widest bit) | Sinks by construct | Driver inputs |")
        print("|---|---|---|---|---|---|")
    for prefix in args.nets:
        matches = [name for name in module["netnames"] if name.startswith(prefix)]
        if not matches:
            sys.exit(f"constructs: no net starts with {prefix}")

        def width(name):
            bits = [bit for bit in module["netnames"][name]["bits"] if isinstance(bit, int)]
            return max((len(sinks.get(bit, ())) for bit in bits), default=0)

        for net_name in sorted(matches, key=lambda name: -width(name))[:3]:
            bits = [bit for bit in module["netnames"][net_name]["bits"] if isinstance(bit, int)]
            if not bits:
                continue
            widest = max(bits, key=lambda bit: len(sinks.get(bit, ())))
            targets = Counter(base(sink) for sink, _ in sinks.get(widest, ()))
            source = driver.get(widest)
            inputs = Counter()
            if source:
                for port, pins in cells[source]["connections"].items():
                    if port.rstrip("0123456789") in OUTPUTS.get(cells[source]["type"], ()) or port == "CLK":
                        continue
                    for bit in pins:
                        if isinstance(bit, int):
                            inputs[best_name(bit, source) or base(driver.get(bit, "port"))] += 1
            target_text = ", ".join(f"{name} {count}" for name, count in targets.most_common(4))
            input_text = ", ".join(f"{name}" for name, _ in inputs.most_common(4))
            kind = cells[source]["type"] if source else "port or constant"
            print(f"| {net_name} | {len(bits)} | {kind} | {len(sinks.get(widest, ()))} | {target_text} | {input_text} |")

if __name__ == "__main__":
    main()
