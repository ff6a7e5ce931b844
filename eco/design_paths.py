"""Point a copied design.json at the copy's own sources."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("root")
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

with open(arguments.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
