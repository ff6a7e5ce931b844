"""A picture of the spare groups over the banks and rows of a placed DEF."""
import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--width", type=int, default=2400)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]

# the die, the banks and the spare cells, each spare drawn as a mark of 1.2 um
layout = kdb.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("kvsq")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "bank", "gate", "flop", "tie", "used"], 1)}
top.shapes(layers["die"]).insert(kdb.Box(*die))

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
used = set()
for net in nets.split(";"):
    members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net)
    for inst, pin in members:
        if inst.startswith("spare_g") and pin in ("Y", "QN") and not net.strip().startswith("- spare_g"):
            used.add(inst)
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    if master.startswith("fakeregfile"):
        top.shapes(layers["bank"]).insert(kdb.Box(x, y, x + round(8.36 * units), y + round(28.0 * units)))
    elif name.startswith("spare_g"):
        kind = "used" if name in used else "tie" if master.startswith("TIE") else "flop" if master.startswith("SDF") else "gate"
        top.shapes(layers[kind]).insert(kdb.Box(x - 600, y - 600, x + 600, y + 600))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = {"die": 0x404040, "bank": 0x8080c0, "gate": 0x20a020, "flop": 0xe08000, "tie": 0x808080, "used": 0xd00000}
for name, layer in layers.items():
    node = klay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    node.transparent = name == "die"
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0])) + 40
view.save_image(arguments.output, arguments.width, height)
print(f"spare_map.py: {arguments.output}, {len(used)} spare cells used")
