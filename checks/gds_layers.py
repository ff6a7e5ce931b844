#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

REMOVED = {"M8", "M9", "V7", "V8", "V9", "Pad"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# layer/datatype pairs of every removed layer, from each of the kit's maps
def removed_pairs(layermaps, lyt, lyp):
    pairs = {}

    def add(name, layer, datatype, source):
        if name in REMOVED:
            pairs.setdefault((int(layer), int(datatype)), set()).add(f"{name} ({os.path.basename(source)})")

    for path in layermaps:
        for line in open(path):
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#"):
                continue
            name = fields[1].split("/")[0] if fields[0] == "NAME" else fields[0]
            if fields[-2].isdigit() and fields[-1].isdigit():
                add(name, fields[-2], fields[-1], path)
    text = open(lyt).read()
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/(\d+)'", text):
        add(name, layer, datatype, lyt)
    for name, layer, datatype in re.findall(r"<symbols>(\w+)='(\d+)/(\d+)'</symbols>", text):
        add(name, layer, datatype, lyt)
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\w+)", open(lyp).read()):
        add(name, layer, datatype, lyp)
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--layermap", nargs="*",
                        default=sorted(glob.glob(f"{pdk}/asap7/cdslib/asap7_TechLib_10/*.layermap")))
    parser.add_argument("--lyt", default=f"{flow}/platforms/asap7/KLayout/asap7.lyt")
    parser.add_argument("--lyp", default=f"{flow}/platforms/asap7/KLayout/asap7.lyp")
    args = parser.parse_args()

    for path in [*args.layermap, args.lyt, args.lyp]:
        if not os.path.isfile(path):
            fail(f"layer map {path} cannot be read")
    if not args.layermap:
        fail("no layer map of the kit found")
    pairs = removed_pairs(args.layermap, args.lyt, args.lyp)
    found_names = {label.split()[0] for labels in pairs.values() for label in labels}
    if found_names != REMOVED:
        fail(f"the kit's maps name only {sorted(found_names)} of {sorted(REMOVED)}")

    try:
        import klayout.db as db
    except ImportError:
        fail("klayout.db is not installed")
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"{args.gds} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")

    # every shape of the hierarchy counts, inside cells too
    failed = 0
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in tops[0].begin_shapes_rec(index))
        total += count
        key = (info.layer, info.datatype)
        if key in pairs and count:
            print(f"FAIL  {count} shapes on {info.layer}/{info.datatype}, which is {', '.join(sorted(pairs[key]))}")
            failed += 1
    if total == 0:
        fail(f"{args.gds} holds no shapes")
    if failed:
        sys.exit(1)
    print(f"PASS  {total} shapes in {tops[0].name}, none on the {len(pairs)} layer/datatype pairs of {' '.join(sorted(REMOVED))}")


if __name__ == "__main__":
    main()
