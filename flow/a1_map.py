#!/usr/bin/env python3
"""Map stepping A1's register changes onto spare cells of the routed A0 netlist."""
import argparse
import gzip
import itertools
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}

# status codes of the crossing's register index: every code but GUARD,
# ERROR and the counters reads STATUS
STATUS_CODES = {0, 1, 4, 5, 6, 7, 15}

# Each change names its endpoint pin, the spare gate that takes it, and what
# drives each gate input: "old" is the endpoint's old net, "old_inverted" the
# input of the inverter that drives it, and "cut:NAME" a net of the A0
# netlist found below.
CHANGES = [
    {
        "name": "control reset value",
        "endpoint": "u_apb.control_fwd_off",
        "pin": "D",
        "gate": "OR2",
        "inputs": {"A": "old", "B": "cut:register_reset"},
        "function": "D = register reset OR old D, so a register reset loads 1",
    },
    {
        "name": "status bit 25",
        "endpoint": "u_apb.u_cdc.response_held[25]",
        "pin": "D",
        "gate": "OAI21",
        "inputs": {"A1": "cut:status_select_n", "A2": "cut:forward_off_n", "B": "old_inverted"},
        "function": "D = old D OR (STATUS selected AND FWD_OFF as the searches take it)",
    },
]


def unescape(name):
    return name.replace("\\", "")


def register_base(name):
    """A register's RTL name from its cell name, such as u_apb.waiting from u_apb.waiting$_SDFF_PP0_."""
    return re.sub(r"\$_.*$", "", unescape(name))


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[unescape(name)] = {"master": master, "pins": pins}
    return cells


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluator(expression):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    code = compile(text.strip(), expression, "eval")
    return lambda values: bool(eval(code, {}, dict(values)))


def read_def(path):
    places = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        places[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_flop(self, name):
        return "CLK" in self.cells[name]["pins"] and "SI" in self.cells[name]["pins"]

    def flop(self, base):
        found = [name for name in self.cells if self.is_flop(name) and register_base(name) == base]
        if len(found) != 1:
            raise SystemExit(f"a1_map: {len(found)} registers named {base}")
        return found[0]

    def value(self, net, inputs, seen=()):
        if net in inputs:
            return inputs[net]
        driver = self.driver.get(net)
        if driver is None or net in seen:
            raise KeyError(net)
        name, pin = driver
        master = self.cells[name]["master"]
        if master.startswith("TIELO"):
            return False
        if master.startswith("TIEHI"):
            return True
        if self.is_flop(name) or master not in self.functions or pin not in self.functions[master]:
            raise KeyError(net)
        expression = self.functions[master][pin]
        values = {}
        for input_pin in re.findall(r"[A-Za-z_]\w*", expression):
            if input_pin in ("not", "and", "or"):
                continue
            values[input_pin] = self.value(self.cells[name]["pins"][input_pin], inputs, seen + (net,))
        return evaluator(expression)(values)


def find_function(netlist, support, table, near, places, depth=5):
    """Nets within depth gates of the support whose function of it is the table, nearest first."""
    frontier = set(support)
    reached = set()
    for _ in range(depth):
        following = set()
        for net in frontier:
            for name, pin in netlist.loads.get(net, []):
                if netlist.is_flop(name):
                    continue
                for out_pin, out_net in netlist.cells[name]["pins"].items():
                    if out_pin in OUTPUT_PINS and out_net and out_net not in reached:
                        following.add(out_net)
        reached |= following
        frontier = following
    found = []
    for net in sorted(reached):
        try:
            values = [netlist.value(net, dict(zip(support, bits))) for bits in itertools.product([False, True], repeat=len(support))]
        except KeyError:
            continue
        if values == table:
            driver = netlist.driver[net][0]
            x, y = places.get(driver, near)
            found.append((abs(x - near[0]) + abs(y - near[1]), net))
    return [net for distance, net in sorted(found)]


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def unused_spare(cells, name):
    """A spare cell that no change has taken: an open output and every input tied."""
    pins = cells[name]["pins"]
    outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
    return not outputs and all(re.match(r"spare_g\d+_tie_net$", net) for pin, net in pins.items() if pin not in OUTPUT_PINS)


def nearest_spares(cells, places, kind, here, taken):
    """Unused spare gates of one kind, nearest to a point first."""
    return sorted(
        (abs(places[name][0] - here[0]) + abs(places[name][1] - here[1]), name)
        for name in cells
        if name.startswith("spare_g") and re.match(rf"{kind}x", cells[name]["master"]) and name not in taken and unused_spare(cells, name)
    )


def main():
    arguments = read_arguments()

    cells = read_netlist(arguments.netlist)
    netlist = Netlist(cells, read_functions(arguments.liberty))
    places, units = read_def(arguments.def_file)

    # cuts of the A0 netlist
    reset_flop = netlist.flop("u_apb.u_apb_reset_sync.stage_last")
    forward_flop = netlist.flop("u_apb.u_forward_off_sync.stage_last")
    cuts = {
        "register_reset": cells[reset_flop]["pins"]["QN"],
        "forward_off_n": cells[forward_flop]["pins"]["QN"],
    }
    # QN of request_held[12:9] holds the complement of index bits 3:0
    index_nets = [cells[netlist.flop(f"u_apb.u_cdc.request_held[{bit}]")]["pins"]["QN"] for bit in (12, 11, 10, 9)]
    table = []
    for bits in itertools.product([False, True], repeat=4):
        index = sum((not bit) << (3 - position) for position, bit in enumerate(bits))
        table.append(index not in STATUS_CODES)
    status_flop = netlist.flop("u_apb.u_cdc.response_held[25]")
    candidates = find_function(netlist, index_nets, table, places[status_flop], places)
    if not candidates:
        raise SystemExit("a1_map: no net of the A0 netlist decodes STATUS from the crossing's index")
    cuts["status_select_n"] = candidates[0]

    taken = set()
    lines = []
    touched = set()
    report = {"cuts": cuts, "status_select_candidates": candidates[:5], "changes": []}
    for change in CHANGES:
        flop = netlist.flop(change["endpoint"])
        old = cells[flop]["pins"][change["pin"]]
        here = places[flop]
        kind = change["gate"]
        spares = nearest_spares(cells, places, kind, here, taken)
        if not spares:
            raise SystemExit(f"a1_map: no unused spare {kind} for {change['name']}")
        distance, spare = spares[0]
        taken.add(spare)
        output_pin = next(pin for pin in cells[spare]["pins"] if pin in OUTPUT_PINS) if any(p in OUTPUT_PINS for p in cells[spare]["pins"]) else "Y"
        sources = {}
        for pin, source in change["inputs"].items():
            if source == "old":
                sources[pin] = old
            elif source == "old_inverted":
                driver, driver_pin = netlist.driver[old]
                if not cells[driver]["master"].startswith("INV") or len(netlist.loads[old]) != 1:
                    raise SystemExit(f"a1_map: {change['name']}: {old} is not an inverter's output with one load")
                sources[pin] = cells[driver]["pins"]["A"]
            else:
                sources[pin] = cuts[source.split(":", 1)[1]]
        entry = {"name": change["name"], "endpoint": flop, "old_net": old, "spare": spare, "master": cells[spare]["master"],
                 "spare_um": [places[spare][0] / units, places[spare][1] / units], "endpoint_um": [here[0] / units, here[1] / units],
                 "distance_um": distance / units, "inputs": sources, "function": change["function"]}

        # the endpoint's pin moves to the gate's output
        lines.append(f"# {change['name']}: {change['function']}")
        for pin, net in sources.items():
            lines.append(f"a1_connect {{{spare}}} {pin} {{{net}}}")
            touched.add(net)
        if "old_inverted" in change["inputs"].values():
            # the inverter loses its output, the gate drives the endpoint's net
            driver = netlist.driver[old][0]
            lines.append(f"a1_release {{{driver}}} Y")
            lines.append(f"a1_connect {{{spare}}} {output_pin} {{{old}}}")
            entry["released"] = driver
            touched.add(old)
        else:
            new_net = f"a1_{re.sub(r'[^A-Za-z0-9]+', '_', change['endpoint']).strip('_')}_{change['pin'].lower()}"
            lines.append(f"a1_new_net {{{new_net}}}")
            lines.append(f"a1_connect {{{flop}}} {change['pin']} {{{new_net}}}")
            lines.append(f"a1_connect {{{spare}}} {output_pin} {{{new_net}}}")
            entry["new_net"] = new_net
            touched.add(new_net)
            touched.add(old)
        # the spare's tie net loses loads, so it is routed again too
        touched.add(cells[spare]["pins"][next(iter(change["inputs"]))])
        report["changes"].append(entry)

    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        stream.write("set a1_touched {" + " ".join("{" + net + "}" for net in sorted(touched)) + "}\n")
    report["touched_nets"] = sorted(touched)
    with open(arguments.report, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    for entry in report["changes"]:
        print(f"{entry['name']}: {entry['spare']} ({entry['master']}) at {entry['spare_um'][0]:.3f}, {entry['spare_um'][1]:.3f} um, "
              f"{entry['distance_um']:.1f} um from {entry['endpoint']}")
    print(f"cuts: {cuts}")
    print(f"nets touched: {len(touched)}")


if __name__ == "__main__":
    main()
