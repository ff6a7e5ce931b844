#!/usr/bin/env python3
# usage: make_bad.py LEF LIBERTY OUT_DIR
# Each case is a folder with a wrong copy of the block's abstract or of one
# corner's timing model, and the check item that must fail in a file named
# expected.
import os
import re
import shutil
import sys

lef_path, liberty_path, out = sys.argv[1], sys.argv[2], os.path.abspath(sys.argv[3])
lef = open(lef_path).read()
liberty = open(liberty_path).read()


def case(name, expected, text, path=lef_path):
    folder = os.path.join(out, name)
    os.makedirs(folder)
    open(os.path.join(folder, os.path.basename(path)), "w").write(text)
    open(os.path.join(folder, "expected"), "w").write(expected + "\n")
    print(f"{folder}: {expected} must fail")


def pin_shape(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?LAYER (\S+) ;\s*RECT\s+([^;]+);.*?^  END {re.escape(name)}\n",
                      lef, re.M | re.S)
    if not match:
        sys.exit(f"make_bad.py: PIN {name} not found")
    return match.group(1), [float(value) for value in match.group(2).split()]


# end of the Liberty group that starts at start
def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at + 1
    sys.exit("make_bad.py: a Liberty group is never closed")


shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)

# one south pin set back from the edge, with the obstruction closed between
# it and the edge, so that no wire reaches it from outside the outline
name = "fwd_data[0]"
layer, (x0, y0, x1, y1) = pin_shape(name)
setback = 0.2
text = lef.replace(f"RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;", f"RECT  {x0:g} {y0 + setback:g} {x1:g} {y1 + setback:g} ;", 1)
closed = f"    LAYER {layer} ;\n     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n"
text, count = re.subn(r"^  OBS\n", lambda match: match.group(0) + closed, text, count=1, flags=re.M)
if count != 1 or text.count(f"{y1 + setback:g} ;") == lef.count(f"{y1 + setback:g} ;"):
    sys.exit(f"make_bad.py: PIN {name} or the OBS not found")
case("set_back_pin", "router markers", text)

# the margin below one supply strap blocked on M7 again, as the abstract
# had it before the strap columns were left open
strap = re.search(r"^  PIN VDD\n.*?LAYER (\S+) ;\s*RECT\s+([^;]+);", lef, re.M | re.S)
if not strap:
    sys.exit("make_bad.py: PIN VDD not found")
x0, y0, x1, y1 = (float(value) for value in strap.group(2).split())
margin = f"    LAYER {strap.group(1)} ;\n     RECT  {x0:g} 0 {x1:g} {y0:g} ;\n"
text, count = re.subn(r"^  OBS\n", lambda match: match.group(0) + margin, lef, count=1, flags=re.M)
if count != 1:
    sys.exit("make_bad.py: no OBS in the abstract")
case("strap_margin", "supply straps", text)

# one signal pin left out of the abstract
text, count = re.subn(r"^  PIN enq_data\[0\]\n.*?^  END enq_data\[0\]\n", "", lef, count=1, flags=re.M | re.S)
if count != 1:
    sys.exit("make_bad.py: PIN enq_data[0] not found")
case("missing_pin", "route report", text)

# the setup and hold arcs of a read input taken out of the model: enq_valid,
# which the parent times, and scan_en, which it holds at 0 as a model
# written with scan_en held would leave it
def without_arcs(name):
    start = liberty.find(f'pin("{name}") {{')
    if start < 0:
        sys.exit(f'make_bad.py: pin("{name}") not found')
    pin = liberty[start:group_end(liberty, start)]
    stripped = pin
    while "timing() {" in stripped:
        at = stripped.index("timing() {")
        stripped = stripped[:at] + stripped[group_end(stripped, at):]
    if stripped == pin:
        sys.exit(f"make_bad.py: {name} has no timing groups")
    return liberty.replace(pin, stripped, 1)


case("liberty_arc", "timing slow", without_arcs("enq_valid"), liberty_path)
case("held_pin_arc", "timing slow", without_arcs("scan_en"), liberty_path)
