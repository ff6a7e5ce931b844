#!/usr/bin/env python3
# usage: make_bad.py GDS OUT_GDS
import os
import re
import sys

import klayout.db as db

source, target = sys.argv[1:3]
lyt = f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7/KLayout/asap7.lyt"
match = re.search(r"'M8 : (\d+)/(\d+)'", open(lyt).read())
if not match:
    sys.exit(f"no M8 in {lyt}")

# one M8 strap across the middle of the die
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
middle = box.center().y
half_width = int(0.144 / layout.dbu)
layer = layout.layer(int(match.group(1)), int(match.group(2)))
top.shapes(layer).insert(db.Box(box.left, middle - half_width, box.right, middle + half_width))
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
layout.write(target)
print(f"added one M8 shape at {match.group(1)}/{match.group(2)} to {target}")
