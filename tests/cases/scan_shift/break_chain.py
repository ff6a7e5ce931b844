#!/usr/bin/env python3

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chain list with one flop a line under each chain")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--mode", choices=["swap", "cut"], default="swap")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# flops of the chain, in shift order
flops = []
current = None
for line in open(arguments.chains):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "chain":
        current = int(fields[1])
        continue
    if current == arguments.chain:
        flops.append(fields[0].replace("\\", ""))
if len(flops) < 10:
    sys.exit(f"break_chain.py: chain {arguments.chain} has {len(flops)} flops")

# swap the inputs of two flops a third and two thirds along, or tie one low
targets = [flops[len(flops) // 3], flops[2 * len(flops) // 3]]
if arguments.mode == "cut":
    targets = targets[:1]

text = open(arguments.netlist).read()
connections = {}
for name in targets:
    instance = re.compile(r"^(\s*SDFH\w+\s+\\" + re.escape(name) + r" \s*\()(.*?)(\);)", re.S | re.M)
    match = instance.search(text)
    if match is None:
        sys.exit(f"break_chain.py: no flop {name}")
    scan_input = re.search(r"\.SI\(([^()]*)\)", match.group(2))
    if scan_input is None:
        sys.exit(f"break_chain.py: {name} has no SI pin")
    connections[name] = (match, scan_input.group(1))

replacement = {}
if arguments.mode == "swap":
    first, second = targets
    replacement[first] = connections[second][1]
    replacement[second] = connections[first][1]
else:
    replacement[targets[0]] = "1'b0"

# rewrite from the end so earlier offsets hold
for name in sorted(targets, key=lambda item: connections[item][0].start(), reverse=True):
    match = connections[name][0]
    body = re.sub(r"\.SI\([^()]*\)", f".SI({replacement[name]})", match.group(2))
    text = text[:match.start(2)] + body + text[match.end(2):]
    print(f"break_chain.py: {name} SI {connections[name][1]} -> {replacement[name]}")

with open(arguments.output, "w") as handle:
    handle.write(text)
