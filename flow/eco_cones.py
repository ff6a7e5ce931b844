"""Cone replacement of a functional ECO, from two synthesized netlists.

Writes the router commands that take the new cones into the routed
database, and a report of the changed endpoints and the cells they need.
"""
import argparse
import collections
import gzip
import hashlib
import json
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIES = re.compile(r"^TIE(HI|LO)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d)")


def lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return directions


class Netlist:
    """A flat gate-level netlist: instances, their pins and the ports."""

    def __init__(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.inputs = set()
        self.outputs = set()
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output"):
                self._ports(word, statement)
            elif word in ("wire", "inout"):
                continue
            else:
                self._instance(statement, directions)

    def _ports(self, kind, statement):
        match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [name.strip() for name in match.group(5).split(",") if name.strip()]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            name = name.lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)

    def _instance(self, statement, directions):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        self.master[name] = master
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                for position, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - position}]"] = net_name(item)
            else:
                pins[pin] = net_name(value)
        self.pins[name] = pins
        pin_directions = directions.get(master)
        if pin_directions is None:
            raise ValueError(f"no LEF for {master}")
        for pin, net in pins.items():
            direction = pin_directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise ValueError(f"no direction for {master}/{pin}")
            if direction == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


class Hasher:
    """Structural identity of nets: a cell's master, its pins and its inputs' identities."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net not in netlist.driver:
            return ("undriven", net)
        instance, pin = netlist.driver[net]
        master = netlist.master[instance]
        if TIES.match(master):
            return ("constant", master[:5])
        if SEQUENTIAL.match(master) or master.startswith("fakeregfile"):
            return ("state", instance, pin)
        return None

    def inputs(self, instance):
        master = self.netlist.master[instance]
        return [(pin, net) for pin, net in sorted(self.netlist.pins[instance].items())
                if self.directions[master].get(re.sub(r"\[\d+\]$", "", pin)) != "OUTPUT"]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = digest(repr(leaf))
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            inputs = self.inputs(instance)
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = digest(repr((self.netlist.master[instance], pin,
                                              tuple((p, self.memo[n]) for p, n in inputs))))
            stack.pop()
        return self.memo[net]


def liberty_functions(paths):
    """Output functions of combinational cells, as Python expressions on words."""
    functions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = python_expression(match.group(1))
    return functions


def python_expression(text):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<liberty>", "eval")


class Simulator:
    """Random words through a netlist's logic, the same word for the same leaf in every netlist."""

    def __init__(self, netlist, hasher, functions, words):
        self.netlist = netlist
        self.hasher = hasher
        self.functions = functions
        self.words = words
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.hasher.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.memo[current] = self.words.mask if leaf[1] in ("1'b1", "TIEHI") else 0
                else:
                    self.memo[current] = self.words.of(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            inputs = self.hasher.inputs(instance)
            missing = [input_net for _, input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.master[instance]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"no function for {master}/{pin}")
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs}
            self.memo[current] = eval(function, {}, {"v": values}) & self.words.mask
            stack.pop()
        return self.memo[net]


class PatchedSimulator(Simulator):
    """The old netlist with one net held at 0 or at 1."""

    def __init__(self, netlist, hasher, functions, words, net, value):
        super().__init__(netlist, hasher, functions, words)
        self.memo[net] = value


class Words:
    """Patterns in blocks, each leaf with a density of its own in each block.

    Uniform patterns hardly ever reach a one-hot select or a wide compare, so
    many blocks set a leaf rarely or nearly always. A density is made by an
    and or an or of uniform words: depth 0 is one half, and depth d gives
    one in 2^(d+1) or all but that. In half of the blocks every leaf has the
    same density, which gives patterns where nearly all leaves are 0 (or 1)
    at once, such as a single winner among many entries.
    """

    DEPTHS = (0, 0, 0, 1, 2, 3, 4, 5, 7)
    BLOCK = 64

    def __init__(self, bits, seed):
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.random = random.Random(seed)
        shared = random.Random(seed + 1)
        self.shared = [(shared.random() < 0.5, shared.choice(self.DEPTHS[3:]), shared.random() < 0.5)
                       for _ in range(bits // self.BLOCK)]
        self.table = {}

    def of(self, leaf):
        if leaf not in self.table:
            word = 0
            for block in range(self.bits // self.BLOCK):
                depth = self.random.choice(self.DEPTHS)
                rare = self.random.random() < 0.5
                if self.shared[block][0]:
                    _, depth, rare = self.shared[block]
                part = self.random.getrandbits(self.BLOCK)
                for _ in range(depth):
                    other = self.random.getrandbits(self.BLOCK)
                    part = part & other if rare else part | other
                word |= part << (block * self.BLOCK)
            self.table[leaf] = word
        return self.table[leaf]


class Exhaustive:
    """Every assignment of a few leaves, one bit each."""

    def __init__(self, leaves):
        self.order = {leaf: index for index, leaf in enumerate(sorted(leaves))}
        self.bits = 1 << len(self.order)
        self.mask = (1 << self.bits) - 1
        self.table = {}

    def of(self, leaf):
        if leaf not in self.table:
            index = self.order[leaf]
            run = (1 << (1 << index)) - 1
            period = 1 << (index + 1)
            word = 0
            for start in range(1 << index, self.bits, period):
                word |= run << start
            self.table[leaf] = word
        return self.table[leaf]


class Forced:
    """Another set of words with the outputs of one register held."""

    def __init__(self, words, instance, state):
        self.words = words
        self.instance = instance
        self.state = state
        self.mask = words.mask

    def of(self, leaf):
        if leaf[0] == "state" and leaf[1] == self.instance:
            value = self.mask if self.state else 0
            return value ^ self.mask if leaf[2].endswith("N") else value
        return self.words.of(leaf)


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


def endpoints(netlist, directions):
    """Every input pin of a register, clock gate or macro, and every output port."""
    points = {}
    for instance, master in netlist.master.items():
        if SEQUENTIAL.match(master) or master.startswith("fakeregfile"):
            for pin, net in netlist.pins[instance].items():
                if directions[master].get(re.sub(r"\[\d+\]$", "", pin)) != "OUTPUT":
                    points[(instance, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


class Support:
    """The leaves that each net's cone reads."""

    def __init__(self, netlist, hasher):
        self.netlist = netlist
        self.hasher = hasher
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.hasher.leaf(current)
            if leaf is not None:
                self.memo[current] = frozenset([leaf]) if leaf[0] != "constant" else frozenset()
                stack.pop()
                continue
            instance, _ = self.netlist.driver[current]
            inputs = [input_net for _, input_net in self.hasher.inputs(instance)]
            missing = [input_net for input_net in inputs if input_net not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = frozenset().union(*(self.memo[input_net] for input_net in inputs))
            stack.pop()
        return self.memo[net]


def cone(netlist, hasher, nets):
    """The logic nets behind some nets, leaves left out."""
    seen = set()
    stack = list(nets)
    while stack:
        current = stack.pop()
        if current in seen or hasher.leaf(current) is not None:
            continue
        seen.add(current)
        instance, _ = netlist.driver[current]
        stack.extend(input_net for _, input_net in hasher.inputs(instance))
    return seen


def tcl_name(name):
    """The database's name of a netlist identifier."""
    if re.match(r"^[A-Za-z_]\w*\[\d+\]$", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def proof_cells(netlist, hasher, directions, roots, prefix, held, inputs, cut=None):
    """Verilog of the cells behind some nets, cut at leaves, with one register held
    at 0, at 1 or at the input select; a cut net is read through its gate."""
    cut = cut or {}

    def reference(net):
        if net in cut:
            return prefix + "cut_" + re.sub(r"\W", "_", net)
        leaf = hasher.leaf(net)
        if leaf is None:
            return prefix + re.sub(r"\W", "_", net)
        if leaf[0] == "constant":
            return "1'b1" if leaf[1] in ("1'b1", "TIEHI") else "1'b0"
        if leaf[0] == "state" and held and leaf[1] == held[0]:
            if held[1] == "select":
                inputs.add("select")
                return "select_n" if leaf[2].endswith("N") else "select"
            return "1'b%d" % (held[1] ^ leaf[2].endswith("N"))
        name = re.sub(r"\W", "_", "_".join(leaf))
        inputs.add(name)
        return name

    wires = []
    cells = []
    for net, kind in sorted(cut.items()):
        inputs.add("select")
        wires.append(f"  wire {reference(net)};")
        if kind != "cone":
            operator = "& ~select" if kind == "and" else "| select"
            cells.append(f"  assign {reference(net)} = {prefix}{re.sub(r'[^A-Za-z0-9_]', '_', net)} {operator};")
    done = set()
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or hasher.leaf(net) is not None:
            continue
        seen.add(net)
        instance, _ = netlist.driver[net]
        if instance in done:
            continue
        done.add(instance)
        master = netlist.master[instance]
        connections = []
        for pin, pin_net in sorted(netlist.pins[instance].items()):
            output = directions[master].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT"
            if output and pin_net in cut:
                name = prefix + re.sub(r"\W", "_", pin_net)
            else:
                name = reference(pin_net)
            connections.append(f".{pin}({name})")
            if output:
                wires.append(f"  wire {name};")
            else:
                stack.append(pin_net)
        name = prefix + re.sub(r"\W", "_", instance)
        cells.append(f"  {master} {name} ({', '.join(connections)});")
    return wires + cells, reference


def write_cut_proofs(folder, net_patches, points, old, new, old_hash, new_hash, directions, new_points,
                     old_points):
    """Every endpoint that the cut nets reach: the new netlist with the register
    as an input against the old one with the cuts."""
    if not net_patches:
        return []
    register = net_patches[0][1]
    inputs = set()
    points = sorted(points)
    gold, gold_reference = proof_cells(new, new_hash, directions, [new_points[point] for point in points],
                                       "new_", (register, "select"), inputs)
    cuts = {net: kind for net, _, kind, _, _ in net_patches}
    gate, gate_reference = proof_cells(old, old_hash, directions, [old_points[point] for point in points],
                                       "old_", None, inputs, cuts)
    others = [other for _, _, kind, _, other in net_patches if kind == "cone"]
    if others:
        cone_cells, cone_reference = proof_cells(new, new_hash, directions, others, "sub_",
                                                 (register, "select"), inputs)
        gate = cone_cells + gate + [f"  assign {gate_reference(net)} = {cone_reference(other)};"
                                    for net, _, kind, _, other in net_patches if kind == "cone"]
    outputs = [f"point_{position}" for position in range(len(points))]
    ports = sorted(inputs) + outputs
    header = "module patch(" + ", ".join(ports) + ");\n"
    header += "".join(f"  input {name};\n" for name in sorted(inputs))
    header += "".join(f"  output {name};\n" for name in outputs)
    if "select" in inputs:
        header += "  wire select_n;\n  assign select_n = ~select;\n"
    case = os.path.join(folder, "cuts", "in")
    os.makedirs(case, exist_ok=True)
    with open(os.path.join(case, "gold.v"), "w") as stream:
        stream.write(header + "\n".join(gold) + "\n" + "".join(
            f"  assign point_{position} = {gold_reference(new_points[point])};\n"
            for position, point in enumerate(points)) + "endmodule\n")
    with open(os.path.join(case, "gate.v"), "w") as stream:
        stream.write(header + "\n".join(gate) + "\n" + "".join(
            f"  assign point_{position} = {gate_reference(old_points[point])};\n"
            for position, point in enumerate(points)) + "endmodule\n")
    return ["cuts " + " ".join(f"net:{net}" for net, _, _, _, _ in net_patches)]


def write_proofs(folder, gate_patches, old, new, old_hash, new_hash, directions, index):
    """One pair of netlists for each gated endpoint: the old net and the gate's value
    against the new net with the register held at 0 and at 1."""
    os.makedirs(folder, exist_ok=True)
    for number, (point, (register, kind, _, value_net)) in enumerate(sorted(gate_patches.items())):
        instance, pin = point
        inputs = set()
        old_roots = [old.pins[instance][pin]] + ([value_net] if value_net else [])
        gold, old_reference = proof_cells(old, old_hash, directions, old_roots, "old_", None, inputs)
        low, low_reference = proof_cells(new, new_hash, directions, [new.pins[instance][pin]], "low_",
                                         (register, 0), inputs)
        high, high_reference = proof_cells(new, new_hash, directions, [new.pins[instance][pin]], "high_",
                                           (register, 1), inputs)
        value = {"and": "1'b0", "or": "1'b1"}.get(kind) or old_reference(value_net)
        ports = sorted(inputs) + ["kept", "gated"]
        header = "module patch(" + ", ".join(ports) + ");\n" + "".join(f"  input {name};\n" for name in sorted(inputs))
        header += "  output kept;\n  output gated;\n"
        case = os.path.join(folder, f"gate_{number}", "in")
        os.makedirs(case, exist_ok=True)
        with open(os.path.join(case, "gold.v"), "w") as stream:
            stream.write(header + "\n".join(gold) + f"\n  assign kept = {old_reference(old.pins[instance][pin])};\n"
                         f"  assign gated = {value};\nendmodule\n")
        with open(os.path.join(case, "gate.v"), "w") as stream:
            stream.write(header + "\n".join(low + high)
                         + f"\n  assign kept = {low_reference(new.pins[instance][pin])};\n"
                         f"  assign gated = {high_reference(new.pins[instance][pin])};\nendmodule\n")
        index.append(f"gate_{number} {instance}/{pin}")
    with open(os.path.join(folder, "index.txt"), "w") as stream:
        stream.write("".join(line + "\n" for line in index))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--layout", required=True, help="netlist of the routed start database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-map", required=True, help="pairs of flop and scan flop prefixes")
    parser.add_argument("--exhaustive", type=int, default=18, help="largest support compared over every input")
    parser.add_argument("--words", type=int, default=32768, help="random patterns for the function comparison")
    parser.add_argument("--prefix", default="eco_forward_off")
    parser.add_argument("--port-inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_L")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_L")
    parser.add_argument("--mux-gate", default="AO22x1_ASAP7_75t_L")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--proofs", help="folder for one pair of netlists for each gated endpoint")
    parser.add_argument("--exclude", help="endpoints whose gate failed its proof, taken by their cone")
    parser.add_argument("--cut-candidates", type=int, default=60, help="nets tried as cuts, most shared first")
    parser.add_argument("--whole-cones", default="", help="regular expression of endpoints that always take their whole cone")
    arguments = parser.parse_args()

    directions = lef_directions(arguments.lef)
    old = Netlist(arguments.old, directions)
    new = Netlist(arguments.new, directions)
    layout = Netlist(arguments.layout, directions)
    old_hash = Hasher(old, directions)
    new_hash = Hasher(new, directions)

    # Endpoints whose cone differs in structure are compared by random
    # patterns, and those that differ there are the changed ones. An endpoint
    # taken as unchanged here is still covered by the equivalence check of
    # the whole ECO netlist against the patched RTL.
    functions = liberty_functions(arguments.liberty)
    words = Words(arguments.words, 1)
    old_simulation = Simulator(old, old_hash, functions, words)
    new_simulation = Simulator(new, new_hash, functions, words)
    old_points = endpoints(old, directions)
    new_points = endpoints(new, directions)
    old_support = Support(old, old_hash)
    new_support = Support(new, new_hash)
    new_leaves = {("state", instance, pin) for instance in new.master if instance not in old.master
                  for pin in new.pins[instance] if directions[new.master[instance]].get(pin) == "OUTPUT"}
    changed = []
    restructured = 0
    exhausted = 0
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append(point)
            continue
        old_net = old_points[point]
        if new_hash.of(net) == old_hash.of(old_net):
            continue
        leaves = new_support.of(net) | old_support.of(old_net)
        if leaves & new_leaves:
            changed.append(point)
        elif len(leaves) <= arguments.exhaustive:
            words_of_point = Exhaustive(leaves)
            if (Simulator(new, new_hash, functions, words_of_point).of(net)
                    != Simulator(old, old_hash, functions, words_of_point).of(old_net)):
                changed.append(point)
            else:
                exhausted += 1
        elif new_simulation.of(net) != old_simulation.of(old_net):
            changed.append(point)
        else:
            restructured += 1
    if not changed:
        sys.exit("eco_cones.py: no endpoint changes, so the patched netlist is the start design's")
    removed_points = sorted(point for point in old_points if point not in new_points)
    new_registers = sorted({instance for instance, _ in changed
                            if instance != "port" and instance not in old.master})
    removed_registers = sorted({instance for instance, _ in removed_points if instance != "port"})
    if removed_registers:
        sys.exit(f"eco_cones.py: registers of the start design are gone: {removed_registers[:5]}")

    # nets of the start design that the routed database still has, by identity
    reusable = {}
    for net, (instance, pin) in old.driver.items():
        if layout.driver.get(net) == (instance, pin) and old_hash.leaf(net) is None:
            reusable.setdefault(old_hash.of(net), net)

    # nets of the old cones by their response to the patterns, for cuts at
    # nets that compute the same function under another structure
    old_cone = cone(old, old_hash, [old_points[point] for point in changed if point in old_points])
    by_response = collections.defaultdict(list)
    for net in sorted(old_cone):
        if layout.driver.get(net) == old.driver[net]:
            by_response[old_simulation.of(net)].append(net)

    # The cuts are sought in the routed netlist itself, whose buffers and
    # clones the synthesized one lacks.
    lay_hash = Hasher(layout, directions)
    lay_simulation = Simulator(layout, lay_hash, functions, words)
    lay_points = endpoints(layout, directions)
    # A net of the old cones that, held at 0 or 1 while a new register reads
    # 1, gives every endpoint it reaches its new function is cut there: one
    # gate between its driver and its loads patches all those endpoints.
    excluded = set()
    if arguments.exclude and os.path.exists(arguments.exclude):
        excluded = set(open(arguments.exclude).read().split())
    endpoint_pins = {(instance, pin) for instance, pin in lay_points if instance != "port"}

    def reached(net):
        found = set()
        seen_nets = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            if current in layout.outputs:
                found.add(("port", current))
            for instance, pin in layout.loads.get(current, []):
                if (instance, pin) in endpoint_pins:
                    found.add((instance, pin))
                    continue
                master = layout.master[instance]
                for out_pin, out_net in layout.pins[instance].items():
                    if directions[master].get(out_pin) == "OUTPUT":
                        stack.append(out_net)
        return found, seen_nets

    held = {}

    def held_simulator(register, state):
        if (register, state) not in held:
            held[(register, state)] = Simulator(new, new_hash, functions, Forced(words, register, state))
        return held[(register, state)]

    changed_set = set(changed)
    new_cone = cone(new, new_hash, [new_points[point] for point in changed])
    by_select = {}

    # nets of the new cones that read the register, by their response with it at 0
    def select_nets_by_response(register):
        if register not in by_select:
            table = collections.defaultdict(list)
            for other in sorted(new_cone):
                low = held_simulator(register, 0).of(other)
                if low != held_simulator(register, 1).of(other):
                    table[low].append(other)
            by_select[register] = table
        return by_select[register]

    reach_count = collections.Counter()
    for point in changed:
        if point in lay_points:
            for net in sorted(cone(layout, lay_hash, [lay_points[point]])):
                reach_count[net] += 1
    net_patches = []
    patch_values = {}
    cut_points = set()
    downstream = set()

    def patched_of(extra, nets_to_read):
        simulator = Simulator(layout, lay_hash, functions, words)
        simulator.memo.update(patch_values)
        simulator.memo.update(extra)
        return [simulator.of(net) for net in nets_to_read]

    matching = set()
    register_used = None
    for net, count in reach_count.most_common(arguments.cut_candidates):
        if count < 2 or net in downstream or net in patch_values or net not in layout.driver:
            continue
        if f"net:{net}" in excluded:
            continue
        points, nets_after = reached(net)
        if not points <= set(new_points) or any(instance in new_registers for instance, _ in points):
            continue
        selects = sorted({leaf[1] for point in points & changed_set
                          for leaf in new_support.of(new_points[point]) & new_leaves})
        for register in selects:
            if register_used not in (None, register):
                continue
            if any(held_simulator(register, 0).of(new_points[point]) != lay_simulation.of(lay_points[point])
                   for point in points):
                continue
            targets = {point: held_simulator(register, 1).of(new_points[point]) for point in points}
            trials = [("and", None, 0), ("or", None, words.mask)]
            trials += [("cone", other, held_simulator(register, 1).of(other))
                       for other in select_nets_by_response(register).get(lay_simulation.of(net), [])[:8]]
            best = None
            for kind, other, value in trials:
                ordered = sorted(points)
                values = patched_of({net: value}, [lay_points[point] for point in ordered])
                now = {point for point, result in zip(ordered, values) if result == targets[point]}
                unchanged = points - changed_set
                if not unchanged <= now or not (matching & points) <= now:
                    continue
                gain = len(now - matching)
                if gain and (best is None or gain > best[0]):
                    best = (gain, kind, other, value, now)
            if best:
                _, kind, other, value, now = best
                net_patches.append((net, register, kind, sorted(points & changed_set), other))
                patch_values[net] = value
                matching |= now
                cut_points |= points
                # the gate takes the net's name, so its old value is on the cut net alone
                downstream |= nets_after if kind != "cone" else nets_after - {net}
                register_used = register
                break
    # endpoints behind the cuts that match take the cuts; the others a whole cone
    patched_endpoints = (matching & changed_set)
    reached_points = cut_points
    for hashed, net in list(reusable.items()):
        if net in downstream:
            del reusable[hashed]
    for response in list(by_response):
        by_response[response] = [net for net in by_response[response] if net not in downstream]

    # An endpoint whose new function equals its old one while a new register
    # reads 0 keeps its routed cone: one gate on its net selects the value for
    # a 1, which is 0, 1 or a net of the old cone.
    state_nets = collections.defaultdict(list)
    for net in sorted(old_cone):
        instance, _ = old.driver[net]
        for _, input_net in old_hash.inputs(instance):
            leaf = old_hash.leaf(input_net)
            if leaf is not None and leaf[0] == "state" and layout.driver.get(input_net) == old.driver.get(input_net):
                state_nets[old_simulation.of(input_net)].append(input_net)
    gate_patches = {}
    gate_kinds = collections.Counter()
    for point in changed:
        instance, pin = point
        if instance in new_registers or point not in old_points or instance == "port":
            continue
        if f"{instance}/{pin}" in excluded or point in cut_points:
            continue
        if arguments.whole_cones and re.search(arguments.whole_cones, f"{instance}/{pin}"):
            continue
        net = new_points[point]
        old_net = old_points[point]
        layout_net = layout.pins.get(instance, {}).get(pin)
        if layout_net is None:
            continue
        selects = sorted({leaf[1] for leaf in new_support.of(net) & new_leaves})
        for register in selects:
            if held_simulator(register, 0).of(net) != old_simulation.of(old_net):
                continue
            value = held_simulator(register, 1).of(net)
            if value == 0:
                gate_patches[point] = (register, "and", layout_net, None)
            elif value == words.mask:
                gate_patches[point] = (register, "or", layout_net, None)
            else:
                candidates = by_response.get(value, []) + state_nets.get(value, [])
                if not candidates:
                    continue
                gate_patches[point] = (register, "mux", layout_net, candidates[0])
            gate_kinds[gate_patches[point][1]] += 1
            break

    if arguments.proofs:
        index = write_cut_proofs(arguments.proofs, net_patches, (cut_points - changed_set) | patched_endpoints, layout, new,
                                 lay_hash, new_hash, directions, new_points, lay_points)
        write_proofs(arguments.proofs, gate_patches, old, new, old_hash, new_hash, directions, index)

    def same_function(new_net, old_net):
        leaves = new_support.of(new_net)
        if old_support.of(old_net) != leaves:
            return None
        if len(leaves) <= arguments.exhaustive:
            words_of_net = Exhaustive(leaves)
            if (Simulator(new, new_hash, functions, words_of_net).of(new_net)
                    != Simulator(old, old_hash, functions, words_of_net).of(old_net)):
                return None
            return "proved"
        return "sampled"

    scan_map = arguments.scan_map.split()
    scan_master = dict(zip(scan_map[0::2], scan_map[1::2]))

    # the layout's net for a leaf of the new netlist
    def layout_leaf(net):
        if net in new.inputs:
            current = net
            while True:
                loads = layout.loads.get(current, [])
                if len(loads) != 1:
                    return current
                instance, _ = loads[0]
                output = layout.pins[instance].get("Y")
                if current == net and layout.master[instance].startswith("INV"):
                    return ("inverted", output)
                if not PASS_THROUGH.match(layout.master[instance]):
                    return current
                current = output
        instance, pin = new.driver[net]
        if instance in new_registers:
            return None
        if instance not in layout.master:
            sys.exit(f"eco_cones.py: {instance} is not in the routed database")
        return layout.pins[instance].get(pin)

    # walk the new cones back to reusable nets and leaves
    created = {}
    nets = {}
    order = []
    port_inverters = []
    stack = [new_points[point] for point in changed if point not in gate_patches and point not in patched_endpoints]
    stack += [other for _, _, kind, _, other in net_patches if kind == "cone"]
    for instance in new_registers:
        for pin, net in new.pins[instance].items():
            if directions[new.master[instance]].get(pin) != "OUTPUT":
                stack.append(net)
    seen = set()
    cut_count = 0
    function_cuts = collections.Counter()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = new_hash.leaf(net)
        if leaf is not None and leaf[0] != "constant":
            if leaf[0] == "undriven":
                sys.exit(f"eco_cones.py: net {net} has no driver")
            mapped = layout_leaf(net)
            if isinstance(mapped, tuple):
                # a port whose one load is an inverter keeps that one load, so
                # the new cone reads it through a second inverter
                nets[net] = f"{arguments.prefix}_net_{len(nets)}"
                port_inverters.append((f"{arguments.prefix}_port_{len(port_inverters)}", mapped[1], nets[net]))
                continue
            nets[net] = mapped if mapped is not None else f"{arguments.prefix}_net_{len(nets)}"
            continue
        identity = new_hash.of(net)
        if identity in reusable:
            nets[net] = reusable[identity]
            cut_count += 1
            continue
        response = new_simulation.of(net)
        if response not in (0, words.mask):
            match = None
            for candidate in by_response.get(response, []):
                kind = same_function(net, candidate)
                if kind:
                    match = candidate
                    break
            if match:
                nets[net] = match
                function_cuts[kind] += 1
                continue
        if net not in new.driver:
            sys.exit(f"eco_cones.py: constant {net} without a tie cell")
        instance, _ = new.driver[net]
        nets[net] = f"{arguments.prefix}_net_{len(nets)}"
        if instance not in created:
            created[instance] = f"{arguments.prefix}_{len(created)}"
            order.append(instance)
            for pin, input_net in new.pins[instance].items():
                if directions[new.master[instance]].get(re.sub(r"\[\d+\]$", "", pin)) != "OUTPUT":
                    stack.append(input_net)
    for instance in new_registers:
        for pin, net in new.pins[instance].items():
            if directions[new.master[instance]].get(pin) == "OUTPUT" and net not in nets:
                nets[net] = f"{arguments.prefix}_net_{len(nets)}"

    # gates on the endpoints that keep their old cone
    gate_cells = []
    select_nets = {}

    def select_net(register, state):
        if (register, state) in select_nets:
            return select_nets[(register, state)]
        outputs = sorted((pin, net) for pin, net in new.pins[register].items()
                         if directions[new.master[register]].get(pin) == "OUTPUT")
        for pin, net in outputs:
            if pin.endswith("N") != bool(state):
                select_nets[(register, state)] = nets[net]
                return nets[net]
        pin, net = outputs[0]
        output = f"{arguments.prefix}_net_select_{len(select_nets)}"
        gate_cells.append((f"{arguments.prefix}_select_{len(select_nets)}", arguments.port_inverter,
                           {"A": nets[net], "Y": output}))
        select_nets[(register, state)] = output
        return output

    driver_moves = []
    for number, (net, register, kind, _, other) in enumerate(net_patches):
        if kind == "cone":
            continue
        driver, driver_pin = layout.driver[net]
        cut_net = f"{arguments.prefix}_net_cut_{number}"
        driver_moves.append((driver, driver_pin, cut_net))
        select = select_net(register, 0 if kind == "and" else 1)
        master = arguments.and_gate if kind == "and" else arguments.or_gate
        gate_cells.append((f"{arguments.prefix}_cut_{number}", master, {"A": cut_net, "B": select, "Y": net}))

    gate_nets = {}
    for point, (register, kind, layout_net, value_net) in sorted(gate_patches.items()):
        output = f"{arguments.prefix}_net_gate_{len(gate_nets)}"
        name = f"{arguments.prefix}_gate_{len(gate_nets)}"
        if kind == "and":
            gate_cells.append((name, arguments.and_gate, {"A": layout_net, "B": select_net(register, 0), "Y": output}))
        elif kind == "or":
            gate_cells.append((name, arguments.or_gate, {"A": layout_net, "B": select_net(register, 1), "Y": output}))
        else:
            gate_cells.append((name, arguments.mux_gate, {"A1": select_net(register, 1), "A2": value_net,
                                                          "B1": select_net(register, 0), "B2": layout_net,
                                                          "Y": output}))
        gate_nets[point] = output

    # router commands
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_new_nets {}",
             "set eco_new_cells {}", "set eco_new_registers {}", "set eco_endpoints {}", ""]
    lines.append("# nets of the new cones")
    made_nets = sorted({mapped for net, mapped in nets.items() if mapped.startswith(arguments.prefix)})
    made_nets += sorted({pins["Y"] for _, _, pins in gate_cells if pins["Y"].startswith(arguments.prefix)})
    made_nets += [cut_net for _, _, cut_net in driver_moves]
    for mapped in made_nets:
        lines.append(f"lappend eco_new_nets [odb::dbNet_create $eco_block {{{mapped}}}]")
    lines.append("")
    lines.append("proc eco_net {name} {")
    lines.append("    set net [$::eco_block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} {")
    lines.append("        error \"eco: no net $name in the database\"")
    lines.append("    }")
    lines.append("    return $net")
    lines.append("}")
    lines.append("")
    lines.append("proc eco_connect {inst pin net} {")
    lines.append("    set iterm [$inst findITerm $pin]")
    lines.append("    if {$iterm eq \"NULL\"} {")
    lines.append("        error \"eco: no pin $pin on [$inst getName]\"")
    lines.append("    }")
    lines.append("    if {[$iterm getNet] ne \"NULL\"} {")
    lines.append("        $iterm disconnect")
    lines.append("    }")
    lines.append("    $iterm connect [eco_net $net]")
    lines.append("}")
    lines.append("")

    def pin_lines(instance, variable):
        result = []
        for pin, net in sorted(new.pins[instance].items()):
            mapped = nets.get(net)
            if mapped is None:
                continue
            result.append(f"eco_connect ${variable} {pin} {{{tcl_name(mapped)}}}")
        return result

    lines.append("# cells of the new cones")
    for instance in order:
        master = new.master[instance]
        name = created[instance]
        lines.append(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {name}]")
        lines.append("lappend eco_new_cells $cell")
        lines.extend(pin_lines(instance, "cell"))
    for name, input_net, output_net in port_inverters:
        lines.append(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {arguments.port_inverter}] {name}]")
        lines.append("lappend eco_new_cells $cell")
        lines.append(f"eco_connect $cell A {{{tcl_name(input_net)}}}")
        lines.append(f"eco_connect $cell Y {{{tcl_name(output_net)}}}")
    for net, _, kind, _, other in net_patches:
        if kind != "cone":
            continue
        for instance, pin in sorted(layout.loads.get(net, [])):
            lines.append(f"set cell [$eco_block findInst {{{tcl_name(instance)}}}]")
            lines.append(f"eco_connect $cell {pin} {{{tcl_name(nets[other])}}}")
    for driver, driver_pin, cut_net in driver_moves:
        lines.append(f"set cell [$eco_block findInst {{{tcl_name(driver)}}}]")
        lines.append(f"eco_connect $cell {driver_pin} {{{cut_net}}}")
    for name, master, pins in gate_cells:
        lines.append(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {master}] {name}]")
        lines.append("lappend eco_new_cells $cell")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect $cell {pin} {{{tcl_name(net)}}}")
    lines.append("")
    lines.append("# new registers, as scan flops, under their netlist names")
    for instance in new_registers:
        master = new.master[instance]
        prefix = re.match(r"^(\w+?)_ASAP7", master).group(1)
        suffix = master[len(prefix):]
        if prefix not in scan_master:
            sys.exit(f"eco_cones.py: no scan twin for {master}")
        scan = scan_master[prefix] + suffix
        lines.append(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {scan}] {{{tcl_name(instance)}}}]")
        lines.append("lappend eco_new_registers $cell")
        for pin, net in sorted(new.pins[instance].items()):
            if pin == "CLK":
                continue
            lines.append(f"eco_connect $cell {pin} {{{tcl_name(nets[net])}}}")
        clock = new.pins[instance]["CLK"]
        lines.append(f"dict set eco_register_clocks [$cell getId] {{{clock}}}")
    lines.append("")
    lines.append("# changed endpoints of the start design onto the new cones")
    reconnected = []
    for instance, pin in changed:
        if instance in new_registers:
            continue
        if (instance, pin) in patched_endpoints:
            continue
        if (instance, pin) in gate_patches:
            lines.append(f"set cell [$eco_block findInst {{{tcl_name(instance)}}}]")
            lines.append(f"eco_connect $cell {pin} {{{gate_nets[(instance, pin)]}}}")
            lines.append(f"lappend eco_endpoints [list $cell {pin}]")
            reconnected.append(f"{instance}/{pin}")
            continue
        net = new_points[(instance, pin)]
        if instance == "port":
            sys.exit(f"eco_cones.py: output port {pin} changes, which needs its output buffer rewired")
        if pin in ("CLK", "SE", "SI"):
            sys.exit(f"eco_cones.py: clock or scan pin {instance}/{pin} changes")
        lines.append(f"set cell [$eco_block findInst {{{tcl_name(instance)}}}]")
        lines.append(f"eco_connect $cell {pin} {{{tcl_name(nets[net])}}}")
        lines.append(f"lappend eco_endpoints [list $cell {pin}]")
        reconnected.append(f"{instance}/{pin}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    masters = collections.Counter(new.master[instance] for instance in order)
    masters.update(master for _, master, _ in gate_cells)
    report = {
        "changed_endpoints": [f"{instance}/{pin}" for instance, pin in changed],
        "unchanged_by_every_input": exhausted,
        "unchanged_by_random_patterns": restructured,
        "reconnected_endpoints": reconnected,
        "new_registers": new_registers,
        "new_cells": len(order) + len(port_inverters) + len(gate_cells),
        "cut_nets": [{"net": net, "register": register, "gate": kind, "new_net": other, "endpoints": len(points)}
                     for net, register, kind, points, other in net_patches],
        "endpoints_behind_cuts": len(patched_endpoints),
        "gated_endpoints": dict(sorted(gate_kinds.items())),
        "gates": {f"{instance}/{pin}": [kind, value_net] for (instance, pin), (_, kind, _, value_net)
                  in sorted(gate_patches.items())},
        "select_inverters": len(gate_cells) - len(gate_patches) - len(driver_moves),
        "port_inverters": len(port_inverters),
        "new_cells_by_master": dict(sorted(masters.items())),
        "new_nets": len(made_nets),
        "reused_nets": cut_count,
        "reused_nets_by_function_proved": function_cuts["proved"],
        "reused_nets_by_function_sampled": function_cuts["sampled"],
        "start_cells": len(old.master),
        "patched_cells": len(new.master),
    }
    json.dump(report, open(arguments.report, "w"), indent=2)
    print(f"eco_cones.py: {len(changed)} changed endpoints, {len(patched_endpoints)} behind {len(net_patches)} cut nets, "
          f"{len(gate_patches)} gated, "
          f"{len(new_registers)} new registers, {len(order) + len(gate_cells)} new cells, {len(made_nets)} new nets, {cut_count} nets reused")


if __name__ == "__main__":
    main()
