"""Windows of the die that drc runs have read, from the window GDS files each left."""
import argparse
import glob
import json
import math
import os
import re

import klayout.db as kdb


def windows_read(folder, tile, columns, rows):
    """Each window GDS holds every shape that touches its window, and a few
    strays beyond it, so the window is the tile that the layers within one
    window's size overlap most."""
    read = set()
    for path in glob.glob(os.path.join(folder, "drc", "window*.gds")):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        overlap = {}
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if box.empty() or box.width() > 1.5 * tile[0] or box.height() > 1.5 * tile[1]:
                continue
            for column in range(columns):
                for row in range(rows):
                    window = kdb.DBox(column * tile[0], row * tile[1], (column + 1) * tile[0], (row + 1) * tile[1])
                    common = box & window
                    if not common.empty():
                        overlap[(column, row)] = overlap.get((column, row), 0.0) + common.area()
        if not overlap:
            raise SystemExit(f"drc_windows.py: {path} has no layer within one window")
        read.add(max(sorted(overlap), key=lambda window: overlap[window]))
    if not read:
        raise SystemExit(f"drc_windows.py: no window GDS in {folder}/drc")
    return read


def drc_markers(folder):
    """The drc check's verdict and its judged markers in the run's report."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"drc_windows.py: no report.json in {folder}")
    drc = json.load(open(path))["checks"].get("drc")
    if drc is None or "drc_violations" not in drc.get("figures", {}):
        raise SystemExit(f"drc_windows.py: {path} has no drc figures")
    return f"{drc['status']} {drc['figures']['drc_violations']['value']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose die is cut into windows")
    parser.add_argument("--size", type=float, default=10.0, help="largest window edge in um")
    parser.add_argument("--out", required=True, help="table of windows and the runs that read them")
    parser.add_argument("--layout", required=True, help="name of the layout, the table's first column")
    parser.add_argument("--append", action="store_true", help="add the layout's rows to an existing table")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of each sign-off run that held drc")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        raise SystemExit(f"drc_windows.py: no die area in {arguments.def_file}")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in area.groups())
    if x0 or y0:
        raise SystemExit("drc_windows.py: the die does not start at the origin")

    # the die is cut into equal windows of about the stated size
    columns = math.ceil(x1 / arguments.size)
    rows = math.ceil(y1 / arguments.size)
    tile = (x1 / columns, y1 / rows)
    readers = {(column, row): [] for column in range(columns) for row in range(rows)}
    lines = []
    for run in arguments.runs:
        name, folder = run.split("=", 1)
        read = windows_read(folder, tile, columns, rows)
        outside = read - set(readers)
        if outside:
            raise SystemExit(f"drc_windows.py: {name} read windows outside the die: {sorted(outside)[:3]}")
        for window in read:
            readers[window].append(name)
        markers = drc_markers(folder)
        lines.append(f"{name}\t{markers}\t{len(read)}\t" + " ".join(f"{c},{r}" for c, r in sorted(read)))
    unread = sorted(window for window, names in readers.items() if not names)
    label = arguments.layout
    with open(arguments.out, "a" if arguments.append else "w") as stream:
        if not arguments.append:
            stream.write("# written by checks/drc_windows.py (make drc-seeds); column and row count 0 from the south-west\n")
            stream.write("layout\trun\tmarkers\twindows\tcolumn,row of each window\n")
        stream.write("".join(f"{label}\t{line}\n" for line in lines))
        stream.write(f"{label}\tread\t{len(readers) - len(unread)} of {len(readers)}\n")
        stream.write(f"{label}\tunread\t" + " ".join(f"{c},{r}" for c, r in unread) + "\n")
    print(f"drc_windows.py: {label}: {len(readers) - len(unread)} of {len(readers)} windows read, {len(unread)} never")
    return 1 if unread else 0


if __name__ == "__main__":
    raise SystemExit(main())
