#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ALLOWED_LAYERS = {f"M{n}" for n in range(1, 8)}
REMOVED_LAYERS = {"M8", "M9", "V7", "V8"}
SITE_HEIGHT = {}
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_RANGE = (3.5, 4.5)
SLICES = 8
CORE_CHAINS = 16
BALANCE_PCT = 5.0
SLICE_INSIDE_PCT = 85.0
SLICE_SPILL_UM = 10.0
# the input, forward and drain registers whose buses must stay in their column
SLICE_BUS_REGISTERS = re.compile(r"\.(input_data|input_mask|fwd_data|fwd_hit|drn_data|drn_mask|second_data|second_mask|third_data|third_mask)\[")
SLICE_PATTERN = re.compile(r"slice\D{0,2}(\d+)")
PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
BANK_CLOCK_PINS = ("wclk", "rclk")
CLOCK_GATE = re.compile(r"^ICG")
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
        if not ok:
            self.failed += 1


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    values = {}
    text = open(path).read()
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}\"")
    return values, text


def read_platform(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+platform\((\w+)\)\s+(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def read_lef(paths):
    layers = {}
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for raw in open(path):
            words = raw.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None, "direction": None, "pitch": None}
            elif layer and key == "TYPE":
                layers[layer]["type"] = words[1]
            elif layer and key == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer and key == "PITCH":
                layers[layer]["pitch"] = float(words[1])
            elif layer and key == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif key == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif macro and pin is None and key == "CLASS":
                macros[macro]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif macro and key == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and key == "PIN":
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and key == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif pin and key == "USE":
                macros[macro]["pins"][pin]["use"] = words[1]
            elif pin and key == "RECT":
                corners = [float(v) for v in words[1:] if v != ";"][-4:]
                macros[macro]["pins"][pin].setdefault("rects", []).append(tuple(corners))
            elif pin and key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and key == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return layers, macros


def statements(text):
    for part in text.split(";"):
        part = part.strip()
        if part:
            yield part


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    design = {"text": text}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = []
    for match in re.finditer(
        r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
        text,
        re.M,
    ):
        site, x, y, orient, nx, ny, sx, sy = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(nx), int(ny), int(sx) / scale, int(sy) / scale))
    design["rows"] = rows

    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise ValueError(f"{path}: no COMPONENTS")
    for item in statements(body):
        words = item.split()
        if words[0] != "-":
            continue
        name, master = unescape(words[1]), words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if placed:
            entry["status"] = placed.group(1)
            entry["x"] = int(placed.group(2)) / scale
            entry["y"] = int(placed.group(3)) / scale
            entry["orient"] = placed.group(4)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        if halo:
            entry["halo"] = tuple(int(v) / scale for v in halo.groups())
        components[name] = entry
    design["components"] = components

    pins = {}
    body = section(text, "PINS")
    if body is None:
        raise ValueError(f"{path}: no PINS")
    for item in statements(body):
        words = item.split()
        if words[0] != "-":
            continue
        name = unescape(words[1])
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        entry = {
            "net": unescape(net.group(1)) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": None,
            "box": None,
        }
        if layer and placed:
            lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
            x, y = int(placed.group(1)), int(placed.group(2))
            corners = [transform(px, py, placed.group(3)) for px, py in ((lx, ly), (ux, uy))]
            xs = [x + c[0] for c in corners]
            ys = [y + c[1] for c in corners]
            entry["layer"] = layer.group(1)
            entry["box"] = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
        pins[name] = entry
    design["pins"] = pins

    nets = {}
    body = section(text, "NETS")
    if body is None:
        raise ValueError(f"{path}: no NETS")
    for item in statements(body):
        words = item.split()
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0]):
            connections.append((unescape(match.group(1)), unescape(match.group(2))))
        nets[name] = connections
    design["nets"] = nets

    regions = {}
    for item in statements(section(text, "REGIONS") or ""):
        words = item.split()
        if words[0] != "-":
            continue
        boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item.split("+")[0])
        regions[unescape(words[1])] = [tuple(int(v) / scale for v in box) for box in boxes]
    design["regions"] = regions
    return design


def transform(x, y, orient):
    return {
        "N": (x, y),
        "S": (-x, -y),
        "E": (y, -x),
        "W": (-y, x),
        "FN": (-x, y),
        "FS": (x, -y),
        "FE": (y, x),
        "FW": (-y, -x),
    }[orient]


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise ValueError("no rows")
    x0 = min(r[1] for r in rows)
    y0 = min(r[2] for r in rows)
    x1 = max(r[1] + r[3] * r[5] for r in rows)
    y1 = max(r[2] + SITE_HEIGHT.get(r[0], 0.27) for r in rows)
    return x0, y0, x1, y1


def row_boxes(design):
    return [(x, y, x + nx * sx, y + SITE_HEIGHT.get(site, 0.27)) for site, x, y, nx, ny, sx, sy in design["rows"]]


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def component_box(entry, macros):
    width, height = macros[entry["master"]]["size"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def pin_side(box, die):
    x0, y0, x1, y1 = die
    distances = {
        "north": abs(box[3] - y1),
        "south": abs(box[1] - y0),
        "west": abs(box[0] - x0),
        "east": abs(box[2] - x1),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] < 1e-6 else "inside"


def expected_side(name):
    if re.match(r"^(enq_|clk$)", name):
        return "north"
    if re.match(r"^(fwd_|drn_|ld_)", name):
        return "south"
    if re.match(r"^(cmt_|rcv_|apb_|rst_n$)", name):
        return "west"
    if re.match(r"^(scan_en$|scan_in\[|scan_out\[)", name):
        return "east"
    return None


def slice_byte(name):
    match = re.match(r"^(enq_data|fwd_data|drn_data)\[(\d+)\]$", name)
    if match:
        return int(match.group(2)) // 8
    match = re.match(r"^(enq_mask|fwd_hit|ld_mask|drn_mask)\[(\d+)\]$", name)
    if match:
        return int(match.group(2))
    return None


def check_settings(report, settings, text):
    keys = ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "PDN_PIN_LAYER")
    layers = [layer for key in keys for layer in (settings.get(key) or "missing").split()]
    ok = all(layer in ALLOWED_LAYERS for layer in layers)
    report.item("settings routing layers", ok, " ".join(layers))
    found = sorted({word for word in re.findall(r"\b[MV]\d\b", text) if word in REMOVED_LAYERS})
    report.item("settings removed layers", not found, ", ".join(found) if found else "none named")


def check_floorplan(report, design, macros):
    x0, y0, x1, y1 = core_box(design)
    area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for entry in design["components"].values():
        master = macros.get(entry["master"])
        if master is None:
            raise ValueError(f"no LEF for {entry['master']}")
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"] or "SPACER" in master["class"]:
            continue
        used += master["size"][0] * master["size"][1]
    utilization = 100.0 * used / area
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.item("floorplan utilization", ok, f"{utilization:.2f} % of {area:.1f} um2 (target {UTILIZATION} +- {UTILIZATION_TOLERANCE})")
    ratio = (x1 - x0) / (y1 - y0)
    report.item("aspect ratio", ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1], f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, {ratio:.2f}:1")
    die = design["die"]
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    report.item("die aspect ratio", ASPECT_RANGE[0] <= die_ratio <= ASPECT_RANGE[1], f"{die_ratio:.2f}:1")


def check_macros(report, design, macros, settings):
    master_name = settings.get("MACRO_MASTER", "fakeregfile_64x64")
    rule = settings.get("MACRO_ORIENTATION", "R0")
    orient = DEF_ORIENT.get(rule)
    banks = {n: e for n, e in design["components"].items() if e["master"] == master_name}
    report.item("bank count", len(banks) == SLICES, f"{len(banks)} of {master_name}")
    index = {}
    for name in banks:
        match = SLICE_PATTERN.search(name)
        index[name] = int(match.group(1)) if match else None
    report.item(
        "bank slice names",
        sorted(i for i in index.values() if i is not None) == list(range(SLICES)),
        " ".join(f"{index[n]}" for n in sorted(banks)),
    )

    rows = row_boxes(design)
    cells = [
        (n, component_box(e, macros))
        for n, e in design["components"].items()
        if e["x"] is not None and macros[e["master"]]["class"].startswith("CORE")
    ]
    halo_faults = []
    orient_faults = []
    for name, entry in banks.items():
        if entry["x"] is None:
            halo_faults.append(f"{name} unplaced")
            continue
        box = component_box(entry, macros)
        halo = entry["halo"]
        if not halo or min(halo) <= 0:
            halo_faults.append(f"{name} has no halo")
            continue
        keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for row in rows:
            if overlaps(row, keep_out):
                halo_faults.append(f"row at y {row[1]:.3f} enters the halo of {name}")
                break
        for cell, cell_box in cells:
            if overlaps(cell_box, keep_out):
                halo_faults.append(f"{cell} inside the halo of {name}")
                break
        if entry["orient"] != orient:
            orient_faults.append(f"{name} {entry['orient']}")
    die = design["die"]
    boxes = [(n, component_box(e, macros)) for n, e in banks.items() if e["x"] is not None]
    apart = [
        f"{a} overlaps {b}" for i, (a, box_a) in enumerate(boxes) for b, box_b in boxes[i + 1:] if overlaps(box_a, box_b)
    ]
    apart += [f"{n} outside the die" for n, box in boxes if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    report.item("banks inside and apart", not apart and len(boxes) == len(banks), "; ".join(apart) or "inside the die, no two overlap")
    report.item("bank halos", not halo_faults, "; ".join(halo_faults[:4]) or f"{len(banks)} banks with halos, no rows or cells inside")
    report.item("bank orientation", orient is not None and not orient_faults, "; ".join(orient_faults) or f"all {rule}")

    centre = (die[0] + die[2]) / 2
    placed = sorted((e["x"], index[n], n, e) for n, e in banks.items() if e["x"] is not None and index[n] is not None)
    order = [i for _, i, _, _ in placed]
    report.item("bank order along x", order == sorted(order), " ".join(str(i) for i in order))
    sides = all(
        (component_box(e, macros)[2] <= centre) == (i < SLICES // 2) for _, i, _, e in placed
    )
    report.item("banks either side of centre", sides, f"0-{SLICES // 2 - 1} west, {SLICES // 2}-{SLICES - 1} east of {centre:.3f} um")

    # pins face the slice: the bank sits on the far side of its slice's pin span
    faults = []
    for _, i, name, entry in placed:
        spans = [
            (p["box"][0] + p["box"][2]) / 2
            for pin, p in design["pins"].items()
            if p["box"] and slice_byte(pin) is not None and slice_byte(pin) // 8 == i
        ]
        if not spans:
            faults.append(f"slice {i} has no pins")
            continue
        lo, hi = min(spans), max(spans)
        box = component_box(entry, macros)
        middle = (box[0] + box[2]) / 2
        facing = PIN_EDGE.get(entry["orient"])
        inside = lo - 1.0 <= box[0] and box[2] <= hi + 1.0
        towards = middle > (lo + hi) / 2 if facing == "west" else middle < (lo + hi) / 2
        if not inside or not towards:
            faults.append(f"bank {i} at {box[0]:.2f}..{box[2]:.2f}, slice pins {lo:.2f}..{hi:.2f}, pins {facing}")
    report.item("banks face their slice", not faults, "; ".join(faults) or "each bank inside its slice, pins towards its logic")


def pin_centre(entry, macros, pin):
    master = macros[entry["master"]]
    rects = master["pins"].get(pin, {}).get("rects")
    if not rects or entry["x"] is None:
        return None
    x = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2
    y = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2
    width, height = master["size"]
    corners = [transform(cx, cy, entry["orient"]) for cx, cy in ((0.0, 0.0), (width, height))]
    px, py = transform(x, y, entry["orient"])
    return entry["x"] + px - min(c[0] for c in corners), entry["y"] + py - min(c[1] for c in corners)


def check_bank_gates(report, design, macros, settings):
    if settings.get("BANK_CLOCK_GATES") != "1":
        return
    master_name = settings.get("MACRO_MASTER", "fakeregfile_64x64")
    components = design["components"]
    banks = {n: e for n, e in components.items() if e["master"] == master_name}
    net_of = {pair: net for net, pairs in design["nets"].items() for pair in pairs}
    rows = row_boxes(design)
    site = min(row[5] for row in design["rows"])
    faults = [] if banks else [f"BANK_CLOCK_GATES is 1, but the layout has no {master_name}"]
    gaps = []
    reaches = set()
    masters = set()
    driven = defaultdict(list)
    for bank, entry in sorted(banks.items()):
        if entry["x"] is None or not entry["halo"]:
            faults.append(f"{bank} unplaced or without a halo")
            continue
        box = component_box(entry, macros)
        halo = entry["halo"]
        keep_out = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for pin in BANK_CLOCK_PINS:
            label = f"{bank}/{pin}"
            net = net_of.get((bank, pin))
            drivers = [
                (inst, name) for inst, name in design["nets"].get(net, [])
                if inst == "PIN" or macros[components[inst]["master"]]["pins"].get(name, {}).get("direction") == "OUTPUT"
            ]
            if len(drivers) != 1 or drivers[0][0] == "PIN" or not CLOCK_GATE.match(components[drivers[0][0]]["master"]):
                found = ", ".join(f"port {name}" if inst == "PIN" else f"{inst} ({components[inst]['master']})" for inst, name in drivers)
                faults.append(f"{label} on {net or 'no net'}, driven by {found or 'nothing'}")
                continue
            gate = drivers[0][0]
            driven[gate].append(label)
            gate_entry = components[gate]
            masters.add(gate_entry["master"])
            centre_point = pin_centre(entry, macros, pin)
            if gate_entry["x"] is None or centre_point is None:
                faults.append(f"{gate} unplaced or {label} without a shape")
                continue
            gate_box = component_box(gate_entry, macros)
            pin_rows = [r for r in rows if r[1] <= centre_point[1] < r[3]]
            if not pin_rows:
                faults.append(f"{label} at y {centre_point[1]:.3f} in no row")
            elif not any(abs(r[1] - gate_box[1]) < 1e-6 for r in pin_rows):
                faults.append(f"{gate} at y {gate_box[1]:.3f}, the row of {label} at y {pin_rows[0][1]:.3f}")
            elif not any(r[0] - 1e-6 <= gate_box[0] and gate_box[2] <= r[2] + 1e-6 for r in pin_rows):
                faults.append(f"{gate} at x {gate_box[0]:.3f} off the sites of its row")
            # Placement steps a gate west past the row's end tap and snaps it
            # to the site grid, so it may stand a gate width and a site off.
            reach = macros[gate_entry["master"]]["size"][0] + site
            reaches.add(round(reach, 3))
            gap = keep_out[0] - gate_box[2]
            if overlaps(gate_box, keep_out):
                faults.append(f"{gate} inside the halo of {bank}")
            elif not -1e-6 <= gap <= reach + 1e-6:
                faults.append(f"{gate} east edge {gap:.3f} um from the halo of {bank}, at most {reach:.3f} west")
            else:
                gaps.append(gap)
    faults += [f"{gate} drives {' and '.join(pins)}" for gate, pins in sorted(driven.items()) if len(pins) > 1]
    count = len(banks) * len(BANK_CLOCK_PINS)
    span = f"{min(gaps):.3f} to {max(gaps):.3f}" if gaps else "none"
    report.item("bank clock gates", not faults and len(gaps) == count,
                "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                or f"{count} bank clock pins each on a gate of its own ({', '.join(sorted(masters))}), in the row of its pin, "
                f"east edge {span} um west of the halo (at most {', '.join(f'{r:.3f}' for r in sorted(reaches))}, "
                f"a gate width and a site)")


def check_pins(report, design, layers):
    die = design["die"]
    faults = []
    layer_faults = []
    counts = defaultdict(int)
    by_edge_layer = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None:
            faults.append(f"{name} unplaced")
            continue
        side = pin_side(pin["box"], die)
        counts[side] += 1
        want = expected_side(name)
        if want is None or side != want:
            faults.append(f"{name} on {side}, wants {want}")
        direction = layers.get(pin["layer"], {}).get("direction")
        upright = side in ("north", "south")
        if pin["layer"] not in ALLOWED_LAYERS or direction != ("VERTICAL" if upright else "HORIZONTAL"):
            layer_faults.append(f"{name} on {pin['layer']} ({direction}) at the {side} edge")
        along = (pin["box"][0] + pin["box"][2]) / 2 if upright else (pin["box"][1] + pin["box"][3]) / 2
        by_edge_layer[(side, pin["layer"])].append((along, name))
    summary = ", ".join(f"{side} {counts[side]}" for side in ("north", "south", "west", "east"))
    report.item("pin sides", not faults, "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "") or summary)
    report.item("pin layers", not layer_faults, "; ".join(layer_faults[:5]) or "north and south vertical, east and west horizontal, M1 to M7")

    close = []
    for (side, layer), pins in by_edge_layer.items():
        pitch = layers.get(layer, {}).get("pitch") or 0.0
        pins.sort()
        for (a, first), (b, second) in zip(pins, pins[1:]):
            if b - a < pitch - 1e-6:
                close.append(f"{first} and {second} {b - a:.3f} um apart on {layer}")
    report.item("pin pitch", not close, "; ".join(close[:3]) or "no two pins of one layer closer than its track pitch")

    # byte columns in order along each edge, central pins between slices 3 and 4
    order_faults = []
    for side in ("north", "south"):
        columns = defaultdict(list)
        for name, pin in design["pins"].items():
            byte = slice_byte(name)
            if byte is None or pin["box"] is None or expected_side(name) != side:
                continue
            columns[byte].append((pin["box"][0] + pin["box"][2]) / 2)
        bytes_seen = sorted(columns)
        if bytes_seen != list(range(SLICES * 8)):
            order_faults.append(f"{side}: byte columns {len(bytes_seen)} of {SLICES * 8}")
            continue
        for byte in bytes_seen[:-1]:
            if max(columns[byte]) >= min(columns[byte + 1]):
                order_faults.append(f"{side}: byte {byte} overlaps byte {byte + 1}")
        west_end = max(columns[SLICES * 4 - 1])
        east_start = min(columns[SLICES * 4])
        for name, pin in design["pins"].items():
            if pin["box"] is None or expected_side(name) != side or slice_byte(name) is not None:
                continue
            x = (pin["box"][0] + pin["box"][2]) / 2
            if not west_end < x < east_start:
                order_faults.append(f"central pin {name} at {x:.3f} outside {west_end:.3f}..{east_start:.3f}")
    clk = design["pins"].get("clk")
    if clk is None or clk["box"] is None:
        order_faults.append("no placed clk")
    else:
        x = (clk["box"][0] + clk["box"][2]) / 2
        width = die[2] - die[0]
        if abs(x - (die[0] + die[2]) / 2) > 0.01 * width:
            order_faults.append(f"clk at {x:.3f}, centre {(die[0] + die[2]) / 2:.3f}")
    report.item("per-slice pin order", not order_faults, "; ".join(order_faults[:4]) or "64 byte columns in order on north and south, central pins and clk between slices 3 and 4")


def check_slice_registers(report, design, macros):
    columns = {}
    for name, pin in design["pins"].items():
        byte = slice_byte(name)
        if byte is None or pin["box"] is None:
            continue
        x = (pin["box"][0] + pin["box"][2]) / 2
        lo, hi = columns.get(byte // 8, (x, x))
        columns[byte // 8] = (min(lo, x), max(hi, x))
    if sorted(columns) != list(range(SLICES)):
        report.item("slice registers in column", False, f"pins give {len(columns)} of {SLICES} slice columns")
        return
    counts = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for name, entry in design["components"].items():
        match = SLICE_PATTERN.search(name)
        master = macros.get(entry["master"])
        if not match or master is None or entry["x"] is None or "SI" not in master["pins"]:
            continue
        c = int(match.group(1))
        if c not in columns:
            continue
        lo, hi = columns[c]
        x = entry["x"] + master["size"][0] / 2
        spill = max(lo - 1.0 - x, x - hi - 1.0, 0.0)
        count = counts[c]
        count[0] += 1
        count[1] += spill == 0.0
        count[2] = max(count[2], spill)
        if SLICE_BUS_REGISTERS.search(name):
            count[3] += 1
            count[4] = max(count[4], spill)
    faults = []
    width = min(hi - lo for lo, hi in columns.values()) + 2.0
    for c in range(SLICES):
        total, inside, spill, bus, bus_spill = counts[c]
        share = 100.0 * inside / total if total else 0.0
        if share < SLICE_INSIDE_PCT or spill > width or not bus or bus_spill > SLICE_SPILL_UM:
            faults.append(f"slice {c}: {share:.1f} % inside, {spill:.1f} um out, {bus} bus registers up to {bus_spill:.1f} um out")
    worst_share = min(100.0 * counts[c][1] / counts[c][0] if counts[c][0] else 0.0 for c in range(SLICES))
    worst_spill = max(counts[c][2] for c in range(SLICES))
    worst_bus = max(counts[c][4] for c in range(SLICES))
    report.item("slice registers in column", not faults,
                "; ".join(faults) or f"at least {worst_share:.1f} % inside each column, none over {worst_spill:.1f} um out, "
                f"bus registers none over {worst_bus:.1f} um out (at least {SLICE_INSIDE_PCT:.0f} %, within one column, "
                f"bus registers at most {SLICE_SPILL_UM:.0f} um)")


class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.macros = macros
        self.pin_of_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.pin_of_net.setdefault(net, []).append(pin)
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.macros[self.components[inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, {}).get("direction", "INPUT")

    def signal_pins(self, inst, direction):
        return [
            name
            for name, pin in self.master(inst)["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction
        ]

    def is_scan_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "SI" in pins and "SE" in pins and "QN" in pins

    def is_repeater(self, inst):
        return len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    def next_scan(self, net, limit=12):
        """Scan inputs and scan outputs reached from a net through repeaters."""
        found = []
        frontier = [net]
        for _ in range(limit):
            following = []
            for current in frontier:
                for port in self.pin_of_net.get(current, []):
                    if port.startswith("scan_out["):
                        found.append(("PIN", port))
                for inst, pin in self.loads[current]:
                    if pin == "SI" and self.is_scan_flop(inst):
                        found.append((inst, pin))
                    elif self.is_repeater(inst):
                        output = self.net_of.get((inst, self.signal_pins(inst, "OUTPUT")[0]))
                        if output:
                            following.append(output)
            if not following:
                break
            frontier = following
        return found

    def clock_of(self, inst, limit=40):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(limit):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            inputs = self.signal_pins(source, "INPUT")
            step = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            if step is None:
                return None
            net = self.net_of.get((source, step))
        return None

    def source(self, inst, limit=4):
        """What drives D through repeaters: ("PIN", port), (flop, "QN") or None."""
        net = self.net_of.get((inst, "D"))
        for _ in range(limit):
            driver = self.driver.get(net) if net else None
            if driver is None:
                return None
            if driver[0] == "PIN" or self.is_scan_flop(driver[0]):
                return driver
            if not self.is_repeater(driver[0]):
                return None
            net = self.net_of.get((driver[0], self.signal_pins(driver[0], "INPUT")[0]))
        return None


def sync_group(name, pattern):
    parts = re.split(r"[/.]", name)
    last = max((i for i, part in enumerate(parts) if pattern.search(part)), default=-1)
    return "/".join(parts[: last + 1]) if last >= 0 else None


def first_stage(netlist, flop, pattern, async_ports):
    """A flop fed from an asynchronous input, from the other clock, or first in a synchronizer."""
    source = netlist.source(flop)
    if source and source[0] == "PIN":
        return source[1] in async_ports
    if source and netlist.clock_of(source[0]) != netlist.clock_of(flop):
        return True
    group = sync_group(flop, pattern)
    return group is not None and (source is None or sync_group(source[0], pattern) != group)


def check_chains(report, design, macros, settings):
    netlist = Netlist(design, macros)
    core_clock = settings.get("SCAN_CORE_CLOCK", "clk")
    register_clock = settings.get("SCAN_REGISTER_CLOCK", "apb_clk")
    flops = {n for n in design["components"] if netlist.is_scan_flop(n)}
    plain = [n for n, e in design["components"].items() if re.match(r"^DFF", e["master"])]
    report.item("every flop scanned", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain")

    chains = []
    faults = []
    for index in range(CORE_CHAINS + 1):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        pin = design["pins"].get(start)
        if pin is None or pin["net"] is None or end not in design["pins"]:
            faults.append(f"chain {index}: no {start} or {end}")
            chains.append(None)
            continue
        order = []
        seen = set()
        net = pin["net"]
        while True:
            reached = netlist.next_scan(net)
            flops_next = [inst for inst, pin_name in reached if inst != "PIN"]
            ports = [pin_name for inst, pin_name in reached if inst == "PIN"]
            if len(flops_next) > 1 or (flops_next and ports):
                faults.append(f"chain {index}: branches after {order[-1] if order else start}")
                break
            if ports:
                if ports != [end]:
                    faults.append(f"chain {index}: ends on {ports}")
                break
            if not flops_next:
                faults.append(f"chain {index}: open after {order[-1] if order else start}")
                break
            flop = flops_next[0]
            if flop in seen:
                faults.append(f"chain {index}: loops at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                faults.append(f"chain {index}: {flop} has no QN net")
                break
        chains.append(order)
    report.item("chains traced", not faults, "; ".join(faults[:4]) or f"{CORE_CHAINS + 1} chains from scan_in to scan_out")

    covered = [f for chain in chains if chain for f in chain]
    missing = flops - set(covered)
    doubled = len(covered) - len(set(covered))
    report.item("chains cover every flop", not missing and not doubled and bool(covered),
                f"{len(set(covered))} of {len(flops)} flops in chains, {doubled} twice" + (f", missing such as {sorted(missing)[0]}" if missing else ""))

    clock_faults = []
    for index, chain in enumerate(chains):
        if not chain:
            continue
        want = core_clock if index < CORE_CHAINS else register_clock
        clocks = {netlist.clock_of(flop) for flop in chain}
        if clocks != {want}:
            clock_faults.append(f"chain {index}: {sorted(str(c) for c in clocks)}, wants {want}")
    report.item("chain clocks", not clock_faults and all(chains), "; ".join(clock_faults[:4]) or f"0-{CORE_CHAINS - 1} on {core_clock}, {CORE_CHAINS} on {register_clock}")

    lengths = [len(chain) for chain in chains[:CORE_CHAINS] if chain]
    if len(lengths) == CORE_CHAINS and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        report.item("chain balance", spread <= BALANCE_PCT, f"{min(lengths)} to {max(lengths)} flops, {spread:.2f} % apart (at most {BALANCE_PCT})")
    else:
        report.item("chain balance", False, f"{len(lengths)} of {CORE_CHAINS} core-clock chains traced")

    pattern = re.compile(settings.get("SCAN_SYNC_PATTERN", "sync"))
    async_ports = set(settings.get("SCAN_ASYNC_PORTS", "rst_n apb_rst_n").split())
    firsts = [f for f in flops if first_stage(netlist, f, pattern, async_ports)]
    ends = []
    for index, chain in enumerate(chains):
        if chain and chain[-1] in firsts:
            ends.append(f"chain {index} ends on {chain[-1]}")
    if not firsts:
        ends.append("no synchronizer first stage found to judge")
    report.item("chain ends off synchronizers", not ends and all(chains), "; ".join(ends) or f"no chain ends on one of {len(firsts)} synchronizer first stages")
    return netlist, chains


SPARE_NAME = re.compile(r"^spare_g(\d+)_(?:(tie)|flop_(\w+)|([a-z]+\d*)_(\d+))$")
SPARE_GROUP_CELLS = (8, 12)
SPARE_SHARE_PCT = (0.5, 2.0)


def layout_cells(design, macros):
    cells = []
    for name, entry in design["components"].items():
        kind = macros[entry["master"]]["class"]
        if kind.startswith("BLOCK") or any(word in kind for word in ("SPACER", "WELLTAP", "ENDCAP")):
            continue
        cells.append(name)
    return cells


def spare_groups(design):
    groups = defaultdict(lambda: {"tie": None, "gates": {}, "flops": {}, "cells": []})
    strays = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            strays.append(name)
            continue
        group = groups[int(match.group(1))]
        group["cells"].append(name)
        if match.group(2):
            group["tie"] = name
        elif match.group(3):
            group["flops"][name] = match.group(3)
        else:
            group["gates"][name] = int(match.group(5))
    return dict(sorted(groups.items())), strays


def centre(entry, macros):
    box = component_box(entry, macros)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def trace_back(netlist, inst, pin, limit=40):
    """The port reached from a pin back through buffers and inverters, or what stops the trace."""
    net = netlist.net_of.get((inst, pin))
    for _ in range(limit):
        driver = netlist.driver.get(net) if net else None
        if driver is None:
            return None, "open"
        if driver[0] == "PIN":
            return driver[1], f"from {driver[1]}"
        if not netlist.is_repeater(driver[0]):
            return None, f"through {driver[0]} ({netlist.components[driver[0]]['master']})"
        net = netlist.net_of.get((driver[0], netlist.signal_pins(driver[0], "INPUT")[0]))
    return None, f"more than {limit} cells deep"


def tie_net(netlist, group):
    tie = group["tie"]
    return netlist.net_of.get((tie, netlist.signal_pins(tie, "OUTPUT")[0])) if tie else None


def check_spare_count(report, design, macros, groups, strays):
    cells = layout_cells(design, macros)
    spares = sum(len(group["cells"]) for group in groups.values()) + len(strays)
    low, high = SPARE_GROUP_CELLS
    faults = [f"{name} outside any group" for name in strays]
    sizes = []
    for index, group in groups.items():
        size = len(group["cells"]) - (group["tie"] is not None)
        sizes.append(size)
        if group["tie"] is None:
            faults.append(f"group {index} has no tie")
        if not low <= size <= high:
            faults.append(f"group {index} has {size} cells")
    share = 100.0 * spares / len(cells) if cells else 0.0
    if not SPARE_SHARE_PCT[0] <= share <= SPARE_SHARE_PCT[1]:
        faults.append(f"{share:.2f} % of the cells")
    span = f"{min(sizes)} to {max(sizes)}" if sizes else "no"
    report.item("spare count", not faults and bool(groups),
                "; ".join(faults[:4]) or f"{spares} cells in {len(groups)} groups of {span} cells and a tie, {share:.2f} % of "
                f"{len(cells)} cells, all but fill, taps and banks (groups of {low} to {high}, "
                f"{SPARE_SHARE_PCT[0]} to {SPARE_SHARE_PCT[1]} %)")


def check_spare_spread(report, design, macros, settings, groups, floorplan):
    registers = [
        (n, e) for n, e in design["components"].items()
        if not n.startswith("spare_") and e["x"] is not None and {"SI", "SE", "QN"} <= set(macros[e["master"]]["pins"])
    ]
    centres = {}
    for index, group in groups.items():
        points = [centre(design["components"][n], macros) for n in group["cells"] if design["components"][n]["x"] is not None]
        if points:
            centres[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    reach = float(settings.get("SPARE_REACH", 20))
    faults = []
    worst, worst_name = 0.0, None
    for name, entry in registers:
        x, y = centre(entry, macros)
        distance = min((abs(x - gx) + abs(y - gy) for gx, gy in centres.values()), default=float("inf"))
        if distance > worst:
            worst, worst_name = distance, name
    if worst > reach:
        faults.append(f"{worst_name} {worst:.1f} um from the nearest group")

    regions = floorplan["regions"] if floorplan else {}
    slices = {}
    for name, boxes in regions.items():
        match = SLICE_PATTERN.search(name)
        if match:
            slices[int(match.group(1))] = boxes
    master_name = settings.get("MACRO_MASTER", "fakeregfile_64x64")
    banks = [component_box(e, macros) for e in design["components"].values() if e["master"] == master_name and e["x"] is not None]
    if sorted(slices) != list(range(SLICES)) or "central" not in regions or not banks:
        faults.append(f"floorplan gives {len(slices)} of {SLICES} slice regions, {'a' if 'central' in regions else 'no'} central region, {len(banks)} banks")
    else:
        bank_y0 = min(box[1] for box in banks)
        bank_y1 = max(box[3] for box in banks)

        def inside(point, boxes):
            return any(b[0] <= point[0] < b[2] and b[1] <= point[1] < b[3] for b in boxes)

        for c in range(SLICES):
            for band, test in (("south", lambda y: y < bank_y0), ("north", lambda y: y > bank_y1)):
                if not any(inside(p, slices[c]) and test(p[1]) for p in centres.values()):
                    faults.append(f"no group in slice {c} {band} of the bank row")
        if not any(inside(p, regions["central"]) for p in centres.values()):
            faults.append("no group in the central region")
    report.item("spare spread", not faults,
                "; ".join(faults[:4]) or f"{len(registers)} registers within {worst:.1f} um of a group (at most {reach:g}), "
                f"a group south and north of the bank row in each slice column and one in the central region")


def check_spare_cells(report, design, macros, settings, netlist, groups):
    classes = [re.compile(rf"^({pattern})\d") for pattern in settings.get("SPARE_GATE_CLASSES", "").split()]
    flop_master = settings.get("SPARE_FLOP")
    tie_master = settings.get("SPARE_TIE")
    components = design["components"]
    faults = [] if classes else ["no SPARE_GATE_CLASSES in the settings"]
    used = 0
    gates = 0
    for index, group in groups.items():
        for name in group["cells"]:
            if components[name]["status"] != "FIXED":
                faults.append(f"{name} {components[name]['status'] or 'unplaced'}")
        tie = group["tie"]
        tied = tie_net(netlist, group)
        if tie and components[tie]["master"] != tie_master:
            faults.append(f"{tie} is {components[tie]['master']}")
        for name in group["flops"]:
            if components[name]["master"] != flop_master:
                faults.append(f"{name} is {components[name]['master']}")
        if sorted(group["gates"].values()) != list(range(len(classes))):
            faults.append(f"group {index} has gate slots {sorted(group['gates'].values())} for {len(classes)} classes")
        for name, slot in group["gates"].items():
            gates += 1
            if slot >= len(classes) or not classes[slot].match(components[name]["master"]):
                faults.append(f"{name} is {components[name]['master']}")
            outputs = [netlist.net_of.get((name, pin)) for pin in netlist.signal_pins(name, "OUTPUT")]
            if any(outputs):
                used += 1
                continue
            loose = [pin for pin in netlist.signal_pins(name, "INPUT") if tied is None or netlist.net_of.get((name, pin)) != tied]
            if loose:
                faults.append(f"{name} output open, {' '.join(loose)} off {tied or 'its tie net'}")
    report.item("spare masters and placement", not faults,
                "; ".join(faults[:4]) or f"every spare cell FIXED, {gates} gates of {len(classes)} classes, flops {flop_master}, ties {tie_master}; "
                f"{used} gates used, {gates - used} unused with inputs tied and output open")


def check_spare_flops(report, design, settings, netlist, chains, groups):
    core_clock = settings.get("SCAN_CORE_CLOCK", "clk")
    register_clock = settings.get("SCAN_REGISTER_CLOCK", "apb_clk")
    enable = settings.get("SCAN_ENABLE", "scan_en")
    chain_of = {flop: index for index, chain in enumerate(chains) if chain for flop in chain}
    chain_faults = []
    clock_faults = []
    counts = defaultdict(int)
    used = 0
    for group in groups.values():
        tied = tie_net(netlist, group)
        for name, clock in group["flops"].items():
            counts[clock] += 1
            index = chain_of.get(name)
            wanted = range(CORE_CHAINS) if clock == core_clock else [CORE_CHAINS] if clock == register_clock else []
            if index is None:
                chain_faults.append(f"{name} in no chain")
            elif index not in wanted:
                chain_faults.append(f"{name} on {clock} in chain {index}")
            port, path = trace_back(netlist, name, "CLK")
            if port != clock:
                clock_faults.append(f"{name} CLK {path}")
            port, path = trace_back(netlist, name, "SE")
            if port != enable:
                clock_faults.append(f"{name} SE {path}")
            data = netlist.net_of.get((name, "D"))
            driver = netlist.driver.get(data) if data else None
            if data is not None and data == tied:
                continue
            if driver and not SPARE_NAME.match(driver[0]):
                used += 1
            else:
                clock_faults.append(f"{name} D on {data or 'no net'}, not its tie")
    total = sum(counts.values())
    report.item("spare flops in chains", not chain_faults and total > 0,
                "; ".join(chain_faults[:4]) or f"{total} spare flops in chains, {counts[core_clock]} on {core_clock} in 0-{CORE_CHAINS - 1}, "
                f"{counts[register_clock]} on {register_clock} in {CORE_CHAINS}")
    report.item("spare flop clock and data", not clock_faults and total > 0,
                "; ".join(clock_faults[:4]) or f"CLK from its port through buffers and inverters only, no clock gate, SE from {enable}, "
                f"D tied on {total - used} ({used} used)")


def check_spares(report, design, macros, settings, netlist, chains, floorplan):
    groups, strays = spare_groups(design)
    enabled = settings.get("SPARE_CELLS") == "1"
    if not enabled:
        if groups or strays:
            report.item("spare cells", False, f"{sum(len(g['cells']) for g in groups.values()) + len(strays)} spare_* cells, but SPARE_CELLS is not 1 in the settings")
        return
    if not groups:
        report.item("spare count", False, "SPARE_CELLS is 1, but the layout has no spare_* cells")
        return
    check_spare_count(report, design, macros, groups, strays)
    check_spare_spread(report, design, macros, settings, groups, floorplan)
    check_spare_cells(report, design, macros, settings, netlist, groups)
    check_spare_flops(report, design, settings, netlist, chains, groups)


def check_outline(report, design, settings):
    frozen = [float(value) for value in (settings.get("FROZEN_DIE") or "").split()]
    if len(frozen) != 2:
        report.item("outline", False, "no FROZEN_DIE of width and height in the settings")
        return
    x0, y0, x1, y1 = design["die"]
    width = x1 - x0
    height = y1 - y0
    ok = abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005
    report.item("outline", ok, f"die {width:.3f} x {height:.3f} um, frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")


def check_layers(report, design):
    names = {match.group(1) for match in re.finditer(r"\b(?:LAYER|ROUTED|NEW)\s+(\w+)", design["text"])}
    found = sorted(names & REMOVED_LAYERS)
    report.item("layout removed layers", not found, ", ".join(found) if found else "no shape, pin or track above M7")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the placed layout")
    parser.add_argument("--floorplan-def", default="build/pnr/1_floorplan.def")
    parser.add_argument("--def", dest="placed_def", default="build/pnr/7_detail_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--grade-settings", default=None, help="a speed grade's settings, read over --settings")
    parser.add_argument("--platform", default=None, help="platform.tcl with the LEF paths; default from the settings")
    args = parser.parse_args()
    report = Report()

    try:
        settings, text = read_settings(args.settings)
        if args.grade_settings:
            grade, grade_text = read_settings(args.grade_settings)
            settings.update(grade)
            text += grade_text
        check_settings(report, settings, text)
    except (OSError, ValueError) as error:
        report.item("settings", False, f"unreadable: {error}")
        settings = {}

    layers = {}
    macros = {}
    try:
        platform = read_platform(args.platform or settings.get("PLATFORM_TCL", "build/platform/platform.tcl"))
        lefs = platform["tech_lef"] + platform["stack_cell_lefs"] + platform["stack_macro_lef"]
        layers, macros = read_lef(lefs)
        for site in re.findall(r"SITE\s+(\S+)\s.*?SIZE\s+\S+\s+BY\s+(\S+)", open(platform["tech_lef"][0]).read(), re.S):
            SITE_HEIGHT[site[0]] = float(site[1])
        if not macros or not layers:
            raise ValueError("no layers or cells in the LEF files")
    except (OSError, KeyError, ValueError, IndexError) as error:
        report.item("library views", False, f"unreadable: {error}")

    floorplan = None
    for label, path in (("floorplan", args.floorplan_def), ("placed layout", args.placed_def)):
        try:
            design = read_def(path)
            if label == "floorplan":
                floorplan = design
                check_floorplan(report, design, macros)
            else:
                check_outline(report, design, settings)
                check_macros(report, design, macros, settings)
                check_bank_gates(report, design, macros, settings)
                check_pins(report, design, layers)
                check_slice_registers(report, design, macros)
                netlist, chains = check_chains(report, design, macros, settings)
                check_spares(report, design, macros, settings, netlist, chains, floorplan)
                check_layers(report, design)
        except (OSError, KeyError, ValueError, ZeroDivisionError, TypeError) as error:
            report.item(label, False, f"unreadable or incomplete ({path}): {error!r}")

    print(f"{report.failed} failed" if report.failed else "all passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
