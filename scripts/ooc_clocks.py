# Clock targets for an out-of-context run

# nextpnr runs this file with --pre-pack. OOC_CLOCKS gives targets by net
# name ("clk_pool=167 clk_ctl=83"), and OOC_FREQ gives one target to every
# other clock net. A clock net left without a target would be timed against
# nextpnr's default, so the run stops instead.

import os

CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_DPR16X4": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IDDRX1F": ("SCLK",),
    "ODDRX1F": ("SCLK",),
}


class ClockError(Exception):
    pass


def clock_nets(context):
    nets = set()
    for _, cell in list(context.cells):
        for pin in CLOCK_PINS.get(cell.type, ()):
            try:
                net = cell.ports[pin].net
            except KeyError:
                continue
            if net is not None and not net.name.startswith("$PACKER"):
                nets.add(net.name)
    return nets


def main(context):
    given = {}
    for item in os.environ.get("OOC_CLOCKS", "").split():
        name, _, frequency = item.partition("=")
        if not frequency:
            raise ClockError(f"clock {item} has no frequency (write NAME=MHZ)")
        given[name] = float(frequency)
    default = os.environ.get("OOC_FREQ", "")

    found = clock_nets(context)
    names = {name for name, _ in list(context.nets)}
    for name, frequency in sorted(given.items()):
        if name not in names:
            raise ClockError(f"clock {name} is not a net of the design")
        if name not in found:
            print(f"ooc_clocks: {name} reaches no clock pin")
        context.addClock(name, frequency)
    for name in sorted(found - set(given)):
        if not default:
            raise ClockError(f"clock net {name} has no target (add it to CLOCKS or give FREQ)")
        context.addClock(name, float(default))
    print(f"ooc_clocks: {len(found | set(given))} clocks constrained")


if "ctx" in globals():
    main(ctx)  # noqa: F821
