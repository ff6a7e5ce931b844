#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

HELPER = re.compile(r"/signoff/sdc\.tcl$")
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]$")
TREE_BUILT = re.compile(r"^if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{(.*)\}$", re.S)
VALUED = {"-clock", "-reference_pin"}
FLAGS = {"-rise", "-fall", "-max", "-min", "-add_delay", "-source_latency_included", "-network_latency_included"}


def fail(message):
    sys.exit(f"handoff_sdc.py: {message}")


def depth_change(line):
    depth = 0
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
    return depth


# commands of the file, each with its line number, kept whole over lines
def commands(text):
    pending = []
    depth = 0
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                yield number, line
                continue
            start = number
        pending.append(line)
        depth += depth_change(line)
        if depth < 0:
            fail(f"line {number}: unbalanced brackets")
        if depth == 0 and not line.rstrip().endswith("\\"):
            yield start, "\n".join(pending)
            pending = []
    if pending:
        fail(f"line {start}: command is never closed")


# Tcl words, with braces, brackets and quotes kept whole
def words(command):
    result = []
    current = ""
    depth = 0
    quoted = False
    for char in command:
        if char in " \t\n" and depth == 0 and not quoted:
            if current:
                result.append(current)
                current = ""
            continue
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
        current += char
    if current:
        result.append(current)
    return result


def number(word):
    try:
        return float(word)
    except ValueError:
        return None


def delay_text(value):
    return f"{value:.1f}"


# A budget against the register nearest the mean arrival becomes plain
# numbers: inputs add that register's late arrival to -max and its early one
# to -min, outputs take the early one off -max and the late one off -min,
# as the timer does with a reference pin.
def resolve_delay(line_number, parts, clocks, arrival):
    command = parts[0]
    if command not in ("set_input_delay", "set_output_delay"):
        fail(f"line {line_number}: a mean arrival is used by {command}, which has no rule here")
    expanded = []
    clock = None
    for word in parts[1:]:
        match = re.fullmatch(r"\{\*\}\$(\w+)", word)
        if match:
            if match.group(1) not in clocks or clock is not None:
                fail(f"line {line_number}: {word} is not one mean arrival")
            clock = clocks[match.group(1)]
            expanded += ["-clock", clock]
        else:
            expanded.append(word)
    if "-clock_fall" in expanded or "-reference_pin" in expanded:
        fail(f"line {line_number}: a mean arrival with -clock_fall or -reference_pin has no rule here")
    delay_at = None
    skip = False
    for index, word in enumerate(expanded):
        if skip:
            skip = False
        elif word in VALUED:
            skip = True
        elif word in FLAGS:
            continue
        elif number(word) is not None and delay_at is None:
            delay_at = index
    if delay_at is None:
        fail(f"line {line_number}: no plain number as the delay")
    budget = number(expanded[delay_at])
    sides = [side for side in ("-max", "-min") if side in expanded] or ["-max", "-min"]
    lines = []
    for side in sides:
        if command == "set_input_delay":
            value = budget + arrival[clock]["late" if side == "-max" else "early"]
        else:
            value = budget - arrival[clock]["early" if side == "-max" else "late"]
        resolved = list(expanded)
        resolved[delay_at] = delay_text(value)
        if side not in resolved:
            resolved.insert(delay_at, side)
        lines.append(" ".join([command] + resolved))
    return lines


def read_arrival(path):
    try:
        record = json.load(open(path))
        clocks = {name: {key: float(entry[key]) for key in ("mean", "early", "late")} | {"pin": entry["pin"]}
                  for name, entry in record["clocks"].items()}
        return record["corner"], clocks
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints with the port budgets as numbers")
    parser.add_argument("sdc")
    parser.add_argument("arrival", help="the router's arrival file of the corner")
    parser.add_argument("--no-driving-cell", action="store_true")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    corner, arrival = read_arrival(args.arrival)
    text = open(args.sdc).read()
    generator = os.path.relpath(os.path.abspath(__file__))
    source = os.path.relpath(os.path.abspath(args.sdc))

    out = [f"# generated by {generator} from {source} for the {corner} corner; do not edit"]
    if args.no_driving_cell:
        out.append("# for the timing models: no driving cell, which a model would count into every arc")
    out.append("# Port budgets count from the clock's arrival at the register nearest the mean of all registers")
    out.append(f"# in the final layout, at the {corner} corner, in ps:")
    for clock, entry in sorted(arrival.items()):
        out.append(f"#   {clock}: mean {entry['mean']:.1f}, early {entry['early']:.1f} and late {entry['late']:.1f} at {entry['pin']}")
    out.append("# Input delays add the late arrival to -max and the early one to -min. Output delays take the")
    out.append("# early arrival off -max and the late one off -min. A number earns no common-path credit against")
    out.append("# that register, so output paths can read a few ps tighter than with the committed constraints.")
    out.append("")

    clocks = {}
    for line_number, command in commands(text):
        stripped = command.strip()
        if not stripped or stripped.startswith("#"):
            out.append(command)
            continue
        parts = words(stripped)
        if parts[0] == "source":
            if len(parts) != 2 or not HELPER.search(parts[1]):
                fail(f"line {line_number}: only the port-budget helper may be sourced, not {stripped}")
            continue
        match = ARRIVAL.match(stripped)
        if match:
            variable, clock = match.groups()
            if clock not in arrival:
                fail(f"line {line_number}: no arrival of {clock} in {args.arrival}")
            clocks[variable] = clock
            out.append(f"# {clock} counts from {arrival[clock]['early']:.1f} ps early and {arrival[clock]['late']:.1f} ps late")
            continue
        match = TREE_BUILT.match(stripped)
        if match:
            out.append("# the layout's clock tree is built")
            out += [body.strip() for body in match.group(1).strip().splitlines() if body.strip()]
            continue
        if parts[0] == "if" or "at_mean_arrival" in stripped or "mean_clock_arrival" in stripped:
            fail(f"line {line_number}: no rule for {stripped.splitlines()[0]}")
        if parts[0] == "set_driving_cell" and args.no_driving_cell:
            continue
        if any(re.fullmatch(r"\{\*\}\$\w+", word) for word in parts):
            out += resolve_delay(line_number, parts, clocks, arrival)
            continue
        out.append(command)

    result = "\n".join(out) + "\n"
    code = "\n".join(line for line in result.splitlines() if not line.lstrip().startswith("#"))
    for leftover in (r"\bsource\b", r"at_mean_arrival", r"mean_clock_arrival", r"\{\*\}"):
        if re.search(leftover, code):
            fail(f"{leftover} is left in the output")
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    open(args.output, "w").write(result)
    print(f"handoff_sdc.py: wrote {args.output} from {source}")


if __name__ == "__main__":
    main()
