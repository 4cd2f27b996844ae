# ----------------------------------------------------------------------------
# eco_modes.tcl  One sign-off mode timed at SS and FF
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/eco.tcl
set corners {slow fast}
set stage   $::env(STAGE)
set mode    $::env(MODE)
set ::clock_tree_built 1
open_stage $stage $mode
foreach name $corners { read_spef -corner $name $build/$stage.spef }

eco_report $build/reports/9_eco.modes.rpt "$stage $mode" [eco_figures]
