#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_gds.py  Merged GDS with an empty, a missing and a changed cell
# ----------------------------------------------------------------------------
"""Write OUT/sub.gds, a block of its own, and OUT/block.gds, a top for
block.def in which INVx1_ASAP7_75t_R is empty, BUFx2_ASAP7_75t_R is
missing, a stray second top cell stands beside the design, and the merged
sub has lost a shape. check_gds.py must fail on it."""

import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

own = db.Layout()
own.dbu = 0.001
metal = own.layer(19, 0)
sub = own.create_cell("sub")
sub.shapes(metal).insert(db.Box(0, 0, 2000, 2000))
sub.shapes(metal).insert(db.Box(0, 3000, 2000, 5000))
own.write(str(out / "sub.gds"))

layout = db.Layout()
layout.dbu = 0.001
metal = layout.layer(19, 0)
top = layout.create_cell("block")
top.shapes(metal).insert(db.Box(0, 0, 20000, 100))
inverter = layout.create_cell("INVx1_ASAP7_75t_R")
merged = layout.create_cell("sub")
merged.shapes(metal).insert(db.Box(0, 0, 2000, 2000))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(1080, 1080)))
top.insert(db.CellInstArray(merged.cell_index(), db.Trans(10000, 2000)))
stray = layout.create_cell("stray")
stray.shapes(metal).insert(db.Box(0, 0, 100, 100))
layout.write(str(out / "block.gds"))
print(f"bad_gds: wrote {out / 'block.gds'} and {out / 'sub.gds'}")
