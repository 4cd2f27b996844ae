# ----------------------------------------------------------------------------
# sdc.tcl  One mode's constraints as the final layout resolves them
# ----------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# so the constraints are read on the final layout with its slow-corner
# parasitics and the propagated tree, and written out with that register
# named.
source flow/lib/common.tcl
read_views
read_db $build/$::env(STAGE).odb
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc [dict get $sdc_files $::env(MODE)]
write_sdc -no_timestamp $::env(SDC_OUT)
