#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import tomllib

PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
# the sign-off runs its power at one corner only
POWER_CORNER = "TT, 0.70 V and 25 C"
SIMPLE_UNIT = r':\s*"?([\d.]+)\s*(\w+)"?\s*;'


def fail(message):
    sys.exit(f"view_power.py: {message}")


def unit(text, name, pattern, base):
    match = re.search(rf"^\s*{name}\s*{pattern}", text, re.M | re.I)
    if not match:
        fail(f"no {name} in the library")
    prefix = match.group(2)[:-len(base)].lower() if match.group(2).lower().endswith(base.lower()) else None
    if prefix not in PREFIX:
        fail(f"unit {match.group(2)} is not read")
    return float(match.group(1)) * PREFIX[prefix]


# end of the group whose opening brace is at or after start
def group_end(text, start):
    depth = 0
    for at in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return at
    fail("a group is never closed")


def block_power(path, macro_mw):
    leakage = dynamic = banks = 0.0
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            leakage += float(row["leakage_w"])
            dynamic += float(row["internal_w"]) + float(row["switching_w"])
            banks += macro_mw.get(row["cell"], 0.0) * 1e-3
    return leakage, dynamic, banks


def clock_period(limits, clock, mode):
    for entry in limits.get("timing", {}).get("clock", []):
        if clock in entry.get("name", []) and mode in entry.get("modes", []):
            return entry["period_ns"] * 1e-9
    fail(f"the limits give no period for {clock} in mode {mode}")


parser = argparse.ArgumentParser(description="the power of a sign-off power run in the block's timing model")
parser.add_argument("liberty", help="rewritten in place")
parser.add_argument("--power", required=True, help="the power run's instances.tsv")
parser.add_argument("--limits", required=True, help="the sign-off limits, for the banks' share and the clock period")
parser.add_argument("--clock", default="clk")
parser.add_argument("--mode", default="func")
args = parser.parse_args()

text = open(args.liberty).read()
with open(args.limits, "rb") as stream:
    limits = tomllib.load(stream)
macro_mw = limits.get("power", {}).get("macro_mw", {})
leakage, dynamic, banks = block_power(args.power, macro_mw)
period = clock_period(limits, args.clock, args.mode)

# Liberty's internal power unit is capacitive_load_unit times voltage_unit squared
capacitance = unit(text, "capacitive_load_unit", r"\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", "F")
voltage = unit(text, "voltage_unit", SIMPLE_UNIT, "V")
leakage_unit = unit(text, "leakage_power_unit", SIMPLE_UNIT, "W")
energy_unit = capacitance * voltage ** 2
energy_name = next((name for name, scale in PREFIX.items() if abs(energy_unit / scale - 1) < 1e-9), None)
energy_label = f"{energy_name}J" if energy_name is not None else f"units of {energy_unit:g} J"

cells = list(re.finditer(r'^( *)cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\n', text, re.M))
if len(cells) != 1:
    fail(f"{len(cells)} cells in {args.liberty}")
cell_start = cells[0].end()
cell_end = group_end(text, cells[0].start())
cell = text[cell_start:cell_end]
if "cell_leakage_power" in cell or "internal_power" in cell:
    fail(f"{args.liberty} carries power already")
indent = cells[0].group(1) + "  "
supply = re.search(r'^ *pg_pin\s*\(\s*"?VDD"?\s*\)', cell, re.M)
pin = re.search(rf'^( *)pin\s*\(\s*"?{re.escape(args.clock)}"?\s*\)\s*\{{\n', cell, re.M)
if not supply or not pin:
    fail(f"no supply pin VDD or no pin {args.clock} in the cell")

edge_energy = (dynamic + banks) * period / energy_unit / 2
leakage_value = leakage / leakage_unit
inner = pin.group(1) + "  "
header = (f"{indent}/* power from the sign-off's power run at {POWER_CORNER}, the same at every corner */\n"
          f"{indent}/* internal power in {energy_label}, the capacitive_load_unit times the voltage_unit squared */\n"
          f"{indent}cell_leakage_power : {leakage_value:.3f};\n")
energy = (f"{inner}/* the workload's dynamic power as energy of one {args.clock} cycle at {period * 1e9:g} ns, half on each edge,"
          f" with the {banks * 1e3:g} mW that the limits add for the banks */\n"
          f"{inner}internal_power() {{\n"
          f'{inner}  related_pg_pin : "VDD";\n'
          f"{inner}  rise_power(scalar) {{\n{inner}    values(\"{edge_energy:.3f}\");\n{inner}  }}\n"
          f"{inner}  fall_power(scalar) {{\n{inner}    values(\"{edge_energy:.3f}\");\n{inner}  }}\n"
          f"{inner}}}\n")
pin_close = cell.rindex("\n", 0, group_end(cell, pin.start())) + 1
cell = cell[:supply.start()] + header + cell[supply.start():pin_close] + energy + cell[pin_close:]

temporary = args.liberty + ".power"
open(temporary, "w").write(text[:cell_start] + cell + text[cell_end:])
os.replace(temporary, args.liberty)
print(f"{os.path.basename(args.liberty)}: leakage {leakage * 1e3:.3f} mW, {args.clock} {edge_energy:.3f} {energy_label} an edge,"
      f" {(dynamic + banks) * 1e3:.3f} mW at {period * 1e9:g} ns with {banks * 1e3:g} mW for the banks")
