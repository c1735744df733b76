#!/usr/bin/env python3
# ============================================================================
# late_diff.py  Changed registers of the late change, and their cones
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import late_match  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fake)")
FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
CLOCK_PINS = {"CLK"}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BUFFER = re.compile(r"^BUFx\d+f?_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_(R|L|SL)$")


def fail(message):
    print(f"late-diff: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        fail(f"{' '.join(command[:2])} ended with status {result.returncode}, see {log}")


# ============================================================================
# Netlists
# ============================================================================
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["pfa"]
        self.cells = module["cells"]
        self.port_bits = {}
        self.inputs = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            bits = port["bits"]
            offset = port.get("offset", 0)
            upto = port.get("upto", 0)
            for index, bit in enumerate(bits):
                if len(bits) == 1 and offset == 0:
                    label = name
                else:
                    label = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
                if port["direction"] == "input":
                    self.inputs[label] = bit
                else:
                    self.outputs[label] = bit
        self.names = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            upto = net.get("upto", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1 and offset == 0:
                    label = name
                else:
                    label = f"{name}[{offset + (len(bits) - 1 - index if upto else index)}]"
                self.names.setdefault(bit, []).append(label)
        self.index_drivers()

    def index_drivers(self):
        self.driver = {}
        for bit in self.inputs.values():
            self.driver[bit] = ("port", None)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(pin, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))


def to_json(netlist, libs, out, tag):
    script = os.path.join(out, f"{tag}_json.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(libs)}\n")
        handle.write(f"read_verilog {netlist}\n")
        handle.write("hierarchy -top pfa\n")
        handle.write(f"write_json {os.path.join(out, tag + '.json')}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, f"{tag}_json.log"))
    return Netlist(os.path.join(out, tag + ".json"))


# ============================================================================
# Register matching
# ============================================================================
# Registers keep their names from synthesis into the database. A register
# whose enable or reset style changed gets another cell suffix ($_DFFE_...),
# so the name without it is tried second.
def match_registers(base, late):
    base_by_stem = {}
    for name in base.cells:
        if base.sequential(name):
            base_by_stem.setdefault(SUFFIX.sub("", name), []).append(name)
    mapping = {}
    for name in late.cells:
        if not late.sequential(name):
            continue
        if name in base.cells and base.sequential(name):
            mapping[name] = name
            continue
        stems = base_by_stem.get(SUFFIX.sub("", name), [])
        if len(stems) == 1 and stems[0] not in late.cells:
            mapping[name] = stems[0]
    return mapping


# ============================================================================
# Cut combinational views
# ============================================================================
# Every register, clock gate and macro is cut: its outputs become inputs of
# the view and its inputs outputs, named alike in both netlists.
def sources_and_ends(netlist, rename):
    sources = {}
    for label, bit in netlist.inputs.items():
        sources[bit] = f"port:{label}"
    ends = {}
    for label, bit in netlist.outputs.items():
        ends[f"port:{label}"] = bit
    clocks = {}
    for name, cell in netlist.cells.items():
        if not netlist.sequential(name):
            continue
        key = rename.get(name, name)
        for pin, direction in cell["port_directions"].items():
            bits = cell["connections"].get(pin, [])
            for index, bit in enumerate(bits):
                label = f"{key}/{pin}" if len(bits) == 1 else f"{key}/{pin}[{index}]"
                if direction == "output":
                    if isinstance(bit, int):
                        sources[bit] = label
                elif pin in CLOCK_PINS:
                    clocks[label] = bit
                else:
                    ends[label] = bit
    return sources, ends, clocks


def cone(netlist, sources, bits, cuts=None):
    cells = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen or bit in sources or (cuts and bit in cuts):
            continue
        seen.add(bit)
        if bit not in netlist.driver:
            fail(f"net bit {bit} has no driver")
        name, _ = netlist.driver[bit]
        if name == "port" or name in cells:
            continue
        cells.add(name)
        cell = netlist.cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                stack.extend(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))
    return cells


def literal(bit, sources, index):
    if isinstance(bit, int):
        return f"s{index[sources[bit]]}" if bit in sources else f"n{bit}"
    return "1'b1" if bit == "1" else "1'b0"


# Besides the end points, the view shows the internal nets listed in
# 'probes', so that equal nets of the two netlists can be found.
def write_view(path, module, netlist, sources, ends, shared, index, probes):
    used = [name for name in netlist.cells if not netlist.sequential(name)]
    inputs = sorted({index[sources[bit]] for bit in sources})
    with open(path, "w") as handle:
        ports = [f"s{k}" for k in inputs] + [f"e{k}" for k in range(len(shared))] + [f"p{bit}" for bit in probes]
        handle.write(f"module {module}({', '.join(ports)});\n")
        for k in inputs:
            handle.write(f"  input s{k};\n")
        for k in range(len(shared)):
            handle.write(f"  output e{k};\n")
        for bit in probes:
            handle.write(f"  output p{bit};\n  assign p{bit} = n{bit};\n")
        wires = set()
        for name in used:
            for bits in netlist.cells[name]["connections"].values():
                wires.update(bit for bit in bits if isinstance(bit, int) and bit not in sources)
        for bit in sorted(wires):
            handle.write(f"  wire n{bit};\n")
        for number, name in enumerate(sorted(used)):
            cell = netlist.cells[name]
            pins = ", ".join(f".{pin}({literal(bits[0], sources, index)})"
                             for pin, bits in cell["connections"].items() if len(bits) == 1)
            handle.write(f"  {cell['type']} c{number} ({pins});\n")
        for k, label in enumerate(shared):
            handle.write(f"  assign e{k} = {literal(ends[label], sources, index)};\n")
        handle.write("endmodule\n")
    return inputs


def write_miter(path, base_inputs, late_inputs, shared, count, base_probes, late_probes):
    with open(path, "w") as handle:
        inputs = sorted(set(base_inputs) | set(late_inputs))
        outputs = ([f"d{k}" for k in range(count)] + [f"b{bit}" for bit in base_probes]
                   + [f"l{bit}" for bit in late_probes])
        handle.write(f"module miter({', '.join([f's{k}' for k in inputs] + outputs)});\n")
        for k in inputs:
            handle.write(f"  input s{k};\n")
        for k in range(count):
            handle.write(f"  output d{k};\n  wire g{k}, t{k};\n")
        for name in outputs[count:]:
            handle.write(f"  output {name};\n")
        for module, ports, tag, probes, probe_tag in (("gold", base_inputs, "g", base_probes, "b"),
                                                     ("gate", late_inputs, "t", late_probes, "l")):
            links = ([f".s{k}(s{k})" for k in ports] + [f".e{k}({tag}{k})" for k in range(count)]
                     + [f".p{bit}({probe_tag}{bit})" for bit in probes])
            handle.write(f"  {module} u_{module} ({', '.join(links)});\n")
        for k in range(count):
            handle.write(f"  assign d{k} = g{k} ^ t{k};\n")
        handle.write("endmodule\n")


# SAT sweeping in ABC: a difference output that is proved constant zero is an
# unchanged end point. One that is not (a difference or an undecided node) is
# taken as changed, which costs cells but never a wrong netlist.
def prove(out, libs, count, probes):
    script = os.path.join(out, "miter.ys")
    comb_libs = [lib for lib in libs if "SEQ" not in lib and "fake" not in lib]
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {' '.join(comb_libs)}\n")
        for view in ("gold", "gate", "miter"):
            handle.write(f"read_verilog {os.path.join(out, view + '.v')}\n")
        handle.write("hierarchy -top miter\nflatten\nopt_clean\ntechmap\naigmap\nopt_clean\n")
        handle.write(f"write_aiger -map {os.path.join(out, 'miter.map')} {os.path.join(out, 'miter.aig')}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, "miter_yosys.log"))
    run(["yosys-abc", "-c", f"read_aiger {os.path.join(out, 'miter.aig')}; strash; print_stats; "
         f"fraig -C 10000 -v; print_stats; write_aiger {os.path.join(out, 'swept.aig')}"],
        os.path.join(out, "miter_abc.log"))

    names = {}
    input_literals = {}
    with open(os.path.join(out, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                names[int(fields[1])] = fields[3]
            elif fields[0] == "input":
                # ABC keeps the order of the inputs, whose literals are 2, 4, ...
                input_literals[int(fields[3][1:])] = 2 * (int(fields[1]) + 1)
    with open(os.path.join(out, "swept.aig"), "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            fail("ABC wrote no binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        literals = [int(handle.readline()) for _ in range(outputs)]
    if len(literals) != outputs or not names or max(names) >= outputs:
        fail(f"ABC wrote {len(literals)} outputs, the map names {len(names)}")
    # Yosys names no output that it found constant: such a difference is
    # taken as changed, such a probe is left out
    differing = set(range(count))
    probed = {}
    for position, name in names.items():
        value = literals[position]
        if name.startswith("d"):
            if value == 0:
                differing.discard(int(name[1:]))
        elif name[0] in "bl":
            probed[(name[0], int(name[1:]))] = value
        else:
            fail(f"unexpected miter output {name}")
    if len(names) > count + probes:
        fail(f"miter has {len(names)} outputs for {count} end points and {probes} probes")
    return differing, probed, input_literals


# ============================================================================
# Patch description for the database
# ============================================================================
def tcl_word(text):
    return "{" + text + "}"


# ============================================================================
# Comparison of a base netlist with the patched one
# ============================================================================
# Every combinational output of both netlists is probed, so that each net
# gets the literal of its equivalence class after SAT sweeping. Register,
# clock gate, macro and port pins are the inputs of the views.
class Comparison:
    def __init__(self, base, late, mapping, database_nets, libs, out):
        os.makedirs(out, exist_ok=True)
        self.base, self.late = base, late
        self.base_sources, self.base_ends, self.base_clocks = sources_and_ends(base, {})
        self.late_sources, self.late_ends, self.late_clocks = sources_and_ends(late, mapping)
        self.shared = sorted(set(self.base_ends) & set(self.late_ends))
        self.index = {}
        for label in sorted(set(self.base_sources.values()) | set(self.late_sources.values())):
            self.index[label] = len(self.index)
        # Base nets that the database still has, by their plain names
        self.net_of = {}
        for name, cell in base.cells.items():
            if base.sequential(name):
                continue
            for pin, direction in cell["port_directions"].items():
                for bit in cell["connections"].get(pin, []):
                    if direction == "output" and isinstance(bit, int) and bit not in self.net_of:
                        for label in base.names.get(bit, []):
                            if label in database_nets:
                                self.net_of[bit] = database_nets[label]
                                break
        self.base_probes = comb_outputs(base)
        self.late_probes = comb_outputs(late)
        base_inputs = write_view(os.path.join(out, "gold.v"), "gold", base, self.base_sources, self.base_ends,
                                 self.shared, self.index, self.base_probes)
        late_inputs = write_view(os.path.join(out, "gate.v"), "gate", late, self.late_sources, self.late_ends,
                                 self.shared, self.index, self.late_probes)
        write_miter(os.path.join(out, "miter.v"), base_inputs, late_inputs, self.shared, len(self.shared),
                    self.base_probes, self.late_probes)
        self.differing, self.probed, input_literals = prove(out, libs, len(self.shared),
                                                            len(self.base_probes) + len(self.late_probes))
        self.source_literal = {}
        for label, number in self.index.items():
            if number in input_literals:
                self.source_literal[label] = input_literals[number]

    def base_literal(self, bit):
        if not isinstance(bit, int):
            return 1 if bit == "1" else 0
        if bit in self.base_sources:
            return self.source_literal.get(self.base_sources[bit])
        return self.probed.get(("b", bit))

    def late_literal(self, bit):
        if not isinstance(bit, int):
            return 1 if bit == "1" else 0
        if bit in self.late_sources:
            return self.source_literal.get(self.late_sources[bit])
        return self.probed.get(("l", bit))

    # Patched nets that can be read from the database: a register, clock gate,
    # macro or port output, or a database net, or the inverse of either.
    # Database nets in 'barred' are left out.
    def cuts(self, barred=()):
        table = {}
        for label, value in self.source_literal.items():
            table.setdefault(value, label)
        for bit, name in sorted(self.net_of.items()):
            value = self.probed.get(("b", bit))
            if value is not None and bit not in barred:
                table.setdefault(value, f"db:{name}")
        cuts = {}
        for bit in self.late_probes:
            value = self.probed.get(("l", bit))
            if value is None:
                continue
            if value in (0, 1):
                cuts[bit] = "const1" if value else "const0"
            elif value in table:
                cuts[bit] = table[value]
            elif value ^ 1 in table:
                ref = table[value ^ 1]
                cuts[bit] = f"dbinv:{ref[3:]}" if ref.startswith("db:") else f"inv:{ref}"
        return cuts


def comb_outputs(netlist):
    return sorted({bit for name, cell in netlist.cells.items() if not netlist.sequential(name)
                   for pin, direction in cell["port_directions"].items() if direction == "output"
                   for bit in cell["connections"].get(pin, []) if isinstance(bit, int)})


# ============================================================================
# Substitutions
# ============================================================================
# A changed end point is followed back through both netlists while their
# cells match: same type, the same pins, inputs equal or followed further.
# Where they part, the base net takes the patched net's logic, if the
# database has it: one database net then stands for all the end points
# behind it, such as a select line shared by a whole register. Pass two
# proves what the substitutions give, and rebuilds what they leave wrong.
MAX_DEPTH = 8


def find_substitutions(comparison, database_bits, ends):
    base, late = comparison.base, comparison.late
    memo = {}
    # A net that an unchanged end point reads must keep its function
    changed = set(ends)
    kept_ends = [comparison.base_ends[label] for label in comparison.base_ends if label not in changed]
    kept = set(bit for bit in kept_ends if isinstance(bit, int))
    for name in cone(base, comparison.base_sources, kept_ends):
        cell = base.cells[name]
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                kept.update(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))

    # Synthesis buffers are gone from the database, whose net keeps the name
    # of the buffer tree's root, so both sides are followed through them
    def root(netlist, bit):
        while isinstance(bit, int):
            driver = netlist.driver.get(bit)
            if not driver or driver[0] == "port" or not BUFFER.match(netlist.cells[driver[0]]["type"]):
                break
            bit = netlist.cells[driver[0]]["connections"]["A"][0]
        return bit

    def walk(base_bit, late_bit, depth):
        base_bit = root(base, base_bit)
        late_bit = root(late, late_bit)
        key = (base_bit, late_bit)
        if key in memo:
            return memo[key]
        memo[key] = None
        base_value = comparison.base_literal(base_bit)
        late_value = comparison.late_literal(late_bit)
        if base_value is not None and base_value == late_value:
            memo[key] = {}
            return memo[key]
        if not isinstance(base_bit, int) or not isinstance(late_bit, int) or late_value is None:
            return None
        result = None
        base_driver = base.driver.get(base_bit)
        late_driver = late.driver.get(late_bit)
        if (depth < MAX_DEPTH and base_driver and late_driver and base_driver[0] != "port"
                and late_driver[0] != "port" and not base.sequential(base_driver[0])
                and not late.sequential(late_driver[0]) and base_driver[1] == late_driver[1]):
            base_cell = base.cells[base_driver[0]]
            late_cell = late.cells[late_driver[0]]
            if FLAVOUR.sub("", base_cell["type"]) == FLAVOUR.sub("", late_cell["type"]):
                result = {}
                for pin, direction in base_cell["port_directions"].items():
                    if direction != "input":
                        continue
                    inner = walk(base_cell["connections"][pin][0], late_cell["connections"][pin][0], depth + 1)
                    if inner is None or not merge(result, inner):
                        result = None
                        break
        if result is not None and any(bit in kept for bit in result):
            result = None
        if (result is None and base_bit in database_bits and base_bit not in comparison.base_sources
                and base_bit not in kept):
            result = {base_bit: late_bit}
        memo[key] = result
        return result

    def merge(into, more):
        for base_bit, late_bit in more.items():
            if base_bit in into and comparison.late_literal(into[base_bit]) != comparison.late_literal(late_bit):
                return False
        into.update(more)
        return True

    substitutions = {}
    for label in ends:
        found = walk(comparison.base_ends[label], comparison.late_ends[label], 0)
        if found:
            trial = dict(substitutions)
            if merge(trial, found):
                substitutions = trial
    return substitutions


def fanout(netlist, bits):
    loads = {}
    for name, cell in netlist.cells.items():
        if netlist.sequential(name):
            continue
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"].get(pin, []):
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append(name)
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name in loads.get(bit, []):
            cell = netlist.cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    stack.extend(b for b in cell["connections"].get(pin, []) if isinstance(b, int))
    return seen


# The base with the substitutions made, as a netlist of its own: the cone
# cells come from the patched netlist, the old drivers lose their outputs.
def substituted(base, late, substitutions, cells, cut_of, source_bit, database_bit, new_flops):
    result = Netlist.__new__(Netlist)
    result.cells = {name: {"type": cell["type"], "port_directions": cell["port_directions"],
                           "connections": {pin: list(bits) for pin, bits in cell["connections"].items()}}
                    for name, cell in base.cells.items()}
    result.inputs, result.outputs = base.inputs, base.outputs
    result.names = base.names
    next_bit = [max(bit for cell in base.cells.values() for bits in cell["connections"].values()
                    for bit in bits if isinstance(bit, int))]
    next_bit[0] = max(next_bit[0], max(base.names), max(base.driver)) + 1

    def fresh():
        next_bit[0] += 1
        return next_bit[0]

    # The new registers stand in the view with their outputs, which the
    # substituted logic may read; their inputs are left open
    for name in new_flops:
        cell = late.cells[name]
        connections = {}
        for pin, bits in cell["connections"].items():
            connections[pin] = [fresh() for _ in bits]
            if cell["port_directions"][pin] == "output" and len(bits) == 1:
                source_bit[f"{name}/{pin}"] = connections[pin][0]
        result.cells[name] = {"type": cell["type"], "port_directions": cell["port_directions"],
                              "connections": connections}

    inverters = {}
    new_bit = {}

    def bit_for_ref(ref):
        if ref in ("const0", "const1"):
            return "1" if ref == "const1" else "0"
        if ref.startswith("dbinv:") or ref.startswith("inv:"):
            inner = "db:" + ref[6:] if ref.startswith("dbinv:") else ref[4:]
            if ref not in inverters:
                output = fresh()
                result.cells[f"late_sub_inv_{len(inverters)}"] = {
                    "type": "INVx1_ASAP7_75t_R", "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [bit_for_ref(inner)], "Y": [output]}}
                inverters[ref] = output
            return inverters[ref]
        if ref.startswith("db:"):
            return database_bit[ref[3:]]
        if ref.startswith("net:"):
            return late_bit(int(ref[4:]))
        return source_bit[ref]

    def late_bit(bit):
        if not isinstance(bit, int):
            return bit
        if bit in cut_of:
            return bit_for_ref(cut_of[bit])
        if bit not in new_bit:
            new_bit[bit] = fresh()
        return new_bit[bit]

    for base_bit, patched_bit in substitutions.items():
        name, pin = base.driver[base_bit]
        result.cells[name]["connections"][pin] = [fresh()]
        if patched_bit in cut_of or patched_bit in new_bit:
            source = late_bit(patched_bit)
            result.cells[f"late_sub_buf_{base_bit}"] = {
                "type": "BUFx2_ASAP7_75t_R", "port_directions": {"A": "input", "Y": "output"},
                "connections": {"A": [source], "Y": [base_bit]}}
        else:
            new_bit[patched_bit] = base_bit
    for name in sorted(cells):
        cell = late.cells[name]
        result.cells[f"late_sub${name}"] = {
            "type": cell["type"], "port_directions": cell["port_directions"],
            "connections": {pin: [late_bit(b) for b in bits] for pin, bits in cell["connections"].items()}}
    result.index_drivers()
    return result, new_bit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--nets", required=True, help="signal nets of the routed base, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--no-substitution", action="store_true",
                        help="rebuild every changed end point's cone, as before the substitutions")
    parser.add_argument("--substitution", choices=("simulation", "structure"), default="structure",
                        help="substitution points found by simulation (eco/late_match.py) or by "
                             "following both netlists while their cells match")
    args = parser.parse_args()
    libs = args.libs.split()
    if not libs:
        fail("no Liberty files given")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    base = to_json(args.base, libs, args.out, "base")
    late = to_json(args.late, libs, args.out, "late")
    mapping = match_registers(base, late)
    database_nets = {}
    with open(args.nets) as handle:
        for line in handle:
            name = line.strip()
            if name:
                database_nets[name.replace("\\", "")] = name
    if not database_nets:
        fail(f"{args.nets} lists no nets")

    first = Comparison(base, late, mapping, database_nets, libs, os.path.join(args.out, "pass1"))
    first_changed = sorted(first.shared[k] for k in first.differing)
    print(f"late-diff: pass 1: {len(first_changed)} of {len(first.shared)} end points changed "
          f"({time.time() - start:.0f} s)")

    # ------------------------------------------------------------------------
    # Substitutions, proved in pass two
    # ------------------------------------------------------------------------
    substitutions = {}
    sub_refs = {}
    sub_cells = set()
    sub_cut = {}
    second = first
    if not args.no_substitution:
        if args.substitution == "simulation":
            substitutions, sub_cut = late_match.find(
                first, late_match.cell_functions(libs), set(first.net_of),
                lambda line: print(f"late-diff: {line} ({time.time() - start:.0f} s)"),
                folder=os.path.join(args.out, "pass1"))
        else:
            substitutions = find_substitutions(first, set(first.net_of), first_changed)
            barred = fanout(base, substitutions.keys())
            sub_cut = first.cuts(barred)
        sub_cells = cone(late, first.late_sources, list(substitutions.values()), sub_cut)
        database_bit = {name: bit for bit, name in first.net_of.items()}
        source_bit = {label: bit for bit, label in first.base_sources.items()}
        for bit, label in first.late_sources.items():
            sub_cut.setdefault(bit, label)
        new_flops = sorted(name for name in late.cells if late.sequential(name) and name not in mapping)
        modified, new_bit = substituted(base, late, substitutions, sub_cells, sub_cut, source_bit, database_bit,
                                        new_flops)
        second = Comparison(modified, late, mapping, database_nets, libs, os.path.join(args.out, "pass2"))
        print(f"late-diff: pass 2: {len(substitutions)} substituted database nets, {len(sub_cells)} cells, "
              f"{len(second.differing)} end points still changed ({time.time() - start:.0f} s)")
    # A substituted net is driven by a new cell ('cell'), or by a buffer from
    # a net that the database has already
    sub_targets = {}
    for base_bit, patched_bit in substitutions.items():
        name = first.net_of[base_bit]
        if patched_bit in sub_cut:
            sub_refs[name] = sub_cut[patched_bit]
        elif patched_bit in sub_targets:
            sub_refs[name] = sub_targets[patched_bit]
        else:
            sub_refs[name] = "cell"
            sub_targets[patched_bit] = f"db:{name}"
    # A cut on a net of the patch that a substitution drives reads the
    # database net
    for bit, ref in list(sub_cut.items()):
        if ref.startswith("net:") and int(ref[4:]) in sub_targets:
            sub_cut[bit] = sub_targets[int(ref[4:])]
    for name, ref in list(sub_refs.items()):
        if ref.startswith("net:") and int(ref[4:]) in sub_targets:
            sub_refs[name] = sub_targets[int(ref[4:])]

    # ------------------------------------------------------------------------
    # Cones of the end points that are still changed
    # ------------------------------------------------------------------------
    cuts = second.cuts()
    # Nets that the substitutions build are there to read: by the database
    # net that they drive, or by their own name
    for name in sub_cells:
        for pin, bits in late.cells[name]["connections"].items():
            if late.cells[name]["port_directions"][pin] == "output" and isinstance(bits[0], int):
                cuts[bits[0]] = sub_targets.get(bits[0], f"net:{bits[0]}")
    for patched_bit, ref in sub_targets.items():
        cuts[patched_bit] = ref

    late_sources, late_ends, late_clocks = first.late_sources, first.late_ends, first.late_clocks
    base_ends = first.base_ends
    added_ends = sorted(set(late_ends) - set(base_ends))
    removed_ends = sorted(set(base_ends) - set(late_ends))
    changed = sorted(set(second.shared[k] for k in second.differing) - set(added_ends))

    # Clock of every kept register: the same port or clock gate
    base_clock_source = {label: first.base_sources.get(bit, "const") for label, bit in first.base_clocks.items()}
    late_clock_source = {label: late_sources.get(bit, "const") for label, bit in late_clocks.items()}
    for label in sorted(set(base_clock_source) & set(late_clock_source)):
        if base_clock_source[label] != late_clock_source[label]:
            fail(f"{label} changes clock from {base_clock_source[label]} to {late_clock_source[label]}")

    added_cells = sorted(name for name in late.cells if late.sequential(name) and name not in mapping)
    kept = set(mapping.values())
    removed_cells = sorted(name for name in base.cells if base.sequential(name) and name not in kept)
    for name in added_cells:
        if not FLOP.match(late.cells[name]["type"]):
            fail(f"new {late.cells[name]['type']} {name}: only DFFHQN flops can be added")
    for name in removed_cells:
        if not FLOP.match(base.cells[name]["type"]):
            fail(f"{base.cells[name]['type']} {name} is removed: only DFFHQN flops can be removed")

    rewired = changed + [label for label in added_ends if label.startswith("port:")
                         or label.split("/")[0] not in added_cells]
    for label in rewired:
        if label.startswith("port:") and label in added_ends:
            fail(f"new output {label}: ports are frozen")
    new_flop_ends = [label for label in added_ends if label.split("/")[0] in added_cells]
    cells = cone(late, late_sources, [late_ends[label] for label in rewired + new_flop_ends], cuts)

    def reference(bit, table):
        if not isinstance(bit, int):
            return "const1" if bit == "1" else "const0"
        if bit in late_sources:
            return late_sources[bit]
        if bit in table:
            return table[bit]
        return f"net:{bit}"

    def cell_line(name, table):
        cell = late.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                fail(f"cell {name} has a bus pin {pin}")
            if cell["port_directions"][pin] == "output" and not isinstance(bits[0], int):
                continue
            if cell["port_directions"][pin] == "output":
                ref = sub_targets.get(bits[0], f"net:{bits[0]}") if name in sub_cells else f"net:{bits[0]}"
            else:
                ref = reference(bits[0], table)
            pins.append(f"{pin} {tcl_word(ref)}")
        return f"  {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}\n"

    with open(os.path.join(args.out, "patch.tcl"), "w") as handle:
        handle.write("# Generated by eco/late_diff.py from\n")
        handle.write(f"#   base {args.base}\n#   late {args.late}\n")
        handle.write("set late_flops {\n")
        for name in added_cells:
            cell = late.cells[name]
            drive, flavour = FLOP.match(cell["type"]).groups()
            clock = late_clock_source.get(f"{name}/CLK", "const")
            handle.write(f"  {{{tcl_word(name)} SDFHx{drive}_ASAP7_75t_{flavour} {tcl_word(clock)}}}\n")
        handle.write("}\nset late_removed {\n")
        for name in removed_cells:
            handle.write(f"  {tcl_word(name)}\n")
        # Database nets whose driver goes, and what drives them instead
        handle.write("}\nset late_subs {\n")
        for net, ref in sorted(sub_refs.items()):
            handle.write(f"  {{{tcl_word(net)} {tcl_word(ref)}}}\n")
        handle.write("}\nset late_cells {\n")
        # Inside the substitutions' cones, a net that drives a database net
        # is read by that net's name too: its cell's output goes there
        sub_table = dict(sub_cut)
        sub_table.update(sub_targets)
        for name in sorted(sub_cells):
            handle.write(cell_line(name, sub_table))
        for name in sorted(cells - sub_cells):
            handle.write(cell_line(name, cuts))
        handle.write("}\nset late_ends {\n")
        for label in rewired + new_flop_ends:
            handle.write(f"  {{{tcl_word(label)} {tcl_word(reference(late_ends[label], cuts))}}}\n")
        handle.write("}\n")

    all_cells = sub_cells | cells
    with open(os.path.join(args.out, "diff.txt"), "w") as handle:
        handle.write(f"end points compared  {len(second.shared)}\n")
        handle.write(f"end points changed   {len(first_changed)}\n")
        handle.write(f"substituted nets     {len(substitutions)}\n")
        handle.write(f"end points rebuilt   {len(changed)}\n")
        handle.write(f"end points added     {len(added_ends)}\n")
        handle.write(f"end points removed   {len(removed_ends)}\n")
        handle.write(f"registers added      {len(added_cells)}\n")
        handle.write(f"registers removed    {len(removed_cells)}\n")
        handle.write(f"registers renamed    {sum(1 for late_name, base_name in mapping.items() if late_name != base_name)}\n")
        handle.write(f"cone cells           {len(all_cells)}\n")
        for label in first_changed:
            handle.write(f"changed  {label}\n")
        for net, ref in sorted(sub_refs.items()):
            handle.write(f"subst    {net} = {ref}\n")
        for label in changed:
            handle.write(f"rebuilt  {label}\n")
        for label in added_ends:
            handle.write(f"added    {label}\n")
        for label in removed_ends:
            handle.write(f"removed  {label}\n")
        for late_name, base_name in sorted(mapping.items()):
            if late_name != base_name:
                handle.write(f"renamed  {late_name} = {base_name}\n")
    with open(os.path.join(args.out, "diff.txt")) as handle:
        for line in list(handle)[:10]:
            print("late-diff: " + line, end="")
    print(f"late-diff: {time.time() - start:.0f} s, details in {os.path.join(args.out, 'diff.txt')}")


if __name__ == "__main__":
    main()
