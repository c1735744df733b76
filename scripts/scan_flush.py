#!/usr/bin/env python3
# ============================================================================
# scan_flush.py  Scan chain expectations and verdict of the flush
# ============================================================================
"""Usage:
  scan_flush.py expect NETLIST CHAINS_REPORT EXPECT.json
  scan_flush.py judge EXPECT.json REPORT SIMULATOR TRACE [TRACE ...]

Exits 1 when a chain misses and 2 when the input cannot be read.
"""

import json
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class CannotRun(Exception):
    pass


def plain(name):
    """Net or instance name without Verilog or odb escapes"""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\\(.)", r"\1", name)
    return re.sub(r"\s+", "", name)


# ============================================================================
# Chain report
# ============================================================================
def read_report(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no chain report {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"chain (\d+) (\d+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise CannotRun(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"count": int(header.group(2)), "flops": []}
        elif re.fullmatch(r"  \S+", line) and current is not None:
            chains[current]["flops"].append(plain(line))
        elif line.strip():
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CannotRun(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    seen = set()
    for chain, entry in chains.items():
        if entry["count"] != len(entry["flops"]):
            raise CannotRun(f"{path}: chain {chain} header says {entry['count']}, lists {len(entry['flops'])}")
        repeated = seen.intersection(entry["flops"])
        if repeated:
            raise CannotRun(f"{path}: {sorted(repeated)[0]} is in more than one chain")
        seen.update(entry["flops"])
    return chains


# ============================================================================
# Netlist
# ============================================================================
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*(\..*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+\s|[\w$]+(?:\s*\[\d+\])?|\d+'[bh][01])\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotRun(f"no netlist {path} ({error.strerror})")
        top = re.search(r"^module\s+pfa\b(.*?)^endmodule", text, re.M | re.S)
        if not top:
            raise CannotRun(f"{path} holds no module pfa")
        body = top.group(1)

        self.inputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            if direction == "input":
                self.inputs.update(bits)

        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "assign", "input", "output", "wire"):
                continue
            name = plain(name)
            self.cells[name] = cell
            connections = {pin: plain(net) for pin, net in PIN.findall(pins)}
            self.pins[name] = connections
            if "_ASAP7_75t_" in cell:
                for pin, net in connections.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[net] = (name, pin)
        if not self.cells:
            raise CannotRun(f"{path}: no cell instances found")

        self.clocks = {}

        # assign statements join two names of one net
        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self.alias[plain(left)] = plain(right)

    def source(self, net):
        seen = 0
        while net in self.alias and net not in self.driver and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def kind(self, name):
        cell = self.cells[name]
        if cell.startswith("SDFH"):
            return "flop"
        if cell.startswith(("DLL", "DHL")):
            return "latch"
        if cell.startswith(("BUF", "HB")):
            return "buffer"
        if cell.startswith(("INV", "CKINV")):
            return "inverter"
        if cell.startswith("ICG"):
            return "gate"
        return "other"

    def clock_of(self, name):
        """Clock port behind a flop or latch, through buffers and clock gates"""
        cache = self.clocks
        net = self.pins[name].get("CLK", "")
        path = []
        for _ in range(200):
            net = self.source(net)
            if net in cache:
                clock = cache[net]
                break
            path.append(net)
            if net in ("clk_core", "clk_ring"):
                clock = net
                break
            if net not in self.driver:
                clock = "none"
                break
            inst, _pin = self.driver[net]
            kind = self.kind(inst)
            if kind in ("buffer", "inverter"):
                net = self.pins[inst].get("A", "")
            elif kind == "gate":
                net = self.pins[inst].get("CLK", "")
            else:
                clock = "none"
                break
        else:
            clock = "none"
        for step in path:
            cache[step] = clock
        return clock

    def trace(self, chain):
        """Walk from scan_out back to scan_in and count the inversions"""
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        elements = []
        inversions = 0
        problem = None
        for _ in range(1000000):
            net = self.source(net)
            if net == start:
                break
            if re.fullmatch(r"\d+'[bh][01]|1'b[xz]", net):
                problem = f"reaches the constant {net}"
                break
            if net in self.inputs:
                problem = f"reaches the input {net}"
                break
            if net not in self.driver:
                problem = f"net {net or '(open pin)'} has no driver"
                break
            inst, _pin = self.driver[net]
            kind = self.kind(inst)
            if kind == "flop":
                elements.append(("flop", inst))
                inversions += 1
                net = self.pins[inst].get("SI", "")
            elif kind == "latch":
                elements.append(("latch", inst))
                net = self.pins[inst].get("D", "")
            elif kind == "buffer":
                net = self.pins[inst].get("A", "")
            elif kind == "inverter":
                inversions += 1
                net = self.pins[inst].get("A", "")
            else:
                problem = f"net {net} is driven by {self.cells[inst]} {inst}"
                break
        else:
            problem = "does not reach scan_in, the walk loops"
        elements.reverse()
        return elements, inversions, problem


def expect(netlist_path, report_path, out_path):
    report = read_report(report_path)
    netlist = Netlist(netlist_path)
    chains = []
    for chain in range(CHAINS):
        listed = report[chain]["flops"]
        elements, inversions, problem = netlist.trace(chain)
        flops = [name for kind, name in elements if kind == "flop"]
        issues = []
        if problem:
            issues.append(f"netlist walk back from scan_out[{chain}] {problem} after {len(flops)} flops")
        missing = [name for name in listed if name not in netlist.cells]
        if missing:
            issues.append(f"{len(missing)} listed flops are not in the netlist, first {missing[0]}")
        if not problem:
            if len(flops) != len(listed):
                issues.append(f"netlist chain has {len(flops)} flops, report {len(listed)}")
            else:
                for index, (found, wanted) in enumerate(zip(flops, listed)):
                    if found != wanted:
                        issues.append(f"position {index} holds {found} in the netlist, {wanted} in the report")
                        break

        # clock domains in chain order, and the latch at each change
        domains = []
        latches = 0
        previous = None
        latch_clock = None
        unclocked = []
        for kind, name in elements:
            clock = netlist.clock_of(name)
            if kind == "latch":
                latches += 1
                latch_clock = clock
                continue
            if clock == "none":
                unclocked.append(name)
            if previous is not None and clock != previous:
                if previous == "clk_ring":
                    issues.append(f"chain passes from clk_ring back to {clock} at {name}")
                elif latch_clock != previous:
                    issues.append(f"no lockup latch on {previous} before {name}, where {previous} meets {clock}")
            latch_clock = None
            if domains and domains[-1][0] == clock:
                domains[-1][1] += 1
            else:
                domains.append([clock, 1])
            previous = clock
        if unclocked:
            issues.append(f"{len(unclocked)} flops have no clock from a clock port, first {unclocked[0]}")
        domains_text = " + ".join(f"{count} {clock.replace('clk_', '')}" for clock, count in domains)
        chains.append({
            "chain": chain,
            "length": len(listed),
            "netlist_length": len(flops) if not problem else None,
            "inversions": inversions if not problem else None,
            "inverting": (inversions % 2 == 1) if not problem else None,
            "latches": latches,
            "domains": domains_text,
            "last_clock": netlist.clock_of(flops[-1]) if flops else "clk_core",
            "issues": issues,
        })
    json.dump({"netlist": netlist_path, "report": report_path, "chains": chains}, open(out_path, "w"), indent=1)
    for entry in chains:
        state = "ok" if not entry["issues"] else "FAIL " + "; ".join(entry["issues"])
        latches = "1 lockup latch" if entry["latches"] == 1 else f"{entry['latches']} lockup latches"
        print(f"chain {entry['chain']}: {entry['length']} flops in the report, {entry['domains'] or 'none'} in the netlist, "
              f"{latches}: {state}")


# ============================================================================
# Verdict
# ============================================================================
def read_trace(path):
    inputs, core, ring = [], [], []
    lag = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun(f"no trace {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            found = re.search(r"ring lag (-?[\d.]+) ns", line)
            lag = float(found.group(1)) if found else lag
            continue
        fields = line.split()
        if len(fields) != 3 or not all(re.fullmatch(r"[01xzXZ]{8}", field) for field in fields):
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        inputs.append(fields[0].lower())
        core.append(fields[1].lower())
        ring.append(fields[2].lower())
    if lag is None or not inputs:
        raise CannotRun(f"{path} has no header or no cycles")
    return lag, inputs, core, ring


def bits(samples, chain):
    # the vectors are printed with chain 7 first
    return "".join(sample[CHAINS - 1 - chain] for sample in samples)


def compare(shifted_in, shifted_out, length, inverting, stop=False):
    """Wrong and unknown bits from cycle `length` on, and the first of them"""
    wrong = 0
    unknown = 0
    first = None
    for cycle in range(length, len(shifted_out)):
        got = shifted_out[cycle]
        if got not in "01":
            unknown += 1
        elif (got != shifted_in[cycle - length]) != inverting:
            wrong += 1
            if stop:
                return wrong, unknown, cycle
        else:
            continue
        first = cycle if first is None else first
    return wrong, unknown, first


def measure(shifted_in, shifted_out):
    """Shortest length and its polarity that explain every known output bit"""
    for length in range(1, len(shifted_out) - 64):
        for inverting in (False, True):
            wrong, unknown, _ = compare(shifted_in, shifted_out, length, inverting, stop=True)
            if wrong == 0 and len(shifted_out) - length - unknown >= 64:
                return length, inverting
    return None, None


def judge(expect_path, report_path, simulator, trace_paths):
    expected = json.load(open(expect_path))
    traces = [read_trace(path) for path in trace_paths]
    longest = max(entry["length"] for entry in expected["chains"])
    for lag, inputs, _, _ in traces:
        if len(inputs) < 2 * longest + 16:
            raise CannotRun(f"the trace at ring lag {lag} ns has {len(inputs)} cycles, fewer than twice the longest chain")

    lines = [f"netlist  {expected['netlist']}",
             f"chains   {expected['report']}",
             f"shift    {len(traces[0][1])} cycles at ring lags of " + " and ".join(f"{lag:g}" for lag, *_ in traces) + " ns",
             f"tool     {simulator}",
             "",
             f"{'chain':5} {'length':>6} {'polarity':13} {'flops by clock':20} {'lag_ns':>6} {'measured':>12} "
             f"{'checked':>7} {'wrong':>5} {'unknown':>7}  result"]
    failed = 0
    verdicts = []
    for entry in expected["chains"]:
        chain = entry["chain"]
        length = entry["length"]
        inverting = entry["inverting"]
        polarity = "-" if inverting is None else "inverting" if inverting else "non-inverting"
        problems = list(entry["issues"])
        for lag, inputs, core, ring in traces:
            shifted_in = bits(inputs, chain)
            shifted_out = bits(ring if entry["last_clock"] == "clk_ring" else core, chain)
            measured, measured_inverting = measure(shifted_in, shifted_out)
            measured_text = "none" if measured is None else f"{measured} {'inv' if measured_inverting else 'non-inv'}"
            if inverting is None:
                wrong, unknown, first = min(compare(shifted_in, shifted_out, length, False),
                                            compare(shifted_in, shifted_out, length, True))
            else:
                wrong, unknown, first = compare(shifted_in, shifted_out, length, inverting)
            checked = len(shifted_out) - length
            sim_problems = []
            if wrong:
                sim_problems.append(f"{wrong} wrong bits from cycle {first}")
            if unknown:
                sim_problems.append(f"{unknown} unknown bits after the flush")
            if measured is not None and (measured != length or (inverting is not None and measured_inverting != inverting)):
                sim_problems.append(f"shifts as {measured_text}")
            elif measured is None and not sim_problems:
                sim_problems.append("no length explains the output")
            problems.extend(f"lag {lag:g} ns: {text}" for text in sim_problems)
            result = "ok" if not sim_problems else "FAIL"
            lines.append(f"{chain:5d} {length:6d} {polarity:13} {entry['domains']:20} {lag:6g} {measured_text:>12} "
                         f"{checked:7d} {wrong:5d} {unknown:7d}  {result}")
        failed += bool(problems)
        verdicts.append((chain, length, polarity, problems))

    lines.append("")
    lines.append(f"{'chain':5} {'length':>6} {'polarity':13}  result")
    for chain, length, polarity, problems in verdicts:
        lines.append(f"{chain:5d} {length:6d} {polarity:13}  " + ("pass" if not problems else "FAIL " + "; ".join(problems)))
    lines.append("")
    lines.append("result   " + ("pass" if not failed else f"FAIL, {failed} of {CHAINS} chains"))
    open(report_path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "expect":
            expect(*sys.argv[2:])
            return 0
        if len(sys.argv) >= 6 and sys.argv[1] == "judge":
            return judge(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
        print(__doc__)
        return 2
    except CannotRun as error:
        print(f"ERROR: could not run, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
