# ============================================================================
# gds.py
# Slice GDS from the final DEF and the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db


def main(def_file, gds_file, design):
    platform = os.environ["PLATFORM_DIR"]

    # ------------------------------------------------------------------------
    # DEF with the platform's layer map
    # ------------------------------------------------------------------------

    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from anywhere else loses its vias with a warning only. The LEF
    # list is therefore given in full, with absolute paths.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefs = os.environ["LEF_FILES"].split() + [os.environ["MACRO_LEF"]]
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {def_file}")

    # ------------------------------------------------------------------------
    # Cell layouts in place of the LEF views
    # ------------------------------------------------------------------------

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(top)

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    # The SAT bank macro has no layout in the kit and stays an empty cell,
    # which sign-off takes as a black box. Any other empty cell is an error.
    errors = 0
    for cell in merged.each_cell():
        if cell.name == design:
            continue
        if cell.is_empty() and not re.fullmatch(r"fakeram_256x128", cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("gds: no vias")
        errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {gds_file} not written")

    merged.write(gds_file)
    print(f"gds: {gds_file}, {sum(1 for _ in merged.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds.py DEF GDS DESIGN")
    main(*sys.argv[1:])
