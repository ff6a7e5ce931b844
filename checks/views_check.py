#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import ALLOWED_LAYERS, expected_side, pin_side, read_lef, read_platform

# the kit's process corners, as voltage in V and temperature in C
CORNER_PVT = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
CORNER_ORDER = ("fast", "typical", "slow")
# clock-to-output is compared at the clock's least transition and the SDC's output load
COMPARE_TRANSITION_PS = 0.0
COMPARE_LOAD_FF = 10.0
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "create_generated_clock"}
STRAP_SHARE = 0.9
# the chip's straps enter the block on the top layer through each strap's
# column, which the abstract may leave open up to this far beside the strap, in um
TOP_LAYER = "M7"
STRAP_CLEARANCE = 0.1
# the block's power in each model against the power table
POWER_TOLERANCE = 0.001
POWER_MODE = "func"
UNIT_PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if not ok:
            self.failed += 1


def read_text(path):
    try:
        return open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def bit_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ports as {name: (direction, msb, lsb)}, scalars with None
def group_bits(bits):
    ports = {}
    indices = defaultdict(dict)
    for name, direction in bits.items():
        base, index = bit_name(name)
        if index is None:
            ports[name] = (direction, None, None)
        else:
            indices[base][index] = direction
    for base, found in indices.items():
        directions = set(found.values())
        low, high = min(found), max(found)
        if len(directions) != 1 or sorted(found) != list(range(low, high + 1)):
            raise Unreadable(f"bus {base} has gaps or mixed directions: bits {sorted(found)}")
        ports[base] = (directions.pop(), high, low)
    return ports


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def compare_ports(report, name, reference, found, extra=()):
    found = {port: value for port, value in found.items() if port not in extra}
    missing = sorted(set(reference) - set(found))
    surplus = sorted(set(found) - set(reference))
    differ = sorted(port for port in set(reference) & set(found) if reference[port] != found[port])
    faults = [f"missing {', '.join(missing[:4])}"] if missing else []
    faults += [f"not in the RTL {', '.join(surplus[:4])}"] if surplus else []
    faults += [f"{port} {describe(found[port])} against {describe(reference[port])}" for port in differ[:4]]
    report.item(name, not faults, "; ".join(faults) or f"{len(found)} ports as in the RTL")


# RTL

def evaluate(expression, parameters):
    text = expression
    for name, value in parameters.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise Unreadable(f"width expression {expression!r} is not plain arithmetic")
    return int(eval(text))


def rtl_ports(design_path):
    design = json.loads(read_text(design_path))
    top = design["top"]
    for path in design["files"]:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"\bmodule\s+{top}\b(.*?);", text, re.S)
        if match:
            break
    else:
        raise Unreadable(f"no module {top} in the files of {design_path}")
    header = text[match.start():]
    parameters = {}
    parameter_list = re.match(rf"module\s+{top}\b[^#(]*#\s*\((.*?)\)\s*\(", header, re.S)
    if parameter_list:
        for name, value in re.findall(r"parameter\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,]+)", parameter_list.group(1)):
            parameters[name] = evaluate(value.strip(), parameters)
        body_start = parameter_list.end()
    else:
        body_start = header.index("(") + 1
    depth = 1
    at = body_start
    while depth:
        if at >= len(header):
            raise Unreadable(f"port list of {top} is never closed")
        depth += {"(": 1, ")": -1}.get(header[at], 0)
        at += 1
    ports = {}
    direction = None
    for item in header[body_start:at - 1].split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|bit)\s+)?(?:signed\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?(\w+)", item)
        if not match:
            raise Unreadable(f"port declaration {item!r} of {top} is not understood")
        direction = match.group(1) or direction
        if direction is None:
            raise Unreadable(f"port {match.group(4)} has no direction")
        if match.group(2) is None:
            ports[match.group(4)] = (direction, None, None)
        else:
            ports[match.group(4)] = (direction, evaluate(match.group(2), parameters), evaluate(match.group(3), parameters))
    return top, design, ports


# LEF of the block

def read_block_lef(path, top):
    macro = {"name": None, "class": None, "size": None, "foreign": None, "pins": {}, "obs": defaultdict(list)}
    pin = None
    layer = None
    in_macro = in_obs = False
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
            in_macro = True
        elif not in_macro:
            continue
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "FOREIGN":
            macro["foreign"] = words[1]
        elif key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif pin and key == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1].lower()
        elif pin and key == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Unreadable(f"{path}:{number}: {raw.strip()}")
            if in_obs:
                macro["obs"][layer].append(box)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, box))
            else:
                raise Unreadable(f"{path}:{number}: a shape outside any pin or obstruction")
        elif key == "POLYGON":
            raise Unreadable(f"{path}:{number}: polygons are not read")
        elif key == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            in_macro = False
    if macro["name"] != top or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO {top} with a SIZE")
    return macro


def region(boxes, scale):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("klayout.db is not installed")
    result = db.Region()
    for box in boxes:
        result.insert(db.Box(*(round(value * scale) for value in box)))
    return result.merged()


def check_lef(report, macro, ports, layers, gds_box):
    width, height = macro["size"]
    outline_ok = macro["class"] == "BLOCK" and macro["foreign"] == macro["name"]
    if gds_box is not None:
        outline_ok = outline_ok and all(abs(a - b) < 1e-3 for a, b in zip(gds_box, (0.0, 0.0, width, height)))
    report.item("lef outline", outline_ok,
                f"{macro['name']} CLASS {macro['class']}, {width} x {height} um"
                + (f", GDS {gds_box[2]:.3f} x {gds_box[3]:.3f} um" if gds_box else ", no GDS to compare"))

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    bits = {name: pin["direction"] for name, pin in signal.items()}
    compare_ports(report, "lef ports", ports, group_bits(bits))

    die = (0.0, 0.0, width, height)
    faults = []
    sides = defaultdict(int)
    for name, pin in sorted(signal.items()):
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        side = pin_side(box, die)
        sides[side] += 1
        want = expected_side(name)
        upright = side in ("north", "south")
        direction = layers.get(layer, {}).get("direction")
        if side != want:
            faults.append(f"{name} on {side}, wants {want}")
        elif layer not in ALLOWED_LAYERS or direction != ("VERTICAL" if upright else "HORIZONTAL"):
            faults.append(f"{name} on {layer} ({direction}) at the {side} edge")
    summary = ", ".join(f"{side} {sides[side]}" for side in ("north", "south", "west", "east"))
    report.item("lef pin edges", not faults and bool(signal),
                "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                or f"{len(signal)} signal pins on their interface's edge and layer: {summary}")

    supply_faults = []
    straps = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            supply_faults.append(f"no {name} of USE {use}")
            continue
        short = [box for layer, box in pin["shapes"] if layer != "M7" or box[3] - box[1] < STRAP_SHARE * height]
        if short or not pin["shapes"]:
            supply_faults.append(f"{name} has {len(short)} shapes off M7 or short of {STRAP_SHARE:.0%} of the height")
        straps[name] = len(pin["shapes"])
    supply_faults += [f"{name} beside VDD and VSS" for name in macro["pins"]
                      if macro["pins"][name]["use"] in ("POWER", "GROUND") and name not in ("VDD", "VSS")]
    report.item("lef supply pins", not supply_faults,
                "; ".join(supply_faults) or ", ".join(f"{name} {count} M7 straps" for name, count in straps.items()))

    scale = 1000
    obs_faults = []
    if set(macro["obs"]) != ALLOWED_LAYERS:
        obs_faults.append(f"obstructions on {sorted(macro['obs'])}, want {sorted(ALLOWED_LAYERS)}")
    for layer in sorted(ALLOWED_LAYERS & set(macro["obs"])):
        blocked = region(macro["obs"][layer], scale)
        pins = region([box for pin in macro["pins"].values() for on, box in pin["shapes"] if on == layer], scale)
        outside = blocked - region([die], scale)
        opening = region([die], scale) - blocked - pins
        stray = opening - strap_columns(macro, scale) if layer == TOP_LAYER else opening
        if (blocked & pins).area() or outside.area() or stray.area():
            obs_faults.append(f"{layer}: {blocked.area() / scale**2:.3f} um2 blocked, {pins.area() / scale**2:.3f} um2 of pins,"
                              f" {(blocked & pins).area() / scale**2:.3f} um2 over pins, {outside.area() / scale**2:.3f} um2"
                              f" outside the die, {stray.area() / scale**2:.3f} um2 open off the strap columns")
    open_columns = top_layer_opening(macro, scale).count() if not obs_faults else 0
    report.item("lef obstructions", not obs_faults,
                "; ".join(obs_faults[:3]) or f"{', '.join(sorted(ALLOWED_LAYERS))} blocked over the die outside the pins,"
                f" {open_columns} strap columns open on {TOP_LAYER}")
    return set(macro["pins"])


# columns of the supply straps on the top layer, from edge to edge and as
# wide as the clearance allows
def strap_columns(macro, scale):
    height = macro["size"][1]
    boxes = [(box[0] - STRAP_CLEARANCE, 0.0, box[2] + STRAP_CLEARANCE, height)
             for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
             for layer, box in pin["shapes"] if layer == TOP_LAYER]
    return region(boxes, scale)


# what the abstract leaves open on the top layer, outside the pins
def top_layer_opening(macro, scale):
    die = (0.0, 0.0, *macro["size"])
    pins = [box for pin in macro["pins"].values() for layer, box in pin["shapes"] if layer == TOP_LAYER]
    return region([die], scale) - region(macro["obs"][TOP_LAYER], scale) - region(pins, scale)


# no metal of the layout in what the abstract leaves open on the top layer
def check_open_columns(report, macro, layout, lyt):
    import klayout.db as db
    found = re.search(rf"'{TOP_LAYER} : (\d+)/(\d+)'", read_text(lyt))
    if not found:
        raise Unreadable(f"{lyt} maps no {TOP_LAYER}")
    scale = round(1 / layout.dbu)
    opening = top_layer_opening(macro, scale)
    index = layout.find_layer(int(found.group(1)), int(found.group(2)))
    metal = db.Region() if index is None else db.Region(layout.top_cells()[0].begin_shapes_rec(index))
    inside = metal & opening
    report.item("gds strap columns", inside.is_empty(),
                f"{TOP_LAYER} metal of the GDS in the open strap columns: {inside.count()} shapes, {inside.area() / scale**2:.4f} um2"
                if not inside.is_empty() else
                f"no {TOP_LAYER} metal of the GDS in the {opening.area() / scale**2:.3f} um2 that the abstract leaves open")


# GDS

def read_gds(path, top):
    try:
        import klayout.db as db
    except ImportError:
        raise Unreadable("klayout.db is not installed")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top:
        raise Unreadable(f"{path}: top cells {[cell.name for cell in tops]}, want {top}")
    box = tops[0].dbbox()
    labels = set()
    for index in layout.layer_indexes():
        for shape in tops[0].shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    return (box.left, box.bottom, box.right, box.top), labels, layout


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attrs", "complex", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    at = 0
    for match in TOKEN.finditer(text):
        if match.start() != at:
            break
        at = match.end()
        token = match.group()
        if not token[0].isspace() and not token.startswith("/*") and not token.startswith("\\"):
            tokens.append(token)
    if at != len(text):
        line = text.count("\n", 0, at) + 1
        raise Unreadable(f"{path}:{line}: unparsed text {text[at:at + 30]!r}")
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)

    def broken(message):
        raise Unreadable(f"{path}: {message} near token {index} ({' '.join(tokens[index:index + 6])})")

    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                broken("a brace closes nothing")
            stack.pop()
            index += 1
            continue
        if index + 1 >= count:
            broken("the file ends inside a statement")
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while end < count and tokens[end] != ";":
                if tokens[end] in "{}":
                    broken("a simple attribute runs into a brace")
                end += 1
            if end >= count:
                broken("a simple attribute is never ended")
            stack[-1].attrs[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end + 1
        elif following == "(":
            end = index + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end + 1 >= count:
                broken("an argument list is never closed")
            if tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            elif tokens[end + 1] == ";":
                stack[-1].complex[token].append(args)
                index = end + 2
            else:
                broken("a complex attribute without its semicolon")
        else:
            broken("a statement that is neither an attribute nor a group")
    if len(stack) != 1:
        raise Unreadable(f"{path}: the file ends inside {stack[-1].kind} ({', '.join(stack[-1].args)})")
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise Unreadable(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(values):
    return [float(value) for value in ",".join(values).replace("\\", "").split(",") if value.strip()]


def table_value(table, templates, point):
    template = templates.get(table.args[0] if table.args else "scalar")
    values = numbers(table.complex["values"][0]) if table.complex.get("values") else None
    if values is None:
        raise Unreadable(f"table {table.kind} without values")
    if table.args and table.args[0] == "scalar":
        return values[0]
    if template is None:
        raise Unreadable(f"table template {table.args} is not defined")
    axes = []
    for position in (1, 2):
        variable = template.attrs.get(f"variable_{position}")
        if variable is None:
            break
        index = table.complex.get(f"index_{position}") or template.complex.get(f"index_{position}")
        if not index:
            raise Unreadable(f"table {table.kind} has no index_{position}")
        if variable in ("input_net_transition", "related_pin_transition"):
            axes.append((numbers(index[0]), point[0]))
        elif variable == "total_output_net_capacitance":
            axes.append((numbers(index[0]), point[1]))
        else:
            raise Unreadable(f"table variable {variable} is not compared")
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    first, second = axes
    width = len(second[0])
    if len(values) != len(first[0]) * width:
        raise Unreadable(f"table {table.kind} has {len(values)} values for {len(first[0])} x {width} indices")
    rows = [interpolate(second[0], values[row * width:(row + 1) * width], second[1]) for row in range(len(first[0]))]
    return interpolate(first[0], rows, first[1])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    position = 0
    while position < len(index) - 2 and at > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    share = (at - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def liberty_view(path, top):
    library = parse_liberty(path)
    view = {"name": library.args[0] if library.args else "", "attrs": library.attrs,
            "voltage_map": {args[0]: float(args[1]) for args in library.complex.get("voltage_map", []) if len(args) == 2},
            "conditions": [(group.args, group.attrs) for group in library.children("operating_conditions")]}
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    types = {}
    for group in library.children("type"):
        types[group.args[0]] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
    cells = [group for group in library.children("cell") if group.args == [top]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    ports = {}
    pins = []
    for pin in cell.children("pin"):
        ports[pin.args[0]] = (pin.attrs.get("direction"), None, None)
        pins.append(pin)
    for bus in cell.children("bus"):
        bus_type = bus.attrs.get("bus_type")
        if bus_type not in types:
            raise Unreadable(f"{path}: bus {bus.args[0]} has no type {bus_type}")
        high, low = types[bus_type]
        ports[bus.args[0]] = (bus.attrs.get("direction"), high, low)
        pins += bus.children("pin")
    view["ports"] = ports
    view["clocks"] = {pin.args[0] for pin in pins if pin.attrs.get("clock") == "true"}
    view["pg_pins"] = {group.args[0]: group.attrs.get("pg_type") for group in cell.children("pg_pin")}
    arcs = {}
    checks = defaultdict(int)
    for pin in pins:
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                checks[kind] += 1
            if kind != "rising_edge" or pin.attrs.get("direction") != "output":
                continue
            side = "early" if "sdf_cond" in timing.attrs else "late"
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    key = (pin.args[0], timing.attrs.get("related_pin"), side, table.kind)
                    arcs[key] = table_value(table, templates, (COMPARE_TRANSITION_PS, COMPARE_LOAD_FF))
    view["arcs"] = arcs
    view["checks"] = dict(checks)
    view["units"] = {"capacitance": " ".join(library.complex.get("capacitive_load_unit", [[]])[0]),
                     "voltage": library.attrs.get("voltage_unit"), "leakage": library.attrs.get("leakage_power_unit")}
    view["leakage"] = cell.attrs.get("cell_leakage_power")
    energy = {}
    for pin in pins:
        for power in pin.children("internal_power"):
            edges = energy.setdefault(pin.args[0], {})
            for table in power.groups:
                if table.kind in ("rise_power", "fall_power"):
                    edges[table.kind] = edges.get(table.kind, 0.0) + table_value(table, templates, (0.0, 0.0))
    view["energy"] = energy
    return view


def check_corner(report, corner, view, top, clocks):
    voltage, temperature = CORNER_PVT[corner]
    attrs = view["attrs"]
    faults = []
    try:
        nominal = (float(attrs["nom_voltage"]), float(attrs["nom_temperature"]))
    except (KeyError, ValueError):
        nominal = None
        faults.append("no nom_voltage or nom_temperature")
    if nominal and (abs(nominal[0] - voltage) > 1e-3 or abs(nominal[1] - temperature) > 0.5):
        faults.append(f"nominal {nominal[0]} V {nominal[1]} C")
    if abs(view["voltage_map"].get("VDD", -1.0) - voltage) > 1e-3:
        faults.append(f"VDD maps to {view['voltage_map'].get('VDD')} V")
    for args, conditions in view["conditions"]:
        if abs(float(conditions.get("voltage", -1)) - voltage) > 1e-3 or abs(float(conditions.get("temperature", -999)) - temperature) > 0.5:
            faults.append(f"operating conditions {args} at {conditions.get('voltage')} V {conditions.get('temperature')} C")
    if view["pg_pins"] != {"VDD": "primary_power", "VSS": "primary_ground"}:
        faults.append(f"supply pins {view['pg_pins']}")
    if view["clocks"] != set(clocks):
        faults.append(f"clock pins {sorted(view['clocks'])}, want {sorted(clocks)}")
    if not view["name"].endswith(corner):
        faults.append(f"library {view['name']}")
    report.item(f"liberty {corner} corner", not faults,
                "; ".join(faults) or f"{view['name']}: {voltage} V, {temperature:g} C, clocks {', '.join(sorted(clocks))}, "
                f"{len(view['arcs'])} clock-to-output tables, {sum(view['checks'].values())} setup and hold arcs")


# power

def unit_scale(text, base):
    match = re.fullmatch(rf"([\d.]+)\s*([a-zA-Z]?){base}", (text or "").replace(" ", ""), re.I)
    if not match or match.group(2).lower() not in UNIT_PREFIX:
        raise Unreadable(f"unit {text!r} is not read")
    return float(match.group(1)) * UNIT_PREFIX[match.group(2).lower()]


# leakage and dynamic power in W of the table, with the banks' share of the
# limits in the dynamic power, and the clock period in s
def table_power(path, limits_path, clock):
    try:
        with open(limits_path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{limits_path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    periods = [entry["period_ns"] for entry in limits.get("timing", {}).get("clock", [])
               if clock in entry.get("name", []) and POWER_MODE in entry.get("modes", [])]
    if len(periods) != 1:
        raise Unreadable(f"{limits_path}: {len(periods)} periods of {clock} in mode {POWER_MODE}")
    leakage = dynamic = 0.0
    rows = 0
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                leakage += float(row["leakage_w"])
                dynamic += float(row["internal_w"]) + float(row["switching_w"]) + macro_mw.get(row["cell"], 0.0) * 1e-3
                rows += 1
    except (OSError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error!r}")
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return leakage, dynamic, periods[0] * 1e-9


# Each clock cycle has one rising and one falling edge, so the energy of a
# cycle is the sum of the two.
def check_power(report, corner, view, expected, clock):
    leakage, dynamic, period = expected
    units = view["units"]
    faults = []
    found = {}
    if view["leakage"] is None:
        faults.append("no cell_leakage_power")
    else:
        found["leakage"] = float(view["leakage"]) * unit_scale(units["leakage"], "W")
    others = sorted(set(view["energy"]) - {clock})
    if others:
        faults.append(f"internal power on {', '.join(others[:4])}")
    edges = view["energy"].get(clock, {})
    if set(edges) != {"rise_power", "fall_power"}:
        faults.append(f"no rise and fall internal power on {clock}")
    else:
        energy = unit_scale(units["capacitance"], "F") * unit_scale(units["voltage"], "V") ** 2
        found["dynamic"] = (edges["rise_power"] + edges["fall_power"]) * energy / period
    for name, want in (("leakage", leakage), ("dynamic", dynamic)):
        if name in found and abs(found[name] - want) > POWER_TOLERANCE * want:
            faults.append(f"{name} {found[name] * 1e3:.3f} mW against the table's {want * 1e3:.3f} mW")
    report.item(f"liberty {corner} power", not faults, "; ".join(faults) or
                f"leakage {found['leakage'] * 1e3:.3f} mW, {clock} {found['dynamic'] * 1e3:.3f} mW at {period * 1e9:g} ns,"
                f" within {POWER_TOLERANCE:.1%} of the table")


def check_clock_to_output(report, views):
    present = [corner for corner in CORNER_ORDER if corner in views]
    if len(present) < 2 or "slow" not in present or "fast" not in present:
        report.item("clock to output", False, f"needs the slow and fast views, has {present}")
        return
    faults = []
    keys = set(views["slow"]["arcs"])
    for corner in present:
        if set(views[corner]["arcs"]) != keys:
            faults.append(f"{corner} has {len(views[corner]['arcs'])} arcs, slow {len(keys)}")
    if not keys:
        faults.append("no clock-to-output arc")
    common = set.intersection(*(set(views[corner]["arcs"]) for corner in present))
    least = None
    for key in sorted(common):
        values = [views[corner]["arcs"][key] for corner in present]
        if any(faster >= slower for faster, slower in zip(values, values[1:])):
            faults.append(f"{key[0]} from {key[1]} ({key[2]} {key[3]}): "
                          + ", ".join(f"{corner} {value:.1f}" for corner, value in zip(present, values)))
        gap = views["slow"]["arcs"][key] - views["fast"]["arcs"][key]
        least = gap if least is None else min(least, gap)
    worst = []
    for clock in sorted({key[1] for key in common}):
        figures = [f"{corner} {max(value for key, value in views[corner]['arcs'].items() if key[1] == clock and key[2] == 'late'):.1f}"
                   for corner in present]
        worst.append(f"{clock} latest {' / '.join(figures)} ps")
    detail = "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
    report.item("clock to output", not faults, detail or
                f"{len(common)} arcs ordered {' < '.join(present)} at {COMPARE_TRANSITION_PS:g} ps and {COMPARE_LOAD_FF:g} fF; "
                f"slow over fast by {least:.1f} ps at least; " + "; ".join(worst))


# netlists

def read_netlist(path, top):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",")]
    body = match.group(2)
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, int(high) if high else None, int(low) if low else None)
    if sorted(header) != sorted(ports):
        raise Unreadable(f"{path}: the header lists {len(header)} ports, the declarations {len(ports)}")
    instances = {}
    for master, name, connections in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[name] = (master, connections)
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return ports, instances


def check_netlists(report, plain, powered, fill_cells):
    ports, instances = plain
    fill = [name for name, (master, _) in instances.items() if master in fill_cells]
    masters = defaultdict(int)
    for master, _ in instances.values():
        masters[master] += 1
    report.item("netlist fill", not fill,
                f"{len(fill)} fill cells" if fill else f"{len(instances)} instances, none of {', '.join(sorted(fill_cells))}")
    if powered is None:
        return
    power_ports, power_instances = powered
    faults = []
    supplies = {name: power_ports.get(name) for name in ("VDD", "VSS")}
    if any(value != ("inout", None, None) for value in supplies.values()):
        faults.append(f"supply ports {supplies}")
    if set(power_instances) != set(instances):
        faults.append(f"{len(set(power_instances) ^ set(instances))} instances differ from the plain netlist")
    unpowered = [name for name, (_, connections) in power_instances.items()
                 if not re.search(r"\.VDD\(VDD\)", connections) or not re.search(r"\.VSS\(VSS\)", connections)]
    if unpowered:
        faults.append(f"{len(unpowered)} instances without .VDD(VDD) and .VSS(VSS), such as {unpowered[0]}")
    report.item("netlist supplies", not faults, "; ".join(faults) or f"{len(power_instances)} instances on VDD and VSS")


# SPEF

def read_spef(path, top):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    design = None
    units = {}
    names = {}
    bits = {}
    section = None
    nets = ends = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
                continue
            if line.startswith("*END"):
                ends += 1
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                units[words[0]] = " ".join(words[1:])
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0].startswith("*") and section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                direction = {"I": "input", "O": "output", "B": "inout"}.get(words[1])
                if direction is None:
                    raise Unreadable(f"{path}: port line {line.strip()}")
                bits[names.get(words[0], words[0]).replace("\\", "")] = direction
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
    if design != top or not nets or nets != ends or len(units) != 3:
        raise Unreadable(f"{path}: design {design}, {nets} nets and {ends} ends, units {units}")
    return group_bits(bits), nets, units


# SDC

def sdc_commands(text):
    pending = []
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            yield number, stripped
            continue
        pending.append(stripped)
        depth += stripped.count("[") + stripped.count("{") - stripped.count("]") - stripped.count("}")
        if depth <= 0:
            yield number, " ".join(pending)
            pending = []
            depth = 0
    if pending:
        raise Unreadable(f"the last command is never closed: {pending[0]}")


def port_bits(ports):
    names = set()
    for name, (_, high, low) in ports.items():
        if high is None:
            names.add(name)
        else:
            names.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
    return names


def glob_match(pattern, names):
    if not re.search(r"[*?]", pattern):
        return pattern in names
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
    return any(expression.fullmatch(name) for name in names)


# Tcl words, with braces, brackets and quotes kept whole
def tcl_words(text):
    result = []
    current = ""
    depth = 0
    quoted = False
    for char in text:
        if char.isspace() and depth == 0 and not quoted:
            if current:
                result.append(current)
                current = ""
            continue
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        current += char
    if current:
        result.append(current)
    return result


QUERY_VALUED = {"-of_objects", "-filter", "-regexp_filter"}


# The names given to each [get_ports ...], [get_clocks ...] and so on of a
# command. A variable counts with the literal it was set to; a query by
# -of_objects or a nested command names nothing itself.
def object_patterns(command, kind, variables):
    patterns = []
    for match in re.finditer(rf"\[{kind}\b", command):
        depth = 0
        end = match.start()
        while end < len(command):
            depth += {"[": 1, "]": -1}.get(command[end], 0)
            if depth == 0:
                break
            end += 1
        skip = False
        for word in tcl_words(command[match.end():end]):
            if skip:
                skip = False
            elif word in QUERY_VALUED:
                skip = True
            elif word.startswith("-") or word.startswith("["):
                continue
            elif word.startswith("$"):
                patterns += variables.get(word[1:].strip("{}"), [])
            elif word.startswith("{"):
                patterns += word[1:-1].split()
            else:
                patterns.append(word.strip('"'))
    return patterns


# instance names with their pins, and net names, of the plain netlist
def netlist_names(path, top):
    ports, instances = read_netlist(path, top)
    pins = {name.lstrip("\\"): set(re.findall(r"\.(\w+)\s*\(", connections)) for name, (_, connections) in instances.items()}
    text = read_text(path)
    nets = set(ports)
    for names in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        nets.update(name.strip().lstrip("\\") for name in names.split(","))
    return pins, nets


def pin_matches(pattern, pins):
    instance, _, pin = pattern.rpartition("/")
    if not instance:
        return False
    if not re.search(r"[*?]", instance):
        return glob_match(pin, pins.get(instance, ()))
    expression = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in instance))
    return any(glob_match(pin, found) for name, found in pins.items() if expression.fullmatch(name))


DELAY_FLAGS = {"-rise", "-fall", "-max", "-min", "-add_delay"}


# a port delay: one clock by name, a plain number, and at most a literal register pin
def delay_faults(command, clocks, pins):
    words = command.split()
    faults = []
    clock = re.search(r"-clock\s+(\S+)", command)
    if not clock or clock.group(1) not in clocks:
        faults.append("no known clock")
    reference = re.search(r"-reference_pin\s+\[get_pins\s+\{([^{}]+)\}\]", command)
    if "-reference_pin" in words and not reference:
        faults.append("a reference pin that is not [get_pins {NAME}]")
    if reference:
        name = reference.group(1).strip()
        if re.search(r"[*?\s]", name):
            faults.append(f"reference pin {name} is a pattern")
        elif not pin_matches(name, pins):
            faults.append(f"reference pin {name} is not in the netlist")
    bare = re.sub(r"\[[^\[\]]*\]", " ", re.sub(r"\[get_pins\s+\{[^{}]*\}\]", " ", command)).split()
    numbers = []
    skip = False
    for word in bare[1:]:
        if skip:
            skip = False
        elif word in ("-clock", "-reference_pin"):
            skip = True
        elif word not in DELAY_FLAGS and re.fullmatch(r"-?\d+(\.\d+)?", word):
            numbers.append(word)
    if len(numbers) != 1:
        faults.append(f"{len(numbers)} plain numbers as the delay")
    return faults


def check_sdc(report, name, path, mode, ports, netlist, platform):
    text = read_text(path)
    lines = text.splitlines()
    faults = []
    if not lines or "generated" not in lines[0] or f"{mode} mode" not in lines[0]:
        faults.append("the first line does not say that it is generated, and for which mode")
    bits = port_bits(ports)
    pins, nets = netlist
    cells = set()
    for lef in platform.get("stack_cell_lefs", []) + platform.get("stack_macro_lef", []):
        cells.update(read_lef([lef])[1])
    clocks = set()
    commented = False
    variables = {}
    delays = referenced = 0
    for number, command in sdc_commands(text):
        if not command:
            commented = False
            continue
        if command.startswith("#"):
            commented = True
            continue
        word = command.split()[0]
        assigned = re.fullmatch(r"set\s+(\w+)\s+([^\s\[\]{}$\"]+)", command)
        if assigned:
            variables[assigned.group(1)] = [assigned.group(2)]
        if word == "source" or re.search(r"at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}", command):
            faults.append(f"line {number}: {command[:60]}")
        if word == "create_clock":
            match = re.search(r"-name\s+(\S+)", command)
            if match:
                clocks.add(match.group(1))
        if word in EXCEPTIONS and not commented:
            faults.append(f"line {number}: {word} without a reason above it")
        if word in ("set_input_delay", "set_output_delay"):
            delays += 1
            referenced += "-reference_pin" in command
            faults += [f"line {number}: {word} with {fault}" for fault in delay_faults(command, clocks, pins)]
        elif "-reference_pin" in command:
            faults.append(f"line {number}: -reference_pin in {word}")
        for kind, match in (("get_ports", lambda pattern: glob_match(pattern, bits)),
                            ("get_clocks", lambda pattern: glob_match(pattern, clocks)),
                            ("get_nets", lambda pattern: glob_match(pattern, nets)),
                            ("get_pins", lambda pattern: pin_matches(pattern, pins)),
                            ("get_cells", lambda pattern: glob_match(pattern, pins)),
                            ("get_lib_cells", lambda pattern: glob_match(pattern.rpartition("/")[2], cells))):
            for pattern in object_patterns(command, kind, variables):
                if not match(pattern):
                    faults.append(f"line {number}: no {kind[4:].replace('_', ' ').rstrip('s')} matches {pattern}")
        for cell in re.findall(r"-lib_cell\s+(\S+)", command):
            if not glob_match(cell.rpartition("/")[2], cells):
                faults.append(f"line {number}: no lib cell matches {cell}")
    if not delays:
        faults.append("no port delay")
    report.item(name, not faults, "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
                or f"standalone, {delays} port delays, {referenced} against a register pin, clocks {', '.join(sorted(clocks))},"
                   f" every name matched, every exception with its reason")


def main():
    parser = argparse.ArgumentParser(description="the hand-off views against each other and the RTL")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--platform", default="build/platform/platform.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--power", help="a sign-off power table that each model must carry")
    parser.add_argument("--limits", help="the sign-off limits, for the banks' share and the clock period")
    parser.add_argument("--power-clock", default="clk")
    args = parser.parse_args()
    if args.power and not args.limits:
        parser.error("--power needs --limits")
    report = Report()

    try:
        top, design, ports = rtl_ports(args.design)
    except (Unreadable, KeyError, ValueError) as error:
        report.item("rtl ports", False, f"cannot be read: {error}")
        return 1
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    report.item("rtl ports", bool(ports), f"{len(ports)} ports of {top}, {len(port_bits(ports))} bits")
    unknown = [corner for corner in args.corners if corner not in CORNER_PVT]
    if unknown:
        report.item("corners", False, f"no voltage and temperature known for {unknown}")

    files = {"gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v", "netlist_pg": f"{top}_pg.v"}
    for corner in args.corners:
        files[f"lib_{corner}"] = f"{top}_{corner}.lib"
        files[f"spef_{corner}"] = f"{top}_{corner}.spef"
    for mode in args.modes:
        files[f"sdc_{mode}"] = f"{top}_{mode}.sdc"
    paths = {key: os.path.join(args.views, name) for key, name in files.items()}
    missing = [name for key, name in files.items() if not os.path.isfile(paths[key])]
    report.item("files", not missing, f"missing {', '.join(missing)}" if missing else f"{len(files)} views in {args.views}")

    def attempt(name, function, *arguments):
        try:
            return function(*arguments)
        except (Unreadable, KeyError, ValueError, IndexError) as error:
            report.item(name, False, f"cannot be read: {error}")
            return None

    gds = attempt("gds", read_gds, paths["gds"], top)
    if gds:
        report.item("gds", True, f"one top cell {top}, {gds[0][2]:.3f} x {gds[0][3]:.3f} um, {len(gds[1])} labels")

    platform = attempt("lef technology", read_platform, args.platform)
    layers = attempt("lef technology", lambda: read_lef(platform["tech_lef"])[0]) if platform else None
    macro = attempt("lef", read_block_lef, paths["lef"], top)
    if macro and layers is not None:
        pins = attempt("lef", check_lef, report, macro, ports, layers, gds[0] if gds else None)
        if pins is not None and gds:
            report.item("gds labels", gds[1] == pins,
                        f"{len(pins - gds[1])} pins without a label, {len(gds[1] - pins)} labels without a pin"
                        if gds[1] != pins else f"a label for each of the {len(pins)} LEF pins")
            attempt("gds strap columns", check_open_columns, report, macro, gds[2], platform["klayout_tech_file"][0])

    power = None
    if args.power:
        power = attempt("liberty power", table_power, args.power, args.limits, args.power_clock)
    views = {}
    for corner in args.corners:
        view = attempt(f"liberty {corner}", liberty_view, paths[f"lib_{corner}"], top)
        if view is None:
            continue
        views[corner] = view
        compare_ports(report, f"liberty {corner} ports", ports, view["ports"])
        if corner in CORNER_PVT:
            check_corner(report, corner, view, top, clocks)
        if power:
            attempt(f"liberty {corner} power", check_power, report, corner, view, power, args.power_clock)
    check_clock_to_output(report, views)

    plain = attempt("netlist", read_netlist, paths["netlist"], top)
    powered = attempt("netlist pg", read_netlist, paths["netlist_pg"], top)
    if plain:
        compare_ports(report, "netlist ports", ports, plain[0])
    if powered:
        compare_ports(report, "netlist pg ports", ports, powered[0], extra=("VDD", "VSS"))
    if plain:
        settings = attempt("netlist fill", read_text, args.settings)
        fill = re.search(r"^\s*set\s+FILL_CELLS\s+\{([^}]*)\}", settings or "", re.M)
        if fill:
            check_netlists(report, plain, powered, set(fill.group(1).split()))
        else:
            report.item("netlist fill", False, f"no FILL_CELLS in {args.settings}")

    net_counts = {}
    for corner in args.corners:
        spef = attempt(f"spef {corner}", read_spef, paths[f"spef_{corner}"], top)
        if spef:
            spef_ports, net_counts[corner], units = spef
            compare_ports(report, f"spef {corner} ports", ports, spef_ports)
    if net_counts:
        report.item("spef nets", len(set(net_counts.values())) == 1 and len(net_counts) == len(args.corners),
                    ", ".join(f"{corner} {count}" for corner, count in net_counts.items()))

    names = attempt("sdc names", netlist_names, paths["netlist"], top)
    for mode in args.modes:
        name = f"sdc {mode}"
        if names is None or platform is None:
            report.item(name, False, "no netlist or platform to match the names against")
            continue
        attempt(name, check_sdc, report, name, paths[f"sdc_{mode}"], mode, ports, names, platform)

    failed = f"{report.failed} item{'' if report.failed == 1 else 's'} failed"
    print(f"{'FAIL' if report.failed else 'PASS'}  {'views':28s} {failed}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
