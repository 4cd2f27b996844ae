#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_gds.py  Hand-off GDS: every cell present, none empty
# ----------------------------------------------------------------------------
"""Read a hand-off GDS with KLayout's Python module and check that its one
top cell is the design, that every master that the final DEF places is a
cell of the GDS, that no cell is empty but the kit's black boxes, and that
each merged block equals the block's own GDS in outline, shapes per layer
and instances. Prints 'check_gds: PASS' or 'check_gds: FAIL'."""

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_gds: KLayout's Python module is missing; run this with $PYTHON_EXE")


def def_masters(path):
    masters, inside = set(), False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    sys.exit(f"check_gds: no COMPONENTS section in {path}")


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def signature(layout, cell):
    layers = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            layers[(info.layer, info.datatype)] = count
    return {"outline": str(cell.dbbox()), "instances": cell.child_instances(), "layers": layers}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--black-boxes", default="", help="regular expression for cells without layout")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a merged block and its own GDS")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    findings = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        findings.append(f"top cells {tops}, {args.top} expected")

    names = {cell.name for cell in layout.each_cell()}
    for master in sorted(def_masters(args.def_file) - names):
        findings.append(f"{master} is placed in the DEF but has no cell in the GDS")

    black_box = re.compile(args.black_boxes) if args.black_boxes else None
    empty = 0
    for cell in layout.each_cell():
        if shape_count(layout, cell) or cell.child_cells():
            continue
        if black_box and black_box.fullmatch(cell.name):
            continue
        empty += 1
        findings.append(f"cell {cell.name} is empty")

    for pair in args.block:
        name, path = pair.split("=", 1)
        if name not in names:
            findings.append(f"block {name} is not merged")
            continue
        own = db.Layout()
        own.read(path)
        if own.cell(name) is None:
            sys.exit(f"check_gds: {path} has no cell {name}")
        merged, alone = signature(layout, layout.cell(name)), signature(own, own.cell(name))
        for key in merged:
            if merged[key] != alone[key]:
                findings.append(f"block {name} differs from {path} in its {key}")

    for finding in findings[:40]:
        print(f"check_gds: {finding}")
    verdict = "FAIL" if findings else "PASS"
    print(f"check_gds: {verdict} {args.top}, {len(names)} cells, {empty} empty, {len(findings)} findings")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
