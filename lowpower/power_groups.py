"""Power of a sign-off power run by group, from its table of instances."""
import argparse
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("instances", nargs="+", metavar="LABEL=TSV", help="a name and the power check's instances.tsv")
parser.add_argument("--macro-mw", type=float, default=2.0, help="power that the limits add for each bank")
arguments = parser.parse_args()

groups = ("banks", "bank clock gates", "clock tree", "clock gates", "registers", "logic")


def group(instance, cell):
    if cell.startswith("fakeregfile"):
        return "banks"
    if cell.startswith("ICG"):
        return "bank clock gates" if re.search(r"u_(read|write)_gate", instance) else "clock gates"
    if re.match(r"(clkbuf|clkload|clock_|bank_clock_)", instance) or "clknet" in instance:
        return "clock tree"
    if re.match(r"S?DFF|SDF|DHL|DLL", cell):
        return "registers"
    return "logic"


columns = {}
for entry in arguments.instances:
    label, path = entry.split("=", 1)
    sums = {name: [0.0, 0.0, 0.0] for name in groups}
    banks = 0
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = group(row["instance"], row["cell"])
            banks += name == "banks"
            for index, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                sums[name][index] += float(row[key]) * 1e3
    if banks != 8:
        raise SystemExit(f"power_groups.py: {banks} banks in {path}, 8 expected")
    columns[label] = (sums, banks * arguments.macro_mw)

labels = list(columns)
print(f"{'group, mW':32s}" + "".join(f"{label:>14s}" for label in labels))
for name in groups:
    for index, part in enumerate(("internal", "switching", "leakage")):
        values = [columns[label][0][name][index] for label in labels]
        print(f"{name + ' ' + part:32s}" + "".join(f"{value:14.3f}" for value in values))
print(f"{'banks added by the limits':32s}" + "".join(f"{columns[label][1]:14.3f}" for label in labels))
for total_name, members in (("clock (tree and gates)", ("clock tree", "clock gates", "bank clock gates")),
                            ("banks with the limits' share", ("banks",))):
    values = []
    for label in labels:
        sums, added = columns[label]
        value = sum(sum(sums[member]) for member in members)
        values.append(value + (added if members == ("banks",) else 0.0))
    print(f"{total_name:32s}" + "".join(f"{value:14.3f}" for value in values))
totals = [sum(sum(part) for part in columns[label][0].values()) + columns[label][1] for label in labels]
print(f"{'total':32s}" + "".join(f"{value:14.3f}" for value in totals))
