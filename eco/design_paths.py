"""Point a copied design.json at the copy's own sources."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS", help="a clock's period and target, for a speed grade")
parser.add_argument("--sdc", nargs="+", help="the constraints of a speed grade's flow")
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def moved(paths):
    return [f"{arguments.root}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc", []))
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"].get("inc", []))
design["model"] = f"{arguments.root}/{design['model']}"

for setting in arguments.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise SystemExit(f"design_paths.py: no clock {port} in {arguments.design}")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)

if arguments.sdc:
    design["flow"]["sdc"] = arguments.sdc

with open(arguments.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
