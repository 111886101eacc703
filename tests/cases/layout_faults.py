#!/usr/bin/env python3
"""Copy a routed DEF with one fault that the layout target check must find."""

import re
import sys


def half_rows(text):
    # the rows at every second height dropped, which halves the area where cells can go
    pattern = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", re.M)
    heights = sorted({int(y) for y in pattern.findall(text)})
    dropped = set(heights[1::2])
    return pattern.sub(lambda m: "" if int(m.group(1)) in dropped else m.group(0), text), len(dropped)


def move_macro(text, name, dx, dy):
    # a macro shifted by whole microns, widening the channel on one side
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M)
    return pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx * units} {int(m.group(3)) + dy * units}{m.group(4)}",
                        text, count=1)


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    if fault == "half_rows":
        text, count = half_rows(text)
    elif fault == "wide_channel":
        name, dx, dy = sys.argv[4], int(sys.argv[5]), int(sys.argv[6])
        text, count = move_macro(text, name, dx, dy)
    else:
        sys.exit(f"layout_faults: no fault named {fault}")
    if count < 1:
        sys.exit(f"layout_faults: {fault} found nothing to change in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
