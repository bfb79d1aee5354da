#!/usr/bin/env python3
"""Bad cases of the receive feedback check"""

# Each case rewires one connection of a good netlist, and the check must
# refuse every one of them.

import argparse
import copy
import json
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import check_rx_feedback as rx  # noqa: E402


def feedback_unbuffered(module):
    pll = module["cells"][rx.PLL]
    pll["connections"]["CLKFB"] = list(pll["connections"]["CLKOP"])


def capture_unbuffered(module):
    clkop = module["cells"][rx.PLL]["connections"]["CLKOP"]
    for name, cell in module["cells"].items():
        if cell["type"] == "IDDRX1F" and name.startswith("net.gen_rx_pin[2]"):
            cell["connections"]["SCLK"] = list(clkop)


def buffer_removed(module):
    del module["cells"][rx.BUFFER]


def internal_feedback(module):
    module["cells"][rx.PLL]["parameters"]["FEEDBK_PATH"] = "INT_OP"


CASES = (feedback_unbuffered, capture_unbuffered, buffer_removed, internal_feedback)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a netlist that passes the check")
    parser.add_argument("--top", required=True, help="top module")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        good = json.load(handle)["modules"][args.top]
    failed = 0
    if rx.check(good):
        print("rx feedback test: FAIL the good netlist is refused")
        failed += 1
    for case in CASES:
        module = copy.deepcopy(good)
        case(module)
        errors = rx.check(module)
        if errors:
            print(f"rx feedback test: {case.__name__} refused as expected ({errors[0]})")
        else:
            print(f"rx feedback test: FAIL {case.__name__} passed the check")
            failed += 1
    print(f"rx feedback test: {len(CASES) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
