#!/usr/bin/env python3
"""Prove a rewritten Yosys JSON netlist equal to its source, cone by cone"""

# The netlist step changes only combinational logic next to the pins it
# touches, so the proof works pin by pin instead of on the whole design.
# A cell that both netlists hold with the same type and parameters is a
# boundary cell: its outputs are the same signals in both. Every input pin of
# a boundary cell and every output port bit is then an obligation. Where both
# sides reach the same boundary output or constant, the obligation holds as it
# stands. Otherwise each side's value is built back through the cells that
# differ (new, removed or changed LUT4 and CCU2C cells, and global buffers
# with CE tied high, which pass their input) to boundary outputs, constants and
# module inputs, and the two are compared on every assignment of those
# sources. An unconnected input is a free source of its own, so a result that
# depends on it fails. Boundary cells keep their own function, so equal
# inputs at each of them make the two netlists equal.

import argparse
import json
import sys
from collections import Counter

MAX_SOURCES = 20
EVALUATED = {"LUT4", "CCU2C"}


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(top)
    if module is None:
        raise ValueError(f"module {top} not found in {path}")
    return module


def parameter_bits(value, width, where):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and not set(value) - {"0", "1"}:
        if len(value) > width and set(value[:-width]) - {"0"}:
            raise ValueError(f"{where}: {value!r} is wider than {width} bits")
        return int(value, 2)
    raise ValueError(f"{where}: {value!r} is not a binary parameter")


class Side:
    """One netlist with its drivers and its cells classified"""

    def __init__(self, label, module, boundary):
        self.label = label
        self.module = module
        self.cells = module["cells"]
        self.boundary = boundary
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise ValueError(f"{label}: cell {name} has no port directions")
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.drivers:
                            raise ValueError(f"{label}: net {bit} has two drivers")
                        self.drivers[bit] = (name, port, index)
        self.inputs = {}
        for name, port in module.get("ports", {}).items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.inputs[bit] = ("port", name, index)

    def source(self, bit, where):
        """Name a signal by what drives it, following always-on global buffers"""
        seen = 0
        while True:
            if bit in ("0", "1"):
                return ("const", bit)
            if isinstance(bit, str):
                return ("free", self.label, where)
            if bit in self.inputs:
                return self.inputs[bit]
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit)
            name, port, index = driver
            cell = self.cells[name]
            if cell["type"] == "DCCA" and cell["connections"].get("CE") == ["1"]:
                bit = cell["connections"]["CLKI"][0]
                seen += 1
                if seen > 8:
                    raise ValueError(f"{self.label}: global buffers in a loop at {name}")
                continue
            if name in self.boundary:
                return ("cell", name, port, index)
            return ("logic", self.label, name, port, index)


class Cone:
    """Truth tables over a shared set of sources, one bit per assignment"""

    def __init__(self):
        self.variables = {}
        self.tables = {}

    def support(self, side, signal, found, stack):
        if signal[0] != "logic":
            if signal[0] != "const":
                found.setdefault(signal, len(found))
            return
        _, _, name, _, _ = signal
        if (side.label, name) in stack:
            raise ValueError(f"{side.label}: combinational loop through {name}")
        cell = side.cells[name]
        if cell["type"] not in EVALUATED:
            raise ValueError(f"{side.label}: cell {name} of type {cell['type']} differs between the "
                             "netlists and has no logic model here")
        stack.add((side.label, name))
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for index, bit in enumerate(bits):
                    self.support(side, side.source(bit, f"{name}.{port}[{index}]"), found, stack)
        stack.discard((side.label, name))

    def prepare(self, variables):
        self.variables = variables
        self.size = 1 << len(variables)
        self.ones = (1 << self.size) - 1
        self.tables = {}
        self.free_tables = {}

    def variable(self, index):
        table = 0
        period = 1 << index
        for start in range(0, self.size, 2 * period):
            table |= ((1 << period) - 1) << (start + period)
        return table

    def value(self, side, signal):
        kind = signal[0]
        if kind == "const":
            return self.ones if signal[1] == "1" else 0
        if kind != "logic":
            return self.variable(self.variables[signal])
        key = signal
        if key in self.tables:
            return self.tables[key]
        _, _, name, port, _ = signal
        cell = side.cells[name]
        outputs = self.evaluate(side, name, cell)
        for output_port, table in outputs.items():
            self.tables[("logic", side.label, name, output_port, 0)] = table
        return self.tables[key]

    def pin(self, side, name, cell, port):
        bits = cell["connections"].get(port)
        if bits is None:
            raise ValueError(f"{side.label}: a {cell['type']} has no {port} connection")
        return self.value(side, side.source(bits[0], f"{name}.{port}[0]"))

    def lut(self, init, a, b, c, d):
        result = 0
        for entry in range(16):
            if not (init >> entry) & 1:
                continue
            term = self.ones
            for position, table in enumerate((a, b, c, d)):
                term &= table if (entry >> position) & 1 else ~table & self.ones
            result |= term
        return result

    def evaluate(self, side, name, cell):
        where = f"{side.label}: {name}"
        params = cell.get("parameters", {})
        if cell["type"] == "LUT4":
            init = parameter_bits(params.get("INIT"), 16, where)
            return {"Z": self.lut(init, *(self.pin(side, name, cell, port) for port in "ABCD"))}

        carry = self.pin(side, name, cell, "CIN")
        outputs = {}
        for half in (0, 1):
            init = parameter_bits(params.get(f"INIT{half}"), 16, where)
            inject = params.get(f"INJECT1_{half}")
            if inject not in ("YES", "NO"):
                raise ValueError(f"{where}: INJECT1_{half} is {inject!r}")
            a, b, c, d = (self.pin(side, name, cell, f"{port}{half}") for port in "ABCD")
            lut4 = self.lut(init, a, b, c, d)
            lut2 = self.lut(init & 0xF, a, b, 0, 0)
            gated_carry = 0 if inject == "YES" else carry
            gated_lut2 = 0 if inject == "YES" else lut2
            outputs[f"S{half}"] = lut4 ^ gated_carry
            carry = (~lut4 & self.ones & gated_lut2) | (lut4 & carry)
        outputs["COUT"] = carry
        return outputs


def describe(signal):
    kind = signal[0]
    if kind == "const":
        return f"constant {signal[1]}"
    if kind in ("cell", "logic"):
        return f"{signal[-3]}.{signal[-2]}[{signal[-1]}]"
    return " ".join(str(part) for part in signal)


def prove(source_module, rewritten_module, limit):
    source_cells = source_module["cells"]
    rewritten_cells = rewritten_module["cells"]

    # Boundary cells are those both netlists hold unchanged in type and
    # parameters. A logic cell whose inputs were rewired is evaluated instead,
    # because a rewrite can cut an input that its table ignores (the carry in
    # of a chain head that already generates its own carry).
    def inputs(cell):
        return {port: bits for port, bits in cell["connections"].items()
                if cell["port_directions"].get(port) == "input"}

    boundary = {name for name, cell in rewritten_cells.items()
                if name in source_cells and source_cells[name]["type"] == cell["type"]
                and source_cells[name].get("parameters", {}) == cell.get("parameters", {})
                and (cell["type"] not in EVALUATED or inputs(source_cells[name]) == inputs(cell))}
    only_source = Counter(cell["type"] for name, cell in source_cells.items() if name not in rewritten_cells)
    only_rewritten = Counter(cell["type"] for name, cell in rewritten_cells.items() if name not in source_cells)
    changed = Counter(cell["type"] for name, cell in rewritten_cells.items()
                      if name in source_cells and name not in boundary)
    changed.update(source_cells[name]["type"] for name in rewritten_cells
                   if name in source_cells and name not in boundary
                   and source_cells[name]["type"] != rewritten_cells[name]["type"])
    for counts, what in ((only_source, "removed"), (only_rewritten, "added"), (changed, "changed")):
        for cell_type in counts:
            if cell_type not in EVALUATED:
                raise ValueError(f"{counts[cell_type]} {cell_type} cells {what}, which this proof cannot "
                                 "evaluate")

    source_ports = source_module.get("ports", {})
    rewritten_ports = rewritten_module.get("ports", {})
    if {name: port["direction"] for name, port in source_ports.items()} != \
            {name: port["direction"] for name, port in rewritten_ports.items()}:
        raise ValueError("the module ports differ")

    source = Side("source", source_module, boundary)
    rewritten = Side("rewritten", rewritten_module, boundary)

    # List the obligations: every boundary input pin and every output port bit
    obligations = []
    for name in sorted(boundary):
        cell = rewritten_cells[name]
        original = source_cells[name]
        if cell["port_directions"] != original["port_directions"]:
            raise ValueError(f"cell {name} has other ports in the two netlists")
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                continue
            if direction != "input":
                if cell["connections"].get(port) != original["connections"].get(port):
                    raise ValueError(f"inout {name}.{port} is connected differently")
                continue
            left = original["connections"].get(port, [])
            right = cell["connections"].get(port, [])
            if len(left) != len(right):
                raise ValueError(f"{name}.{port} has other widths in the two netlists")
            for index, (a, b) in enumerate(zip(left, right)):
                obligations.append((f"{name}.{port}[{index}]", a, b))
    for name, port in rewritten_ports.items():
        if port["direction"] == "input":
            continue
        left, right = source_ports[name]["bits"], port["bits"]
        if len(left) != len(right):
            raise ValueError(f"port {name} has other widths in the two netlists")
        for index, (a, b) in enumerate(zip(left, right)):
            obligations.append((f"port {name}[{index}]", a, b))

    same = 0
    proven = 0
    widest = 0
    cone = Cone()
    for label, a, b in obligations:
        if a == b and isinstance(a, str):
            same += 1
            continue
        left = source.source(a, label)
        right = rewritten.source(b, label)
        if left == right and left[0] != "free":
            same += 1
            continue
        found = {}
        cone.support(source, left, found, set())
        cone.support(rewritten, right, found, set())
        if len(found) > limit:
            raise ValueError(f"{label}: {len(found)} sources, more than {limit}")
        widest = max(widest, len(found))
        cone.prepare(found)
        if cone.value(source, left) != cone.value(rewritten, right):
            raise ValueError(f"{label} differs: {describe(left)} in the source, {describe(right)} "
                             "in the rewritten netlist")
        proven += 1
    return {"boundary": len(boundary), "obligations": len(obligations), "same": same, "proven": proven,
            "widest": widest, "removed": sum(only_source.values()), "added": sum(only_rewritten.values()),
            "changed": sum(changed.values())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="netlist before the rewrites")
    parser.add_argument("rewritten", help="netlist after the rewrites")
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--max-sources", type=int, default=MAX_SOURCES,
                        help="most sources of one compared pin")
    args = parser.parse_args()
    try:
        result = prove(load(args.source, args.top), load(args.rewritten, args.top), args.max_sources)
    except ValueError as error:
        print(f"local proof: FAIL: {error}")
        sys.exit(1)
    print(f"local proof: {result['boundary']} boundary cells, {result['changed']} changed, "
          f"{result['added']} added, {result['removed']} removed")
    print(f"local proof: {result['obligations']} pins, {result['same']} reach the same source, "
          f"{result['proven']} proven on all assignments of up to {result['widest']} sources")
    print("local proof: PASS")


if __name__ == "__main__":
    main()
