# ----------------------------------------------------------------------------
# gds.py  Stream the routed top with the banks' layout
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r flow/pra_top/gds.py -rd top=NAME -rd def_file=DEF
#         -rd lyt=LYT -rd lefs="LEF ..." -rd cells="GDS ..." -rd blocks="GDS ..."
#         -rd black_boxes=REGEX -rd out_file=GDS
import os
import re
import sys

import pya


def def_places(def_file, master):
    units = 1000.0
    places = []
    component = re.compile(r"^\s*-\s+\S+\s+" + re.escape(master) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match:
                places.append((round(int(match.group(1)) / units, 3), round(int(match.group(2)) / units, 3)))
    return sorted(places)


# KLayout ends with status 0 on sys.exit with a message, and drops the
# message, so every failure goes through here.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    sys.exit(1)


def main():
    names = ("top", "def_file", "lyt", "lefs", "cells", "blocks", "black_boxes", "out_file")
    missing = [name for name in names if name not in globals()]
    if missing:
        fail("gds: missing -rd " + ", ".join(missing))

    # ---- DEF with the platform's layer map --------------------------------------
    # The reader looks for a relative LEF path from the DEF's folder, and
    # makes an empty stand-in for a macro that it misses, so a mirrored
    # bank would be placed one bank width off. Every path is made absolute.
    technology = pya.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"gds: {def_file} has no cell {top}")

    block_names = {}
    for path in blocks.split():
        probe = pya.Layout()
        probe.read(path)
        block_names[path] = probe.top_cell().name
        if layout.cell(block_names[path]) is None:
            fail(f"gds: {top} places no {block_names[path]}")

    # ---- kit cells from their own layouts ----------------------------------------
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cells.split():
        layout.read(path)

    # ---- hardened blocks -----------------------------------------------------------
    # A block's stream repeats the kit cells and vias that it uses. The
    # abstract from the DEF is renamed out of the way, the block is read with
    # every cell that already stands skipped, and its instances are moved
    # onto the block's own cell.
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for path, block_name in block_names.items():
        abstract = layout.cell(block_name)
        abstract.name = block_name + "__abstract"
        layout.read(path, block_options)
        block = layout.cell(block_name)
        if block is None or block.is_empty():
            fail(f"gds: {path} gave no layout for {block_name}")
        moved = 0
        for instance in list(top_cell.each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = block.cell_index()
                moved += 1
        layout.delete_cell(abstract.cell_index())

        # Each copy must cover the box that the DEF gives it, its lower
        # left corner at the component's place in every orientation.
        placed = sorted((round(instance.dbbox().left, 3), round(instance.dbbox().bottom, 3))
                        for instance in top_cell.each_inst() if instance.cell_index == block.cell_index())
        if placed != def_places(def_file, block_name):
            fail(f"gds: {block_name} copies at {placed}, the DEF places them at {def_places(def_file, block_name)}")
        print(f"gds: {block_name} from {path}, {moved} instances at their DEF places")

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
        fail(f"gds: {errors} errors, nothing written")

    result.write(out_file)
    print(f"gds: wrote {out_file}, {sum(1 for _ in result.each_cell())} cells")


main()
