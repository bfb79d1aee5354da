#!/usr/bin/env python3
"""Routed clock-crossing check"""

import argparse
import sys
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
    parser.add_argument("--list", type=int, default=10, help="late endpoints to list per failing pair")
    parser.add_argument("--out", help="markdown table to write")
    args = parser.parse_args()
    args.aligned_capture = args.aligned_capture or [ALIGNED_CAPTURE]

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
