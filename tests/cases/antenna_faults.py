#!/usr/bin/env python3
"""Writes a copy of the top's GDS with a long stub of metal on one input pin, an antenna on its gate."""

import re
import sys

import klayout.db as pya

# drawing layers of the kit's metals
GDS_LAYERS = {"Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}
STUB_UM = 1000.0
STUB_WIDTH_UM = 0.5


def pin_centre(def_file, port):
    text = open(def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    entry = re.search(r"^\s*- " + re.escape(port) + r" \+ NET .*?;", text, re.M | re.S)
    if not units or not entry:
        sys.exit(f"antenna_faults: no pin {port} in {def_file}")
    if "DIRECTION INPUT" not in entry.group(0):
        sys.exit(f"antenna_faults: {port} is not an input")
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(0))
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\b", entry.group(0))
    if not shape or not placed or shape.group(1) not in GDS_LAYERS:
        sys.exit(f"antenna_faults: cannot read the pin {port}")
    scale = float(units.group(1))
    x = (int(placed.group(1)) + (int(shape.group(2)) + int(shape.group(4))) / 2) / scale
    y = (int(placed.group(2)) + (int(shape.group(3)) + int(shape.group(5))) / 2) / scale
    return shape.group(1), x, y


def main():
    source, def_file, target = sys.argv[1:4]
    port = sys.argv[4] if len(sys.argv) > 4 else "bb_rx0_tready"
    layer, x, y = pin_centre(def_file, port)
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cell()
    index = layout.layer(*GDS_LAYERS[layer])
    # the stub runs west from the pin's centre, out of the die, where no other shape stands
    stub = pya.DBox(x - STUB_UM, y - STUB_WIDTH_UM / 2, x, y + STUB_WIDTH_UM / 2)
    top.shapes(index).insert(stub)
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(target, save)
    print(f"antenna_faults: {STUB_UM:.0f} um of {layer} added on {port} at ({x:.3f}, {y:.3f}), written to {target}")


if __name__ == "__main__":
    main()
