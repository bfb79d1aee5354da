#!/usr/bin/env python3
"""Trim the ends of carry chains in a Yosys JSON netlist"""

# nextpnr-ecp5 adds a feed-out CCU2C for every carry chain whose last COUT is
# connected to a net, even a net that nothing reads, and Yosys leaves the last
# COUT of every adder on such a net. Each of those feed-outs takes a slice.
# A COUT bit that no other cell port and no module port uses is set to "x",
# which the netlist reader treats as unconnected.
#
# nextpnr-ecp5 also puts a feed-in CCU2C ahead of every chain whose CIN is a
# constant, and routes the constant to it from one driver for the whole chip.
# Instead the first half of the chain's head is turned into the carry
# generator of bit 0: its LUT4 reads entries 12 to 15 (C0 and D0 tied high),
# which are zero, so the carry logic takes the LUT2 half (entries 0 to 3),
# which holds the carry out of bit 0 as a function of A0 and B0, and ignores
# the hardware carry in. Bit 0's sum moves to a new LUT4 on the same inputs.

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


def truth(init, a, b, c, d):
    return int(init[15 - (a + 2 * b + 4 * c + 8 * d)])


def absorb(module):
    drivers = {}
    uses = Counter()
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"][port] == "output":
                    drivers[bit] = cell
                else:
                    uses[bit] += 1
    for port in module.get("ports", {}).values():
        uses.update(bit for bit in port["bits"] if not isinstance(bit, str))

    absorbed = 0
    sum_luts = 0
    new_cells = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        connections = cell["connections"]
        carry_in = connections["CIN"][0]
        if carry_in not in ("0", "1"):
            continue
        params = cell["parameters"]
        init = params.get("INIT0", "")
        if len(init) != 16 or set(init) - {"0", "1"}:
            raise ValueError(f"CCU2C {name} has INIT0 {init!r}, not 16 binary digits")
        if params.get("INJECT1_0") != "NO":
            raise ValueError(f"CCU2C {name} starts a chain with INJECT1_0 {params.get('INJECT1_0')!r}")
        c0, d0 = connections["C0"][0], connections["D0"][0]
        if c0 not in ("0", "1") or d0 not in ("0", "1"):
            continue

        # Tabulate bit 0 over A0 and B0 with the constant inputs applied
        cin = int(carry_in)
        sums = []
        carries = []
        for index in range(4):
            a, b = index & 1, index >> 1
            lut4 = truth(init, a, b, int(c0), int(d0))
            lut2 = truth(init, a, b, 0, 0)
            sums.append(lut4 ^ cin)
            carries.append(cin if lut4 else lut2)

        # Make the first half a carry generator that ignores CIN
        generator = ["0"] * 16
        for index in range(4):
            generator[15 - index] = str(carries[index])
        params["INIT0"] = "".join(generator)
        connections["C0"] = ["1"]
        connections["D0"] = ["1"]
        connections["CIN"] = ["x"]
        absorbed += 1

        # Move bit 0's sum to a LUT4 of its own
        sum_bit = connections["S0"][0]
        connections["S0"] = ["x"]
        if isinstance(sum_bit, str) or uses[sum_bit] == 0:
            continue
        lut_init = ["0"] * 16
        for index in range(16):
            lut_init[15 - index] = str(sums[index & 3])
        new_cells[f"{name}$carry_in_sum"] = {
            "hide_name": 1,
            "type": "LUT4",
            "parameters": {"INIT": "".join(lut_init)},
            "attributes": dict(cell.get("attributes", {})),
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": list(connections["A0"]), "B": list(connections["B0"]),
                            "C": ["0"], "D": ["0"], "Z": [sum_bit]},
        }
        sum_luts += 1
    module["cells"].update(new_cells)
    return absorbed, sum_luts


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
        sys.exit(f"carry: module {args.top} not found in {args.netlist}")

    # Count before and after so that a lost or added cell is caught
    cells_before = Counter(cell["type"] for cell in module["cells"].values())
    try:
        unhooked, kept = unhook(module)
        absorbed, sum_luts = absorb(module)
    except ValueError as error:
        sys.exit(f"carry: {error}")
    cells_after = Counter(cell["type"] for cell in module["cells"].values())
    cells_after["LUT4"] -= sum_luts
    if cells_before != cells_after:
        sys.exit("carry: cell counts changed")
    if cells_before["CCU2C"] == 0:
        sys.exit(f"carry: no CCU2C in {args.top}")

    with open(args.out, "w") as handle:
        json.dump(design, handle)
    print(f"carry: {cells_before['CCU2C']} CCU2C, {unhooked} unused carry outputs unhooked, "
          f"{kept} carry outputs in use kept, {absorbed} constant carry inputs absorbed "
          f"with {sum_luts} sum LUT4")


if __name__ == "__main__":
    main()
