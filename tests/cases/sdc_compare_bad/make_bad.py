#!/usr/bin/env python3
# usage: make_bad.py HANDOFF_SDC OUT_SDC
# The search inputs get 10 ps more budget than the committed constraints
# give them, which the slack comparison must catch.
import os
import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"^(set_input_delay -clock clk .* -max )(\d+)( \$search_in)$", re.M)
budgets = pattern.findall(text)
if len(budgets) != 1:
    sys.exit(f"make_bad.py: no single -max budget of the search inputs in {source}")
wider = int(budgets[0][1]) + 10
changed = pattern.sub(lambda match: f"{match.group(1)}{wider}{match.group(3)}", text)
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
open(out, "w").write(changed)
print(f"{out}: the search inputs' budget is {wider} ps, so the comparison must fail")
