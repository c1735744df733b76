#!/usr/bin/env python3
# ============================================================================
# views.py  Stand-alone SDC, Liberty supplies, sign-off record
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path

SECTIONS = OrderedDict([
    ("Clocks", {"create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition",
                "set_clock_groups", "set_clock_gating_check"}),
    ("Port delays", {"set_input_delay", "set_output_delay"}),
    ("Exceptions", {"set_max_delay", "set_min_delay", "set_false_path",
                    "set_multicycle_path", "set_disable_timing"}),
    ("Environment", {"set_case_analysis", "set_timing_derate", "set_driving_cell",
                     "set_load", "set_input_transition", "set_max_transition",
                     "set_max_capacitance", "set_max_fanout"}),
])

REFERENCE = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*?)-reference_pin "
                       r"\[get_pins \{([^}]+)\}\] (.*)$")
PORTS = re.compile(r"^(.*) \[get_ports \{([^}]+)\}\]$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def commands(path):
    """The raw SDC's commands, continuation lines joined."""
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


def arrivals(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        pin, early, late = line.split("\t")
        table[pin] = (float(early), float(late))
    return table


def numeric(line, table, found):
    """Delays against a reference register as delays against the clock port.

    An input delay gains the clock arrival at the reference register and an
    output delay loses it. OpenSTA takes that arrival late for -max and early
    for -min on both, so the same is done here. A delay for both sides
    becomes one of each.
    """
    match = REFERENCE.match(line)
    if not match:
        return [line]
    command, value, middle, pin, rest = match.groups()
    if pin not in table:
        fail(f"no clock arrival for the reference pin {pin}")
    early, late = table[pin]
    clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", middle).group(1)
    found[clock] = (pin, early, late)
    words = middle.split()
    sides = [side for side in ("-min", "-max") if side in words] or ["-min", "-max"]
    middle = " ".join(word for word in words if word not in ("-min", "-max"))
    lines = []
    for side in sides:
        if command == "set_input_delay":
            shifted = float(value) + (late if side == "-max" else early)
        else:
            shifted = float(value) - (late if side == "-max" else early)
        lines.append(f"{command} {shifted:.3f} {middle} {side} {rest}")
    return lines


def compress(ports, buses):
    """Whole buses as name[*], in the order of their first bit."""
    names, seen, present = [], set(), set(ports)
    for port in ports:
        match = BIT.match(port)
        if match and buses.get(match.group(1), set()) <= present:
            name = match.group(1) + "[*]"
            if name not in seen:
                seen.add(name)
                names.append(name)
        else:
            names.append(port)
    return names


def write_sdc(arguments):
    table = arrivals(arguments.arrivals)
    found = {}
    lines = [new for line in commands(arguments.raw) for new in numeric(line, table, found)]

    # Every bit of every bus, for compressing port lists
    buses = {}
    for line in lines:
        match = PORTS.match(line)
        if match:
            for port in match.group(2).split():
                bit = BIT.match(port)
                if bit:
                    buses.setdefault(bit.group(1), set()).add(port)

    groups = OrderedDict((name, OrderedDict()) for name in SECTIONS)
    for line in lines:
        command = line.split()[0]
        if command == "current_design":
            continue
        if arguments.model and command == "set_driving_cell":
            continue
        if arguments.model and command == "set_case_analysis" and "{scan_en}" in line:
            continue
        section = next((name for name, members in SECTIONS.items() if command in members), None)
        if section is None:
            fail(f"{arguments.raw}: unexpected command {command}")
        match = PORTS.match(line)
        if match and command in {"set_input_delay", "set_output_delay", "set_driving_cell", "set_load"}:
            groups[section].setdefault(match.group(1), []).extend(match.group(2).split())
        else:
            groups[section].setdefault(line, None)

    name = Path(arguments.out).name
    title = "model view constraints" if arguments.model else "stand-alone constraints"
    rule = "# " + "=" * 76
    out = [rule, f"# {name}  pfa {arguments.mode} mode, {arguments.corner} corner, {title}", rule,
           f"# Generated by scripts/views.py from the write_sdc output of {arguments.sdc}",
           f"# on {arguments.odb} with the {arguments.corner} corner's parasitics. Times in ps,",
           "# loads in fF.", ""]
    if arguments.model:
        out += ["# No driving cell, so that no arc of the timing model includes one, and",
                "# scan_en left free, so that the model keeps its shift-mode arcs.", ""]
    for section, entries in groups.items():
        if not entries:
            continue
        out += [rule, f"# {section}", rule]
        if section == "Port delays":
            out += ["# Each budget of the project SDC is taken against a register at the mean",
                    "# clock arrival. Here that arrival is added to input delays and taken",
                    "# from output delays:"]
            for clock, (pin, early, late) in sorted(found.items()):
                out.append(f"#   {clock:<9} early {early:8.3f}  late {late:8.3f}  at {pin}")
        for key, ports in entries.items():
            if ports is None:
                out.append(key)
                continue
            names = compress(ports, buses)
            rows = [" ".join(names[start:start + 6]) for start in range(0, len(names), 6)]
            if len(rows) == 1:
                out.append(f"{key} [get_ports {{{rows[0]}}}]")
            else:
                out.append(f"{key} [get_ports {{" + " \\\n    ".join(rows) + "}]")
        out.append("")
    Path(arguments.out).write_text("\n".join(out))


def supply_pins(arguments):
    """The timing model lists the supply ports as inputs: make them pg_pins."""
    path = Path(arguments.lib)
    text = path.read_text()
    voltage = re.search(r"^  nom_voltage\s*:\s*([\d.]+);$", text, re.M)
    if not voltage:
        fail(f"{path} has no nom_voltage")
    for name, kind in ((arguments.power, "primary_power"), (arguments.ground, "primary_ground")):
        pin = re.compile(r'^    pin\("%s"\) \{\n      direction : input;\n      capacitance : [\d.]+;\n    \}$' % name, re.M)
        text, count = pin.subn(f'    pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}', text)
        if count != 1:
            fail(f"{path}: supply pin {name} found {count} times, not once")
    levels = f"  voltage_map ({arguments.power}, {voltage.group(1)});\n  voltage_map ({arguments.ground}, 0);\n"
    text = text[:voltage.end() + 1] + levels + text[voltage.end() + 1:]
    path.write_text(text)


def check_record(arguments):
    """The sign-off record must name the files the views are made from."""
    report = json.loads(Path(arguments.report).read_text())
    inputs = report.get("inputs", {})
    for path in arguments.files:
        key = next((name for name in inputs if Path(path).resolve().as_posix().endswith(name)), None)
        if key is None:
            fail(f"{arguments.report} does not list {path}: the sign-off run was made on other files")
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                digest.update(block)
        if digest.hexdigest() != inputs[key]:
            fail(f"{path} has changed since the sign-off run in {Path(arguments.report).parent}")
    print(f"sign-off record {arguments.report}: {report.get('verdict')}, inputs match")


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
sdc = steps.add_parser("sdc")
sdc.add_argument("--raw", required=True)
sdc.add_argument("--arrivals", required=True)
sdc.add_argument("--mode", required=True)
sdc.add_argument("--corner", required=True)
sdc.add_argument("--sdc", required=True)
sdc.add_argument("--odb", required=True)
sdc.add_argument("--model", action="store_true")
sdc.add_argument("--out", required=True)
record = steps.add_parser("record")
record.add_argument("--report", required=True)
record.add_argument("files", nargs="+")
liberty = steps.add_parser("liberty")
liberty.add_argument("--lib", required=True)
liberty.add_argument("--power", required=True)
liberty.add_argument("--ground", required=True)
arguments = parser.parse_args()
for path in [getattr(arguments, name, None) for name in ("raw", "arrivals", "report", "lib")] + getattr(arguments, "files", []):
    if path is not None and not Path(path).is_file():
        fail(f"{path} does not exist")
if arguments.step == "sdc":
    write_sdc(arguments)
elif arguments.step == "liberty":
    supply_pins(arguments)
else:
    check_record(arguments)
