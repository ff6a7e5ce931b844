"""Cone replacement of a functional ECO, from two synthesized netlists.

Writes the router commands that take the new cones into the routed
database, and a report of the changed endpoints and the cells they need.
"""
import argparse
import collections
import gzip
import hashlib
import json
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


class Words:
    """Patterns in blocks, each leaf with a density of its own in each block.

    Uniform patterns hardly ever reach a one-hot select or a wide compare, so
    many blocks set a leaf rarely or nearly always. A density is made by an
    and or an or of uniform words: depth 0 is one half, and depth d gives
    one in 2^(d+1) or all but that.
    """

    DEPTHS = (0, 0, 0, 1, 2, 3, 4, 5, 7)
    BLOCK = 64

    def __init__(self, bits, seed):
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.random = random.Random(seed)
        self.table = {}

    def of(self, leaf):
        if leaf not in self.table:
            word = 0
            for block in range(self.bits // self.BLOCK):
                depth = self.random.choice(self.DEPTHS)
                rare = self.random.random() < 0.5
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
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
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
    stack = [new_points[point] for point in changed]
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

    # router commands
    lines = ["set eco_block [ord::get_db_block]", "set eco_db [ord::get_db]", "set eco_new_nets {}",
             "set eco_new_cells {}", "set eco_new_registers {}", "set eco_endpoints {}", ""]
    lines.append("# nets of the new cones")
    made_nets = sorted({mapped for net, mapped in nets.items() if mapped.startswith(arguments.prefix)})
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
    report = {
        "changed_endpoints": [f"{instance}/{pin}" for instance, pin in changed],
        "unchanged_by_every_input": exhausted,
        "unchanged_by_random_patterns": restructured,
        "reconnected_endpoints": reconnected,
        "new_registers": new_registers,
        "new_cells": len(order) + len(port_inverters),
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
    print(f"eco_cones.py: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(order)} new cells, {len(made_nets)} new nets, {cut_count} nets reused")


if __name__ == "__main__":
    main()
