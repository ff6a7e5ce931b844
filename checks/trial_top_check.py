#!/usr/bin/env python3
import argparse
import json
import re
import sys


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:24s} {detail}")
        if not ok:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name:24s} {detail}")


def read_json(path, keys):
    try:
        data = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    missing = [key for key in keys if key not in data]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return data


def listed(names, limit=4):
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# port bits of the block's netlist as {bit: direction}, and the input bits that no cell reads
def netlist_ports(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no module {module}")
    body = match.group(1)
    bits = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if not msb:
            bits[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            bits.update({f"{name}[{index}]": direction for index in range(low, high + 1)})
    if not bits:
        raise Unreadable(f"{path}: module {module} declares no ports")
    read = set()
    for connection in re.findall(r"\.\w+\s*\(\s*([^()]*?)\s*\)", body):
        read.add(connection.replace(" ", ""))
    unread = {bit for bit, direction in bits.items() if direction == "input" and bit not in read}
    return bits, unread


def check_route(report, route, bits):
    pins = route["block_pins"]
    unconnected = route["pins_unconnected"]
    report.item("pin connections", pins == len(bits) and not unconnected,
                f"{pins} block pins against {len(bits)} port bits of the netlist; "
                + (f"{len(unconnected)} not joined by routed wire: {listed(unconnected)}" if unconnected
                   else "every one joined by routed wire on its own layer"))
    edges = ", ".join(f"{edge} {count}" for edge, count in route["edges"].items())
    report.item("pin edges", not route["off_edge"] and route["off_track"] == 0,
                f"{edges}; {len(route['off_edge'])} away from the outline, {route['off_track']} off the parent's tracks")
    report.item("routed nets", route["routed_nets"] == route["signal_nets"] and route["wiring_faults"] == 0,
                f"{route['routed_nets']} of {route['signal_nets']} signal nets routed, {route['wiring_faults']} wiring faults")
    report.item("router markers", route["markers"] == 0, f"{route['markers']} on signal wires after detailed route")
    report.item("global route overflow", route["overflow"] == 0, f"{route['overflow']} gcell edges short of free tracks")
    report.item("placement", route["placement_faults"] == 0, f"{route['placement_faults']} faults in the legal placement")
    report.item("supply straps", route["straps_met"] == route["strap_pins"] > 0 and route["supply_markers"] == 0,
                f"{route['straps_met']} of {route['strap_pins']} block straps met by the parent's M7 grid, "
                f"{route['supply_markers']} router markers on the supply wiring alone")
    report.note("run time", f"{route['wall']:.1f} s in the router, die {route['die'][0]} x {route['die'][1]} um")


def check_timing(report, timing, corner, bits, unread):
    pins = timing["pins"]
    missing = sorted(set(bits) - set(pins))
    surplus = sorted(set(pins) - set(bits))
    no_arc = []
    untimed = []
    held = []
    for name, pin in sorted(pins.items()):
        constant = pin["value"] in ("0", "1")
        # a pin held constant here must still have arcs, so that the chip
        # can time it in the mode that sets it free
        if not pin["arcs"]:
            if name in unread:
                continue
            no_arc.append(name)
            if constant:
                held.append(name)
        elif pin["setup"] is None and pin["hold"] is None and not constant:
            untimed.append(name)
        elif constant:
            held.append(name)
    faults = []
    faults += [f"not in the timing report {listed(missing)}"] if missing else []
    faults += [f"not in the netlist {listed(surplus)}"] if surplus else []
    faults += [f"no arc at {listed(no_arc)}"] if no_arc else []
    faults += [f"unconstrained {listed(untimed)}"] if untimed else []
    report.item(f"timing {corner}", timing["corner"] == corner and not faults,
                "; ".join(faults) or
                f"{len(pins) - len(unread) - len(held)} block pins timed, {len(unread)} inputs unread in the block "
                f"without arcs, held constant {listed(held) or 'none'}; worst setup {timing['setup']:.1f} ps, "
                f"hold {timing['hold']:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="check the reports of the top-level trial of the views")
    parser.add_argument("--route", required=True)
    parser.add_argument("--timing", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", required=True, help="the block's netlist view")
    parser.add_argument("--block", default="kvsq")
    args = parser.parse_args()

    report = Report()
    try:
        bits, unread = netlist_ports(args.netlist, args.block)
    except Unreadable as error:
        report.item("netlist", False, str(error))
        sys.exit(1)

    try:
        route = read_json(args.route, ("block_pins", "pins_unconnected", "edges", "off_edge", "off_track",
                                       "signal_nets", "routed_nets", "wiring_faults", "markers", "supply_markers",
                                       "overflow", "placement_faults", "straps_met", "strap_pins", "wall", "die"))
        report.item("route report", True, args.route)
        check_route(report, route, bits)
    except (Unreadable, TypeError, KeyError) as error:
        report.item("route report", False, str(error))

    for entry in args.timing:
        corner, _, path = entry.partition("=")
        try:
            timing = read_json(path, ("corner", "setup", "hold", "pins"))
            check_timing(report, timing, corner, bits, unread)
        except (Unreadable, TypeError, KeyError, AttributeError) as error:
            report.item(f"timing {corner}", False, str(error))

    report.item("trial top", report.failed == 0, f"{report.failed} items failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
