#!/usr/bin/env python3
"""Prove the engine's carry chain blocks equal to the expressions they replace"""

# Each block of tests/cases/carry_chain/blocks.sv is flattened onto the Yosys
# cell library's LUT4, LUT2 and CCU2C models and proven with sat over all
# inputs. Each block is then proven again with one LUT entry flipped, which
# must give a counterexample. A planted entry that no input reaches (the
# generate of a half that always propagates there) would pass, so every plant
# names an entry that the block reads and whose value sets its output.

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
WORK = ROOT / "build" / "unit" / "carry_chain"
SOURCES = ["rtl/pool/carry_chain.sv", "rtl/pool/carry_fold.sv", "rtl/pool/carry_compare.sv",
           "rtl/pool/lane_mux.sv", "tests/cases/carry_chain/blocks.sv"]

# Proof top, planted cell, its table and the entry to flip
BLOCKS = [
    ("psi_load_proof", "block.chain.g_cell[2].pair", "INIT1", 6),
    ("energy_clear_proof", "block.chain.g_cell[5].pair", "INIT0", 2),
    ("first_sample_proof", "block.chain.g_cell[3].pair", "INIT1", 4),
    ("peak_compare_proof", "block.chain.g_cell[4].pair", "INIT1", 4),
    ("readout_proof", "block.g_chain[3].chain.g_cell[1].pair", "INIT1", 5),
]

PROVEN = "SAT proof finished - no model found: SUCCESS!"
REFUTED = "SAT proof finished - model found: FAIL!"


def yosys(script, log):
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=ROOT, capture_output=True, text=True)
    text = log.read_text() if log.exists() else ""
    return result.returncode, text + result.stdout + result.stderr


def read_design(top):
    return (f"read_slang -v flow/ccu2c_bb.v --top {top} {' '.join(SOURCES)}; "
            "read_verilog -D NO_INCLUDES +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh")


def prove(top, plant=None):
    steps = [read_design(top)]
    if plant:
        cell, table, value = plant
        steps.append(f"setparam -set {table} 16'b{value} {top}/{cell}")
    steps += [f"hierarchy -check -top {top}", "proc", "flatten -wb", "opt_clean",
              "select -assert-none t:CCU2C t:LUT4 t:LUT2",
              "select -assert-min 1 t:$xor t:$mux %u",
              "sat -verify -prove same 1 -show-inputs"]
    name = top + ("_planted" if plant else "")
    return yosys("; ".join(steps), WORK / f"{name}.log")


def cell_table(top, cell, table):
    json_path = WORK / f"{top}.json"
    status, text = yosys(f"{read_design(top)}; select {top}; write_json -selected {json_path}",
                         WORK / f"{top}_read.log")
    if status != 0:
        return None, text
    module = json.loads(json_path.read_text())["modules"].get(top)
    if module is None:
        return None, f"module {top} not found"
    if cell not in module["cells"]:
        return None, f"cell {cell} not found in {top}"
    value = module["cells"][cell]["parameters"].get(table, "")
    if len(value) != 16:
        return None, f"{cell} {table} is {value!r}, not 16 bits"
    return value, ""


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for top, cell, table, entry in BLOCKS:
        print(f"carry_chain test: proving {top}", flush=True)
        status, text = prove(top)
        if status == 0 and PROVEN in text:
            print(f"carry_chain test: {top} proven equal")
            passed += 1
        else:
            print(f"carry_chain test: FAIL {top} not proven (exit {status}, see {WORK / (top + '.log')})")
            failed += 1

        try:
            value, error = cell_table(top, cell, table)
        except (OSError, ValueError, KeyError) as problem:
            value, error = None, repr(problem)
        if value is None:
            print(f"carry_chain test: FAIL {top} cannot be planted: {error.strip()[-300:]}")
            failed += 1
            continue
        position = 15 - entry
        planted = value[:position] + ("1" if value[position] == "0" else "0") + value[position + 1:]
        status, text = prove(top, (cell, table, planted))
        if REFUTED in text:
            print(f"carry_chain test: {top} with {cell} {table} entry {entry} flipped ({value} to {planted}) refused")
            passed += 1
        else:
            print(f"carry_chain test: FAIL {top} with entry {entry} flipped was not refused (exit {status})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
