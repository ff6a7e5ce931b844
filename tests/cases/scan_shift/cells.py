#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="folder of the kit's cell verilog")
parser.add_argument("--netlist", help="take the cells this netlist instantiates")
parser.add_argument("--cell", action="append", default=[], help="a cell by its full name")
parser.add_argument("--flop-delay", default="", help="output delay of flops and latches, in ns")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# kit modules and primitives
modules = {}
primitives = {}
for path in sorted(glob.glob(os.path.join(arguments.kit, "*.v"))):
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))

# cells wanted
wanted = set(arguments.cell)
if arguments.netlist:
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", re.M)
    wanted.update(pattern.findall(open(arguments.netlist).read()))
if not wanted:
    sys.exit("cells.py: no cells named")

output = ["`timescale 1ns/1ps", ""]
used_primitives = set()
missing = []
for name in sorted(wanted):
    base, flavour = re.match(r"(\w+_ASAP7_75t_)(\w+)$", name).groups()
    source = modules.get(base + "R")
    if source is None:
        missing.append(name)
        continue
    text = re.sub(r"\b" + base + r"R\b", name, source)

    # the delayed_ nets are driven only by timing checks, so tie them to their pins
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    ports = set(re.split(r"[\s,]+", header.group(1).strip())) if header else set()

    def tie(line):
        names = [pin for pin in re.findall(r"delayed_(\w+)", line.group(0)) if pin in ports]
        return line.group(0) + "".join(f"\n\tassign delayed_{pin} = {pin};" for pin in names)
    text = re.sub(r"^\s*wire\s+delayed_\w+(?:\s*,\s*delayed_\w+)*\s*;", tie, text, flags=re.M)
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", text, flags=re.S | re.M)

    # a small output delay keeps flops clear of zero-delay clock-tree races
    if arguments.flop_delay and re.search(r"\baltos_(dff|latch)", text) and not name.startswith("ICG"):
        text = re.sub(r"^(\s*buf\s*)\((\s*(?:Q|QN)\s*,)", r"\1#" + arguments.flop_delay + r" (\2", text, flags=re.M)
    used_primitives.update(re.findall(r"\b(altos_\w+)\s*\(", text))
    output.append(text)
    output.append("")

if missing:
    sys.exit("cells.py: no kit model for " + " ".join(missing))
for name in sorted(used_primitives):
    if name not in primitives:
        sys.exit("cells.py: no primitive " + name)
    output.append(primitives[name])
    output.append("")

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output + ".tmp", "w") as handle:
    handle.write("\n".join(output))
os.replace(arguments.output + ".tmp", arguments.output)
print(f"cells.py: {len(wanted)} cells to {arguments.output}")
