#!/usr/bin/env python3
"""Bad cases of the receive feedback check"""

# Each case rewires one connection of a good netlist, and the check must
# refuse every one of them. A case works on its own copy of the cells table
# and of each cell that it changes, so the good netlist stays as it is.

import argparse
import copy
import json
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import check_rx_feedback as rx  # noqa: E402


def own(module, name):
    module["cells"][name] = copy.deepcopy(module["cells"][name])
    return module["cells"][name]


def feedback_unbuffered(module):
    pll = own(module, rx.PLL)
    pll["connections"]["CLKFB"] = list(pll["connections"]["CLKOP"])


def capture_unbuffered(module):
    clkop = module["cells"][rx.PLL]["connections"]["CLKOP"]
    for name, cell in list(module["cells"].items()):
        if cell["type"] == "IDDRX1F" and name.startswith("net.gen_rx_pin[2]"):
            own(module, name)["connections"]["SCLK"] = list(clkop)


def buffer_removed(module):
    del module["cells"][rx.BUFFER]


def internal_feedback(module):
    own(module, rx.PLL)["parameters"]["FEEDBK_PATH"] = "INT_OP"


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
        module = dict(good, cells=dict(good["cells"]))
        case(module)
        errors = rx.check(module)
        if errors:
            print(f"rx feedback test: {case.__name__} refused as expected ({errors[0]})")
        else:
            print(f"rx feedback test: FAIL {case.__name__} passed the check")
            failed += 1
    if rx.check(good):
        print("rx feedback test: FAIL a case changed the good netlist")
        failed += 1
    print(f"rx feedback test: {len(CASES) + 2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
