#!/usr/bin/env python3
"""Take the unused spare cells out of a copy of a netlist for the equivalence checker."""
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\?\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--list", required=True, help="where the spare registers taken out are listed")
parser.add_argument("--pattern", default=r"^spare_g\d+_")
parser.add_argument("--chain-end", default=r"^scan_out_buffer_", help="buffers that end a chain, which read a flop as a scan input does")
parser.add_argument("--reason", default="")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
spare = re.compile(arguments.pattern)
chain_end = re.compile(arguments.chain_end)

instances = []
loads = {}
for match in INSTANCE.finditer(text):
    master, name, body = match.group(2), match.group(3), match.group(4)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = [(pin, net.strip()) for pin, net in PIN.findall(body)]
    instances.append((match, master, name, pins))
    for pin, net in pins:
        if pin not in OUTPUT_PINS and net:
            loads.setdefault(net, []).append((name, pin))

# nets on ports and in assignments count as read
port_nets = set(re.findall(r"^\s*(?:output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
assigned = set(re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", text, re.M))

masters = {name: master for match, master, name, pins in instances}
outputs_of = {name: [net for pin, net in pins if pin in OUTPUT_PINS and net] for match, master, name, pins in instances}
inputs_of = {name: [net for pin, net in pins if pin not in OUTPUT_PINS and net] for match, master, name, pins in instances}


def repeater(name):
    """A buffer or delay cell: one input, one output, and no inversion."""
    return re.match(r"(BUF|HB)", masters.get(name, "")) and len(inputs_of[name]) == 1 and len(outputs_of[name]) == 1


def scan_only(net, depth=8):
    """The net reaches scan inputs and chain ends alone, through buffers and delay cells."""
    if net in port_nets or net in assigned or depth == 0:
        return False
    for reader, pin in loads.get(net, []):
        if pin == "SI" or chain_end.search(reader):
            continue
        if not repeater(reader) or not scan_only(outputs_of[reader][0], depth - 1):
            return False
    return True


removed = set()
registers = []
rewire = {}
for match, master, name, pins in instances:
    if not spare.search(name):
        continue
    outputs = [net for pin, net in pins if pin in OUTPUT_PINS and net]
    if master.startswith("TIE"):
        continue
    if master.startswith("SDF"):
        qn = dict(pins).get("QN", "")
        readers = loads.get(qn, [])
        if not scan_only(qn):
            continue
        for reader, pin in readers:
            rewire[reader] = (qn, dict(pins).get("SI", ""))
        removed.add(name)
        registers.append(name)
        continue
    if all(not loads.get(net) and net not in port_nets and net not in assigned for net in outputs):
        removed.add(name)

# ties whose every load is gone
for match, master, name, pins in instances:
    if spare.search(name) and master.startswith("TIE"):
        net = dict(pins).get("L") or dict(pins).get("H")
        if all(reader in removed for reader, pin in loads.get(net, [])):
            removed.add(name)

# a spare flop that is taken out passes its scan input on to the flop that followed it
pieces = []
last = 0
for match, master, name, pins in instances:
    if name in removed:
        pieces.append(text[last:match.start()])
        last = match.end()
    elif name in rewire:
        qn, si = rewire[name]
        pieces.append(text[last:match.start()])
        pieces.append(match.group(0).replace(f"({qn})", f"({si})"))
        last = match.end()
pieces.append(text[last:])
stripped = "".join(pieces)

# chains of spare flops one after another
for _ in range(len(rewire)):
    changed = False
    for reader, (qn, si) in rewire.items():
        for other, (other_qn, other_si) in rewire.items():
            if si == other_qn and other in removed:
                rewire[reader] = (qn, other_si)
                stripped = stripped.replace(f"({si})", f"({other_si})")
                changed = True
    if not changed:
        break

open(arguments.output, "w").write(stripped)
with open(arguments.list, "w") as stream:
    if arguments.reason:
        stream.write(f"# {arguments.reason}\n")
    for name in sorted(registers):
        stream.write(f"{name}\n")
gates = len(removed) - len(registers)
print(f"spare cells taken out of the copy: {len(registers)} registers that nothing but a scan input reads, {gates} gates and ties with open outputs")
if not removed:
    sys.exit("no spare cell matched " + arguments.pattern)
