"""Flow netlist prepared for gate-level simulation"""

import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_equiv import connect_dangling_outputs  # noqa: E402

# The local constant drivers of the netlist step share their names with the
# nets that they drive. nextpnr accepts that, but read_json stops on it, so
# such cells get a suffix here. The carry rewrite leaves unread outputs
# unconnected ("x"), which read_json refuses as well, so each of them gets a
# net of its own that nothing reads.
#
# Verilator cannot build the library's TRELLIS_IO, because its test of T
# against z makes T a tristate. Every pad of this design is bidirectional
# (the SRAM data pins), and the project's BB model has the same ports and
# drives B from I while T is low, so each such cell becomes a BB. No other
# cell's type, function or input changes.


def main() -> int:
    if len(sys.argv) != 4:
        print("usage: netlist_for_simulation.py NETLIST_JSON TOP OUT_JSON")
        return 2
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = design["modules"].get(sys.argv[2])
    if module is None:
        print(f"netlist_for_simulation: module {sys.argv[2]} not found in {sys.argv[1]}")
        return 1

    # Rename each cell that has a net's name
    cells = module["cells"]
    clashes = sorted(set(cells) & set(module["netnames"]))
    for name in clashes:
        new_name = f"{name}$driver"
        if new_name in cells or new_name in module["netnames"]:
            print(f"netlist_for_simulation: {new_name} is already taken")
            return 1
        cells[new_name] = cells.pop(name)

    # Simulate the bidirectional pads with the BB model
    pads = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        if cell["parameters"].get("DIR") != "BIDIR" or sorted(cell["connections"]) != ["B", "I", "O", "T"]:
            print(f"netlist_for_simulation: pad {name} is not a bidirectional TRELLIS_IO with B, I, O and T")
            return 1
        cell["type"] = "BB"
        cell["parameters"] = {}
        pads += 1

    # Give every unconnected output a dangling net
    try:
        dangling = connect_dangling_outputs(module)
    except ValueError as error:
        print(f"netlist_for_simulation: {error}")
        return 1

    with open(sys.argv[3], "w") as handle:
        json.dump(design, handle)
    print(f"netlist_for_simulation: {len(clashes)} cells renamed that had a net's name, {dangling} unconnected "
          f"outputs given dangling nets, {pads} pads simulated as BB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
