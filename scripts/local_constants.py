#!/usr/bin/env python3
"""Give routed constant pins local drivers in a Yosys JSON netlist"""

# nextpnr-ecp5 folds a constant into the cell where it can: LUT4 and CCU2C
# inputs into INIT, FF clock enables and resets into the slice muxes, and the
# data pins of DP16KD and MULT18X18D into their tie-offs. Every other constant
# pin is routed from one LUT for the whole chip ($PACKER_GND and $PACKER_VCC),
# so the constant nets reach every distributed RAM and multiplier on the die.
# Here each small group of such cells gets LUT4s of its own, with INIT all
# zeros or all ones, that the placer puts next to the group.
#
# A group is at most --group-size cells that the placer keeps together anyway:
# distributed RAMs that share a write port (one memory), and multipliers that
# share an operand. Constant flip-flop data, the PLL and the I/O delay and DDR
# cells get a driver per cell. Constant resets of I/O registers (syn_useioff)
# and constant output ports stay on the shared nets.

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

ZERO = "0" * 16
ONE = "1" * 16


def routed(cell_type, port):
    if cell_type == "TRELLIS_DPR16X4":
        return True
    if cell_type == "MULT18X18D":
        return re.fullmatch(r"[ABC]\d+", port) is None
    if cell_type == "TRELLIS_FF":
        return port == "DI"
    return cell_type in ("EHXPLLL", "DELAYF", "IDDRX1F", "ODDRX1F")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def find_groups(module, size):
    cells = module["cells"]
    constant_cells = []
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            raise ValueError(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input" and routed(cell["type"], port) and \
                    any(bit in ("0", "1") for bit in bits):
                constant_cells.append(name)
                break

    # Join memories by write port and multipliers by shared operand bits
    parent = {name: name for name in constant_cells}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    first_by_key = {}
    for name in constant_cells:
        cell = cells[name]
        connections = cell["connections"]
        keys = []
        if cell["type"] == "TRELLIS_DPR16X4":
            keys.append(("memory", tuple(connections["WCK"]), tuple(connections["WRE"]),
                         tuple(connections["WAD"])))
        elif cell["type"] == "MULT18X18D":
            keys += [("operand", bit) for port, bits in connections.items()
                     if re.fullmatch(r"[AB]\d+", port) for bit in bits if isinstance(bit, int)]
        for key in keys:
            if key in first_by_key:
                parent[root(name)] = root(first_by_key[key])
            else:
                first_by_key[key] = name

    members = defaultdict(list)
    for name in constant_cells:
        members[root(name)].append(name)

    # Cut each set into runs of neighbouring names
    groups = []
    for names in members.values():
        names.sort(key=natural)
        groups += [names[start:start + size] for start in range(0, len(names), size)]
    return groups


def rewrite(module, groups):
    cells = module["cells"]
    next_bit = 1 + max((bit for cell in cells.values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)), default=1)
    for port in module.get("ports", {}).values():
        next_bit = max([next_bit] + [bit + 1 for bit in port["bits"] if isinstance(bit, int)])

    drivers = Counter()
    pins = Counter()
    new_cells = {}
    for group in groups:
        nets = {}
        for name in group:
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] != "input" or not routed(cell["type"], port):
                    continue
                for index, bit in enumerate(bits):
                    if bit not in ("0", "1"):
                        continue
                    if bit not in nets:
                        nets[bit] = next_bit
                        next_bit += 1
                    bits[index] = nets[bit]
                    pins[cell["type"]] += 1

        # Add one LUT4 per constant value that the group uses
        for value, bit in nets.items():
            label = f"{group[0]}$local_{'one' if value == '1' else 'zero'}"
            new_cells[label] = {
                "hide_name": 1,
                "type": "LUT4",
                "parameters": {"INIT": ONE if value == "1" else ZERO},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [bit]},
            }
            module["netnames"][label] = {"hide_name": 1, "bits": [bit], "attributes": {}}
            drivers[cells[group[0]]["type"]] += 1

    clash = set(new_cells) & set(cells)
    if clash:
        raise ValueError(f"cell name {sorted(clash)[0]} is already taken")
    cells.update(new_cells)
    return pins, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, help="netlist to write")
    parser.add_argument("--group-size", type=int, default=4, help="most cells that share one driver")
    args = parser.parse_args()
    if args.group_size < 1:
        sys.exit("constants: --group-size must be at least 1")

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"constants: module {args.top} not found in {args.netlist}")

    try:
        groups = find_groups(module, args.group_size)
        pins, drivers = rewrite(module, groups)
    except ValueError as error:
        sys.exit(f"constants: {error}")

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    detail = ", ".join(f"{cell_type} {pins[cell_type]} pins / {drivers[cell_type]} drivers"
                       for cell_type in sorted(pins))
    print(f"constants: {sum(pins.values())} constant pins moved to {sum(drivers.values())} local LUT4 "
          f"drivers in {len(groups)} groups ({detail or 'none'})")


if __name__ == "__main__":
    main()
