#!/usr/bin/env python3
"""Write a design description whose bench and model come from the patched copy of the bench, and
whose RTL stays where it is."""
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

copied_any = False


def copied(path):
    global copied_any
    if not path.startswith(("tb/", "model/")):
        return path
    moved = os.path.join(args.copy, path)
    if not os.path.isfile(moved):
        sys.exit(f"bench_design: {moved} is missing from the copy")
    copied_any = True
    return moved


design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
design["model"] = copied(design["model"])
if not copied_any:
    sys.exit(f"bench_design: {args.design} names no bench file to take from the copy")
json.dump(design, sys.stdout, indent=2)
print()
