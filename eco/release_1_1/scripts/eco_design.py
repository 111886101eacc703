#!/usr/bin/env python3
"""Write the design description of the ECO's patched copy: the released one with its sources, bench and
model taken from the copy."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def copied(path):
    moved = os.path.join(args.copy, path)
    if not os.path.isfile(moved):
        sys.exit(f"eco_design: {moved} is missing from the copy")
    return moved


design["files"] = [copied(path) for path in design["files"]]
design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["model"] = copied(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
