import re
import sys

import klayout.db as db


def argument(name):
    value = globals().get(name)
    if value is None:
        sys.exit(f"gds.py: no value for {name}")
    return value


def tcl_settings(path, pattern):
    values = {}
    for line in open(path):
        match = re.match(pattern, line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}").split()
    return values


def_file = argument("def_file")
gds_file = argument("gds_file")
platform = tcl_settings(argument("platform"), r"\s*set\s+platform\((\w+)\)\s+(.*?)\s*$")
settings = tcl_settings(argument("settings"), r"\s*set\s+(\w+)\s+(.*?)\s*$")
technology = db.Technology()
technology.load(platform["klayout_tech_file"][0])
allow_empty = re.compile("|".join(settings["GDS_ALLOW_EMPTY"]))

# the cells come from their GDS, never from their LEF abstracts
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = platform["tech_lef"] + platform["stack_cell_lefs"] + platform["stack_macro_lef"]
config.macro_resolution_mode = 2
config.macro_layout_files = platform["stack_cell_gds"]
config.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# a cell without a layout is allowed only where the pattern names it
empty = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.bbox().empty():
        if allow_empty.fullmatch(child.name):
            print(f"gds.py: {child.name} has no layout and stays an empty cell")
        else:
            empty.append(child.name)
if empty:
    sys.exit(f"gds.py: cells without a layout: {' '.join(sorted(empty))}")

# block pins also as drawn metal, so that wires from above meet metal
mapped = {}
for line in config.layer_map.to_string().splitlines():
    name, _, target = line.partition(" : ")
    if target:
        layer, datatype = target.split("/")
        mapped[name.strip()] = (int(layer), int(datatype))
copied = 0
for name, pin_layer in mapped.items():
    if not name.endswith(config.pins_suffix) or name[: -len(config.pins_suffix)] not in mapped:
        continue
    pins = top.shapes(layout.layer(*pin_layer))
    drawn = top.shapes(layout.layer(*mapped[name[: -len(config.pins_suffix)]]))
    for shape in pins.each(db.Shapes.SBoxes | db.Shapes.SPolygons):
        drawn.insert(shape.polygon)
        copied += 1
print(f"gds.py: {copied} pin shapes copied to drawn metal")

layout.write(gds_file)
print(f"gds.py: wrote {gds_file} with top cell {top.name}")
