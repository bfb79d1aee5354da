#!/usr/bin/env python3
"""Murphi model runs"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

FORMAL = pathlib.Path(__file__).resolve().parent
ROOT = FORMAL.parent
LIMIT_SECONDS = 300

MODELS = ["context_protocol", "scheduler_pipeline"]

# Each fault replaces one piece of a model and names the failure it must cause.
FAULTS = [
    ("context_protocol", "no generation check on results",
     "  if result.job.generation = generation then\n",
     "  if true then\n",
     "result for"),
    ("context_protocol", "jobs issued before the pool drops its jobs",
     "engine[e].state = FREE & !abort_pending\n",
     "engine[e].state = FREE\n",
     "one owner per track"),
    ("context_protocol", "no reclaim after a pool reset",
     "    if context[t].active then\n      if context[t].owner = JOB then\n",
     "    if context[t].active then\n      if false then\n",
     "one owner per track"),
    ("context_protocol", "commands applied while a track is in flight",
     "  & (!context[command.track].active | context[command.track].owner = STORE)\n",
     "  & (!context[command.track].active | true)\n",
     "one owner per track"),
    ("context_protocol", "generation cleared by a ctl reset",
     "  resets_left := resets_left - 1;\n  generation := generation + 1;\n",
     "  resets_left := resets_left - 1;\n  generation := 0;\n",
     "one owner per track"),
    ("context_protocol", "commands never applied to an active track",
     "  & (!context[command.track].active | context[command.track].owner = STORE)\n",
     "  & (!context[command.track].active | false)\n",
     "every host command retires"),
    ("context_protocol", "result queue one entry short",
     '    assert queue_count < TRACKS "result queue overflow";\n',
     '    assert queue_count < TRACKS - 1 "result queue overflow";\n',
     "result queue overflow"),
    ("scheduler_pipeline", "interlock against S1 only",
     "  return in_pipe(s1, t) | in_pipe(s2, t);\n",
     "  return in_pipe(s1, t);\n",
     "one owner per track"),
    ("scheduler_pipeline", "no generation check on results",
     "    case RESULT, ACQ_RESULT:\n      decided.apply := decided.job.generation = generation;\n",
     "    case RESULT, ACQ_RESULT:\n      decided.apply := true;\n",
     "result for"),
    ("scheduler_pipeline", "second issue while an issue is in S3",
     "  return (s1.valid & is_issue(s1.kind)) | (s2.valid & is_issue(s2.kind))\n"
     "         | (s3.valid & is_issue(s3.kind));\n",
     "  return (s1.valid & is_issue(s1.kind)) | (s2.valid & is_issue(s2.kind));\n",
     "one job per engine"),
    ("scheduler_pipeline", "issues not squashed when the sweep starts",
     "    squash_issue(s3);\n",
     "",
     "one owner per track"),
    ("scheduler_pipeline", "jobs issued before the pool drops its jobs",
     "  issue_allowed := !issue_in_pipe() & !abort_pending & ",
     "  issue_allowed := !issue_in_pipe() & ",
     "one owner per track"),
    ("scheduler_pipeline", "hand-off issue without the generation check",
     "      decided.apply := decided.entry.active & decided.job.generation = generation;\n",
     "      decided.apply := decided.entry.active;\n",
     "hand-off dwells belong to their search"),
    ("scheduler_pipeline", "hand-off issue not squashed when the sweep starts",
     "    if op.kind = ISSUE | op.kind = HANDOFF_ISSUE | op.kind = ACQ_ISSUE then\n",
     "    if op.kind = ISSUE | op.kind = ACQ_ISSUE then\n",
     "hand-off dwells belong to their search"),
    ("scheduler_pipeline", "hand-off beats left on the result path",
     "  if result.valid & search.state != FREE then\n",
     "  if false then\n",
     "hand-off beat on the result path"),
    ("scheduler_pipeline", "acquisition result taken with every search in use",
     "  elsif acq_result.valid & search.state = FREE & !interlocked(acq_result.job.track) then\n",
     "  elsif acq_result.valid & !interlocked(acq_result.job.track) then\n",
     "acquisition result accepted with no free search"),
    ("scheduler_pipeline", "hand-off done leaves the job-table entry booked",
     "      if s3.apply then\n        free_booking(job_table[s3.engine]);\n        if search.state = ENDED",
     "      if s3.apply then\n        if search.state = ENDED",
     "hand-off dwells belong to their search"),
    ("scheduler_pipeline", "commands applied while the hand-off holds the track",
     "        decided.apply := decided.entry.owner = STORE;\n      end;\n    case ISSUE:",
     "        decided.apply := decided.entry.owner != JOB;\n      end;\n    case ISSUE:",
     "one owner per track"),
    ("scheduler_pipeline", "hand-off entry released while its dwell runs",
     "  elsif search.release & !done_in_pipe() & !interlocked(search.track) then\n",
     "  elsif (search.release | search.state = FLIGHT) & !done_in_pipe() & !interlocked(search.track) then\n",
     "hand-off dwells belong to their search"),
    ("scheduler_pipeline", "parked command not taken up by a write-back",
     "  case WRITEBACK:\n    return true;\n",
     "  case WRITEBACK:\n    return false;\n",
     "the scheduler can drain"),
]


def run(command, log, timeout):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              timeout=timeout).returncode


def check(name, source, build, timeout=LIMIT_SECONDS):
    """Build and run one model; return (passed, states, rules, seconds, report)."""
    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            sys.exit(f"FAIL: {tool} not found")

    c_file = build / f"{name}.c"
    binary = build / name
    report = build / f"{name}.txt"

    # Generate and compile the verifier
    if run(["rumur", "--threads", "2",
            str(source), "--output", str(c_file)], build / f"{name}.rumur.log", 120):
        sys.exit(f"FAIL: rumur rejected {source}, see {build / (name + '.rumur.log')}")
    if run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(binary), str(c_file),
            "-lpthread"], build / f"{name}.cc.log", 600):
        sys.exit(f"FAIL: cc failed on {c_file}")

    # Run it under the time limit
    start = time.monotonic()
    try:
        run([str(binary)], report, timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: {name} ran past {timeout} s")
    seconds = time.monotonic() - start

    text = report.read_text()
    found = re.search(r"(\d+) states, (\d+) rules fired in", text)
    if found is None:
        sys.exit(f"FAIL: no state count in {report}")
    if "No error found" in text:
        passed = True
    elif "error(s) found" in text:
        passed = False
    else:
        sys.exit(f"FAIL: no status line in {report}")
    return passed, int(found.group(1)), int(found.group(2)), seconds, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--faults", action="store_true")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    version = subprocess.run(["rumur", "--version"], capture_output=True,
                             text=True).stdout.strip()
    print(f"rumur: {version}", flush=True)
    failures = 0

    # Check the models as committed
    for name in MODELS:
        print(f"model {name}: running", flush=True)
        passed, states, rules, seconds, text = check(name, FORMAL / f"{name}.m", build)
        verdict = "pass" if passed else "FAIL"
        print(f"model {name}: {verdict}, {states} states, {rules} rules fired, "
              f"{seconds:.1f} s", flush=True)
        if not passed:
            failures += 1
            print("\n".join(text.splitlines()[:12]))

    # Plant each fault in a copy and expect a failure
    if arguments.faults:
        for index, (name, title, old, new, expected) in enumerate(FAULTS):
            source = (FORMAL / f"{name}.m").read_text()
            if source.count(old) != 1:
                sys.exit(f"FAIL: fault '{title}' does not match {name}.m once")
            mutant = f"{name}_fault{index}"
            (build / f"{mutant}.m").write_text(source.replace(old, new))
            print(f"fault {index} in {name} ({title}): running", flush=True)
            passed, states, rules, seconds, text = check(mutant, build / f"{mutant}.m", build)
            lines = [line.strip() for line in text.splitlines()]
            marker = "The following is the error trace for the error:"
            reason = ""
            if marker in lines:
                reason = next((line for line in lines[lines.index(marker) + 1:] if line), "")
            else:
                reason = next((line for line in lines if line.startswith("liveness property")), "")
            caught = not passed and expected in reason
            verdict = "caught" if caught else "MISSED"
            print(f"fault {index} in {name}: {verdict} after {states} states, "
                  f"{seconds:.1f} s: {reason}", flush=True)
            if not caught:
                failures += 1

    if failures:
        print(f"FAIL: {failures} check(s) failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
