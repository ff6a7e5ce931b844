#!/usr/bin/env python3
# usage: make_bad.py VIEWS_DIR OUT_DIR
# Each case is a folder of links to the good views with one file replaced,
# and the check item that must fail in a file named expected.
import os
import re
import shutil
import sys

import klayout.db as db

views, out = (os.path.abspath(path) for path in sys.argv[1:3])
top = "kvsq"


def read(name):
    return open(os.path.join(views, name)).read()


def case(name, expected, replaced):
    folder = os.path.join(out, name)
    os.makedirs(folder)
    for file in sorted(os.listdir(views)):
        if os.path.isfile(os.path.join(views, file)) and file not in replaced:
            os.symlink(os.path.join(views, file), os.path.join(folder, file))
    for file, text in replaced.items():
        if text is not None:
            open(os.path.join(folder, file), "w").write(text)
    open(os.path.join(folder, "expected"), "w").write(expected + "\n")
    print(f"{folder}: {expected} must fail")


def substitute(pattern, replacement, text, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"make_bad.py: {what} not found")
    return result


shutil.rmtree(out, ignore_errors=True)
os.makedirs(out)

# a signal pin left out of the abstract
lef = read(f"{top}.lef")
case("lef_pin", "lef ports",
     {f"{top}.lef": substitute(r"^  PIN enq_data\[0\]\n.*?^  END enq_data\[0\]\n", "", lef, "PIN enq_data[0]")})

# the fast corner's tables under the slow corner's name, voltage and temperature
slow = read(f"{top}_slow.lib")
fast = read(f"{top}_fast.lib")
swapped = substitute(r"^library \(\S+\)", f"library ({top}_slow)", fast, "library name")
for attribute in (r"nom_voltage : [^;]*;", r"nom_temperature : [^;]*;", r'voltage_map\("VDD", [^)]*\);'):
    value = re.search(attribute, slow).group(0)
    swapped = substitute(attribute, value, swapped, attribute)
case("slow_with_fast_numbers", "clock to output", {f"{top}_slow.lib": swapped})

# a bus one bit narrower in the netlist
netlist = read(f"{top}.v")
case("netlist_bus", "netlist ports",
     {f"{top}.v": substitute(r"^ input \[39:0\] enq_addr;", " input [38:0] enq_addr;", netlist, "enq_addr")})

# a Liberty file cut off halfway
case("liberty_cut", "liberty slow", {f"{top}_slow.lib": slow[: len(slow) // 2]})

# the hand-off constraints sourcing the installed port-budget helper again
sdc = read(f"{top}_func.sdc")
case("sdc_source", "sdc func",
     {f"{top}_func.sdc": substitute(r"^(# drivers and loads)", "source /opt/signoff/sdc.tcl\n\\1", sdc, "drivers comment")})

# the enqueue budgets against a register that the layout does not have
case("sdc_pin", "sdc func",
     {f"{top}_func.sdc": substitute(r"^(set_input_delay -clock clk -reference_pin \[get_pins \{)[^}]*(\}\] -max \d+ \$enqueue_in)$",
                                    r"\g<1>gen_slice[0].u_slice.no_such_register$_DFF_P_/CLK\2", sdc, "enqueue budget")})

# a crossing bound without its reason
shift = read(f"{top}_shift.sdc")
case("sdc_reason", "sdc shift",
     {f"{top}_shift.sdc": substitute(r"^# clk and apb_clk are unrelated.*?(?=^set_max_delay)", "", shift, "crossing reason")})

# the clock's energy 10% above the power table, where the models carry the
# block's power
typical = read(f"{top}_typical.lib")
if "cell_leakage_power" in typical:
    raised, count = re.subn(r'((?:rise|fall)_power\(scalar\) \{\s*values\(")([\d.]+)',
                            lambda match: f"{match.group(1)}{float(match.group(2)) * 1.1:.3f}", typical)
    if count != 2:
        sys.exit(f"make_bad.py: {count} clock energies found, 2 expected")
    case("power_off", "liberty typical power", {f"{top}_typical.lib": raised})

# one corner's parasitics missing
case("spef_missing", "files", {f"{top}_fast.spef": None})

# M7 left open beside the strap columns, where the block has its own wires
case("lef_open", "lef obstructions",
     {f"{top}.lef": substitute(r"^(    LAYER M7 ;\n)     RECT  [^\n]*\n", r"\1", lef, "first M7 obstruction")})

# an M7 shape of the layout in an open strap column, over the south margin
# (M7 is 70/0 in the kit's layer map)
case("gds_column", "gds strap columns", {f"{top}.gds": None})
layout = db.Layout()
layout.read(os.path.join(views, f"{top}.gds"))
strap = re.search(r"^  PIN VDD\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef, re.M | re.S)
x0, y0, x1, _ = (float(value) for value in strap.groups())
layout.top_cells()[0].shapes(layout.layer(70, 0)).insert(db.DBox(x0, y0 / 4, x1, y0 / 2))
layout.write(os.path.join(out, "gds_column", f"{top}.gds"))
