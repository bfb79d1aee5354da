#!/usr/bin/env python3
"""Routed clock-crossing check"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from pnr_report import (TIMING_DB, ReportError, clock_name, endpoint_arrivals, largest_hold_time, load_report,
                        matches, parse_log)

# Skew between two outputs of one EHXPLLL. Assumed: no output-to-output skew
# figure was found in the ECP5 documentation at hand.
PLL_SKEW_MARGIN_NS = 0.3

# Half a ctl cycle, because pool/ctl ports capture in the middle of the ctl cycle.
SYNC_BUDGET_NS = 8.0

# Flip-flop that samples a clk_ctl register on every rising clk_pool edge. On
# the aligned edge it must still take the old value, so its earliest arrival
# must exceed the PLL output skew and the hold time.
ALIGNED_CAPTURE = "toggle_at_pool"

# Largest routed delay on an asynchronous crossing, which bounds the skew
# between the bits of a Gray pointer bus.
ASYNC_BOUND_NS = 8.0


# Register outputs whose net carries the launch clock of the register itself
REGISTER_OUTPUTS = re.compile(r"^(Q|DO[AB]\d+|P\d+|INFF|INDD|RXDATA\d+)$")
PDP_READ_PINS = {"OCEB", "CEB"} | {f"ADB{bit}" for bit in range(5, 14)}
MULTIPLIER_SELECTS = {"A": "REG_INPUTA_CLK", "B": "REG_INPUTB_CLK", "P": "REG_OUTPUT_CLK"}


def top_module(design, top, path):
    modules = design.get("modules", {})
    if top in modules:
        return modules[top]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise ReportError(f"{path} has no module {top}")


def load_design(path, top):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read netlist {path}: {error}")
    module = top_module(design, top, path)
    names = defaultdict(set)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].add(name)
    return module["cells"], names


def number(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else int(value)


def clock_pin(cell, port):
    """Return (clock pin, inverted) of a register pin of a netlist or routed cell, or None."""
    kind, parameters = cell["type"], cell.get("parameters", {})
    if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
        return "CLK", parameters.get("CLKMUX") == "INV"
    if kind == "TRELLIS_DPR16X4":
        return "WCK", parameters.get("WCKMUX") == "INV"
    if kind in ("IDDRX1F", "ODDRX1F"):
        return "SCLK", False
    if kind == "DP16KD":
        if number(parameters.get("DATA_WIDTH_A", "18")) == 36:
            pin = "CLKB" if port.startswith("DO") or port in PDP_READ_PINS else "CLKA"
        else:
            pin = "CLKB" if port.rstrip("0123456789").endswith("B") else "CLKA"
        mux = parameters.get(f"{pin}MUX", "CLK")
        return pin, mux == "INV"
    if kind == "MULT18X18D":
        select = MULTIPLIER_SELECTS.get(port[0]) if port[1:].isdigit() else "REG_INPUTA_CLK"
        pin = parameters.get(select, "NONE")
        if pin == "NONE" and port[0] == "P":
            pin = parameters.get("REG_PIPELINE_CLK", "NONE")
        return (None, False) if pin == "NONE" else (pin, False)
    return None


def netlist_cell(cells, name):
    """Map a cell that nextpnr packed or split back to the netlist cell it came from."""
    if name in cells:
        return name
    base = re.sub(r"\$(DPRAM_COMB\d|DPRAM_RAMW|CCU2_COMB\d)$", "", name)
    return base if base in cells else None


def clock_of(cells, names, routed_cells, routed_names, name, port):
    """Return (set of clock net names, falling edge) for a register pin, None if unclocked, or raise."""
    origin = netlist_cell(cells, name)
    if origin is not None:
        source, net_names = cells[origin], names
    elif name in routed_cells and routed_cells[name]["type"] in ("IOLOGIC", "SIOLOGIC"):
        # I/O registers are merged by the packer, so their clock is read from
        # the routed design, where nextpnr never moves it.
        source, net_names = routed_cells[name], routed_names
    else:
        raise ReportError(f"no netlist cell for {name}, so its clock cannot be checked")
    found = clock_pin(source, port)
    if found is None:
        raise ReportError(f"no clock rule for {source['type']} pin {name}.{port}")
    pin, inverted = found
    if pin is None:
        return None
    bits = source["connections"].get(pin, [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        raise ReportError(f"{name} has no clock net on {pin}")
    return net_names[bits[0]], inverted


def same_clock(event, clock):
    if clock is None:
        return False
    net_names, inverted = clock
    wanted = "negedge" if inverted else "posedge"
    return edge(event) == wanted and clock_name(event) in {clock_name(net) for net in net_names}


def describe(clock):
    if clock is None:
        return "no clock"
    net_names, inverted = clock
    return ("falling " if inverted else "") + clock_name(min(net_names, key=len))


def netlist_clocks(report, args):
    """Compare every launch and capture clock of the report with the clock of its cell in the netlist."""
    cells, names = load_design(args.netlist, args.top)
    routed_cells, routed_names = load_design(args.routed, args.top)
    mismatches, checked = [], 0
    for net in report["detailed_net_timings"]:
        if net["event"] != "<async>" and REGISTER_OUTPUTS.match(net["port"]):
            clock = clock_of(cells, names, routed_cells, routed_names, net["driver"], net["port"])
            # An unregistered multiplier output passes on the clock of its inputs
            if clock is None:
                continue
            checked += 1
            if not same_clock(net["event"], clock):
                mismatches.append(f"{net['driver']}.{net['port']} launches on {clock_name(net['event'])} in the "
                                  f"report and on {describe(clock)} in the netlist")
        for endpoint in net["endpoints"]:
            if endpoint["event"] == "<async>":
                continue
            clock = clock_of(cells, names, routed_cells, routed_names, endpoint["cell"], endpoint["port"])
            checked += 1
            if not same_clock(endpoint["event"], clock):
                mismatches.append(f"{endpoint['cell']}.{endpoint['port']} captures on "
                                  f"{clock_name(endpoint['event'])} in the report and on {describe(clock)} "
                                  "in the netlist")
    return checked, mismatches


def dsp_blocks(args):
    """DSP blocks whose multipliers select registers on more than one clock."""
    routed_cells, routed_names = load_design(args.routed, args.top)
    blocks = defaultdict(set)
    for name, cell in routed_cells.items():
        if cell["type"] not in ("MULT18X18D", "ALU54B"):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/\D+\d*_(\d+)$", bel)
        if not found:
            raise ReportError(f"cannot read the site {bel!r} of {name}")
        block = (int(found[1]) - int(found[3]), int(found[2]))
        for key, pin in cell.get("parameters", {}).items():
            if key.startswith("REG_") and key.endswith("_CLK") and pin != "NONE":
                bits = cell["connections"].get(pin, [])
                if bits and isinstance(bits[0], int):
                    blocks[block].add((clock_name(min(routed_names[bits[0]], key=len)), name))
    return {block: users for block, users in blocks.items() if len({clock for clock, _ in users}) > 1}


def path_delay(path):
    return sum(step["delay"] for step in path["path"])


def edge(event):
    return "negedge" if event.strip().startswith("negedge") else "posedge"


def collect_pairs(report, log_delays):
    """Return {(launch, capture): figures} for every crossing between two clocks."""
    pairs = {}
    for path in report["critical_paths"]:
        launch, capture = path["from"], path["to"]
        if launch == capture or "<async>" in (launch, capture):
            continue
        pairs[(launch, capture)] = {"max": path_delay(path), "min": None, "endpoints": 0, "over": []}

    # Cross-check the report against the log summary
    for key, delay in log_delays.items():
        if "<async>" in key:
            continue
        if key not in pairs:
            raise ReportError(f"log lists {key[0]} -> {key[1]} but the report has no path for it")
        if abs(pairs[key]["max"] - delay) > 0.02:
            raise ReportError(f"{key[0]} -> {key[1]}: report {pairs[key]['max']:.2f} ns, log {delay:.2f} ns")
    for key in pairs:
        if key not in log_delays:
            raise ReportError(f"report lists {key[0]} -> {key[1]} but the log has no max delay for it")

    for launch, capture, pin, low, high in endpoint_arrivals(report):
        if (launch, capture) not in pairs:
            continue
        figures = pairs[(launch, capture)]
        figures["endpoints"] += 1
        figures["min"] = low if figures["min"] is None else min(figures["min"], low)
        figures["over"].append((high, pin))
        figures.setdefault("arrivals", []).append((pin, low, high))
    return pairs


def check(args):
    report = load_report(args.report)
    _, _, log_delays = parse_log(args.log)
    pairs = collect_pairs(report, log_delays)
    sync_limit = args.sync_budget - args.skew_margin
    half_limit = args.sync_budget / 2 - args.skew_margin
    earliest = args.skew_margin + largest_hold_time(args.timing_db)
    failures = []
    lines = ["# Clock crossings", "",
             f"Synchronous pairs must stay within {sync_limit:.2f} ns "
             f"({args.sync_budget:.1f} ns less {args.skew_margin:.2f} ns PLL output skew), "
             f"or within {half_limit:.2f} ns where launch and capture use opposite edges. "
             f"Asynchronous crossings must stay within {args.async_bound:.2f} ns.", "",
             "| From | To | Kind | Endpoints | Min ns | Max ns | Limit ns | Result |",
             "|---|---|---|---|---|---|---|---|"]

    sync_pairs = [pair.split(":") for pair in args.sync_pair]
    for first, second in sync_pairs:
        for launch, capture in ((first, second), (second, first)):
            if not any(matches(a, launch) and matches(b, capture) for a, b in pairs):
                failures.append(f"no routed path from {launch} to {capture}, so the pair cannot be checked")

    for (launch, capture), figures in sorted(pairs.items()):
        synchronous = any((matches(launch, a) and matches(capture, b)) or (matches(launch, b) and matches(capture, a))
                          for a, b in sync_pairs)
        if not synchronous:
            limit = args.async_bound
        elif edge(launch) != edge(capture):
            limit = half_limit
        else:
            limit = sync_limit
        worst = figures["max"]
        result = "met" if worst <= limit else "FAILED"
        low = "" if figures["min"] is None else f"{figures['min']:.2f}"
        lines.append(f"| {clock_name(launch)} | {clock_name(capture)} | {'sync' if synchronous else 'async'} | "
                     f"{figures['endpoints']} | {low} | {worst:.2f} | {limit:.2f} | {result} |")
        print(f"check_crossings: {clock_name(launch)} -> {clock_name(capture)} max {worst:.2f} ns, "
              f"limit {limit:.2f} ns, {result}")
        if worst > limit:
            failures.append(f"{clock_name(launch)} -> {clock_name(capture)} reaches {worst:.2f} ns")
            for arrival, pin in sorted(figures["over"], reverse=True)[:args.list]:
                if arrival > limit - 1.0:
                    failures.append(f"  arrival {arrival:.2f} ns at {pin}")

    # Earliest arrival at the aligned-edge samplers
    lines += ["", f"Aligned-edge samplers must not be reached before {earliest:.2f} ns "
              f"({args.skew_margin:.2f} ns PLL output skew and the largest hold time).", "",
              "| Sampler | From | To | Earliest ns | Latest ns | Result |", "|---|---|---|---|---|---|"]
    for name in args.aligned_capture:
        found = 0
        for (launch, capture), figures in sorted(pairs.items()):
            synchronous = any(matches(launch, a) and matches(capture, b) for a, b in sync_pairs + [p[::-1] for p in sync_pairs])
            for pin, low, high in figures.get("arrivals", []):
                if name not in pin:
                    continue
                found += 1
                result = "met" if low >= earliest else "FAILED"
                lines.append(f"| {pin} | {clock_name(launch)} | {clock_name(capture)} | {low:.2f} | {high:.2f} | {result} |")
                print(f"check_crossings: {pin} earliest {low:.2f} ns, bound {earliest:.2f} ns, {result}")
                if not synchronous or edge(launch) != "posedge" or edge(capture) != "posedge":
                    failures.append(f"{pin} is not sampled on the rising edge of a synchronous pair")
                if low < earliest:
                    failures.append(f"{pin} is reached at {low:.2f} ns, before {earliest:.2f} ns")
        if not found:
            failures.append(f"no crossing endpoint named {name}, so the aligned-edge sample cannot be checked")

    # Launch and capture clocks against the netlist
    if args.netlist:
        if not args.routed:
            raise ReportError("--netlist needs --routed for the registers that nextpnr merges into I/O cells")
        checked, mismatches = netlist_clocks(report, args)
        mixed = dsp_blocks(args)
        lines += ["", f"Launch and capture clocks of {checked} register pins were compared with the netlist: "
                  f"{len(mismatches)} differ. {len(mixed)} DSP blocks hold multipliers of more than one clock."]
        print(f"check_crossings: {checked} register pins compared with the netlist, {len(mismatches)} differ")
        for mismatch in mismatches[:args.list]:
            failures.append(mismatch)
        if len(mismatches) > args.list:
            failures.append(f"{len(mismatches) - args.list} more register pins are timed on another clock")
        for (x, y), users in sorted(mixed.items()):
            failures.append(f"DSP block X{x}/Y{y} holds "
                            + ", ".join(f"{cell} on {clock}" for clock, cell in sorted(users)))

    lines.append("")
    lines.append("Endpoint delays exclude the setup time, which the Max column includes.")
    lines.append("")
    lines.append("Result: " + ("all crossings bounded" if not failures else "FAILED"))
    lines += [f"- {failure}" for failure in failures]
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--log", required=True, help="nextpnr --log file")
    parser.add_argument("--sync-pair", action="append", default=[], metavar="A:B",
                        help="two outputs of one PLL with mid-cycle capture")
    parser.add_argument("--skew-margin", type=float, default=PLL_SKEW_MARGIN_NS)
    parser.add_argument("--sync-budget", type=float, default=SYNC_BUDGET_NS)
    parser.add_argument("--async-bound", type=float, default=ASYNC_BOUND_NS)
    parser.add_argument("--aligned-capture", action="append", metavar="NAME",
                        help=f"flip-flop that samples on the aligned edge (default {ALIGNED_CAPTURE})")
    parser.add_argument("--timing-db", default=TIMING_DB, help="Trellis cells.json of the speed grade")
    parser.add_argument("--netlist", help="netlist given to nextpnr, to compare every register's clock with")
    parser.add_argument("--routed", help="routed design written by nextpnr")
    parser.add_argument("--top", default="corridor_top", help="top module of the netlist")
    parser.add_argument("--list", type=int, default=10, help="late endpoints to list per failing pair")
    parser.add_argument("--out", help="markdown table to write")
    args = parser.parse_args()
    # The aligned-edge sampler belongs to a synchronous pair
    args.aligned_capture = args.aligned_capture or ([ALIGNED_CAPTURE] if args.sync_pair else [])

    print(f"check_crossings: reading {args.report}")
    try:
        text, failures = check(args)
    except ReportError as error:
        print(f"check_crossings: ERROR: {error}")
        return 2
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
