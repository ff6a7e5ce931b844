#!/usr/bin/env python3

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: chain_lengths.py CHAIN_LIST CHAIN_REPORT CHAINS")
chain_list, chain_report, expected_chains = sys.argv[1], sys.argv[2], int(sys.argv[3])

# lengths and flops from the chain list
declared = {}
listed = {}
current = None
for line in open(chain_list):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "chain":
        current = int(fields[1])
        declared[current] = int(fields[5])
        listed[current] = 0
    elif current is not None:
        listed[current] += 1

# lengths from the report
reported = {}
for line in open(chain_report):
    match = re.match(r"^\s+(\d+)\s+(\w+)\s+(\d+)\s+[\d.]+ um", line)
    if match:
        reported[int(match.group(1))] = int(match.group(3))

errors = []
if sorted(declared) != list(range(expected_chains)):
    errors.append(f"chain list has chains {sorted(declared)}, expected 0 to {expected_chains - 1}")
for chain in sorted(declared):
    if listed[chain] != declared[chain]:
        errors.append(f"chain {chain} lists {listed[chain]} flops under a length of {declared[chain]}")
    if reported.get(chain) != declared[chain]:
        errors.append(f"chain {chain} is {reported.get(chain)} long in the report, {declared[chain]} in the list")
if errors:
    sys.exit("chain_lengths.py: " + "\n".join(errors))

print(" ".join(f"+chain_length_{chain}={declared[chain]}" for chain in sorted(declared)))
