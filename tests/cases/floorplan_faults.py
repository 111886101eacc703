#!/usr/bin/env python3
"""Copy a placed DEF with one fault that the floorplan check must find."""

import re
import sys


def die_width(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return int(match.group(3))


def flip_sram(text):
    # a transmit bank turned over, so that its pins face north
    pattern = re.compile(r"^(\s*- \S*tx_bank\S* RM_IHPSG13_\S+ .*\)) N ;$", re.M)
    text, count = pattern.subn(r"\1 FS ;", text, count=1)
    return text, count


def move_pin(text, name):
    # a west pin moved to the east edge at the same height
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )\w+ ;")
    match = pattern.search(text)
    if not match:
        return text, 0
    start = match.group(0)
    moved = pattern.sub(lambda m: m.group(1) + str(die_width(text) - int(m.group(2))) + m.group(3) + "N ;", start)
    return text.replace(start, moved, 1), 1


def lower_pin(text, name, height):
    # a link port moved below its own partition
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) \w+ ;)")
    return pattern.subn(lambda m: m.group(1) + str(height) + m.group(3), text, count=1)


def move_cell(text, prefix, height):
    # the first placed cell whose name starts with the prefix moved to another height in the strip
    pattern = re.compile(r"^(\s*- " + re.escape(prefix) + r"\S* \S+ \+ PLACED \( -?\d+ )(-?\d+)( \) \w+ ;)$", re.M)
    return pattern.subn(lambda m: m.group(1) + str(height) + m.group(3), text, count=1)


def break_chain(text):
    # one flop's scan input left open
    pattern = re.compile(r" \( \S+ SCD \)")
    return pattern.subn("", text, count=1)


def main():
    fault, source, target = sys.argv[1:4]
    text = open(source).read()
    if fault == "flipped_sram":
        text, count = flip_sram(text)
    elif fault == "moved_pin":
        text, count = move_pin(text, "bb_tx_tdata[0]")
    elif fault == "broken_chain":
        text, count = break_chain(text)
    elif fault == "stray_link_port":
        text, count = lower_pin(text, "link0_tx_data[0]", 100000)
    elif fault == "stray_table":
        text, count = move_cell(text, "u_carrier_config.g_link\\[0\\]", 100000)
    elif fault == "stray_timer":
        text, count = move_cell(text, "u_frame_timer.", 4400000)
    else:
        sys.exit(f"floorplan_faults: no fault named {fault}")
    if count != 1:
        sys.exit(f"floorplan_faults: {fault} found nothing to change in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
