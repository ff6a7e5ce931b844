#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"abstract_obs.py: {message}")


def tcl_settings(path, pattern):
    values = {}
    for line in open(path):
        match = re.match(pattern, line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


# routing layers in order, each with its direction and its spacing by width
# as [(least width, spacing)], from SPACING and the longest run of SPACINGTABLE
def routing_layers(tech_lef):
    layers = {}
    layer = None
    in_table = False
    for line in open(tech_lef):
        words = line.split("#")[0].split()
        if line.startswith("LAYER ") and len(words) >= 2:
            layer = words[1]
            properties = {"direction": None, "spacing": []}
            in_table = False
        elif layer is None or not words:
            continue
        elif words[:2] == ["TYPE", "ROUTING"]:
            layers[layer] = properties
        elif words[0] == "DIRECTION":
            properties["direction"] = words[1]
        elif words[0] == "SPACING" and len(words) == 3:
            properties["spacing"].append((0.0, float(words[1])))
        elif words[0] == "SPACINGTABLE":
            in_table = True
        elif in_table and words[0] == "WIDTH":
            values = [word for word in words if word != ";"]
            properties["spacing"].append((float(values[1]), float(values[-1].rstrip(";"))))
            in_table = not line.rstrip().endswith(";")
        elif line.startswith("END ") and words[:2] == ["END", layer]:
            layer = None
    return layers


def spacing(layer, width):
    return max((value for least, value in layer["spacing"] if width > least), default=0.0)


# die minus the pins, as rectangles in bands along one axis; adjacent bands
# with the same free spans are merged
def free_rectangles(width, height, pins):
    edges = sorted({0, height} | {y for box in pins for y in (box[1], box[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in pins if box[1] <= low and box[3] >= high)
        free = []
        at = 0
        for left, right in spans:
            if left > at:
                free.append((at, left))
            at = max(at, right)
        if at < width:
            free.append((at, width))
        if bands and bands[-1][2] == free and bands[-1][1] == low:
            bands[-1] = (bands[-1][0], high, free)
        else:
            bands.append((low, high, free))
    return [(left, low, right, high) for low, high, free in bands for left, right in free]


def microns(value, scale):
    digits = len(str(scale)) - 1
    return f"{value / scale:.{digits}f}".rstrip("0").rstrip(".")


def transposed(boxes):
    return [(y0, x0, y1, x1) for x0, y0, x1, y1 in boxes]


def main():
    parser = argparse.ArgumentParser(description="obstruct every routing layer of an abstract outside its pins")
    parser.add_argument("lef")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    platform = tcl_settings(args.platform, r"\s*set\s+platform\((\w+)\)\s+(.*?)\s*$")
    settings = tcl_settings(args.settings, r"\s*set\s+(\w+)\s+(.*?)\s*$")
    routing = routing_layers(platform["tech_lef"][0])
    order = list(routing)
    top = settings["MAX_ROUTING_LAYER"][0]
    if top not in routing:
        fail(f"{top} is no routing layer of {platform['tech_lef'][0]}")
    layers = order[: order.index(top) + 1]

    text = open(args.lef).read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not units or not size or not obstruction:
        fail(f"{args.lef} has no DATABASE MICRONS, SIZE or OBS")
    scale = int(units.group(1))
    width, height = (round(float(value) * scale) for value in size.groups())

    # pin shapes by layer, in database units
    # The supply straps on the top layer are where the chip's own straps meet
    # the block, across the margin between the outline and the strap ends.
    # Each strap's column is therefore left open from edge to edge, wider
    # than the strap by the spacing that its width asks on each side, which
    # the views check holds free of other metal in the layout.
    pins = {layer: [] for layer in layers}
    strap_columns = 0
    layer = None
    use = None
    for line in text[: obstruction.start()].splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            use = None
        elif words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in pins:
            x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
            if use in ("POWER", "GROUND") and layer == top:
                vertical = routing[layer]["direction"] == "VERTICAL"
                gap = round(spacing(routing[layer], (x1 - x0 if vertical else y1 - y0) / scale) * scale)
                x0, y0, x1, y1 = (x0 - gap, 0, x1 + gap, height) if vertical else (0, y0 - gap, width, y1 + gap)
                strap_columns += 1
            pins[layer].append((x0, y0, x1, y1))
        elif words[:1] == ["RECT"]:
            fail(f"pin shape on {layer}, which is not a routing layer up to {top}: {line.strip()}")
        elif words[:1] == ["POLYGON"]:
            fail(f"pin polygon on {layer}, which this step cannot cut out")

    lines = ["  OBS"]
    counts = []
    for layer in layers:
        rows = free_rectangles(width, height, pins[layer])
        columns = transposed(free_rectangles(height, width, transposed(pins[layer])))
        boxes = min(rows, columns, key=len)
        counts.append(f"{layer} {len(boxes)}")
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(microns(value, scale) for value in box)} ;" for box in boxes]
    lines.append("  END")
    result = text[: obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    open(args.output, "w").write(result)
    print(f"abstract_obs.py: wrote {args.output}, obstruction rectangles {', '.join(counts)}, "
          f"{strap_columns} strap columns open on {top}")


if __name__ == "__main__":
    main()
