#!/usr/bin/env python3
"""Figures of a level's pins from its handed-off slow timing model and abstract, for the integration notes.

Reads the Liberty view and the LEF abstract and prints, as reStructuredText list-table rows:
input capacitance (the 'capacitance' attribute) of the clocks, of scan_en and the range over all other
inputs; the largest output delay added per pF between two loads, from the clock-to-output tables at the
smallest input transition, interpolated linearly in load; the output maximum load; the range of gate area
behind an input and of diffusion area at an output (largest layer value of each pin), and the pins without.
Stops with an error on anything it cannot read.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"pin_figures: {message}")


def numbers(text):
    return [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def blocks(text, keyword):
    """(name, body) of every 'keyword("name") { ... }' group, braces balanced."""
    for match in re.finditer(r"(?<![\w])" + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth = 1
        at = match.end()
        while depth:
            nxt = re.compile(r"[{}]").search(text, at)
            if not nxt:
                fail(f"unbalanced group {keyword}({match.group(1)})")
            depth += 1 if nxt.group() == "{" else -1
            at = nxt.end()
        yield match.group(1), text[match.end():at - 1]


def interpolate(loads, delays, load):
    for i in range(len(loads) - 1):
        if loads[i] <= load <= loads[i + 1]:
            share = (load - loads[i]) / (loads[i + 1] - loads[i])
            return delays[i] + share * (delays[i + 1] - delays[i])
    fail(f"load {load} pF outside the table's {loads[0]} to {loads[-1]} pF")


parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="slow Liberty view")
parser.add_argument("--lef", required=True, help="abstract")
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--loads", nargs=2, type=float, default=[0.010, 0.100], help="pF")
args = parser.parse_args()

lib = open(args.lib).read()
templates = {}
for name, body in blocks(lib, "lu_table_template"):
    variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
    index = {key: numbers(value) for key, value in re.findall(r"(index_\d)\s*\(\s*\"([^\"]*)\"", body)}
    templates[name] = (variables, index)

pins = {}
for name, body in blocks(lib, "pin"):
    direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
    if not direction:
        fail(f"pin {name} has no direction")
    pins[name] = (direction.group(1), body)
if not pins:
    fail(f"{args.lib} has no pins")

inputs = {}
slopes = {}
max_loads = set()
for name, (direction, body) in pins.items():
    if direction == "input":
        cap = re.search(r"^\s*capacitance\s*:\s*([\d.eE-]+)\s*;", body, re.M)
        if not cap:
            fail(f"input {name} has no capacitance")
        inputs[name] = float(cap.group(1)) * 1000.0
    elif direction == "output":
        limit = re.search(r"max_capacitance\s*:\s*([\d.eE-]+)\s*;", body)
        if not limit:
            fail(f"output {name} has no max_capacitance")
        max_loads.add(float(limit.group(1)))
        best = None
        for _, arc in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                continue
            for template, table in re.findall(r"cell_(?:rise|fall)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", arc, re.S):
                if template not in templates:
                    fail(f"output {name}: unknown template {template}")
                variables, index = templates[template]
                if variables.get("variable_2") != "total_output_net_capacitance":
                    fail(f"output {name}: template {template} has no load on its second axis")
                loads = index["index_2"]
                values = numbers(re.search(r"values\s*\((.*?)\)\s*;", table, re.S).group(1))
                row = values[:len(loads)]
                low = interpolate(loads, row, args.loads[0])
                high = interpolate(loads, row, args.loads[1])
                slope = (high - low) / (args.loads[1] - args.loads[0])
                best = slope if best is None else max(best, slope)
        if best is None:
            fail(f"output {name} has no clock-to-output table")
        slopes[name] = best

for clock in args.clocks + [args.scan_enable]:
    if clock not in inputs:
        fail(f"no input {clock}")

lef = open(args.lef).read()
gate = {}
diff = {}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
    name, body = match.groups()
    if re.search(r"^\s*USE (POWER|GROUND)", body, re.M):
        continue
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    gates = [float(v) for v in re.findall(r"ANTENNAGATEAREA ([\d.]+)", body)]
    diffs = [float(v) for v in re.findall(r"ANTENNADIFFAREA ([\d.]+)", body)]
    if direction == "INPUT":
        gate[name] = max(gates) if gates else None
    elif direction == "OUTPUT":
        diff[name] = max(diffs) if diffs else None
if not gate or not diff:
    fail(f"{args.lef} has no signal inputs or outputs")
if set(gate) != {n for n, (d, _) in pins.items() if d == "input"}:
    fail("the abstract's inputs differ from the timing model's")
if set(diff) != {n for n, (d, _) in pins.items() if d == "output"}:
    fail("the abstract's outputs differ from the timing model's")

others = [c for n, c in inputs.items() if n not in args.clocks and n != args.scan_enable]
with_gate = [v for v in gate.values() if v is not None]
with_diff = [v for v in diff.values() if v is not None]
no_gate = sorted(n for n, v in gate.items() if v is None)
no_diff = sorted(n for n, v in diff.items() if v is None)


def names(items):
    buses = {}
    for item in items:
        bus = re.sub(r"\[\d+\]$", "", item)
        buses[bus] = buses.get(bus, 0) + 1
    return ", ".join(f"{b} ({n})" if n > 1 or b not in items else b for b, n in sorted(buses.items()))


print(f"# generated by scripts/pin_figures.py from {args.lib} and {args.lef}")
print(f"inputs {len(inputs)}, outputs {len(slopes)}")
print(f"input capacitance, all but the clocks and {args.scan_enable}: {min(others):.1f} to {max(others):.1f} fF")
print("input capacitance of " + ", ".join(args.clocks) + ": "
      + ", ".join(f"{inputs[c]:.1f}" for c in args.clocks) + " fF")
print(f"input capacitance of {args.scan_enable}: {inputs[args.scan_enable]:.1f} fF")
print(f"output delay added per pF of load, {args.loads[0] * 1000:.0f} to {args.loads[1] * 1000:.0f} fF: "
      f"{min(slopes.values()):.2f} to {max(slopes.values()):.2f} ns")
print("output maximum load: " + ", ".join(f"{v:g}" for v in sorted(max_loads)) + " pF")
print(f"gate area behind an input: {min(with_gate):.2f} to {max(with_gate):.2f} um2 on {len(with_gate)} inputs; "
      f"none on {len(no_gate)}: {names(no_gate) or '-'}")
print(f"diffusion area of an output: {min(with_diff):.2f} to {max(with_diff):.2f} um2 on {len(with_diff)} outputs; "
      f"none on {len(no_diff)}: {names(no_diff) or '-'}")
