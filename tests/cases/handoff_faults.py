#!/usr/bin/env python3
"""A sign-off run, routed views or hand-off folder with one fault that the hand-off must refuse."""

import json
import os
import shutil
import sys

OLD = 946684800


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


def report(run, target, change):
    with open(os.path.join(run, "report.json")) as source:
        data = json.load(source)
    change(data["inputs"])
    with open(os.path.join(target, "report.json"), "w") as text:
        json.dump(data, text, indent=1)


def flip(inputs, tail):
    keys = [key for key in inputs if key.endswith(tail)]
    if len(keys) != 1:
        sys.exit(f"handoff_faults: {len(keys)} inputs end in {tail}")
    inputs[keys[0]] = "0" * 64


def drop(inputs, tail):
    for key in [key for key in inputs if key.endswith(tail)]:
        del inputs[key]


def run_fault(fault, level, run, target):
    os.makedirs(os.path.join(target, "parasitics"), exist_ok=True)
    link(os.path.join(run, "timing"), os.path.join(target, "timing"))
    spefs = sorted(name for name in os.listdir(os.path.join(run, "parasitics")) if name.endswith(".spef"))
    for name in spefs:
        path = os.path.join(target, "parasitics", name)
        if fault == "stale_spef":
            # an extraction left from an earlier layout, with no hash of the DEF to tell
            if os.path.lexists(path):
                os.remove(path)
            with open(path, "w") as text:
                text.write("*SPEF \"IEEE 1481-1998\"\n")
            os.utime(path, (OLD, OLD))
        elif fault == "missing_spef" and name.startswith("typ"):
            if os.path.lexists(path):
                os.remove(path)
        else:
            link(os.path.join(run, "parasitics", name), path)
    changes = {
        "changed_def": lambda inputs: flip(inputs, f"{level}/final.def"),
        "changed_sdc": lambda inputs: flip(inputs, f"{level}_func.sdc"),
        "stale_spef": lambda inputs: drop(inputs, f"{level}/final.def"),
        "missing_spef": lambda inputs: None,
    }
    report(run, target, changes[fault])


def views_fault(routed, target):
    # routed views whose stamps name another database
    os.makedirs(target, exist_ok=True)
    for name in os.listdir(routed):
        path = os.path.join(target, name)
        if name.endswith(".stamp"):
            with open(os.path.join(routed, name)) as source:
                lines = [("0" * 64 + line[64:]) if line.rstrip().endswith("/final.odb") else line for line in source]
            with open(path, "w") as text:
                text.writelines(lines)
        else:
            link(os.path.join(routed, name), path)


def empty_fault(folder, target, name):
    # a hand-off folder with one file emptied
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for entry in os.listdir(folder):
        if entry != "MANIFEST.txt":
            link(os.path.join(folder, entry), os.path.join(target, entry))
    os.remove(os.path.join(target, name))
    open(os.path.join(target, name), "w").close()


def main():
    fault = sys.argv[1]
    if fault in ("changed_def", "changed_sdc", "stale_spef", "missing_spef"):
        level, run, target = sys.argv[2:5]
        run_fault(fault, level, run, target)
    elif fault == "other_database":
        views_fault(*sys.argv[2:4])
    elif fault == "empty_file":
        empty_fault(*sys.argv[2:5])
    else:
        sys.exit(f"handoff_faults: no fault named {fault}")


if __name__ == "__main__":
    main()
