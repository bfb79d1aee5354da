#!/usr/bin/env python3
# Pin and bank check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

DEFAULT_DATABASE = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
TOP = "corridor_top"

IO_VOLTAGE = {
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
    "LVDS": 2.5,
}
DIFFERENTIAL = {"LVDS"}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "HYSTERESIS", "OPENDRAIN", "CLAMP"}
IOBUF_VALUES = {
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "DIFFRESISTOR": {"OFF", "100"},
}

BANK_VOLTAGE = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5}
TERMINATED_LVDS_BANKS = {2, 3, 6, 7}
RESERVED_BANKS = {8}

# Interface placement
INTERFACE_BANKS = [
    (re.compile(r"sram_a_"), {0, 1}, "SRAM A"),
    (re.compile(r"sram_b_"), {2, 3}, "SRAM B"),
    (re.compile(r"adc_"), {6}, "ADC"),
    (re.compile(r"(rgmii_|phy_)"), {7}, "RGMII and PHY management"),
    (re.compile(r"(osc_25m|ref_10m|pps_in|pps_out)$"), {2, 3}, "oscillator and station timing"),
]

# Clock pins and frequencies
CLOCK_FUNCTION = {
    "adc_dco_p": (re.compile(r"PCLKT\d_\d$"), "a PCLKT pin"),
    "rgmii_rxc": (re.compile(r"ULC_GPLL0T_IN$"), "ULC_GPLL0T_IN"),
    "osc_25m": (re.compile(r"URC_GPLL0T_IN$"), "URC_GPLL0T_IN"),
}
CLOCK_MHZ = {"adc_dco_p": 100.0, "rgmii_rxc": 125.0, "osc_25m": 25.0}

SRAM_BUSES = ["sram_a", "sram_b"]
DQ_PER_LANE = 9
LANES = 4

# Bank plan, pins used of available
PLAN = [((6,), 32, 48), ((7,), 15, 32), ((0, 1), 67, 72), ((2, 3), 71, 80)]


def fail_to_run(message):
    print(f"check_pins: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def load_package(database):
    iodb_path = Path(database) / "ECP5" / DEVICE / "iodb.json"
    if not iodb_path.is_file():
        fail_to_run(f"{iodb_path} not found (set TRELLIS_DB to the Trellis database folder)")
    print(f"reading {iodb_path}")
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        fail_to_run(f"package {PACKAGE} missing from {iodb_path}")

    metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in iodb["pio_metadata"]}
    pins = {}
    site = {}
    for pin, place in iodb["packages"][PACKAGE].items():
        key = (place["row"], place["col"], place["pio"])
        if key not in metadata:
            fail_to_run(f"pin {pin} has no PIO metadata in {iodb_path}")
        pins[pin] = {
            "bank": metadata[key]["bank"],
            "pio": place["pio"],
            "function": metadata[key].get("function", ""),
            "key": key,
        }
        site[key] = pin

    # Pair every true pin with its complement
    for pin, info in pins.items():
        row, col, pio = info["key"]
        partner = {"A": "B", "C": "D"}.get(pio)
        info["complement"] = site.get((row, col, partner)) if partner else None
    return pins


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail_to_run(f"cannot read {path}: {error}")


def read_ports(ports_json, repository):
    if ports_json is None:
        yosys = shutil.which("yosys")
        if yosys is None:
            fail_to_run("yosys not found on PATH and no --ports file given")
        top_file = repository / "rtl" / "top" / f"{TOP}.sv"
        if not top_file.is_file():
            fail_to_run(f"{top_file} not found")
        print(f"reading port list of {TOP} with yosys")
        with tempfile.TemporaryDirectory(prefix="check_pins_") as scratch:
            ports_json = os.path.join(scratch, "ports.json")
            # Elaborate the whole design and keep the top module's ports
            file_list = repository / "flow" / "rtl_files.txt"
            if not file_list.is_file():
                fail_to_run(f"{file_list} not found")
            sources = " ".join(str(repository / line.strip()) for line in file_list.read_text().splitlines()
                               if line.strip() and not line.lstrip().startswith("#"))
            datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                                    text=True).stdout.strip()
            if not datdir:
                fail_to_run("yosys-config --datdir gave no path")
            script = (f"read_verilog -lib {datdir}/ecp5/cells_sim.v; "
                      f"read_slang -v {datdir}/ecp5/cells_bb.v -v {repository}/flow/ccu2c_bb.v --top {TOP} {sources}; "
                      f"hierarchy -top {TOP}; select -module {TOP}; write_json -selected {ports_json}")
            result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
            if result.returncode != 0:
                fail_to_run(f"yosys failed:\n{result.stdout}{result.stderr}")
            netlist = read_json(ports_json)
    else:
        print(f"reading port list from {ports_json}")
        netlist = read_json(ports_json)

    module = netlist.get("modules", {}).get(TOP)
    if module is None:
        fail_to_run(f"module {TOP} not found in {ports_json}")

    bits = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            bits[name] = port["direction"]
            continue
        offset = port.get("offset", 0)
        for index in range(offset, offset + width):
            bits[f"{name}[{index}]"] = port["direction"]
    if not bits:
        fail_to_run(f"{TOP} has no ports in {ports_json}")
    return bits


STATEMENT_PATTERNS = [
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$', re.I)),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*[\w.]+)+)$', re.I)),
    ("frequency", re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHZ$', re.I)),
    ("ignored", re.compile(r"(SYSCONFIG|BLOCK)\b.*$", re.I)),
]


def read_lpf(path):
    print(f"reading {path}")
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail_to_run(f"cannot read {path}: {error}")

    # Split into statements, keeping the line of each
    statements = []
    pending = ""
    pending_line = None
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        while line.strip():
            if pending_line is None:
                pending_line = number
            head, semicolon, line = line.partition(";")
            pending += " " + head
            if not semicolon:
                break
            statements.append((pending_line, " ".join(pending.split())))
            pending = ""
            pending_line = None
    errors = []
    if pending.strip():
        errors.append(f"{path}:{pending_line}: statement has no closing ';': {pending.strip()}")

    constraints = {"locate": defaultdict(list), "iobuf": defaultdict(list), "frequency": defaultdict(list)}
    for number, statement in statements:
        if not statement:
            continue
        for kind, pattern in STATEMENT_PATTERNS:
            match = pattern.match(statement)
            if match:
                break
        else:
            errors.append(f"{path}:{number}: unrecognized statement: {statement}")
            continue
        if kind == "locate":
            constraints["locate"][match.group(1)].append((number, match.group(2)))
        elif kind == "iobuf":
            settings = {}
            for key, value in re.findall(r"(\w+)\s*=\s*([\w.]+)", match.group(2)):
                settings[key.upper()] = value.upper()
            constraints["iobuf"][match.group(1)].append((number, settings))
        elif kind == "frequency":
            constraints["frequency"][match.group(1)].append((number, float(match.group(2))))
    return constraints, errors


def complement_name(name):
    match = re.match(r"(.*)_p(\[\d+\])?$", name)
    if not match:
        return None
    return f"{match.group(1)}_n{match.group(2) or ''}"


def check(pins, ports, constraints):
    errors = []
    locate = constraints["locate"]
    iobuf = constraints["iobuf"]
    frequency = constraints["frequency"]

    # Find LVDS ports and their complements
    io_type = {}
    for name in ports:
        entries = iobuf.get(name, [])
        types = {settings.get("IO_TYPE") for _, settings in entries if "IO_TYPE" in settings}
        if len(types) == 1:
            io_type[name] = types.pop()
    complements = {}
    for name, kind in io_type.items():
        if kind in DIFFERENTIAL:
            partner = complement_name(name)
            if partner is None:
                errors.append(f"{name} is {kind} but its name does not end in _p")
            else:
                complements[partner] = name

    # Check constraints name real ports
    for table, label in ((locate, "LOCATE"), (iobuf, "IOBUF"), (frequency, "FREQUENCY")):
        for name, entries in table.items():
            line = entries[0][0]
            if name in complements and name in ports:
                errors.append(f"line {line}: {name} must not be constrained (complement of LVDS {complements[name]})")
            elif name not in ports:
                errors.append(f"line {line}: {label} for {name}, but {TOP} has no such port")

    # Give every port bit exactly one pin and one I/O type
    placement = {}
    for name in sorted(ports):
        if name in complements:
            continue
        sites = locate.get(name, [])
        if not sites:
            errors.append(f"{name} has no LOCATE")
        elif len(sites) > 1:
            errors.append(f"{name} has {len(sites)} LOCATE statements (lines {', '.join(str(n) for n, _ in sites)})")
        else:
            placement[name] = sites[0][1]
        entries = iobuf.get(name, [])
        types = [settings["IO_TYPE"] for _, settings in entries if "IO_TYPE" in settings]
        if len(types) != 1:
            errors.append(f"{name} has {len(types)} IO_TYPE settings, expected exactly one")
        for line, settings in entries:
            for key, value in settings.items():
                if key not in IOBUF_KEYS:
                    errors.append(f"line {line}: {name} has unknown IOBUF key {key}")
                elif key in IOBUF_VALUES and value not in IOBUF_VALUES[key]:
                    errors.append(f"line {line}: {name} has {key}={value}, expected one of {sorted(IOBUF_VALUES[key])}")
            if settings.get("IO_TYPE") and settings["IO_TYPE"] not in IO_VOLTAGE:
                errors.append(f"line {line}: {name} has unsupported IO_TYPE {settings['IO_TYPE']}")
            if settings.get("DIFFRESISTOR", "OFF") != "OFF" and settings.get("IO_TYPE") not in DIFFERENTIAL:
                errors.append(f"line {line}: {name} sets DIFFRESISTOR on a single-ended I/O type")

    # Check each pin exists and is used once
    owners = defaultdict(list)
    for name, pin in placement.items():
        if pin not in pins:
            errors.append(f"{name}: {pin} is not a user I/O of {PACKAGE}")
            continue
        owners[pin].append(name)
        if pins[pin]["bank"] in RESERVED_BANKS:
            errors.append(f"{name}: {pin} is in bank {pins[pin]['bank']}, which is reserved for configuration")

    # Check differential pairs
    for name, pin in placement.items():
        if io_type.get(name) not in DIFFERENTIAL or pin not in pins:
            continue
        info = pins[pin]
        if ports[name] != "input":
            errors.append(f"{name}: only LVDS inputs are planned, but the port is an {ports[name]}")
        if info["pio"] not in ("A", "C"):
            errors.append(f"{name}: {pin} is PIO {info['pio']}, not the true pin of a pair (PIO A or C)")
            continue
        if info["bank"] not in TERMINATED_LVDS_BANKS:
            errors.append(f"{name}: {pin} is in bank {info['bank']}, but a terminated LVDS input needs bank 2, 3, 6 or 7")
        partner = info["complement"]
        if partner is None:
            errors.append(f"{name}: {pin} has no complement pin in {PACKAGE}")
            continue
        complement = complement_name(name)
        owners[partner].append(complement if complement in ports else f"complement of {name}")

    for pin, names in sorted(owners.items()):
        if len(names) > 1:
            errors.append(f"pin {pin} is used more than once: {', '.join(names)}")

    # Check clock pins and frequencies
    for name, (pattern, label) in CLOCK_FUNCTION.items():
        pin = placement.get(name)
        if name in ports and pin in pins and not pattern.match(pins[pin]["function"]):
            found = pins[pin]["function"] or "a general I/O"
            errors.append(f"{name} must be on {label}, but {pin} is {found}")
    for name, mhz in CLOCK_MHZ.items():
        entries = frequency.get(name, [])
        if name in ports and not entries:
            errors.append(f"{name} has no FREQUENCY constraint")
        for line, value in entries:
            if abs(value - mhz) > 1e-6:
                errors.append(f"line {line}: {name} FREQUENCY is {value:g} MHz, expected {mhz:g} MHz")

    # Check interface banks
    for name, pin in placement.items():
        if pin not in pins:
            continue
        for pattern, banks, label in INTERFACE_BANKS:
            if pattern.match(name) and pins[pin]["bank"] not in banks:
                allowed = " or ".join(str(bank) for bank in sorted(banks))
                errors.append(f"{name}: {label} belongs in bank {allowed}, but {pin} is in bank {pins[pin]['bank']}")
                break

    # Keep each SRAM byte lane and its write enable in one bank
    for bus in SRAM_BUSES:
        for lane in range(LANES):
            members = [f"{bus}_dq[{lane * DQ_PER_LANE + bit}]" for bit in range(DQ_PER_LANE)]
            members.append(f"{bus}_bw_n[{lane}]")
            banks = {pins[placement[m]]["bank"] for m in members if placement.get(m) in pins}
            if len(banks) > 1:
                errors.append(f"byte lane {lane} of {bus} spans banks {sorted(banks)}")

    # Check VCCIO within each bank
    bank_types = defaultdict(set)
    for name, pin in placement.items():
        if pin in pins and io_type.get(name) in IO_VOLTAGE:
            bank_types[pins[pin]["bank"]].add((IO_VOLTAGE[io_type[name]], name, io_type[name]))
    for bank, members in sorted(bank_types.items()):
        required = BANK_VOLTAGE.get(bank)
        voltages = {voltage for voltage, _, _ in members}
        if required is None and len(voltages) > 1:
            errors.append(f"bank {bank} mixes VCCIO {sorted(voltages)}")
        for voltage, name, kind in sorted(members):
            if required is not None and voltage != required:
                errors.append(f"bank {bank}: {name} is {kind} ({voltage} V), but the bank runs at {required} V")

    return errors, owners


def summarize(pins, owners):
    available = defaultdict(int)
    used = defaultdict(int)
    for pin, info in pins.items():
        available[info["bank"]] += 1
        if pin in owners:
            used[info["bank"]] += 1

    print()
    print("bank  VCCIO  used  available")
    for bank in sorted(available):
        voltage = BANK_VOLTAGE.get(bank)
        label = f"{voltage} V" if voltage else ("config" if bank in RESERVED_BANKS else "-")
        print(f"{bank:>4}  {label:>6}  {used[bank]:>4}  {available[bank]:>9}")
    print(f"total        {sum(used.values()):>4}  {sum(available.values()):>9}")
    print()

    errors = []
    for banks, planned_used, planned_available in PLAN:
        group_used = sum(used[bank] for bank in banks)
        group_available = sum(available[bank] for bank in banks)
        label = "+".join(str(bank) for bank in banks)
        state = "matches plan" if (group_used, group_available) == (planned_used, planned_available) else "DIFFERS"
        print(f"banks {label:<4} {group_used}/{group_available} (plan {planned_used}/{planned_available}) {state}")
        if state != "matches plan":
            errors.append(f"banks {label} use {group_used}/{group_available}, plan is {planned_used}/{planned_available}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the corridor LPF against the package and the top-level ports.")
    parser.add_argument("lpf", nargs="?", help="LPF file (default constr/corridor.lpf)")
    parser.add_argument("--ports", help="Yosys JSON of the top level (default: run yosys on rtl/top)")
    arguments = parser.parse_args()

    repository = Path(__file__).resolve().parent.parent
    lpf = arguments.lpf or str(repository / "constr" / "corridor.lpf")
    database = os.environ.get("TRELLIS_DB", DEFAULT_DATABASE)

    pins = load_package(database)
    ports = read_ports(arguments.ports, repository)
    constraints, errors = read_lpf(lpf)
    print(f"checking {len(ports)} port bits of {TOP} against {len(pins)} {PACKAGE} pins")

    check_errors, owners = check(pins, ports, constraints)
    errors += check_errors
    errors += summarize(pins, owners)

    if errors:
        print(f"\nFAIL: {len(errors)} problem(s)")
        for error in errors:
            print(f"  {error}")
        return 1
    print("\nPASS: every port has one pin and one I/O standard, and the bank plan holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
