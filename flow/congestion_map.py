"""Routing congestion of a placed layout by band of the strip, from the map's gcells."""
import argparse
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("csv", help="gcells of the map: x0, y0, x1, y1 and usage in percent")
parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF, for the die and the banks")
parser.add_argument("--lef", required=True, help="the bank's LEF, for its size")
parser.add_argument("--macro", default="fakeregfile_64x64")
parser.add_argument("--edge", type=float, default=3.0, help="depth of the edge bands, in um")
parser.add_argument("-o", "--out", required=True)
arguments = parser.parse_args()

text = open(arguments.def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
size = re.search(rf"MACRO {arguments.macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(arguments.lef).read(), re.S)
width, height = float(size.group(1)), float(size.group(2))
banks = []
for x, y in re.findall(rf"- \S+ {arguments.macro} .*?\+ (?:PLACED|FIRM|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S):
    banks.append((int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height))
if not banks:
    raise SystemExit(f"congestion_map.py: no {arguments.macro} in {arguments.def_file}")
row_y0 = min(bank[1] for bank in banks)
row_y1 = max(bank[3] for bank in banks)

bands = {
    "south edge": lambda x, y: y < die[1] + arguments.edge,
    "south band": lambda x, y: die[1] + arguments.edge <= y < row_y0,
    "bank row": lambda x, y: row_y0 <= y < row_y1,
    "north band": lambda x, y: row_y1 <= y < die[3] - arguments.edge,
    "north edge": lambda x, y: y >= die[3] - arguments.edge,
}
usage = {name: [] for name in bands}
with open(arguments.csv) as stream:
    rows = csv.reader(stream)
    next(rows)
    for x0, y0, x1, y1, value in rows:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in banks):
            continue
        for name, inside in bands.items():
            if inside(x, y):
                usage[name].append(float(value))
                break

lines = ["routing congestion by band, gcells over the banks left out",
         f"{'band':12s} {'gcells':>7s} {'mean %':>7s} {'max %':>7s} {'>= 90 %':>8s} {'>= 100 %':>9s}"]
for name, values in usage.items():
    if not values:
        raise SystemExit(f"congestion_map.py: no gcell in the {name}")
    over_90 = sum(value >= 90 for value in values)
    over_100 = sum(value >= 100 for value in values)
    lines.append(f"{name:12s} {len(values):7d} {sum(values) / len(values):7.1f} {max(values):7.1f} {over_90:8d} {over_100:9d}")
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
