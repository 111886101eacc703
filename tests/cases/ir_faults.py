#!/usr/bin/env python3
"""Copy a sign-off run's supply voltage files and logs with one fault that the drop map must refuse."""

import os
import shutil
import sys


def truncated(text):
    # cut half way through the file and inside a row, as a solver stopped mid-write leaves it
    middle = len(text) // 2
    end = text.index("\n", middle)
    cut = text.rindex(",", middle, end) + 3
    if cut >= end:
        cut = end - 1
    return text[:cut]


def main():
    fault, source, target = sys.argv[1:4]
    if fault not in ("truncated", "empty"):
        sys.exit(f"ir_faults: no fault named {fault}")
    os.makedirs(target, exist_ok=True)
    for net in ("VDD", "VSS"):
        for name in (f"{net}.voltage.csv", f"{net}.log"):
            shutil.copyfile(os.path.join(source, name), os.path.join(target, name))

    path = os.path.join(target, "VDD.voltage.csv" if fault == "truncated" else "VSS.voltage.csv")
    text = open(path).read()
    changed = truncated(text) if fault == "truncated" else ""
    open(path, "w").write(changed)
    print(f"ir_faults: {fault} {path}, {len(text)} characters down to {len(changed)}")


if __name__ == "__main__":
    main()
