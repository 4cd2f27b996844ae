# ----------------------------------------------------------------------------
# pins.tcl  pra_top_6bank pin sides by interface
# ----------------------------------------------------------------------------
# The strip's pin plan about the middle of the shorter die.
source flow/pra_top/pins.tcl
