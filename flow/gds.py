# GDS merge
import os
import re
import sys

import klayout.db as db

MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]

# The kit ships no layout for its fake memories, so their cells stay empty
# and sign-off takes them as black boxes drawn by their LEF pins.
ALLOW_EMPTY = re.compile(r"fake.*")


def merge(def_path, gds_path, top="duc", macros=MACROS, block=None):
    # A hardened block that the top places is given as (cell, LEF, GDS, count)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Take the layer map and reader options from the platform's technology
    print(f"gds: reading {def_path}")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in macros]
    if block:
        lef_files.append(os.path.abspath(block[1]))
    config.lef_files = lef_files
    config.read_lef_with_def = False

    # Read every cell as a foreign cell, so that the DEF leaves them empty
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = options.lefdef_config.dbu
    layout.read(def_path, options)

    # Merge the cells' layouts, then the block's
    # The block's GDS holds the kit's cells too, under the same names and with
    # the same shapes, so reading it after the kit's adds nothing to them.
    for vt in ("L", "R", "SL"):
        path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
        print(f"gds: merging {path}")
        layout.read(path)
    if block:
        print(f"gds: merging {block[2]}")
        layout.read(block[2])

    # Keep only what the top places
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: the DEF has no cell {top}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top_cell.cell_index():
            cell.prune_cell()

    # Check that every placed cell has a layout
    missing = []
    for index in top_cell.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if ALLOW_EMPTY.fullmatch(cell.name):
                cell.ghost_cell = False
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
    placed = ""
    if block:
        name, _, _, count = block
        block_cell = layout.cell(name)
        if block_cell is None or block_cell.is_empty():
            sys.exit(f"gds: the {name} has no layout")
        copies = sum(1 for inst in top_cell.each_inst() if inst.cell_index == block_cell.cell_index())
        if copies != count:
            sys.exit(f"gds: {copies} copies of {name} placed, {count} expected")
        placed = f", {copies} of {name}"

    # Write the merged layout
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(gds_path, save)
    print(f"gds: wrote {gds_path}, {sum(1 for _ in top_cell.each_child_cell())} cells under {top}{placed}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    merge(sys.argv[1], sys.argv[2])
