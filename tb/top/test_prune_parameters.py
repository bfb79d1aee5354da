"""Parameter pruning case: declared parameters stay, others go"""

import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "prune_parameters"

KEPT = {"flop": {"CEMUX", "CLKMUX", "GSR", "LSRMODE", "LSRMUX", "REGSET", "SRMODE"},
        "delay": {"MODE", "OFFSET", "TAPS"}}
REMOVED = {"TAP_STEP_PS", "WAIT_FOR_EDGE"}


def load(path: pathlib.Path):
    spec = importlib.util.spec_from_file_location("prune_parameters", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def parameters_of(text: str, instance: str) -> set[str]:
    block = text.split(f") {instance} (")[0].rsplit("#(", 1)[1]
    return {line.strip().split("(")[0].lstrip(".") for line in block.splitlines() if line.strip().startswith(".")}


def main() -> int:
    script = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tb" / "top" / "prune_parameters.py"
    prune = load(script)
    names = prune.declared((CASE / "models.v").read_text())
    text, removed = prune.prune((CASE / "netlist.v").read_text(), names)
    failures = 0

    # Check each instance keeps exactly its declared parameters
    for instance, expected in KEPT.items():
        got = parameters_of(text, instance)
        print(f"prune case: {instance} keeps {' '.join(sorted(got))}")
        if got != expected:
            print(f"prune case: FAIL, {instance} lost {' '.join(sorted(expected - got)) or 'nothing'}"
                  f" and kept {' '.join(sorted(got - expected)) or 'nothing'} besides")
            failures += 1
    if removed != len(REMOVED) or any(name in text for name in REMOVED):
        print(f"prune case: FAIL, {removed} parameters removed, expected {' '.join(sorted(REMOVED))}")
        failures += 1
    if "LIMIT" in names.get("DELAY_CELL", set()):
        print("prune case: FAIL, a localparam was taken as a parameter")
        failures += 1
    print("prune case: PASS" if failures == 0 else f"prune case: FAIL with {failures} errors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
