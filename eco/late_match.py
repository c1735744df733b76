# ============================================================================
# late_match.py  Substitution points of the late change found by simulation
# ============================================================================
# The two syntheses map the block apart, so that a changed end point's logic
# in the patched netlist seldom matches the base's cell for cell. Here both
# cut views are simulated on the same values of their registers, ports and
# macros: random vectors with several chances of a one, and counter-examples
# of SAT for changed end points that the random vectors leave equal. Each
# base net that reaches an end point still wrong is tried in place with the
# patched nets that reach the same end points. Of the trials that leave fewer
# end point values wrong over all vectors, the one with the fewest new cells
# is kept (the larger gain on a tie). A kept net's new logic is the patched
# netlist's,
# cut at every net of equal value that is ranked before it in the base's
# order: registers and ports, database nets, and nets that earlier
# substitutions built, so that nothing loops. Trials go from the registers
# towards the end points, taking the change in near its source.
# Simulation only proposes: eco/late_diff.py proves with SAT what the
# substitutions give and rebuilds every end point that they leave wrong.

import gzip
import heapq
import os
import random
import re
import subprocess

WIDTH = 5120
# Vectors come in groups of 256, each with its own chance of a one: with
# few ones, wide equality tests (a line against an entry's) and one-hot
# selects come true, which even chances almost never give
GROUP = 256
ONE_IN = (2, 2, 2, 2, 4, 4, 8, 16, 32, 64, 512, -4, -8, -64, -512, 2, 2, 8, 64, -64)
# The last groups give way to counter-examples of SAT for end points that
# differ and that the random vectors leave equal
EXAMPLES = 1024
ROUNDS = 6
PER_ROUND = 48
# Most cells that the logic of one substitution may take
MAX_CELLS = 400
MASK = (1 << WIDTH) - 1
TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


# ============================================================================
# Cell functions from the Liberty files
# ============================================================================
def parse_function(text):
    tokens = [(m.group(1), m.group(2)) for m in TOKEN.finditer(text) if m.group(1) or m.group(2)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        word, sign = take()
        if sign == "!":
            return f"(MASK ^ {primary()})"
        if sign == "(":
            inner = expression()
            if take()[1] != ")":
                raise ValueError(text)
            return inner
        if word == "1":
            return "MASK"
        if word == "0":
            return "0"
        if word:
            return f"v[{word!r}]"
        raise ValueError(text)

    def term():
        parts = [primary()]
        while True:
            word, sign = peek()
            if sign in ("*", "&"):
                take()
                parts.append(primary())
            elif word or sign in ("!", "("):
                parts.append(primary())
            else:
                return "(" + " & ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def xor_term():
        parts = [term()]
        while peek()[1] == "^":
            take()
            parts.append(term())
        return "(" + " ^ ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def expression():
        parts = [xor_term()]
        while peek()[1] in ("+", "|"):
            take()
            parts.append(xor_term())
        return "(" + " | ".join(parts) + ")" if len(parts) > 1 else parts[0]

    result = expression()
    if position[0] != len(tokens):
        raise ValueError(text)
    return result


def cell_functions(libs):
    functions = {}
    for lib in libs:
        if "SEQ" in lib or "fake" in lib:
            continue
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    code = parse_function(match.group(1))
                    functions.setdefault(cell, {})[pin] = eval(f"lambda v, MASK=MASK: {code}")
    return functions


# ============================================================================
# Simulation of a cut view
# ============================================================================
class View:
    def __init__(self, netlist, sources, functions):
        self.netlist = netlist
        self.cells = [name for name in netlist.cells if not netlist.sequential(name)]
        self.loads = {}
        self.outputs = {}
        for name in self.cells:
            cell = netlist.cells[name]
            if cell["type"] not in functions:
                raise KeyError(f"no function for {cell['type']}")
            for pin, direction in cell["port_directions"].items():
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, int):
                        continue
                    if direction == "input":
                        self.loads.setdefault(bit, []).append(name)
                    else:
                        self.outputs.setdefault(name, []).append((pin, bit))
        self.functions = functions
        self.sources = sources
        self.order = self.topological()
        self.rank = {name: index for index, name in enumerate(self.order)}

    def topological(self):
        driver = {}
        for name in self.cells:
            for _, bit in self.outputs.get(name, []):
                driver[bit] = name
        waiting = {}
        ready = []
        for name in self.cells:
            count = 0
            for pin, direction in self.netlist.cells[name]["port_directions"].items():
                if direction == "input":
                    for bit in self.netlist.cells[name]["connections"].get(pin, []):
                        if isinstance(bit, int) and bit in driver:
                            count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for _, bit in self.outputs.get(name, []):
                for load in self.loads.get(bit, []):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        if len(order) != len(self.cells):
            raise ValueError("combinational loop in a cut view")
        return order

    def evaluate(self, name, values):
        cell = self.netlist.cells[name]
        inputs = {}
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                bit = cell["connections"][pin][0]
                inputs[pin] = MASK if bit == "1" else 0 if not isinstance(bit, int) else values[bit]
        return [(bit, self.functions[cell["type"]][pin](inputs)) for pin, bit in self.outputs.get(name, [])]

    def simulate(self, source_values):
        values = {}
        for bit, label in self.sources.items():
            values[bit] = source_values[label]
        for name in self.order:
            for bit, value in self.evaluate(name, values):
                values[bit] = value
        return values

    # Values that change when some nets take other values, and the cells
    # passed through
    def propagate(self, values, forced):
        changed = dict(forced)
        heap = []
        queued = set()
        for bit in forced:
            for load in self.loads.get(bit, []):
                if load not in queued:
                    queued.add(load)
                    heapq.heappush(heap, (self.rank[load], load))
        view = ChainMap(changed, values)
        while heap:
            _, name = heapq.heappop(heap)
            for bit, value in self.evaluate(name, view):
                if bit in forced:
                    continue
                if value != values.get(bit):
                    changed[bit] = value
                    for load in self.loads.get(bit, []):
                        if load not in queued:
                            queued.add(load)
                            heapq.heappush(heap, (self.rank[load], load))
                elif bit in changed:
                    del changed[bit]
        return changed


class ChainMap:
    def __init__(self, first, second):
        self.first, self.second = first, second

    def __getitem__(self, key):
        if key in self.first:
            return self.first[key]
        return self.second[key]


# ============================================================================
# End points reached from each net
# ============================================================================
def reach_masks(view, ends, index):
    masks = {}
    for label, bit in ends.items():
        if isinstance(bit, int) and label in index:
            masks[bit] = masks.get(bit, 0) | (1 << index[label])
    for name in reversed(view.order):
        cell = view.netlist.cells[name]
        below = 0
        for _, bit in view.outputs.get(name, []):
            below |= masks.get(bit, 0)
        if not below:
            continue
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                bit = cell["connections"][pin][0]
                if isinstance(bit, int):
                    masks[bit] = masks.get(bit, 0) | below
    return masks


def biased(generator):
    value = 0
    for group, chance in enumerate(ONE_IN):
        words = max(1, abs(chance).bit_length() - 1)
        word = (1 << GROUP) - 1
        for _ in range(words):
            word &= generator.getrandbits(GROUP)
        if chance < 0:
            word ^= (1 << GROUP) - 1
        value |= word << (group * GROUP)
    return value


def popcount(value):
    return bin(value).count("1")


# ============================================================================
# The search
# ============================================================================
def counterexamples(folder, comparison, labels, log):
    """Values of the sources that tell the two views apart at each end point
    in 'labels', from the miter of eco/late_diff.py in 'folder'."""
    position = {}
    source = {}
    with open(os.path.join(folder, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "output" and fields[3].startswith("d"):
                position[int(fields[3][1:])] = int(fields[1])
            elif fields[0] == "input":
                source[int(fields[1])] = fields[3]
    label_of = {f"s{number}": label for label, number in comparison.index.items()}
    number = {label: k for k, label in enumerate(comparison.shared)}
    script = [f"read_aiger {os.path.join(folder, 'miter.aig')}", "&get -n"]
    files = []
    for label in labels:
        k = number[label]
        if k not in position:
            continue
        path = os.path.join(folder, f"cex_{len(files)}.txt")
        if os.path.exists(path):
            os.remove(path)
        script += ["&put", f"cone -O {position[k]} -a", "sat -C 20000", f"write_cex -n {path}"]
        files.append(path)
    with open(os.path.join(folder, "cex.abc"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(os.path.join(folder, "cex.log"), "w") as handle:
        result = subprocess.run(["yosys-abc", "-f", os.path.join(folder, "cex.abc")],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"ABC ended with status {result.returncode}, see {folder}/cex.log")
    examples = []
    for path in files:
        if not os.path.exists(path):
            continue
        values = {}
        with open(path) as handle:
            for line in handle:
                match = re.match(r"pi(\d+)=([01])", line.strip())
                if match:
                    values[label_of[source[int(match.group(1))]]] = int(match.group(2))
        examples.append(values)
    log(f"simulation: {len(examples)} counter-examples of SAT for {len(labels)} end points")
    return examples


def find(comparison, functions, database_bits, log, folder=None, candidates_per_net=12, seed=1):
    base, late = comparison.base, comparison.late
    base_view = View(base, comparison.base_sources, functions)
    late_view = View(late, comparison.late_sources, functions)
    generator = random.Random(seed)
    labels = sorted(set(comparison.base_sources.values()) | set(comparison.late_sources.values()))
    source_values = {label: biased(generator) for label in labels}
    base_values = base_view.simulate(source_values)
    late_values = late_view.simulate(source_values)

    shared = comparison.shared
    index = {label: k for k, label in enumerate(shared)}

    def end_value(values, bit):
        if isinstance(bit, int):
            return values[bit]
        return MASK if bit == "1" else 0

    # End points that SAT found changed and the vectors leave equal get
    # counter-examples in the last vectors, one vector each, in rounds: an
    # example seldom tells apart more than its own end point (run 024: 288
    # examples for 623 more end points seen)
    if folder:
        changed = [comparison.shared[k] for k in sorted(comparison.differing)]
        first = WIDTH - EXAMPLES
        slot = 0
        asked = set()
        for round_number in range(ROUNDS):
            missed = [label for label in changed if label not in asked
                      and end_value(base_values, comparison.base_ends[label])
                      == end_value(late_values, comparison.late_ends[label])]
            log(f"simulation: round {round_number}: {len(changed) - len(missed)} of {len(changed)} changed "
                f"end points differ on the vectors")
            if not missed or slot >= EXAMPLES:
                break
            step = max(1, len(missed) // PER_ROUND)
            wanted = missed[::step][:min(PER_ROUND, EXAMPLES - slot)]
            asked.update(wanted)
            examples = counterexamples(folder, comparison, wanted, log)
            for label in labels:
                value = source_values[label]
                for number, example in enumerate(examples):
                    bit = 1 << (first + slot + number)
                    if label in example:
                        value = (value | bit) if example[label] else (value & ~bit)
                source_values[label] = value
            slot += len(examples)
            base_values = base_view.simulate(source_values)
            late_values = late_view.simulate(source_values)

    late_end = {label: end_value(late_values, comparison.late_ends[label]) for label in shared}
    error = {}
    for label in shared:
        wrong = end_value(base_values, comparison.base_ends[label]) ^ late_end[label]
        if wrong:
            error[label] = wrong
    log(f"simulation: {len(error)} of {len(shared)} end points differ on {WIDTH} vectors")

    base_reach = reach_masks(base_view, comparison.base_ends, index)
    late_reach = reach_masks(late_view, comparison.late_ends, index)
    by_reach = {}
    for name in late_view.order:
        for _, bit in late_view.outputs.get(name, []):
            mask = late_reach.get(bit)
            if mask:
                by_reach.setdefault(mask, []).append(bit)
    end_bits = {}
    for label in shared:
        bit = comparison.base_ends[label]
        if isinstance(bit, int):
            end_bits.setdefault(bit, []).append(label)

    error_mask = 0
    for label in error:
        error_mask |= 1 << index[label]

    # Nets that a substitution's logic may read, by value: registers, ports
    # and macros, database nets, and the patch's own nets. Each has a rank
    # in the base's order; logic that replaces a net reads only nets ranked
    # before it, which keeps the patched base free of loops.
    rank = {}
    for position, name in enumerate(base_view.order):
        for _, bit in base_view.outputs.get(name, []):
            rank[bit] = position
    holders = {}
    holder_of = {}

    def hold(bit, ref, position):
        value = base_values[bit] if bit is not None else None
        holders.setdefault(value, {})[ref] = position
        holder_of[ref] = value

    def unhold(ref):
        value = holder_of.pop(ref, None)
        if value is not None and ref in holders.get(value, {}):
            del holders[value][ref]

    for bit, label in comparison.base_sources.items():
        holders.setdefault(source_values[label], {})[label] = -1
        holder_of[label] = source_values[label]
    name_of = {}
    for bit, name in comparison.net_of.items():
        if bit in base_values and bit not in comparison.base_sources:
            name_of[bit] = name
            holders.setdefault(base_values[bit], {})[f"db:{name}"] = rank.get(bit, -1)
            holder_of[f"db:{name}"] = base_values[bit]
    for value in (0, MASK):
        holders.setdefault(value, {})["const1" if value else "const0"] = -1

    def usable(value, limit):
        best = None
        for ref, position in holders.get(value, {}).items():
            if position < limit and (best is None or position < best[1]):
                best = (ref, position)
        return best[0] if best else None

    def reference(value, limit):
        ref = usable(value, limit)
        if ref is not None:
            return ref
        ref = usable(value ^ MASK, limit)
        if ref is None:
            return None
        if ref.startswith("db:"):
            return "dbinv:" + ref[3:]
        if ref.startswith("net:"):
            return None
        if ref.startswith("const"):
            return "const0" if ref == "const1" else "const1"
        return "inv:" + ref

    decided = {}
    internal = set()
    late_driver = {}
    for name in late_view.order:
        for _, bit in late_view.outputs.get(name, []):
            late_driver[bit] = name

    # Cells of the patched netlist that a net's logic needs when it may read
    # only nets ranked before 'limit', with the cut references it makes
    def logic_of(top, limit, bound):
        cells = set()
        cuts = {}
        stack = [top]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in decided:
                continue
            if bit in comparison.late_sources:
                cuts[bit] = comparison.late_sources[bit]
                continue
            ref = reference(late_values[bit], limit)
            if ref is not None:
                cuts[bit] = ref
                continue
            name = late_driver.get(bit)
            if name is None:
                return None
            cells.add(name)
            if len(cells) > bound:
                return None
            cell = late.cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"].get(pin, []))
        return cells, cuts

    substitutions = {}
    tried = 0
    cost = 0
    for name in base_view.order:
        if not error_mask:
            break
        for _, bit in base_view.outputs.get(name, []):
            mask = base_reach.get(bit, 0)
            if not (mask & error_mask) or bit not in database_bits or bit in comparison.base_sources:
                continue
            pool = by_reach.get(mask)
            if not pool:
                continue
            current = base_values[bit]
            ranked = sorted((popcount(current ^ late_values[other]), other) for other in pool
                            if late_values[other] != current)
            best = None
            for distance, other in ranked[:candidates_per_net]:
                tried += 1
                changed = base_view.propagate(base_values, {bit: late_values[other]})
                gain = 0
                touched = {}
                for changed_bit, value in changed.items():
                    for label in end_bits.get(changed_bit, []):
                        old = error.get(label, 0)
                        new = value ^ late_end[label]
                        gain += popcount(old) - popcount(new)
                        touched[label] = new
                if gain <= 0:
                    continue
                logic = logic_of(other, rank[bit], MAX_CELLS if best is None else len(best[4][0]))
                if logic is None:
                    continue
                if best is None or len(logic[0]) < len(best[4][0]) or (
                        len(logic[0]) == len(best[4][0]) and gain > best[0]):
                    best = (gain, other, changed, touched, logic)
            if best is None:
                continue
            gain, other, changed, touched, (cells, cuts) = best
            substitutions[bit] = other
            cost += len(cells)
            decided.update(cuts)
            for cell in cells:
                internal.add(cell)
                for _, out in late_view.outputs.get(cell, []):
                    decided[out] = None
                    holders.setdefault(late_values[out], {})[f"net:{out}"] = rank[bit]
            # Nets whose values change leave their old value's holders
            for changed_bit, value in changed.items():
                if changed_bit in name_of:
                    ref = f"db:{name_of[changed_bit]}"
                    unhold(ref)
                    holders.setdefault(value, {})[ref] = rank.get(changed_bit, -1)
                    holder_of[ref] = value
            base_values.update(changed)
            for label, new in touched.items():
                if new:
                    error[label] = new
                    error_mask |= 1 << index[label]
                else:
                    error.pop(label, None)
                    error_mask &= ~(1 << index[label])
    log(f"simulation: {len(substitutions)} substitutions from {tried} trials, {cost} cells, "
        f"{len(error)} end points still differ")
    cut_refs = {bit: ref for bit, ref in decided.items() if ref is not None}
    return substitutions, cut_refs
