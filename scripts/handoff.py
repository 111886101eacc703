#!/usr/bin/env python3
"""Hand-off files of one level: checks of their origin, copies with their sources, and the manifest."""

import argparse
import hashlib
import json
import os
import shutil
import sys


def fail(message):
    sys.exit(f"handoff: FAIL: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")


def read_report(run):
    path = os.path.join(run, "report.json")
    require(path, "sign-off report")
    try:
        with open(path) as source:
            report = json.load(source)
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")
    if not isinstance(report.get("inputs"), dict):
        fail(f"{path} has no inputs")
    return path, report


# The report names its inputs as the run was given them (build/LEVEL/final.def), so they are found by
# their path, or else by their end. An ECO's report also names the start of its frozen items, which
# ends alike.
def recorded_hash(report, tail, path=None):
    if path is not None and os.path.normpath(path) in report["inputs"]:
        return report["inputs"][os.path.normpath(path)]
    found = [value for key, value in report["inputs"].items() if key == tail or key.endswith("/" + tail)]
    if len(found) > 1:
        fail(f"the sign-off report lists {len(found)} inputs ending in {tail}")
    return found[0] if found else None


def record(sources, name, source):
    with open(sources, "a") as target:
        target.write(f"{name}\t{source}\n")


def copy(source, out, name, sources, note):
    target = os.path.join(out, name)
    shutil.copyfile(source, target + ".part")
    os.replace(target + ".part", target)
    record(sources, name, note)


def signed_off(options):
    level, layout, run = options.level, options.layout, options.run
    report_path, report = read_report(run)
    if report.get("verdict") != "PASS":
        fail(f"{report_path} says {report.get('verdict')}, not PASS")

    for name in ("final.odb", "final.def", "final.gds"):
        require(os.path.join(layout, name), "layout")

    # the run's extraction is of this layout: by the DEF's hash where the report has it, else by date
    definition = os.path.join(layout, "final.def")
    recorded_def = recorded_hash(report, f"{level}/final.def", definition)
    if recorded_def is not None and recorded_def != sha256(definition):
        fail(f"{definition} differs from the DEF that {report_path} signed off")
    recorded_gds = recorded_hash(report, f"{level}/final.gds", os.path.join(layout, "final.gds"))
    if recorded_gds is not None and recorded_gds != sha256(os.path.join(layout, "final.gds")):
        fail(f"{layout}/final.gds differs from the GDS that {report_path} signed off")
    parasitics = {}
    for corner in options.corners:
        spef = os.path.join(run, "parasitics", f"{corner}.spef")
        require(spef, "sign-off extraction")
        if recorded_def is None and os.path.getmtime(spef) < os.path.getmtime(definition):
            fail(f"{spef} is older than {definition}, and {report_path} records no hash of the DEF")
        parasitics[corner] = spef

    # constraints as the run resolved them, one file per mode and corner
    constraints = {}
    for mode in options.modes:
        sdc = f"flow/sdc/{level}_{mode}.sdc"
        recorded_sdc = recorded_hash(report, sdc)
        if recorded_sdc is None:
            fail(f"{report_path} records no hash of {sdc}")
        require(sdc, "constraints")
        if recorded_sdc != sha256(sdc):
            fail(f"{sdc} has changed since {report_path} signed it off")
        for corner in options.corners:
            effective = os.path.join(run, "timing", mode, corner, "effective.sdc")
            require(effective, "resolved constraints")
            constraints[mode, corner] = (sdc, recorded_sdc, effective)

    os.makedirs(options.out, exist_ok=True)
    sources = options.sources
    open(sources, "w").close()
    how = f"sign-off run {run}, verdict PASS"
    copy(os.path.join(layout, "final.odb"), options.out, f"{level}.odb", sources, f"{layout}/final.odb")
    copy(os.path.join(layout, "final.gds"), options.out, f"{level}.gds", sources, f"{layout}/final.gds ({how})")
    for corner, spef in parasitics.items():
        copy(spef, options.out, f"{level}_{corner}.spef", sources, f"{spef} ({how})")
    for (mode, corner), (sdc, recorded_sdc, effective) in constraints.items():
        name = f"{level}_{mode}_{corner}.sdc"
        target = os.path.join(options.out, name)
        with open(effective) as source, open(target + ".part", "w") as text:
            text.write(f"# {level} {mode} mode at {corner}, as the sign-off run timed it\n")
            text.write(f"# source {sdc} (sha256 {recorded_sdc}), resolved on the routed layout by {run}\n")
            text.write(source.read())
        os.replace(target + ".part", target)
        record(sources, name, f"{effective}, from {sdc} ({how})")
    print(f"handoff: {level}: layout {recorded_def or 'dated'} signed off by {report_path}, "
          f"{len(parasitics)} extractions, {len(constraints)} constraint files")


# The partition's hand-off views are the routed views that the top was laid out and signed off against.
def views(options):
    level, layout, routed = options.level, options.layout, options.routed
    database = {"final.odb": sha256(os.path.join(layout, "final.odb"))}
    extraction = os.path.join(layout, "extract", "parasitics")
    for name in sorted(os.listdir(extraction)) if os.path.isdir(extraction) else []:
        if name.endswith(".spef"):
            database[name] = sha256(os.path.join(extraction, name))
    if len(database) < 2:
        fail(f"no sign-off extraction of the partition in {extraction}")
    files = [f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in options.view_corners]
    for corner in options.view_corners:
        stamp = os.path.join(routed, f"views_{corner}.stamp")
        view = os.path.join(routed, f"{level}_{corner}.lib")
        require(stamp, "stamp of the routed view")
        require(view, "routed view")
        made_from = {}
        with open(stamp) as source:
            for line in source:
                words = line.split()
                if len(words) == 2 and os.path.basename(words[1]) in database:
                    made_from[os.path.basename(words[1])] = words[0]
        for name, digest in database.items():
            if made_from.get(name) != digest:
                fail(f"{view} was not made from the current {name} of {layout}")
        if os.path.getmtime(view) < os.path.getmtime(stamp):
            fail(f"{view} is older than the stamp of its inputs")

    report_path, report = read_report(options.top_run)
    if report.get("verdict") != "PASS":
        fail(f"{report_path} says {report.get('verdict')}, not PASS")
    for name in files:
        recorded = recorded_hash(report, f"{os.path.basename(routed)}/{name}")
        if recorded is None:
            fail(f"{report_path} records no hash of {name}")
        if recorded != sha256(os.path.join(routed, name)):
            fail(f"{routed}/{name} differs from the view that {report_path} read")

    os.makedirs(options.out, exist_ok=True)
    open(options.sources, "w").close()
    for name in files:
        copy(os.path.join(routed, name), options.out, name, options.sources,
             f"{routed}/{name}, the routed view that {report_path} read")
    print(f"handoff: {level}: {len(files)} routed views of the current layout, as the top's sign-off read them")


def copy_file(options):
    require(options.file, "input")
    for newer in options.not_older_than:
        require(newer, "input")
        if os.path.getmtime(options.file) < os.path.getmtime(newer):
            fail(f"{options.file} is older than {newer}, which it is made from")
    os.makedirs(os.path.dirname(options.to), exist_ok=True)
    open(options.sources, "w").close()
    copy(options.file, os.path.dirname(options.to), os.path.basename(options.to), options.sources, options.source)


def manifest(options):
    sources = {}
    for name in sorted(os.listdir(options.sources)):
        if not name.endswith(".txt"):
            continue
        with open(os.path.join(options.sources, name)) as text:
            for number, line in enumerate(text, 1):
                parts = line.rstrip("\n").split("\t")
                if len(parts) != 2 or not parts[0] or not parts[1]:
                    fail(f"{name} line {number}: unparsed source line")
                sources[parts[0]] = parts[1]

    present = sorted(name for name in os.listdir(options.dir) if name != "MANIFEST.txt")
    for name in options.expect:
        require(os.path.join(options.dir, name), "hand-off file")
    unexpected = sorted(set(present) - set(options.expect))
    if unexpected:
        fail(f"{options.dir} holds files that the hand-off does not make: {' '.join(unexpected)}")
    unsourced = [name for name in present if name not in sources]
    if unsourced:
        fail(f"no source recorded for {' '.join(unsourced)}")

    rows = [("file", "bytes", "sha256", "source")]
    for name in present:
        path = os.path.join(options.dir, name)
        rows.append((name, str(os.path.getsize(path)), sha256(path), sources[name]))
    target = os.path.join(options.dir, "MANIFEST.txt")
    with open(target + ".part", "w") as text:
        for row in rows:
            text.write("\t".join(row) + "\n")
    os.replace(target + ".part", target)
    total = sum(int(row[1]) for row in rows[1:])
    print(f"handoff: {os.path.basename(options.dir)}: {len(rows) - 1} files, {total / 1e6:.1f} MB, {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("signed-off", help="layout, extraction and constraints of the sign-off run")
    command.add_argument("--level", required=True)
    command.add_argument("--layout", required=True, help="folder of final.odb, final.def and final.gds")
    command.add_argument("--run", required=True, help="the level's sign-off run")
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--sources", required=True)
    command.set_defaults(run_command=signed_off)

    command = commands.add_parser("views", help="the partition's routed LEF and timing views")
    command.add_argument("--level", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--view-corners", nargs="+", required=True)
    command.add_argument("--top-run", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--sources", required=True)
    command.set_defaults(run_command=views)

    command = commands.add_parser("copy", help="one file and its source")
    command.add_argument("file")
    command.add_argument("--to", required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--not-older-than", nargs="*", default=[])
    command.add_argument("--sources", required=True)
    command.set_defaults(run_command=copy_file)

    command = commands.add_parser("manifest", help="check the expected files and list them")
    command.add_argument("--dir", required=True)
    command.add_argument("--sources", required=True)
    command.add_argument("--expect", nargs="+", required=True)
    command.set_defaults(run_command=manifest)

    options = parser.parse_args()
    options.run_command(options)


if __name__ == "__main__":
    main()
