#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0
FLAVOUR = re.compile(r"^\s*([A-Za-z0-9_]+?)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="targets of the final netlist that sign-off does not measure")
    parser.add_argument("--netlist", default="build/pnr/final.v")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL  netlist                      unreadable: {error}")
        return 1
    flavours = Counter(flavour for _, flavour in FLAVOUR.findall(text))
    cells = sum(flavours.values())
    if not cells:
        print(f"FAIL  netlist                      no kit cell found in {args.netlist}")
        return 1
    share = 100.0 * flavours["SL"] / cells
    ok = share <= SLVT_LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'}  SLVT share                   {share:.1f} % of {cells} cells "
          f"(LVT {flavours['L']}, SLVT {flavours['SL']}, RVT {flavours['R']}; at most {SLVT_LIMIT_PCT:.0f} %)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
