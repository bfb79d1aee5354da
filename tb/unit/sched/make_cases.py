#!/usr/bin/env python3
"""Scheduler directed cases as testbench steps"""

import argparse
import json
import sys

COMMANDS = {"PREDICT": 0, "CANCEL": 1, "RETASK": 2}
STATUS = {"APPLIED": 0, "NO_TRACK": 1, "BUSY": 2}
OWNERS = {"STORE": 0, "JOB": 1, "LOOP": 2, "idle": 3}
MODES = {"ACQUIRE": 0, "NARROW": 1, "TRACK": 2}

# Timing qualifiers of a step
WHEN_NONE, WHEN_FIRST_CYCLE, WHEN_OWNER_JOB, WHEN_OWNER_LOOP, WHEN_OFFSETS, WHEN_ALL_ISSUED, WHEN_SEARCH = range(7)


class CaseError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise CaseError(text)


def only(item, keys):
    extra = set(item) - set(keys)
    need(not extra, f"unknown keys {sorted(extra)} in {item}")


def track_range(value, tracks):
    if value == "all":
        return 0, tracks - 1
    if isinstance(value, list):
        need(len(value) == 2, f"track range {value} needs a first and a last track")
        first, _ = track_range(value[0], tracks)
        last, _ = track_range(value[1], tracks)
        need(first <= last, f"track range {value} runs backwards")
        return first, last
    need(isinstance(value, int) and 0 <= value < tracks, f"track {value} outside the case's {tracks} tracks")
    return value, value


def step_line(step, tracks):
    """Return the step as (kind, six integers) and its offsets"""
    offsets = step.get("offsets_from_issue_select", [])
    when = WHEN_OFFSETS if offsets else WHEN_NONE
    if "host" in step:
        only(step, ["host", "track", "tag", "at_first_cycle_after_reset", "while", "during_search_of",
                    "offsets_from_issue_select"])
        need(step["host"] in COMMANDS, f"host command {step['host']}")
        first, _ = track_range(step["track"], tracks)
        searched = 0
        if step.get("at_first_cycle_after_reset"):
            when = WHEN_FIRST_CYCLE
        if "while" in step:
            need(step["while"] in ("owner JOB", "owner LOOP"), f"host while {step['while']}")
            when = WHEN_OWNER_JOB if step["while"] == "owner JOB" else WHEN_OWNER_LOOP
        if "during_search_of" in step:
            searched, _ = track_range(step["during_search_of"], tracks)
            when = WHEN_SEARCH
        return ("host", COMMANDS[step["host"]], first, step["tag"], when, searched, 0), offsets
    if "handoff" in step:
        only(step, ["handoff"])
        body = step["handoff"]
        only(body, ["track", "mode", "epochs"])
        need(body["mode"] in ("NARROW", "TRACK"), f"handoff mode {body['mode']}")
        need(body.get("epochs", "aligned") == "aligned", f"handoff epochs {body.get('epochs')}")
        first, last = track_range(body["track"], tracks)
        return ("handoff", first, last, MODES[body["mode"]], 0, 0, 0), offsets
    if "search" in step:
        only(step, ["search"])
        only(step["search"], ["track"])
        first, _ = track_range(step["search"]["track"], tracks)
        return ("search", first, 0, 0, 0, 0, 0), offsets
    if "ready" in step:
        only(step, ["ready", "same_cycle"])
        ready = step["ready"] if isinstance(step["ready"], list) else [step["ready"]]
        need(1 <= len(ready) <= 2, "ready takes one or two tracks")
        for track in ready:
            track_range(track, tracks)
        second = ready[1] if len(ready) > 1 else -1
        return ("ready", ready[0], second, int(bool(step.get("same_cycle"))), 0, 0, 0), offsets
    if "pool" in step:
        only(step, ["pool", "group", "engine", "hold_result", "before_pool_drop"])
        need(step["pool"] == "finish", f"pool {step['pool']}")
        need(("group" in step) != ("engine" in step), "pool finish names a group or an engine")
        if "engine" in step:
            need(step["engine"] in (12, 13), f"engine {step['engine']}")
            unit, index = 1, step["engine"] - 12
        else:
            need(0 <= step["group"] < 4, f"group {step['group']}")
            unit, index = 0, step["group"]
        hold = int(bool(step.get("hold_result") or step.get("before_pool_drop")))
        need(hold, "a finished result must be held or released before the pool drop")
        return ("pool", unit, index, hold, int(bool(step.get("before_pool_drop"))), 0, 0), offsets
    if "release_result" in step:
        only(step, ["release_result"])
        need(step["release_result"] == "first cycle after reset", f"release_result {step['release_result']}")
        return ("release", WHEN_FIRST_CYCLE, 0, 0, 0, 0, 0), offsets
    if "hold_pool_drop" in step:
        only(step, ["hold_pool_drop"])
        return ("hold_drop", int(step["hold_pool_drop"]), 0, 0, 0, 0, 0), offsets
    if "pool_reset" in step:
        only(step, ["pool_reset", "offsets_from_issue_select", "when"])
        if "when" in step:
            need(step["when"] == "all 48 jobs issued", f"pool_reset when {step['when']}")
            when = WHEN_ALL_ISSUED
        return ("pool_reset", int(step["pool_reset"]), when, 0, 0, 0, 0), offsets
    if "ctl_reset" in step:
        only(step, ["ctl_reset"])
        return ("ctl_reset", int(step["ctl_reset"]), 0, 0, 0, 0, 0), offsets
    if "loop" in step:
        only(step, ["loop", "track"])
        need(step["loop"] == "hold", f"loop {step['loop']}")
        first, _ = track_range(step["track"], tracks)
        return ("loop_hold", first, 0, 0, 0, 0, 0), offsets
    if "periods" in step:
        only(step, ["periods"])
        return ("periods", int(step["periods"]), 0, 0, 0, 0, 0), offsets
    if "engine_timing" in step:
        only(step, ["engine_timing"])
        need(step["engine_timing"] == "fetch_and_stream", f"engine_timing {step['engine_timing']}")
        return ("engine_timing", 1, 0, 0, 0, 0, 0), offsets
    if "acquire" in step:
        only(step, ["acquire", "results"])
        body = step["acquire"]
        only(body, ["tracks", "handoff_frame_lead"])
        need(step.get("results") == "together", f"acquire results {step.get('results')}")
        first, last = track_range(body["tracks"], tracks)
        lead = body["handoff_frame_lead"]
        need(isinstance(lead, int) and 0 <= lead < 1000, f"handoff_frame_lead {lead}")
        return ("acquire", first, last, lead, 0, 0, 0), offsets
    if "engines_free" in step:
        only(step, ["engines_free"])
        need(step["engines_free"] == [12], f"engines_free {step['engines_free']}")
        return ("entries_free", 1, 0, 0, 0, 0, 0), offsets
    raise CaseError(f"unknown step {step}")


def expect_line(item, tracks):
    """Return the expectation as (kind, four integers)"""
    if "cmd_done" in item:
        only(item, ["cmd_done", "after", "before", "within_us_of_command"])
        body = item["cmd_done"]
        need(body["status"] in STATUS, f"status {body['status']}")
        if "before" in item:
            need("after" not in item and "within_us_of_command" not in item, "cmd_done before takes no other bound")
            need(item["before"].startswith("hand-off record of track "), f"cmd_done before {item['before']}")
            searched, _ = track_range(int(item["before"].split()[-1]), tracks)
            return ("cmd_done_before_record", body["tag"], STATUS[body["status"]], searched, 0)
        after = item.get("after", "")
        need(after in ("", "write-back", "write-back of the dwell", "hand-off write-back"), f"cmd_done after {after}")
        if after == "hand-off write-back":
            within = item.get("within_us_of_command")
            need(isinstance(within, int) and within > 0, f"cmd_done within_us_of_command {within}")
            return ("cmd_done_after_handoff", body["tag"], STATUS[body["status"]], 0, within)
        need("within_us_of_command" not in item, "within_us_of_command needs the hand-off write-back")
        return ("cmd_done", body["tag"], STATUS[body["status"]], int(bool(after)), 0)
    if "no_request_while" in item:
        only(item, ["no_request_while"])
        need(item["no_request_while"] == "POOL_IDLE low", f"no_request_while {item['no_request_while']}")
        return ("no_request_idle_low", 0, 0, 0, 0)
    if "acq_start" in item:
        only(item, ["acq_start", "after"])
        need(item["after"] == "POOL_IDLE high", f"acq_start after {item['after']}")
        first, _ = track_range(item["acq_start"]["track"], tracks)
        return ("acq_start_after_idle", first, 0, 0, 0)
    if "owner" in item:
        only(item, ["owner", "after", "while", "jobs_in_pool"])
        first, _ = track_range(item["owner"]["track"], tracks)
        need(item["owner"]["is"] in OWNERS, f"owner {item['owner']['is']}")
        when = 0
        if "after" in item:
            need(item["after"] == "sweep", f"owner after {item['after']}")
            when = 1
        if "while" in item:
            need(item["while"] == "job in flight", f"owner while {item['while']}")
            when = 2
        return ("owner", first, OWNERS[item["owner"]["is"]], when, item.get("jobs_in_pool", -1))
    if "request_generation" in item:
        only(item, ["request_generation"])
        need(item["request_generation"] == "never the new generation before the sweep ends",
             f"request_generation {item['request_generation']}")
        return ("request_generation", 0, 0, 0, 0)
    if "dropped_results" in item:
        only(item, ["dropped_results"])
        value = item["dropped_results"]
        if value == "every result of the old generation":
            return ("dropped_results", -1, 0, 0, 0)
        need(isinstance(value, int), f"dropped_results {value}")
        return ("dropped_results", value, 0, 0, 0)
    if "no_protocol_error" in item:
        only(item, ["no_protocol_error"])
        need(item["no_protocol_error"] is True, "no_protocol_error must be true")
        return ("no_protocol_error", 0, 0, 0, 0)
    if "result_queue_entries" in item:
        only(item, ["result_queue_entries"])
        return ("result_queue_entries", item["result_queue_entries"], 0, 0, 0)
    if "generation" in item:
        only(item, ["generation"])
        need(item["generation"] == "advanced by 2 and never cleared", f"generation {item['generation']}")
        return ("generation", 2, 0, 0, 0)
    if "measurement_records" in item:
        only(item, ["measurement_records"])
        first, _ = track_range(item["measurement_records"]["track"], tracks)
        return ("measurement_records", first, item["measurement_records"]["count"], 0, 0)
    if "issue_spacing_cycles_min" in item:
        only(item, ["issue_spacing_cycles_min"])
        return ("issue_spacing", item["issue_spacing_cycles_min"], 0, 0, 0)
    if "requests_to_busy_entry" in item:
        only(item, ["requests_to_busy_entry"])
        return ("busy_entry", item["requests_to_busy_entry"], 0, 0, 0)
    if "fetch_req" in item:
        only(item, ["fetch_req", "after"])
        first, _ = track_range(item["fetch_req"]["track"], tracks)
        need(item["after"].startswith("result of track "), f"fetch_req after {item['after']}")
        before, _ = track_range(int(item["after"].split()[-1]), tracks)
        return ("fetch_after_result", first, before, 0, 0)
    if "context" in item:
        only(item, ["context", "mode"])
        first, _ = track_range(item["context"]["track"], tracks)
        need(item["context"]["is"] == "retask predict", f"context {item['context']['is']}")
        need(item["mode"] in MODES, f"mode {item['mode']}")
        return ("context_retask", first, MODES[item["mode"]], 0, 0)
    if "mode" in item:
        only(item, ["mode"])
        body = item["mode"]
        only(body, ["track", "is", "unless"])
        first, _ = track_range(body["track"], tracks)
        need(body["is"] in MODES, f"mode {body['is']}")
        unless = body.get("unless", "")
        need(unless in ("", "squashed: TRACK"), f"mode unless {unless}")
        return ("mode", first, MODES[body["is"]], int(bool(unless)), 0)
    if "ctx_load" in item:
        only(item, ["ctx_load", "carries"])
        first, _ = track_range(item["ctx_load"]["track"], tracks)
        need(item["carries"] == "retask predict", f"ctx_load carries {item['carries']}")
        return ("ctx_load_retask", first, 0, 0, 0)
    if "result_port_ready_low_cycles" in item:
        only(item, ["result_port_ready_low_cycles"])
        return ("result_port_ready_low", item["result_port_ready_low_cycles"], 0, 0, 0)
    if "result_queue_peak_max" in item:
        only(item, ["result_queue_peak_max"])
        return ("result_queue_peak", item["result_queue_peak_max"], 0, 0, 0)
    if "loop_cycles_per_update_max" in item:
        only(item, ["loop_cycles_per_update_max"])
        return ("loop_cycles", item["loop_cycles_per_update_max"], 0, 0, 0)
    if "dwell_order" in item:
        only(item, ["dwell_order"])
        need(item["dwell_order"] == "every dwell n + 1 starts from the write-back of dwell n",
             f"dwell_order {item['dwell_order']}")
        return ("dwell_order", 0, 0, 0, 0)
    if "every_track_updated_within_ms" in item:
        only(item, ["every_track_updated_within_ms", "from"])
        need(item["from"] == "pool reset release", f"updated from {item['from']}")
        return ("updated_within", item["every_track_updated_within_ms"], 0, 0, 0)
    if "mode_after_reclaim" in item:
        only(item, ["mode_after_reclaim"])
        need(item["mode_after_reclaim"] in MODES, f"mode_after_reclaim {item['mode_after_reclaim']}")
        return ("mode_after_reclaim", MODES[item["mode_after_reclaim"]], 0, 0, 0)
    if "handoff_searches" in item:
        only(item, ["handoff_searches", "last_dwell_within_us_of_handoff_frame", "record_within_us_of_result", "then"])
        first, last = track_range(item["handoff_searches"]["tracks"], tracks)
        only(item["handoff_searches"], ["tracks"])
        need(item.get("then") == "written back in mode TRACK", f"handoff_searches then {item.get('then')}")
        dwell = item["last_dwell_within_us_of_handoff_frame"]
        record = item["record_within_us_of_result"]
        need(isinstance(dwell, int) and isinstance(record, int) and 0 < dwell <= record,
             f"handoff_searches bounds {dwell} and {record}")
        return ("handoff_searches", first, last, dwell, record)
    if "tracking_after_handoff" in item:
        only(item, ["tracking_after_handoff"])
        only(item["tracking_after_handoff"], ["track"])
        first, _ = track_range(item["tracking_after_handoff"]["track"], tracks)
        return ("tracking_after_handoff", first, 0, 0, 0)
    if "tracking_updates" in item:
        only(item, ["tracking_updates", "within_us_of_dwell_end"])
        only(item["tracking_updates"], ["tracks"])
        first, last = track_range(item["tracking_updates"]["tracks"], tracks)
        within = item["within_us_of_dwell_end"]
        need(isinstance(within, int) and within > 0, f"within_us_of_dwell_end {within}")
        return ("tracking_updates", first, last, within, 0)
    raise CaseError(f"unknown expectation {item}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases")
    parser.add_argument("output")
    parser.add_argument("--names", help="write the case names here, one a line")
    arguments = parser.parse_args()

    with open(arguments.cases) as handle:
        cases = json.load(handle)["cases"]
    lines = []
    names = []
    try:
        for case in cases:
            only(case, ["name", "found_by", "tracks", "steps", "expect"])
            name = case["name"]
            need(name not in names and " " not in name, f"case name {name}")
            tracks = case["tracks"]
            need(1 <= tracks <= 64, f"{name}: tracks {tracks}")
            steps = []
            offsets = []
            searched = set()
            for step in case["steps"]:
                line, step_offsets = step_line(step, tracks)
                if line[0] == "search":
                    searched.add(line[1])
                if line[0] == "host" and line[4] == WHEN_SEARCH:
                    need(line[5] in searched, f"{name}: no search step for track {line[5]} before its command")
                need(not (offsets and step_offsets), f"{name}: offsets on two steps")
                if step_offsets:
                    offsets = step_offsets
                steps.append(line)
            expects = [expect_line(item, tracks) for item in case["expect"]]
            need(expects, f"{name}: no expectation")
            lines.append(f"case {name} {tracks} {len(steps)} {len(expects)} {len(offsets)}")
            if offsets:
                lines.append(" ".join(str(offset) for offset in offsets))
            lines += [" ".join(str(field) for field in step) for step in steps]
            lines += [" ".join(str(field) for field in expect) for expect in expects]
            names.append(name)
            print(f"make_cases: {name}, {len(steps)} steps, {len(expects)} expectations"
                  + (f", offsets {offsets}" if offsets else ""))
    except (CaseError, KeyError, TypeError, ValueError) as error:
        print(f"make_cases: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\nend\n")
    if arguments.names:
        with open(arguments.names, "w") as handle:
            handle.write("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
