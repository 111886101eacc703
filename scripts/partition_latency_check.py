#!/usr/bin/env python3
"""Compare the top's table of partition latencies with the routed partition's, as
scripts/partition_latency.tcl reports them. Fails on a missing corner, an unparsed line or any figure
more than the tolerance apart. --shift adds a number to every figure of the table (a bad input)."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("settings")
parser.add_argument("--tolerance", type=float, default=0.005)
parser.add_argument("--shift", type=float, default=0.0)
args = parser.parse_args()

measured = {}
with open(args.report) as handle:
    for line in handle:
        match = re.match(r"partition_latency (\w+) registers (\d+) \{([-0-9. ]+)\}$", line.strip())
        if match:
            measured[match.group(1)] = [float(x) for x in match.group(3).split()]

with open(args.settings) as handle:
    text = handle.read()
block = re.search(r"set partition_latency \{(.*?)\n\}", text, re.S)
if not block:
    sys.exit("partition_latency: no table in " + args.settings)
table = {}
for line in block.group(1).strip().splitlines():
    match = re.match(r"\s*(\w+) \{([-0-9. ]+)\}\s*$", line)
    if not match:
        sys.exit("partition_latency: unparsed line in the table: " + line)
    table[match.group(1)] = [float(x) + args.shift for x in match.group(2).split()]

failed = False
for corner in ("slow", "fast"):
    if corner not in measured or corner not in table:
        print(f"FAIL {corner}: missing from the report or the table")
        failed = True
        continue
    apart = max(abs(a - b) for a, b in zip(measured[corner], table[corner]))
    verdict = "PASS" if apart <= args.tolerance and len(table[corner]) == 3 else "FAIL"
    failed |= verdict == "FAIL"
    shown = lambda values: " ".join(f"{v:.3f}" for v in values)
    print(f"{verdict} {corner}: table {shown(table[corner])}, partition {shown(measured[corner])}, at most {apart:.3f} ns apart")
sys.exit(1 if failed else 0)
