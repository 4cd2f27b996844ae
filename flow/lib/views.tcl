# ----------------------------------------------------------------------------
# views.tcl  Abstract and one corner's timing view
# ----------------------------------------------------------------------------
# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold misses at the top. The drivers
# are left out of the constraints, or the view folds them into every arc.
source flow/lib/common.tcl
set stage  $::env(STAGE)
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

# A routed stage is timed on its extracted parasitics with the tree's
# propagated clocks; an earlier one on placement estimates.
set spef $build/$stage.spef
set ::env(SDC_VIEWS) 1
set ::clock_tree_built [file exists $spef]
open_stage $stage func
if {$::clock_tree_built} { read_spef $spef } else { estimate_parasitics -placement }

set tag [dict get $corner_tags $corner]
write_timing_model -library_name ${design}_$tag -cell_name $design $views/${design}_$tag.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
