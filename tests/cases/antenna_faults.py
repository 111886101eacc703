#!/usr/bin/env python3
"""Writes a copy of the top's GDS without the antenna diodes that stand in its own cell."""

import sys

import klayout.db as pya


def main():
    source, target = sys.argv[1:3]
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cell()
    diodes = [inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_antennanp")]
    if not diodes:
        sys.exit(f"antenna_faults: no diode in {source}")
    for inst in diodes:
        inst.delete()
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(target, save)
    print(f"antenna_faults: {len(diodes)} diodes removed, written to {target}")


if __name__ == "__main__":
    main()
