# ----------------------------------------------------------------------------
# pdn.tcl  pra_top_6bank power grid and bumps
# ----------------------------------------------------------------------------
# The strip's grid and bump map on the shorter die: the bump columns keep
# the eight-bank slice's grid from the west edge (x = 29 + 50i um), as far
# as the die reaches.
source flow/pra_top/pdn.tcl
