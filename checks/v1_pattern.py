"""Count one V1 spacing pattern over the whole layout, as a diagnostic.

The pattern: a V1 cut of the power grid whose M2 ends less than 5 nm beyond
it along the wire, with another V1 cut (a signal wire's or a cell's own)
closer than 30 nm to that open end, corner to corner. The other cut's own
end-cap is not looked at, so the count is an upper bound of the pairs the
rule would mark. The kit's deck reads such a pair under its
corner-to-corner rule for cuts without an M2 end-cap, V1.S.3; the sign-off
reads that deck in a sample of windows only, and this count covers the whole
GDS. It is a figure for the run records, not a check of make signoff, and it
does not stand in for the deck.

    python3 checks/v1_pattern.py LAYOUT.gds [--list N]
"""
import argparse
import sys

import klayout.db as db

V1 = (21, 0)
M2 = (20, 0)
SPACE_NM = 30
CAP_NM = 5

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--list", type=int, default=0, help="print the first N pairs")
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"v1_pattern.py: cannot read {args.gds}: {error}")
top = layout.top_cell()
nm = 0.001 / layout.dbu
v1 = layout.find_layer(*V1)
m2 = layout.find_layer(*M2)
if v1 is None or m2 is None:
    sys.exit("v1_pattern.py: the layout has no V1 or no M2 layer")

grid_cuts = db.Region()
other_cuts = db.Region()
shapes = top.begin_shapes_rec(v1)
while not shapes.at_end():
    box = shapes.shape().polygon.transformed(shapes.trans())
    # the power grid's via arrays are cells named after pdngen's via masters
    if shapes.cell().name.lower().startswith("via_via1_"):
        grid_cuts.insert(box)
    else:
        other_cuts.insert(box)
    shapes.next()
metal = db.Region(top.begin_shapes_rec(m2)).merged()
if grid_cuts.is_empty() or metal.is_empty():
    sys.exit("v1_pattern.py: no power-grid V1 or no M2 found")

cap = int(round(CAP_NM * nm))
space = int(round(SPACE_NM * nm))
# a side is open where the M2 does not run CAP_NM past the cut along the wire
sides = (grid_cuts.sized(cap, 0, 2) - grid_cuts) - metal
# the open end is the cut's edge across the wire, against the uncovered piece
open_edges = grid_cuts.edges().with_angle(90, False).interacting(sides.sized(cap, 0, 2))
near = open_edges.separation_check(other_cuts.edges(), space, db.Metrics.Euclidian)
pairs = []
seen = set()
for pair in near.each():
    key = (pair.first.bbox().center().to_s(), pair.second.bbox().center().to_s())
    if key not in seen:
        seen.add(key)
        pairs.append((pair.first.bbox(), pair.second.bbox()))

print(f"v1_pattern.py: {args.gds}")
print(f"power-grid V1 cuts {grid_cuts.count()}, other V1 cuts {other_cuts.count()}")
print(f"power-grid V1 cut ends with under {CAP_NM} nm of M2 beyond {open_edges.count()}")
print(f"pattern pairs {len(pairs)}")
for first, second in pairs[:args.list]:
    d = lambda e: f"({e.center().x / nm / 1000:.3f},{e.center().y / nm / 1000:.3f})"
    print(f"  grid cut edge {d(first)}, other cut edge {d(second)}")
