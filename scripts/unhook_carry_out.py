#!/usr/bin/env python3
"""Unhook unused carry outputs in a Yosys JSON netlist"""

# nextpnr-ecp5 adds a feed-out CCU2C for every carry chain whose last COUT is
# connected to a net, even a net that nothing reads, and Yosys leaves the last
# COUT of every adder on such a net. Each of those feed-outs takes a slice.
# A COUT bit that no other cell port and no module port uses is set to "x",
# which the netlist reader treats as unconnected.

import argparse
import json
import sys
from collections import Counter


def unhook(module):
    uses = Counter()
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            uses.update(bit for bit in bits if not isinstance(bit, str))
    for port in module.get("ports", {}).values():
        uses.update(bit for bit in port["bits"] if not isinstance(bit, str))

    unhooked = 0
    kept = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        bits = cell["connections"].get("COUT")
        if bits is None or len(bits) != 1:
            raise ValueError(f"CCU2C {name} has no single COUT connection")
        bit = bits[0]
        if isinstance(bit, str):
            continue
        if uses[bit] == 1:
            cell["connections"]["COUT"] = ["x"]
            unhooked += 1
        else:
            kept += 1
    return unhooked, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--out", required=True, help="netlist to write")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None:
        sys.exit(f"unhook: module {args.top} not found in {args.netlist}")

    # Count before and after so that a lost or added cell is caught
    cells_before = Counter(cell["type"] for cell in module["cells"].values())
    try:
        unhooked, kept = unhook(module)
    except ValueError as error:
        sys.exit(f"unhook: {error}")
    cells_after = Counter(cell["type"] for cell in module["cells"].values())
    if cells_before != cells_after:
        sys.exit("unhook: cell counts changed")
    if cells_before["CCU2C"] == 0:
        sys.exit(f"unhook: no CCU2C in {args.top}")

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"unhook: {cells_before['CCU2C']} CCU2C, {unhooked} unused carry outputs unhooked, "
          f"{kept} carry outputs in use kept")


if __name__ == "__main__":
    main()
