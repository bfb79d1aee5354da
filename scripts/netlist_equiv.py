#!/usr/bin/env python3
"""Prove two Yosys JSON netlists of one module equivalent"""

# The post-synthesis netlist rewrites (carry_chain_ends.py,
# global_fabric_sinks.py and local_constants.py) must keep the logic. Both
# netlists are flattened onto the Yosys simulation models of the ECP5 logic
# cells and compared with equiv_make, equiv_struct, equiv_simple and
# equiv_induct. Outputs that a rewrite left unconnected ("x") get dangling
# wires first, because Yosys refuses a cell output that drives a constant.
# Every other cell (RAMs, I/O cells, the PLL, multipliers, gated global
# buffers) is cut out, its inputs becoming module outputs and its outputs
# module inputs. equiv_make compares only nets of the same name, so it would
# not see a difference at a black box's input, and the RAM models would make
# the proof take hours. No rewrite changes a RAM's contents or its ports'
# function, so comparing its pins is enough.

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

RENAMED = {"CCU2C", "LUT4"}
SIMULATED = {"CCU2C", "LUT4", "TRELLIS_FF", "PFUMX", "L6MUX21", "$scopeinfo"}


def connect_dangling_outputs(module):
    """Give every unconnected cell output a net of its own, and count them"""
    next_bit = 1 + max((bit for cell in module["cells"].values() for bits in cell["connections"].values()
                        for bit in bits if isinstance(bit, int)), default=1)
    dangling = 0
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise ValueError(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    bits[index] = next_bit
                    module["netnames"][f"$dangling{next_bit}"] = {"hide_name": 1, "bits": [next_bit]}
                    next_bit += 1
                    dangling += 1
    return dangling


def extract(path, top, new_name, ports_only=False):
    with open(path) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(top)
    if module is None:
        sys.exit(f"equiv: module {top} not found in {path}")
    try:
        dangling = connect_dangling_outputs(module)
    except ValueError as error:
        sys.exit(f"equiv: {error} in {path}")

    # Model a global buffer that is always enabled as the buffer it is
    for cell in module["cells"].values():
        if cell["type"] == "DCCA" and cell["connections"].get("CE") == ["1"]:
            cell["type"] = "LUT4"
            cell["parameters"] = {"INIT": "1010101010101010"}
            cell["connections"] = {"A": cell["connections"]["CLKI"], "B": ["0"], "C": ["0"], "D": ["0"],
                                   "Z": cell["connections"]["CLKO"]}
            cell["port_directions"] = {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"}

    # Hide every net but the ports when the two netlists come from different
    # sources, whose derived net names can match without meaning the same
    if ports_only:
        module["netnames"] = {(name if name in module.get("ports", {}) else f"$hidden${name}"): net
                              for name, net in module["netnames"].items()}

    # Turn each cell without a model into ports of the module
    ports = module.setdefault("ports", {})
    cut = 0
    for name in [name for name, cell in module["cells"].items() if cell["type"] not in SIMULATED]:
        cell = module["cells"].pop(name)
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            if direction == "inout":
                continue
            ports[f"cut.{name}.{port}"] = {"direction": "output" if direction == "input" else "input",
                                           "bits": bits}
        cut += 1

    # Give the logic cells names of their own in each netlist, so that only
    # the netlist's nets are matched and not the insides of rewritten cells
    module["cells"] = {(f"{new_name}_cell{index}" if cell["type"] in RENAMED else name): cell
                       for index, (name, cell) in enumerate(module["cells"].items())}
    return {"creator": design.get("creator", ""), "modules": {new_name: module}}, dangling, cut


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gold", help="netlist before the rewrite")
    parser.add_argument("gate", help="netlist after the rewrite")
    parser.add_argument("--top", required=True, help="module to compare")
    parser.add_argument("--log", required=True, help="Yosys log to write")
    parser.add_argument("--ports-only", action="store_true",
                        help="match the module ports only, for netlists synthesized from different sources")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        files = []
        for path, name in ((args.gold, "gold"), (args.gate, "gate")):
            design, dangling, cut = extract(path, args.top, name, args.ports_only)
            if name == "gold":
                outputs = sum(isinstance(bit, int) for port in design["modules"][name].get("ports", {}).values()
                              if port["direction"] != "input" for bit in port["bits"])
            file = Path(work) / f"{name}.json"
            file.write_text(json.dumps(design))
            files.append(file)
            print(f"equiv: {name} {path}, {dangling} unconnected outputs given wires, {cut} cells without a model cut out")
        # Elaborate each netlist on its own, because flatten uses the cell
        # parameters only after hierarchy has derived each cell
        steps = []
        for file, name in zip(files, ("gold", "gate")):
            steps += ["design -reset",
                      "read_verilog -D NO_INCLUDES +/lattice/cells_sim_ecp5.v",
                      "read_verilog -lib +/ecp5/cells_bb.v",
                      f"read_json {file}",
                      f"hierarchy -check -top {name}",
                      "proc",
                      "flatten",
                      "memory_map",
                      "async2sync",
                      "tribuf -logic",
                      "opt_clean",
                      f"design -stash {name}_design"]
        steps += ["design -reset",
                  "read_verilog -lib +/ecp5/cells_bb.v",
                  "design -copy-from gold_design -as gold gold",
                  "design -copy-from gate_design -as gate gate",
                  "design -delete gold_design",
                  "design -delete gate_design",
                  "equiv_make gold gate equiv",
                  "equiv_status",
                  "delete gold gate",
                  "equiv_struct",
                  "equiv_simple -short",
                  "equiv_simple",
                  "equiv_induct equiv/t:$*",
                  "equiv_status -assert"]
        script = "; ".join(steps)
        result = subprocess.run(["yosys", "-q", "-l", args.log, "-p", script], capture_output=True, text=True)

    log = Path(args.log).read_text() if Path(args.log).exists() else ""
    if result.returncode != 0:
        tail = (result.stderr or result.stdout).strip().splitlines()[-2:]
        sys.exit(f"equiv: not proven ({'; '.join(tail)}), see {args.log}")

    # equiv_make refuses netlists whose ports do not match, so every output
    # bit is among the matched nets counted before equiv_struct merges them
    found = re.findall(r"Found (\d+) \$equiv cells in equiv:", log)
    if len(found) < 2 or "Equivalence successfully proven!" not in log:
        sys.exit(f"equiv: no equiv_status result in {args.log}")
    print(f"equiv: {found[0]} matched nets proven equal, {outputs} driven output bits")


if __name__ == "__main__":
    main()
