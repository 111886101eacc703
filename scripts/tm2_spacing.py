import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")


def fail(message):
    print(f"FAIL: TM2.bR {message}")
    sys.exit(1)


def kit_layer(properties, name):
    for entry in properties.iter("properties"):
        if entry.findtext("name") == name:
            found = re.fullmatch(r"(\d+)/(\d+)", entry.findtext("source", "").strip())
            if found:
                return int(found.group(1)), int(found.group(2))
    fail(f"no layer {name} in the kit's layer properties")


# layers and limits as the kit's own deck has them
def kit_rule(kit=KIT):
    tech = os.path.join(kit, "libs.tech", "klayout", "tech")
    try:
        properties = ElementTree.parse(os.path.join(tech, "sg13g2.lyp"))
        with open(os.path.join(tech, "drc", "rule_decks", "sg13g2_tech_default.json")) as source:
            rules = json.load(source)["drc_rules"]
        space, width, run = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the kit's rule: {error}")
    return kit_layer(properties, "TopMetal2.drawing"), kit_layer(properties, "IND.drawing"), space, width, run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--kit", default=KIT)
    parser.add_argument("--expect-shapes", action="store_true")
    options = parser.parse_args()
    metal, inductor, space, width, run = kit_rule(options.kit)

    if not os.path.isfile(options.gds):
        fail(f"no layout at {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def region(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        shapes = db.Region(top.begin_shapes_rec(index))
        shapes.merge()
        return shapes

    # lines wider than the rule's width, opened from the merged shapes outside inductors
    lines = region(metal) - region(inductor)
    half = int(round(width / 2 / dbu))
    wide = lines.sized(-half).sized(half)

    # Shielding is off: with it, the wide line's own edge hides its neighbour, and a 3 um gap between two
    # 10 um straps passes unseen.
    projection = int(round(run / dbu)) + 1
    errors = lines.separation_check(wide, int(round(space / dbu)), min_projection=projection, shielded=False)
    near = lines.separation_check(wide, int(round(20 * space / dbu)), min_projection=projection, shielded=False)
    closest = min((pair.distance() * dbu for pair in near.each()), default=None)

    summary = f"{lines.count()} TopMetal2 shapes ({metal[0]}/{metal[1]}), {wide.count()} wider than {width:g} um"
    if closest is not None:
        summary += f", closest side by side {closest:.2f} um"
    print(f"figure: {top.name} {summary}")
    if options.expect_shapes and lines.is_empty():
        fail(f"{top.name} has no TopMetal2 shape to check")
    if errors.count():
        first = errors[0].first
        fail(f"{top.name}: {errors.count()} edge pairs closer than {space:g} um over more than {run:g} um, "
             f"first at ({first.p1.x * dbu:.2f}, {first.p1.y * dbu:.2f}) um")
    print(f"PASS: TM2.bR {top.name}: TopMetal2 lines wider than {width:g} um keep {space:g} um where they run "
          f"side by side over {run:g} um")


if __name__ == "__main__":
    main()
