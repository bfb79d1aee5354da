"""Netlist parameter pruning for the primitive models"""

import pathlib
import re
import sys

# Yosys writes every parameter that the vendor blackbox declares, and the
# behavioural models declare only those that they use.


# A declaration may give a type and packed ranges before the name, as the
# library's TRELLIS_FF does for CEMUX and LSRMODE ([127:0]).
PARAMETER = re.compile(r"\bparameter\s+(?:(?:\w+|\[[^\]]*\])\s*)*?(\w+)\s*=")


def declared(models: str) -> dict[str, set[str]]:
    names = {}
    for match in re.finditer(r"module\s+(\w+)\b(.*?)endmodule", models, re.S):
        names[match.group(1)] = set(PARAMETER.findall(match.group(2)))
    return names


def prune(netlist: str, names: dict[str, set[str]]) -> tuple[str, int]:
    out = []
    removed = 0
    current = None
    kept = []
    for line in netlist.splitlines():
        start = re.match(r"\s*(\w+)\s+#\($", line)
        if current is None and start and start.group(1) in names:
            current = start.group(1)
            kept = []
            out.append(line)
            continue
        if current is not None:
            parameter = re.match(r"\s*\.(\w+)\((.*)\),?$", line)
            if parameter:
                if parameter.group(1) in names[current]:
                    kept.append(f"    .{parameter.group(1)}({parameter.group(2)})")
                else:
                    removed += 1
                continue
            if kept:
                out.append(",\n".join(kept))
            out.append(line)
            current = None
            continue
        out.append(line)
    return "\n".join(out) + "\n", removed


KEYWORDS = {"assign", "wire", "reg", "input", "output", "inout", "module", "always", "initial", "end", "begin",
            "if", "else", "case", "endcase", "parameter", "localparam", "integer", "function", "task", "default"}


def cell_types(netlist: str) -> set[str]:
    types = set()
    for match in re.finditer(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(#\(|[\\\w])", netlist, re.M):
        name = match.group(1).lstrip("\\")
        if name not in KEYWORDS:
            types.add(name)
    return types


def main() -> int:
    if len(sys.argv) < 4:
        print("usage: prune_parameters.py NETLIST OUT MODELS...")
        return 2
    names = declared("".join(pathlib.Path(path).read_text() for path in sys.argv[3:]))
    netlist = pathlib.Path(sys.argv[1]).read_text()
    text, removed = prune(netlist, names)
    pathlib.Path(sys.argv[2]).write_text(text)
    print(f"prune_parameters: {removed} parameters that the models do not declare were removed")

    # Fail on a cell that no model file defines, since it would simulate as nothing
    defined = set(names) | set(re.findall(r"module\s+\\?(\S+?)\s*[(#]", "".join(
        pathlib.Path(path).read_text() for path in sys.argv[3:])))
    top_modules = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", netlist, re.M))
    missing = sorted(cell_types(netlist) - defined - top_modules)
    if missing:
        print(f"prune_parameters: no simulation model for {' '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
