import os
import re
import shutil

import pya


# The platform's technology names its LEF and map files relative to the folder of the DEF read, so the
# merge uses a copy with absolute paths, written beside the output.
def runtime_technology(template, layers, lefs, folder):
    with open(template) as source:
        text = source.read()
    platform = os.path.dirname(os.path.realpath(template))
    entries = "".join(f"<lef-files>{os.path.realpath(lef)}</lef-files>" for lef in lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>|<lef-files\s*/>", lambda _: entries, text, count=1)
    text = re.sub(r"<map-file>(.*?)</map-file>",
                  lambda found: f"<map-file>{os.path.join(platform, found.group(1))}</map-file>", text)
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(template))
    with open(copy, "w") as target:
        target.write(text)
    shutil.copy(layers, folder)
    return copy


def cell_names(path):
    library = pya.Layout()
    library.read(path)
    return {cell.name for cell in library.each_cell()}


# A hardened block's own GDS takes the place of its abstract. Its cells that share a name with one already
# in the layout (the kit's cells) must be the same, and are taken once.
def drawn_layers(cell):
    layers = {}
    for index in cell.layout().layer_indexes():
        info = cell.layout().get_info(index)
        layers.setdefault((info.layer, info.datatype), pya.Region()).insert(cell.begin_shapes_rec(index))
    return layers


def same_cell(one, other):
    mine, theirs = drawn_layers(one), drawn_layers(other)
    return all((mine.get(key, pya.Region()) ^ theirs.get(key, pya.Region())).is_empty() for key in {*mine, *theirs})


def merge_block(layout, path):
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-9:
        raise RuntimeError(f"merge_gds: {path} has a database unit of {block.dbu}, the layout {layout.dbu}")
    name = block.top_cell().name
    if not layout.has_cell(name):
        raise RuntimeError(f"merge_gds: the layout places no {name}")
    clashes = [cell.name for cell in block.each_cell()
               if cell.name != name and layout.has_cell(cell.name) and not same_cell(layout.cell(cell.name), cell)]
    if clashes:
        raise RuntimeError(f"merge_gds: {path} draws {len(clashes)} cells unlike the layout's: {' '.join(clashes[:8])}")

    abstract = layout.cell(name)
    abstract.name = f"{name}_abstract"
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    drawn = layout.cell(name)
    for parent in list(abstract.each_parent_cell()):
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = drawn.cell_index()
    abstract.delete()
    return name


def main(def_path, gds_path, tech_path, layers_path, lefs, cells, blocks):
    for path in [def_path, tech_path, layers_path] + lefs + cells + blocks:
        if not os.path.isfile(path):
            raise RuntimeError(f"merge_gds: {path} is missing")

    technology = pya.Technology()
    technology.load(runtime_technology(tech_path, layers_path, lefs, os.path.dirname(gds_path) or "."))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.macro_layout_files = cells
    options.lefdef_config = config

    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    merged = [merge_block(layout, path) for path in blocks]

    # each placed cell takes its drawn layout, never the outline of its LEF
    drawn = set().union(*(cell_names(path) for path in cells), merged)
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    undrawn = sorted(name for name in placed if name not in drawn and not name.startswith("VIA"))
    if undrawn:
        raise RuntimeError(f"merge_gds: no drawn layout for {len(undrawn)} cells: {' '.join(undrawn[:8])}")

    # no time stamps, so that the same layout always streams to the same file, which sign-off
    # identifies by its hash
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(gds_path, save)
    print(f"merge_gds: {top.name}, {len(placed)} placed cells, written to {gds_path}")


main(layout_def, gds_out, technology_file, layer_file, lef_files.split(), cell_files.split(),
     globals().get("block_files", "").split())
