# ----------------------------------------------------------------------------
# gds.py  Stream a routed DEF and its cells to GDS
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/lib/gds.py -rd top=NAME -rd def_file=DEF
#         -rd lyt=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd black_boxes=REGEX
#         -rd out_file=GDS
import re
import sys

import pya


def main():
    names = ("top", "def_file", "lyt", "lefs", "cells", "black_boxes", "out_file")
    missing = [name for name in names if name not in globals()]
    if missing:
        sys.exit("gds: missing -rd " + ", ".join(missing))

    # ---- DEF with the platform's layer map --------------------------------------
    # The LEF files are given with full paths, because a technology file
    # counts its own from the DEF's folder and a wrong one loses every via
    # with a warning only.
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: {def_file} has no cell {top}")

    # ---- cells from their own layouts --------------------------------------------
    # The DEF reader draws each cell from its LEF abstract; those drawings
    # are emptied and the library layouts read over them. Vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cells.split():
        layout.read(path)

    # ---- one top cell, every instance drawn ----------------------------------------
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    black_box = re.compile(black_boxes)
    errors = 0
    for cell in result.each_cell():
        if cell.name == top:
            continue
        if cell.is_empty() and not black_box.fullmatch(cell.name):
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"gds: ERROR cell {cell.name} is not placed in {top}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    result.write(out_file)
    print(f"gds: wrote {out_file}, {sum(1 for _ in result.each_cell())} cells")


main()
