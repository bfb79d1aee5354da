#!/usr/bin/env python3
# Lockstep pair of a unit and its reference commit

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

DEFINITION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)


def fail(text):
    print(f"lockstep: {text}")
    sys.exit(1)


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# Resolve the unit's file patterns in the working tree and at the reference commit
def changed_files(root, patterns):
    files = []
    for pattern in patterns:
        found = sorted(str(path.relative_to(root)) for path in root.glob(pattern))
        if not found:
            fail(f"{pattern} matches no file in {root}")
        files += [name for name in found if name not in files]
    return files


def reference_files(root, commit, patterns):
    tracked = git(root, "ls-tree", "-r", "--name-only", commit, "--", "rtl").split()
    files = []
    for pattern in patterns:
        found = sorted(name for name in tracked if fnmatch.fnmatchcase(name, pattern))
        if not found:
            fail(f"{pattern} matches no file at {commit}")
        files += [name for name in found if name not in files]
    return files


# Rename a module or package where it is declared, imported, named in a scope or instantiated
def rename(text, names, prefix):
    if not names:
        return text
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    patterns = [
        rf"(\b(?:module|package|interface)\s+(?:automatic\s+|static\s+)?)({alternatives})\b",
        rf"(\b(?:endmodule|endpackage|endinterface)\s*:\s*)({alternatives})\b",
        rf"()\b({alternatives})(?=\s*::)",
        rf"(^\s*)({alternatives})(?=\s*#\s*\()",
        rf"(^\s*)({alternatives})(?=\s+[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)*\()",
    ]
    for pattern in patterns:
        text = re.sub(pattern, lambda match: match.group(1) + prefix + match.group(2), text, flags=re.M)
    return text


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def mentions(text, names):
    body = strip_comments(text)
    return any(re.search(rf"\b{re.escape(name)}\b", body) for name in names)


def is_package(text):
    return re.search(r"^\s*package\s", strip_comments(text), re.M) is not None


# Ports of a module as Yosys elaborates them: name -> (direction, width)
def ports(files, top, work, label):
    packages = [name for name in files if is_package(Path(name).read_text())]
    others = [name for name in files if name not in packages]
    listing = work / f"ports_{label}.txt"
    command = ["yosys", "-q", "-p", f"read_slang -U SYNTHESIS --top {top} {' '.join(packages + others)}",
               "-p", f"tee -q -o {listing} portlist {top}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not listing.exists():
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"Yosys could not list the ports of {top} ({label})")
    found = {}
    order = []
    for line in listing.read_text().splitlines()[1:]:
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
        if not match:
            fail(f"unparsed port line of {top}: {line}")
        direction, high, low, name = match.groups()
        found[name] = (direction, abs(int(high) - int(low)) + 1)
        order.append(name)
    if not found:
        fail(f"no ports found for {top} ({label})")
    return found, order


def exists_at(repo, commit, name):
    return subprocess.run(["git", "-C", str(repo), "cat-file", "-e", f"{commit}:{name}"],
                          capture_output=True).returncode == 0


# Modules that a file set instantiates but does not define
def unknown_modules(files, top):
    packages = [name for name in files if is_package(Path(name).read_text())]
    others = [name for name in files if name not in packages]
    command = ["yosys", "-p", f"read_slang -U SYNTHESIS --top {top} {' '.join(packages + others)}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return set(re.findall(r"unknown module '(\w+)'", result.stdout + result.stderr))


# Add the files that define modules the unit uses outside its listed files
# A change can move logic into a new shared module, so each side is searched
# in its own tree.
def discover(root, repo, commit, top, patterns, out):
    extra = []
    scratch = out / "discover"
    for attempt in range(16):
        listed = changed_files(root, patterns) + [name for name in extra if (root / name).exists()]
        missing = unknown_modules([str(root / name) for name in listed], top)
        names = reference_files(repo, commit, patterns) + [name for name in extra if exists_at(repo, commit, name)]
        for name in names:
            path = scratch / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(git(repo, "show", f"{commit}:{name}"))
        missing |= unknown_modules([str(scratch / name) for name in names], top)
        if not missing:
            return extra
        for module in sorted(missing):
            pattern = rf"^\s*module\s+{module}\b"
            here = [str(path.relative_to(root)) for path in sorted(root.glob("rtl/**/*.sv"))
                    if re.search(pattern, strip_comments(path.read_text()), re.M)]
            there = subprocess.run(["git", "-C", str(repo), "grep", "-l", "-E",
                                    f"^[[:space:]]*module[[:space:]]+{module}([^A-Za-z0-9_]|$)", commit, "--", "rtl"],
                                   capture_output=True, text=True).stdout.split()
            there = [name.split(":", 1)[1] for name in there]
            found = sorted(set(here) | set(there))
            if not found:
                fail(f"module {module}, used by {top}, is defined nowhere under rtl/")
            for name in found:
                if name not in extra:
                    print(f"lockstep: {module} comes from {name}, added to the shared files")
                    extra.append(name)
    fail(f"no complete file set for {top} after {attempt + 1} searches")


# Parameter names of a module header
def parameters(text, top):
    body = strip_comments(text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\)\s*;", body, re.S)
    if not match:
        fail(f"no header of module {top}")
    header = match.group(1)
    if "#" not in header.split("(", 1)[0]:
        return []
    return re.findall(r"\bparameter\b[^=;]*?\b([A-Za-z_]\w*)\s*=", header)


# Masked ports: name, condition and the written reason
def read_masks(path):
    masks = {}
    if path is None or not path.exists():
        return masks
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            fail(f"{path}:{number}: a mask needs 'port | compare-when condition | reason'")
        masks[fields[0]] = (fields[1], fields[2])
    return masks


def checker(top, reference_top, port_list, order, names, masks):
    clocks = [name for name in order if port_list[name] == ("input", 1) and name.startswith("clk")]
    if not clocks:
        fail(f"{top} has no clk* input to sample on")
    outputs = [name for name in order if port_list[name][0] == "output"]
    lines = ["// Lockstep check of " + top, "// Written by tb/lockstep/make_lockstep.py, do not edit", "",
             f"module lockstep_{top} #("]
    lines += [f"    parameter {name} = 0{',' if k < len(names) - 1 else ''}" for k, name in enumerate(names)]
    if not names:
        lines[-1] = f"module lockstep_{top} ("
    else:
        lines.append(") (")
    declarations = []
    for name in order:
        width = port_list[name][1]
        declarations.append(f"    input logic [{width - 1}:0] {name}")
    lines.append(",\n".join(declarations))
    lines += [");", ""]

    lines.append("  // Reference outputs")
    for name in outputs:
        lines.append(f"  logic [{port_list[name][1] - 1}:0] reference_{name};")
    lines.append("")
    overrides = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {reference_top} {'#(' + overrides + ') ' if names else ''}reference (")
    connections = []
    for name in order:
        signal = f"reference_{name}" if port_list[name][0] == "output" else name
        connections.append(f"      .{name}({signal})")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines += [
        "  longint samples = 0;",
        "  longint mismatches = 0;",
        "  int     report_limit = 20;",
        "  longint stop_limit = 100000;",
        "  string  sampled_at;",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"lockstep_report=%d\", report_limit));",
        "    void'($value$plusargs(\"lockstep_stop=%d\", stop_limit));",
        f"    $display(\"lockstep: %m compares {len(outputs)} outputs of {top} with {reference_top}\");",
        "  end",
        "",
    ]
    for clock in clocks:
        lines += [f"  longint cycles_{clock} = 0;", ""]
    for name in outputs:
        lines.append(f"  longint mismatches_{name} = 0;")
    lines.append("")

    lines += [
        "  task automatic mismatch(input string port, input string changed, input string reference);",
        "    mismatches++;",
        "    if (mismatches <= report_limit)",
        "      $display(\"lockstep: MISMATCH %s at %0t, port %s, changed %s, reference %s\", sampled_at, $time,",
        "               port, changed, reference);",
        "",
        "    // End the run once the two units have clearly parted",
        "    if (stop_limit != 0 && mismatches == stop_limit) begin",
        "      $display(\"lockstep: stopped at %0d mismatches\", stop_limit);",
        "      $finish;",
        "    end",
        "  endtask",
        "",
        "  task automatic compare();",
        "    samples++;",
    ]
    for name in outputs:
        condition = f"{name} !== reference_{name}"
        if name in masks:
            condition = f"({masks[name][0]}) && {condition}"
        lines += [f"    if ({condition}) begin",
                  f"      mismatches_{name}++;",
                  f"      mismatch(\"{name}\", $sformatf(\"%h\", {name}), $sformatf(\"%h\", reference_{name}));",
                  "    end"]
    lines += ["  endtask", ""]

    # One sampler per clock, on the values that its rising edge captures
    for clock in clocks:
        lines += [f"  always @(posedge {clock}) begin",
                  f"    sampled_at = $sformatf(\"{clock} cycle %0d\", cycles_{clock});",
                  "    compare();",
                  f"    cycles_{clock} <= cycles_{clock} + 1;",
                  "  end", ""]

    summary = ", ".join(f"{clock} %0d cycles" for clock in clocks)
    lines += ["  final begin"]
    for name in outputs:
        lines.append(f"    if (mismatches_{name} != 0)")
        lines.append(f"      $display(\"lockstep: port {name} differs in %0d samples\", mismatches_{name});")
    lines += [f"    $display(\"lockstep: {top}, {summary}, %0d samples, %0d mismatches\", "
              f"{', '.join('cycles_' + clock for clock in clocks)}, samples, mismatches);",
              "  end", "", "endmodule", ""]

    connections = ", ".join(f".{name}({name})" for name in order)
    lines.append(f"bind {top} lockstep_{top} {'#(' + overrides + ') ' if names else ''}lockstep ({connections});")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Build the reference copy and the lockstep checker of a unit")
    parser.add_argument("--root", type=Path, required=True, help="working tree of the changed unit")
    parser.add_argument("--repo", type=Path, help="git repository holding the reference commit (the root by default)")
    parser.add_argument("--reference", required=True, help="git commit of the reference unit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", nargs="+", required=True, help="patterns of the unit's own files, always renamed")
    parser.add_argument("--shared", nargs="*", default=[], help="patterns of files renamed only if they differ")
    parser.add_argument("--prefix", default="ref_")
    parser.add_argument("--masks", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    repo = (arguments.repo or arguments.root).resolve()
    out = arguments.out.resolve()
    commit = git(repo, "rev-parse", "--verify", f"{arguments.reference}^{{commit}}").strip()
    print(f"lockstep: reference {arguments.top} at {commit[:12]}, changed in {root}")

    extra = discover(root, repo, commit, arguments.top, arguments.unit + arguments.shared, out)
    changed = changed_files(root, arguments.unit + arguments.shared)
    changed += [name for name in extra if (root / name).exists()]
    unit_reference = reference_files(repo, commit, arguments.unit)
    shared_reference = reference_files(repo, commit, arguments.shared)
    shared_reference += [name for name in extra if exists_at(repo, commit, name)]
    texts = {name: git(repo, "show", f"{commit}:{name}") for name in unit_reference + shared_reference}

    # Copy the unit's files, every shared file that differs, and every file that uses a copied name
    copied = set(unit_reference)
    for name in shared_reference:
        current = root / name
        if not current.exists() or current.read_text() != texts[name]:
            copied.add(name)
    while True:
        renamed = {defined for name in copied for defined in DEFINITION.findall(strip_comments(texts[name]))}
        more = {name for name in texts if name not in copied and mentions(texts[name], renamed)}
        if not more:
            break
        copied |= more
    if arguments.top not in renamed:
        fail(f"module {arguments.top} is not defined in {' '.join(arguments.unit)} at {commit[:12]}")
    print(f"lockstep: {len(copied)} reference files copied, {len(renamed)} names prefixed with {arguments.prefix}: "
          + " ".join(sorted(renamed)))

    reference_dir = out / "reference"
    written = []
    for name in unit_reference + shared_reference:
        if name in copied:
            path = reference_dir / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(rename(texts[name], renamed, arguments.prefix))
            written.append(str(path))
    changed_paths = [str(root / name) for name in changed]
    shared_paths = [str(root / name) for name in shared_reference if name not in copied]

    # Both units must show the same ports, widths and parameters
    reference_top = arguments.prefix + arguments.top
    changed_ports, order = ports(changed_paths, arguments.top, out, "changed")
    reference_ports, _ = ports(shared_paths + written, reference_top, out, "reference")
    problems = []
    for name in sorted(set(changed_ports) | set(reference_ports)):
        if name not in reference_ports:
            problems.append(f"port {name} {changed_ports[name]} is new in the changed unit")
        elif name not in changed_ports:
            problems.append(f"port {name} {reference_ports[name]} is missing from the changed unit")
        elif changed_ports[name] != reference_ports[name]:
            problems.append(f"port {name} is {changed_ports[name]} changed, {reference_ports[name]} in the reference")
    top_text = next(texts[name] for name in unit_reference
                    if re.search(rf"\bmodule\s+{arguments.top}\b", strip_comments(texts[name])))
    changed_top = next((root / name).read_text() for name in changed
                       if re.search(rf"\bmodule\s+{arguments.top}\b", strip_comments((root / name).read_text())))
    names = parameters(top_text, arguments.top)
    changed_names = parameters(changed_top, arguments.top)
    if names != changed_names:
        problems.append(f"parameters differ: changed {changed_names}, reference {names}")
    if problems:
        for problem in problems:
            print(f"lockstep: {problem}")
        fail(f"{arguments.top} does not keep the reference's ports and parameters, so no lockstep run is possible")
    masks = read_masks(arguments.masks)
    for name in masks:
        if name not in changed_ports or changed_ports[name][0] != "output":
            fail(f"mask for {name}, which is no output of {arguments.top}")
        print(f"lockstep: port {name} compared only when {masks[name][0]} ({masks[name][1]})")
    outputs = sum(1 for name in order if changed_ports[name][0] == "output")
    print(f"lockstep: {len(order)} ports match ({outputs} outputs), parameters: {' '.join(names) or 'none'}")

    check_path = out / f"lockstep_{arguments.top}.sv"
    check_path.write_text(checker(arguments.top, reference_top, changed_ports, order, names, masks))

    # Packages first, on both sides
    everything = changed_paths + written
    listing = [path for path in everything if is_package(Path(path).read_text())]
    listing += [path for path in everything if path not in listing]
    (out / "files.txt").write_text("\n".join(listing + [str(check_path)]) + "\n")
    print(f"lockstep: wrote {check_path} and {out / 'files.txt'}")


if __name__ == "__main__":
    main()
