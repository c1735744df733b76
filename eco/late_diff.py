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

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fake)")
FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(\w+)$")
CLOCK_PINS = {"CLK"}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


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
    with open(os.path.join(out, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output":
                names[int(fields[1])] = fields[3]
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
    return differing, probed


# ============================================================================
# Patch description for the database
# ============================================================================
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--nets", required=True, help="signal nets of the routed base, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    libs = args.libs.split()
    if not libs:
        fail("no Liberty files given")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    base = to_json(args.base, libs, args.out, "base")
    late = to_json(args.late, libs, args.out, "late")
    mapping = match_registers(base, late)
    base_sources, base_ends, base_clocks = sources_and_ends(base, {})
    late_sources, late_ends, late_clocks = sources_and_ends(late, mapping)

    shared = sorted(set(base_ends) & set(late_ends))
    index = {}
    for label in sorted(set(base_sources.values()) | set(late_sources.values())):
        index[label] = len(index)
    # Base nets that the database still has, by their plain names
    database_nets = {}
    with open(args.nets) as handle:
        for line in handle:
            name = line.strip()
            if name:
                database_nets[name.replace("\\", "")] = name
    if not database_nets:
        fail(f"{args.nets} lists no nets")
    base_probes = []
    base_net_of = {}
    for name, cell in base.cells.items():
        if base.sequential(name):
            continue
        for pin, direction in cell["port_directions"].items():
            for bit in cell["connections"].get(pin, []):
                if direction == "output" and isinstance(bit, int) and bit not in base_net_of:
                    for label in base.names.get(bit, []):
                        if label in database_nets:
                            base_net_of[bit] = database_nets[label]
                            base_probes.append(bit)
                            break
    late_probes = sorted({bit for name, cell in late.cells.items() if not late.sequential(name)
                          for pin, direction in cell["port_directions"].items() if direction == "output"
                          for bit in cell["connections"].get(pin, []) if isinstance(bit, int)})
    base_probes.sort()

    base_inputs = write_view(os.path.join(args.out, "gold.v"), "gold", base, base_sources, base_ends, shared, index,
                             base_probes)
    late_inputs = write_view(os.path.join(args.out, "gate.v"), "gate", late, late_sources, late_ends, shared, index,
                             late_probes)
    write_miter(os.path.join(args.out, "miter.v"), base_inputs, late_inputs, shared, len(shared),
                base_probes, late_probes)
    differing, probed = prove(args.out, libs, len(shared), len(base_probes) + len(late_probes))

    # A patched net that equals a database net, or its inverse, is taken
    # from the database instead of being built again
    by_literal = {}
    for bit in base_probes:
        if ("b", bit) in probed:
            by_literal.setdefault(probed[("b", bit)], bit)
    cuts = {}
    for bit in late_probes:
        if ("l", bit) not in probed:
            continue
        value = probed[("l", bit)]
        if value in (0, 1):
            cuts[bit] = "const1" if value else "const0"
        elif value in by_literal:
            cuts[bit] = f"db:{base_net_of[by_literal[value]]}"
        elif value ^ 1 in by_literal:
            cuts[bit] = f"dbinv:{base_net_of[by_literal[value ^ 1]]}"

    changed = sorted(shared[k] for k in differing)
    added_ends = sorted(set(late_ends) - set(base_ends))
    removed_ends = sorted(set(base_ends) - set(late_ends))

    # Clock of every kept register: the same port or clock gate
    base_clock_source = {label: base_sources.get(bit, "const") for label, bit in base_clocks.items()}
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

    # Cones of the changed and new end points, from the patched netlist
    rewired = changed + [label for label in added_ends if label.startswith("port:")
                         or label.split("/")[0] not in added_cells]
    for label in rewired:
        if label.startswith("port:") and label in added_ends:
            fail(f"new output {label}: ports are frozen")
    new_flop_ends = [label for label in added_ends if label.split("/")[0] in added_cells]
    cells = cone(late, late_sources, [late_ends[label] for label in rewired + new_flop_ends], cuts)

    def reference(bit):
        if not isinstance(bit, int):
            return "const1" if bit == "1" else "const0"
        if bit in late_sources:
            return late_sources[bit]
        if bit in cuts:
            return cuts[bit]
        return f"net:{bit}"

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
        handle.write("}\nset late_cells {\n")
        for number, name in enumerate(sorted(cells)):
            cell = late.cells[name]
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                if len(bits) != 1:
                    fail(f"cell {name} has a bus pin {pin}")
                if cell["port_directions"][pin] == "output" and not isinstance(bits[0], int):
                    continue
                pins.append(f"{pin} {tcl_word(reference(bits[0]))}")
            handle.write(f"  {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}\n")
        handle.write("}\nset late_ends {\n")
        for label in rewired + new_flop_ends:
            handle.write(f"  {{{tcl_word(label)} {tcl_word(reference(late_ends[label]))}}}\n")
        handle.write("}\n")

    used_refs = {reference(late_ends[label]) for label in rewired + new_flop_ends}
    for name in cells:
        used_refs.update(reference(bits[0]) for bits in late.cells[name]["connections"].values())
    reused = sorted(ref for ref in used_refs if ref.startswith("db"))

    with open(os.path.join(args.out, "diff.txt"), "w") as handle:
        handle.write(f"end points compared  {len(shared)}\n")
        handle.write(f"end points changed   {len(changed)}\n")
        handle.write(f"end points added     {len(added_ends)}\n")
        handle.write(f"end points removed   {len(removed_ends)}\n")
        handle.write(f"registers added      {len(added_cells)}\n")
        handle.write(f"registers removed    {len(removed_cells)}\n")
        handle.write(f"registers renamed    {sum(1 for late_name, base_name in mapping.items() if late_name != base_name)}\n")
        handle.write(f"cone cells           {len(cells)}\n")
        handle.write(f"database nets reused {len(reused)}\n")
        for label in changed:
            handle.write(f"changed  {label}\n")
        for label in added_ends:
            handle.write(f"added    {label}\n")
        for label in removed_ends:
            handle.write(f"removed  {label}\n")
        for late_name, base_name in sorted(mapping.items()):
            if late_name != base_name:
                handle.write(f"renamed  {late_name} = {base_name}\n")
        for ref in reused:
            handle.write(f"reused   {ref}\n")
    with open(os.path.join(args.out, "diff.txt")) as handle:
        for line in list(handle)[:9]:
            print("late-diff: " + line, end="")
    print(f"late-diff: {time.time() - start:.0f} s, details in {os.path.join(args.out, 'diff.txt')}")


if __name__ == "__main__":
    main()
