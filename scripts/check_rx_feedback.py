#!/usr/bin/env python3
"""Check the receive PLL's feedback and the RX capture clocks"""

# The receive capture is in phase with the RXC pin only if the PLL closes its
# loop on the global buffer that also clocks the RX I/O registers. A CLKFB
# left on the unbuffered CLKOP net reaches the PLL over general routing and
# moves every capture edge by the clock network's insertion delay.

import argparse
import json
import sys

PLL = "clocks.rx_pll"
BUFFER = "clocks.rx_clock_buffer"
RX_PORTS = ("net.rgmii_rxd", "net.rgmii_rx_ctl")


def check(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
    cells = module["cells"]
    errors = []

    pll = cells.get(PLL)
    buffer = cells.get(BUFFER)
    if pll is None or pll["type"] != "EHXPLLL":
        return [f"no EHXPLLL named {PLL}"]
    if buffer is None or buffer["type"] != "DCCA":
        return [f"no DCCA named {BUFFER}"]

    clkop = pll["connections"]["CLKOP"][0]
    clkfb = pll["connections"]["CLKFB"][0]
    buffered = buffer["connections"]["CLKO"][0]
    if buffer["connections"]["CLKI"][0] != clkop:
        errors.append(f"{BUFFER} input is not the CLKOP of {PLL}")
    if buffer["connections"].get("CE") != ["1"]:
        errors.append(f"{BUFFER} CE is not tied high")
    if clkfb != buffered:
        errors.append(f"CLKFB of {PLL} is on {sorted(names.get(clkfb, {clkfb}))}, not on the output of {BUFFER}")
    if pll["parameters"].get("FEEDBK_PATH") != "CLKOP":
        errors.append(f"{PLL} FEEDBK_PATH is {pll['parameters'].get('FEEDBK_PATH')}, not CLKOP")

    sinks = [bits[0] for cell in cells.values() for port, bits in cell["connections"].items()
             if bits and bits[0] == clkop and cell["port_directions"].get(port) == "input"]
    if len(sinks) != 1:
        errors.append(f"CLKOP of {PLL} has {len(sinks)} sinks, where only {BUFFER} may take it")

    captures = 0
    for name, cell in cells.items():
        if cell["type"] != "IDDRX1F":
            continue
        data = names.get(cell["connections"]["D"][0], set())
        if not any(net.startswith(RX_PORTS) for net in data):
            continue
        captures += 1
        if cell["connections"]["SCLK"][0] != buffered:
            errors.append(f"RX capture {name} is not clocked from {BUFFER}")
    if captures != 5:
        errors.append(f"{captures} RX capture registers found, not 5")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", required=True, help="top module")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]
    errors = check(module)
    for error in errors:
        print(f"rx feedback: FAIL {error}")
    if errors:
        return 1
    print("rx feedback: PASS, CLKFB and the five RX capture clocks on the receive clock buffer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
