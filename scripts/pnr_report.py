#!/usr/bin/env python3
"""nextpnr-ecp5 report summary"""

import argparse
import json
import re
import sys
from pathlib import Path

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

UTILIZATION_ROWS = [
    ("TRELLIS_COMB", "LUT4 and carry halves"),
    ("TRELLIS_FF", "Flip-flops"),
    ("DP16KD", "EBR (DP16KD)"),
    ("MULT18X18D", "Multipliers (MULT18X18D)"),
    ("TRELLIS_IO", "I/O"),
    ("EHXPLLL", "PLL (EHXPLLL)"),
]

FMAX_LINE = re.compile(r"Max frequency for clock +'(.+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
NO_PATHS_LINE = re.compile(r"Clock '(.+)' has no interior paths")
MAX_DELAY_LINE = re.compile(r"Max delay (.+?)\s+->\s+(.+?)\s*: ([0-9.]+) ns")
GLOBAL_LINE = re.compile(r"routing clock net (\S+) using global (\d+)")
CONSTRAINT_LINE = re.compile(r"constraining clock net '(.+)' to ([0-9.]+) MHz")
DERIVED_LINE = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")


class ReportError(Exception):
    pass


def clock_name(event):
    """Reduce a nextpnr clock event such as 'posedge $glbnet$adc_clk$TRELLIS_IO_IN' to adc_clk."""
    name = event.strip()
    for edge in ("posedge ", "negedge "):
        if name.startswith(edge):
            name = name[len(edge):]
    name = name.replace("$glbnet$", "")
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name


def matches(net, wanted):
    return re.search(r"(^|[.$/])" + re.escape(wanted) + r"$", clock_name(net)) is not None


def load_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read report {path}: {error}")
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            raise ReportError(f"report {path} has no '{section}' section")
    return report


def final_log_block(path):
    """Return the log lines of the last timing analysis, which follows routing."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read log {path}: {error}")
    done = [index for index, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        raise ReportError(f"log {path} has no 'Routing complete' line")
    block = lines[done[-1]:]
    if not any("Program finished normally" in line for line in block):
        raise ReportError(f"log {path} does not end with 'Program finished normally'")
    return block


def parse_log(path):
    fmax, no_paths, max_delays = {}, set(), {}
    for line in final_log_block(path):
        if found := FMAX_LINE.search(line):
            fmax[found[1]] = (float(found[2]), found[3], float(found[4]))
        elif found := NO_PATHS_LINE.search(line):
            no_paths.add(found[1])
        elif found := MAX_DELAY_LINE.search(line):
            max_delays[(found[1].strip(), found[2].strip())] = float(found[3])
        elif "Max delay" in line or "Max frequency" in line:
            raise ReportError(f"unparsed log line: {line.strip()}")
    return fmax, no_paths, max_delays


def global_nets(path):
    """Nets that nextpnr routed onto a global network."""
    lines = Path(path).read_text().splitlines()
    if not any("Routing globals..." in line for line in lines):
        raise ReportError(f"log {path} has no 'Routing globals' section")
    return {found[1] for line in lines if (found := GLOBAL_LINE.search(line))}


def clock_targets(path):
    """Targets that the LPF, a script or a PLL gave to clock nets, by net name."""
    targets = {}
    for line in Path(path).read_text().splitlines():
        if found := CONSTRAINT_LINE.search(line):
            targets[found[1]] = float(found[2])
        elif found := DERIVED_LINE.search(line):
            targets[found[2]] = float(found[1])
    return targets


def nextpnr_errors(path):
    return [line.strip() for line in Path(path).read_text().splitlines() if line.startswith("ERROR:")]


def largest_hold_time(path):
    """Largest hold time of any cell pin in the speed-grade database, in ns."""
    try:
        cells = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise ReportError(f"cannot read timing database {path}: {error}")
    holds = [max(entry["hold"]) for arcs in cells.values() for entry in arcs
             if entry.get("type") == "SetupHold"]
    if not holds:
        raise ReportError(f"no hold times in {path}")
    return max(holds) / 1000.0


def endpoint_arrivals(report):
    """Yield (launch, capture, cell.port, min ns, max ns) for every timed endpoint."""
    if "detailed_net_timings" not in report:
        raise ReportError("report has no 'detailed_net_timings' (run nextpnr with --detailed-timing-report)")
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            low, high = endpoint["delay"]
            yield net["event"], endpoint["event"], f"{endpoint['cell']}.{endpoint['port']}", low, high


def worst_hold(report, requirement):
    worst = None
    for launch, capture, pin, low, _ in endpoint_arrivals(report):
        if launch != capture or launch == "<async>":
            continue
        slack = low - requirement
        if worst is None or slack < worst[0]:
            worst = (slack, clock_name(launch), pin, low)
    return worst


def summarize(args):
    report = load_report(args.report)
    log_fmax, no_paths, max_delays = parse_log(args.log)
    failures = []
    lines = ["# Place and route summary", ""]

    # Utilization
    used = report["utilization"]
    lines += ["| Resource | Used | Available | Share |", "|---|---|---|---|"]
    for key, label in UTILIZATION_ROWS:
        if key not in used:
            raise ReportError(f"utilization has no {key} entry")
        count, available = used[key]["used"], used[key]["available"]
        lines.append(f"| {label} | {count} | {available} | {100.0 * count / available:.1f}% |")
    lines.append("")

    # Clock frequency
    lines += ["| Clock | Target MHz | Achieved MHz | Result |", "|---|---|---|---|"]
    for net, figures in sorted(report["fmax"].items()):
        achieved, target = figures["achieved"], figures["constraint"]
        result = "met" if achieved >= target else "MISSED"
        if result != "met":
            failures.append(f"clock {clock_name(net)} reaches {achieved:.2f} MHz of {target:.2f} MHz")
        if net not in log_fmax:
            raise ReportError(f"clock {net} is in the report but not in the log")
        if (log_fmax[net][1] == "PASS") != (result == "met"):
            raise ReportError(f"clock {net}: report and log disagree")
        lines.append(f"| {clock_name(net)} | {target:.2f} | {achieved:.2f} | {result} |")
    for net in sorted(no_paths):
        lines.append(f"| {clock_name(net)} | | | no paths within the clock |")
    lines.append("")

    # Every timed clock carries a target that was given to it, because a
    # clock that lost its target is timed against nextpnr's default
    targets = clock_targets(args.log)
    for net, figures in sorted(report["fmax"].items()):
        given = targets.get(clock_name(net))
        if given is None or abs(given - figures["constraint"]) > 0.01:
            failures.append(f"clock {clock_name(net)} is timed against a default target of "
                            f"{figures['constraint']:.2f} MHz, not one given to it"
                            + (f" ({given:.2f} MHz)" if given is not None else ""))

    # Expected clocks and their targets
    for wanted in args.clock:
        name, _, frequency = wanted.partition("=")
        found = [net for net in report["fmax"] if matches(net, name)]
        if found:
            target = report["fmax"][found[0]]["constraint"]
            if abs(target - float(frequency)) > 0.01:
                failures.append(f"clock {name} is constrained to {target:.2f} MHz instead of {frequency} MHz")
        elif any(matches(net, name) for net in no_paths):
            if name not in targets or abs(targets[name] - float(frequency)) > 0.01:
                failures.append(f"clock {name} has no paths and no target of {frequency} MHz in the log")
        else:
            failures.append(f"clock {name} does not appear in the report")

    # A clock that misses its target stops nextpnr with an error after it
    # has written its report, so the exit status is checked here
    if args.status is not None:
        status = int(Path(args.status).read_text().strip() or "1") if Path(args.status).exists() else None
        if status is None:
            failures.append(f"nextpnr exit status file {args.status} is missing")
        elif status != 0:
            errors = nextpnr_errors(args.log)
            failures.append(f"nextpnr exited with status {status}" + (":" if errors else ""))
            failures += [f"  {error}" for error in errors[:10]]

    # Every expected clock on a global network, which nextpnr gives up
    # silently when more nets need fabric-reaching globals than there are
    on_globals = global_nets(args.log) if args.clock and not args.out_of_context else set()
    for wanted in ([] if args.out_of_context else args.clock):
        name = wanted.partition("=")[0]
        if not any(matches(net, name) for net in on_globals):
            failures.append(f"clock {name} is not on a global network")

    # Hold, which nextpnr 0.11 computes but never reports or checks
    requirement = largest_hold_time(args.timing_db)
    hold = worst_hold(report, requirement)
    if hold is None:
        lines.append("Hold: no clocked paths within one clock.")
    else:
        slack, clock, pin, arrival = hold
        result = "met" if slack >= 0 else "FAILED"
        if slack < 0:
            failures.append(f"hold slack {slack:.3f} ns at {pin} on {clock}")
        lines.append(f"Hold: worst slack {slack:.3f} ns ({result}) at {pin} on {clock}, "
                     f"earliest arrival {arrival:.3f} ns against a {requirement:.3f} ns hold time. "
                     "Clock-tree skew is not modelled by nextpnr.")
    lines.append("")

    # Cross-domain paths
    lines += ["| From | To | Max delay ns |", "|---|---|---|"]
    for (launch, capture), delay in sorted(max_delays.items()):
        lines.append(f"| {clock_name(launch)} | {clock_name(capture)} | {delay:.2f} |")
    lines.append("")

    lines.append("Result: " + ("all checks met" if not failures else "FAILED"))
    lines += [f"- {failure}" for failure in failures]
    return "\n".join(lines) + "\n", failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr --log file")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="clock that must be present with this target")
    parser.add_argument("--timing-db", default=TIMING_DB, help="Trellis cells.json of the speed grade")
    parser.add_argument("--status", help="file holding nextpnr's exit status")
    parser.add_argument("--out-of-context", action="store_true", help="a run without global networks")
    parser.add_argument("--out", help="markdown summary to write")
    args = parser.parse_args()

    print(f"pnr_report: reading {args.report}")
    try:
        text, failures = summarize(args)
    except ReportError as error:
        print(f"pnr_report: ERROR: {error}")
        return 2
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
