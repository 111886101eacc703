#!/usr/bin/env python3
"""Copy a GDS with one wide TopMetal2 strap moved next to its neighbour, a TM2.bR fault."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from tm2_spacing import kit_rule  # noqa: E402


def main():
    source, target = sys.argv[1:3]
    gap = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
    metal, _, _, width, _ = kit_rule()
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    straps = list(top.shapes(layout.find_layer(*metal)).each())

    # the first upright wide strap with a neighbour to the east along its run
    for strap in straps:
        box = strap.bbox()
        if box.width() * layout.dbu <= width or box.height() < 10 * box.width():
            continue
        east = [other.bbox() for other in straps
                if other.bbox().left >= box.right and other.bbox().bottom < box.top and box.bottom < other.bbox().top]
        if not east:
            continue
        neighbour = min(east, key=lambda other: other.left)
        shift = neighbour.left - box.right - int(round(gap / layout.dbu))
        if shift <= 0:
            continue
        strap.transform(db.Trans(shift, 0))
        layout.write(target)
        print(f"tm2_faults: strap at x {box.left * layout.dbu:.2f} um moved {shift * layout.dbu:.2f} um east, "
              f"{gap:g} um from the strap at x {neighbour.left * layout.dbu:.2f} um")
        return
    sys.exit(f"tm2_faults: no wide TopMetal2 strap with a neighbour in {source}")


main()
