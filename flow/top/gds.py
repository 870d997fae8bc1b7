# ============================================================================
# gds.py
# Top GDS from the final DEF, cell layouts and routed slices
# ============================================================================

import os
import sys

import klayout.db as db


def main(def_file, slice_lef, slice_gds, gds_file, design, slice_name):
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
    lefs = os.environ["LEF_FILES"].split() + [slice_lef]
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"gds: no cell {design} in {def_file}")
    if layout.cell(slice_name) is None:
        sys.exit(f"gds: no cell {slice_name} in {def_file}")

    # ------------------------------------------------------------------------
    # Cell layouts in place of the LEF views
    # ------------------------------------------------------------------------

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # The routed slice comes in under its own name, in place of the abstract.
    # Cells that the top already holds (standard cells and vias of the same
    # name) are not read again, so their shapes are not doubled. A via of the
    # same name must have the same shapes.
    routed = db.Layout()
    routed.read(slice_gds)
    if routed.cell(slice_name) is None:
        sys.exit(f"gds: no cell {slice_name} in {slice_gds}")
    if abs(routed.dbu - layout.dbu) > 1e-9:
        sys.exit(f"gds: {slice_gds} has a database unit of {routed.dbu}, the top {layout.dbu}")
    shared = []
    for cell in routed.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or cell.name == slice_name:
            continue
        shared.append(cell.name)
        if cell.name.startswith("VIA") and existing.bbox() != cell.bbox():
            sys.exit(f"gds: via {cell.name} differs between the top and {slice_gds}")

    abstract = layout.cell(slice_name)
    abstract.name = slice_name + "_abstract"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(slice_gds, options)
    routed_slice = layout.cell(slice_name)
    if routed_slice is None or routed_slice.is_empty():
        sys.exit(f"gds: {slice_name} was not read from {slice_gds}")
    for inst in list(top.each_inst()):
        if inst.cell_index == abstract.cell_index():
            inst.cell_index = routed_slice.cell_index()
    abstract.delete()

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
        if cell.is_empty() and cell.name != "fakeram_256x128":
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed")
            errors += 1
    slices = [inst for inst in merged.cell(design).each_inst() if inst.cell.name == slice_name]
    if len(slices) != 6:
        print(f"gds: {len(slices)} instances of {slice_name}, 6 expected")
        errors += 1
    slice_cell = merged.cell(slice_name)
    if slice_cell is None or slice_cell.child_cells() == 0:
        print(f"gds: {slice_name} holds no cells")
        errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    if vias == 0:
        print("gds: no vias")
        errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {gds_file} not written")

    merged.write(gds_file)
    print(f"gds: {gds_file}, {sum(1 for _ in merged.each_cell())} cells, {vias} via cells, "
          f"{len(shared)} cells shared with {slice_name}")


if __name__ == "__main__":
    if len(sys.argv) != 7:
        sys.exit("usage: gds.py DEF SLICE_LEF SLICE_GDS GDS DESIGN SLICE")
    main(*sys.argv[1:])
