#!/bin/sh
# usage: make_bad.sh PLACED_DEF SETTINGS OUT_DIR [FLOORPLAN_DEF]
set -eu
placed=$1
settings=$2
out=$3
floorplan=${4:-$(dirname "$placed")/1_floorplan.def}
mkdir -p "$out"

# enq_data[0] moved from the north edge to the south edge, on its own track
python3 - "$placed" "$out/pin_edge.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(
    r"(- enq_data\[0\] .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ -?\d+ \)\s*\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) N)",
    re.S,
)
match = pattern.search(text)
if not match:
    sys.exit("enq_data[0] not found as a placed pin")
moved = match.group(1) + str(-int(match.group(2))) + match.group(4)
open(sys.argv[2], "w").write(text[: match.start()] + moved + text[match.end():])
PY

# bank of slice 0 mirrored, so its pins face away from its slice
python3 - "$placed" "$out/bank_orient.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(- \S*slice\D{0,3}0\D\S* fakeregfile_64x64 .*?\+ (?:FIRM|PLACED|FIXED) \( -?\d+ -?\d+ \) )N\b", re.S)
match = pattern.search(text)
if not match:
    sys.exit("bank of slice 0 not found")
open(sys.argv[2], "w").write(text[: match.start()] + match.group(1) + "FN" + text[match.end():])
PY

# a register of slice 0 moved to the east end of the strip
python3 - "$placed" "$out/register_far.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text)
pattern = re.compile(r"(- \S*slice\D{0,3}0\D\S*_DFF_\S* SDFH\S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.S)
match = pattern.search(text)
if not die or not match:
    sys.exit("no die area or no placed register of slice 0")
moved = match.group(1) + str(int(die.group(1)) - 5000) + match.group(3)
open(sys.argv[2], "w").write(text[: match.start()] + moved + text[match.end():])
PY

# die wider than the frozen outline
python3 - "$placed" "$out/outline.def" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r"(DIEAREA \( -?\d+ -?\d+ \) \( )(-?\d+)( -?\d+ \))")
match = pattern.search(text)
if not match:
    sys.exit("no die area")
wider = match.group(1) + str(int(match.group(2)) + 54) + match.group(3)
open(sys.argv[2], "w").write(text[: match.start()] + wider + text[match.end():])
PY

# routing allowed up to M8
sed 's/^set MAX_ROUTING_LAYER .*/set MAX_ROUTING_LAYER M8/' "$settings" > "$out/settings.tcl"
grep -q '^set MAX_ROUTING_LAYER M8$' "$out/settings.tcl"

# spare cells, only where the layout has them
# The groups of slice 0's south band go with their nets, and the chain is
# closed over each of their flops, so that only the spread is broken. One
# spare flop has its SI on its own QN net, which cuts its chain. One spare
# gate has an input off the tie with its output still open.
if grep -q '^ *- spare_g' "$placed"; then
python3 - "$placed" "$floorplan" "$out" <<'PY'
import re
import sys

placed, floorplan, out = sys.argv[1:4]
text = open(placed).read()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} in {placed}")
    return match, re.findall(r"^ *- .*?;$", match.group(1), re.S | re.M)


def connections(item):
    return re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])


def net_text(name, pairs, item):
    tail = re.search(r" (\+ .*?) ;$", item, re.S)
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in pairs)
    return f"    - {name} {pins}" + (f" {tail.group(1)}" if tail else "") + " ;"


def write(name, components, nets):
    result = text
    for section_name, items in (("NETS", nets), ("COMPONENTS", components)):
        match, _ = section(result, section_name)
        body = f"{section_name} {len(items)} ;\n" + "\n".join(items) + f"\nEND {section_name}\n"
        result = result[: match.start()] + body + result[match.end():]
    open(f"{out}/{name}", "w").write(result)


_, components = section(text, "COMPONENTS")
_, net_items = section(text, "NETS")
nets = {item.split()[1]: item for item in net_items}
net_of = {}
cell_nets = {}
for name, item in nets.items():
    for pair in connections(item):
        net_of[pair] = name
        cell_nets.setdefault(pair[0], set()).add(name)
spares = sorted(item.split()[1] for item in components if item.split()[1].startswith("spare_g"))

# spare groups of slice 0's south band removed
region = re.search(r"^ *- slice_0 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", open(floorplan).read(), re.M)
banks = [int(m.group(1)) for m in re.finditer(r"^ *- \S+ fakeregfile_64x64 \+ \w+ \( -?\d+ (-?\d+) \)", text, re.M)]
if not region or not banks:
    sys.exit("no slice_0 region or no banks")
x0, x1 = int(region.group(1)), int(region.group(2))
places = {}
for item in components:
    match = re.match(r" *- (spare_g\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", item)
    if match:
        places.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
gone = {group for group, points in places.items()
        if x0 <= sum(p[0] for p in points) / len(points) < x1 and sum(p[1] for p in points) / len(points) < min(banks)}
if not gone:
    sys.exit("no spare group in slice 0's south band")
cut = {name for name in spares if re.match(r"spare_g\d+", name).group(0) in gone}
edited = {name: connections(item) for name, item in nets.items()}
links = dict(net_of)
for flop in sorted(name for name in cut if "_flop_" in name):
    before, after = links.get((flop, "SI")), links.get((flop, "QN"))
    if not before or not after or before == after:
        continue
    for pair in edited[after]:
        if pair != (flop, "QN"):
            edited[before].append(pair)
            links[pair] = before
    edited[before].remove((flop, "SI"))
    edited[after] = []
kept = []
for name, item in nets.items():
    pairs = [pair for pair in edited[name] if pair[0] not in cut]
    if pairs == connections(item):
        kept.append(item)
    elif pairs:
        kept.append(net_text(name, pairs, item))
write("spare_south.def", [item for item in components if item.split()[1] not in cut], kept)

# a spare flop off its chain, SI on its own QN net
flop = next(name for name in spares if "_flop_" in name)
before, after = net_of[(flop, "SI")], net_of[(flop, "QN")]
changed = dict(nets)
changed[before] = net_text(before, [pair for pair in connections(nets[before]) if pair != (flop, "SI")], nets[before])
changed[after] = net_text(after, connections(nets[after]) + [(flop, "SI")], nets[after])
write("spare_chain.def", components, list(changed.values()))

# a spare gate input off the tie, output open
tie_net = next(name for name in nets if re.match(r"spare_g\d+_tie_net$", name))
gate = next(pair for pair in connections(nets[tie_net])
            if not re.search(r"_(tie|flop_\w+)$", pair[0]) and cell_nets[pair[0]] == {tie_net})
changed = dict(nets)
changed[tie_net] = net_text(tie_net, [pair for pair in connections(nets[tie_net]) if pair != gate], nets[tie_net])
write("spare_gate.def", components, list(changed.values()))
PY
fi

# bank clock gates, only where the layout has them
# The write gate of slice 4 goes about 10 um west in its own row and the
# read gate of slice 0 two rows south. Each stays on the sites of a row of
# its orientation, so that only the gate rule is broken.
if grep -q '^ *- \S*u_bank\.u_\(write\|read\)_gate\.u_icg ICG' "$placed"; then
python3 - "$placed" "$out" <<'PY'
import re
import sys

placed, out = sys.argv[1:3]
text = open(placed).read()
row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+", text, re.M)
if not row:
    sys.exit(f"no rows in {placed}")
site = int(row.group(1))
heights = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
height = heights[1] - heights[0]

for name, slice_index, kind, dx, dy in (("bank_gate_far.def", 4, "write", -round(10000 / site) * site, 0),
                                        ("bank_gate_row.def", 0, "read", 0, -2 * height)):
    pattern = re.compile(rf"(^ *- \S*slice\D{{0,3}}{slice_index}\D\S*u_bank\.u_{kind}_gate\.u_icg ICG\S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no placed {kind} gate of bank {slice_index}")
    moved = f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}{match.group(4)}"
    open(f"{out}/{name}", "w").write(text[: match.start()] + moved + text[match.end():])
PY
fi
