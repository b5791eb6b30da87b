#!/usr/bin/env python3
"""Point the patched copy's design.json at the copy, or print its RTL files."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy, relative to the project root")
parser.add_argument("--files", action="store_true", help="print the RTL files of the rewritten design.json")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
with open(path) as stream:
    design = json.load(stream)

if args.files:
    missing = [name for name in design["files"] if not os.path.isfile(name)]
    if missing or not design["files"]:
        sys.exit(f"{path}: RTL files missing: {missing or 'none listed'}")
    print(" ".join(design["files"]))
    sys.exit(0)

if any(name.startswith(args.copy) for name in design["files"]):
    sys.exit(f"{path} was rewritten already")


def inside(name):
    local = os.path.normpath(os.path.join(args.copy, name))
    if not os.path.exists(local):
        sys.exit(f"{path}: {name} is not in the copy")
    return local


# Signoff and the testbench read every path from the project root.
cases = inside("tests/cases")
design["files"] = [inside(name) for name in design["files"]]
design["inc"] = [inside(name) for name in design["inc"]]
design["model"] = inside(design["model"])
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["inc"] = [inside(name) for name in bench["inc"]]
bench["data"] = [inside(name) for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases_dir={cases}" for entry in bench["plusargs"]]

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco: {path} points at {args.copy}")
