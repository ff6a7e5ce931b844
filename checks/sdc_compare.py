#!/usr/bin/env python3
import argparse
import json
import sys

# slacks agree to the rounding of the router's figures, in ps
TOLERANCE_PS = 0.01


def read(path):
    try:
        record = json.load(open(path))
        return record["corners"], record["ports"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL  {'sdc compare':28s} cannot be read: {path}: {error}")


def worst(values):
    found = [value for value in values if value is not None]
    return min(found) if found else None


def differ(first, second):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > TOLERANCE_PS


# the largest change of a port's slack, as (change, port)
def largest(reference, other):
    best = (0.0, "none")
    for port, slacks in reference.items():
        for side in (0, 1):
            before, after = slacks[side], other.get(port, [None, None])[side]
            if before is not None and after is not None and abs(after - before) > abs(best[0]):
                best = (after - before, port)
    return best


def main():
    parser = argparse.ArgumentParser(description="hand-off constraints against the committed ones, by the router's slacks")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--committed", required=True, help="committed constraints, every corner in one session")
    parser.add_argument("--handoff", nargs="+", required=True, help="CORNER=FILE, hand-off constraints, one corner a session")
    parser.add_argument("--single", nargs="*", default=[], help="CORNER=FILE, committed constraints, one corner a session")
    args = parser.parse_args()

    committed_corners, committed_ports = read(args.committed)
    handoff = {}
    for item in args.handoff:
        corner, _, path = item.partition("=")
        handoff[corner] = read(path)
    single = {}
    for item in args.single:
        corner, _, path = item.partition("=")
        single[corner] = read(path)

    faults = []
    if sorted(handoff) != sorted(committed_corners):
        faults.append(f"hand-off corners {sorted(handoff)}, committed {sorted(committed_corners)}")
    print(f"{'mode':6s} {'corner':8s} {'setup, committed':>17s} {'hand-off':>9s} {'hold, committed':>16s} {'hand-off':>9s}"
          f"  committed, one corner a session")
    for corner, (corners, ports) in handoff.items():
        expected = committed_corners.get(corner, {})
        found = corners.get(corner, {})
        for side in ("setup", "hold"):
            if differ(expected.get(side), found.get(side)):
                faults.append(f"{side} at {corner}: {expected.get(side)} committed, {found.get(side)} hand-off")
        note = ""
        if corner in single:
            one_corners, one_ports = single[corner]
            change, port = largest(one_ports, ports)
            note = (f"setup {one_corners[corner]['setup']:.2f}, hold {one_corners[corner]['hold']:.2f},"
                    f" a port's slack {change:+.2f} at most ({port})")
        print(f"{args.mode:6s} {corner:8s} {expected.get('setup', float('nan')):17.2f} {found.get('setup', float('nan')):9.2f}"
              f" {expected.get('hold', float('nan')):16.2f} {found.get('hold', float('nan')):9.2f}  {note}")

    # each port's worst over the corners, which the committed session gives
    ports_seen = 0
    for port, slacks in committed_ports.items():
        for side, label in ((0, "setup"), (1, "hold")):
            found = worst(handoff[corner][1].get(port, [None, None])[side] for corner in handoff)
            if differ(slacks[side], found):
                faults.append(f"{port} {label} {slacks[side]} committed, {found} hand-off")
        ports_seen += 1
    surplus = set().union(*(set(ports) for _, ports in handoff.values())) - set(committed_ports)
    if surplus:
        faults.append(f"ports only in the hand-off run: {', '.join(sorted(surplus)[:4])}")

    name = f"sdc compare {args.mode}"
    if faults:
        print(f"FAIL  {name:28s} " + "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))
        return 1
    print(f"PASS  {name:28s} worst slacks at {', '.join(handoff)} and {ports_seen} ports' slacks"
          f" as with the committed constraints, to {TOLERANCE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
