#!/bin/sh
# usage: make_bad.sh PLACED_DEF SETTINGS OUT_DIR
set -eu
placed=$1
settings=$2
out=$3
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

# routing allowed up to M8
sed 's/^set MAX_ROUTING_LAYER .*/set MAX_ROUTING_LAYER M8/' "$settings" > "$out/settings.tcl"
grep -q '^set MAX_ROUTING_LAYER M8$' "$out/settings.tcl"
