# GDS merge of duc4
import os
import re
import sys

import klayout.db as db

TOP = "duc4"
MACROS = ["fakeram7_256x32", "fakeregfile_64x64"]

# The kit ships no layout for its fake memories, so their cells stay empty
# and sign-off takes them as black boxes drawn by their LEF pins.
ALLOW_EMPTY = re.compile(r"fake.*")


def main(def_path, lane_lef, lane_gds, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Read the DEF with the kit's LEF and the lane's abstract
    print(f"gds: reading {def_path}")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lef_files += [os.path.join(platform, "lef", f"{name}.lef") for name in MACROS]
    lef_files.append(os.path.abspath(lane_lef))
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.dbu = options.lefdef_config.dbu
    layout.read(def_path, options)

    # Merge the cells' layouts, then the lane's
    # The lane's GDS holds the kit's cells too, under the same names and with
    # the same shapes, so reading it after the kit's adds nothing to them.
    for vt in ("L", "R", "SL"):
        path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
        print(f"gds: merging {path}")
        layout.read(path)
    print(f"gds: merging {lane_gds}")
    layout.read(lane_gds)

    # Keep only what the top places
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {TOP}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Check that every placed cell has a layout
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if ALLOW_EMPTY.fullmatch(cell.name):
                cell.ghost_cell = False
                print(f"gds: {cell.name} has no layout and stays an empty cell")
            else:
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:20])}")
    lane = layout.cell("lane")
    if lane is None or lane.is_empty():
        sys.exit("gds: the lane has no layout")
    lanes = sum(1 for _ in top.each_inst() if _.cell_index == lane.cell_index())
    if lanes != 4:
        sys.exit(f"gds: {lanes} lanes placed, 4 expected")

    # Write the merged layout
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(gds_path, save)
    print(f"gds: wrote {gds_path}, {sum(1 for _ in top.each_child_cell())} cells under {TOP}, {lanes} lanes")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: gds.py DEF LANE_LEF LANE_GDS GDS")
    main(*sys.argv[1:])
