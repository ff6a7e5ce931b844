#!/usr/bin/env python3
# usage: make_bad.py HANDOFF_SDC OUT_SDC
# The search inputs get 10 ps more budget than the committed constraints
# give them, which the slack comparison must catch.
import os
import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
changed, count = re.subn(r"^(set_input_delay -clock clk .* -max )560( \$search_in)$", r"\g<1>570\2", text, flags=re.M)
if count != 1:
    sys.exit(f"make_bad.py: no single -max 560 budget of the search inputs in {source}")
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
open(out, "w").write(changed)
print(f"{out}: the search inputs' budget is 570 ps, so the comparison must fail")
