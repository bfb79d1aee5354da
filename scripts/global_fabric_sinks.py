#!/usr/bin/env python3
"""Keep global buffer outputs on control pins only"""

# nextpnr-ecp5 routes every sink of a global buffer from the global network,
# and for a LUT or RAM input it locks a path of general wires down from the
# tile's global wire. Those locked wires left other nets' arcs with no route
# at all. A DCCA with CE tied high is a buffer, so each sink of its output
# other than a flip-flop's clock, LSR or CE pin or another clock pin is moved
# to its input net. A clock buffered by hand keeps its I/O register clocks
# and the PLL feedback that it closes on the global network.

import argparse
import json
import sys

CONTROL_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_FF", "LSR"), ("TRELLIS_FF", "CE"),
                ("IDDRX1F", "SCLK"), ("ODDRX1F", "SCLK"), ("EHXPLLL", "CLKFB"),
                ("TRELLIS_DPR16X4", "WCK"), ("DP16KD", "CLKA"), ("DP16KD", "CLKB")}


def move_sinks(module):
    buffers = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "DCCA":
            continue
        connections = cell["connections"]
        if connections.get("CE") != ["1"]:
            raise ValueError(f"DCCA {name} has CE {connections.get('CE')}, not tied high")
        source, output = connections["CLKI"][0], connections["CLKO"][0]
        if isinstance(source, str) or isinstance(output, str):
            raise ValueError(f"DCCA {name} has a constant input or output")
        buffers[output] = source

    for port in module.get("ports", {}).values():
        if any(bit in buffers for bit in port["bits"]):
            raise ValueError("a global buffer output drives a module port")

    moved = 0
    kept = 0
    for cell in module["cells"].values():
        if cell["type"] == "DCCA":
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if bit not in buffers:
                    continue
                if (cell["type"], port) in CONTROL_PINS:
                    kept += 1
                else:
                    bits[index] = buffers[bit]
                    moved += 1
    return len(buffers), moved, kept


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
        sys.exit(f"global sinks: module {args.top} not found in {args.netlist}")
    try:
        buffers, moved, kept = move_sinks(module)
    except ValueError as error:
        sys.exit(f"global sinks: {error}")
    print(f"global sinks: {buffers} DCCA, {kept} control pins kept on the global, "
          f"{moved} other sinks moved to the buffer input")

    with open(args.out, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
