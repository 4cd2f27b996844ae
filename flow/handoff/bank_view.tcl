# ----------------------------------------------------------------------------
# bank_view.tcl  Bank timing view of one mode and corner
# ----------------------------------------------------------------------------
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output. The constraints have no driver, or the view would fold
# it into every arc. The library takes the file's name.
source flow/lib/common.tcl
set stage  $::env(STAGE)
set corner $::env(CORNER)
set mode   $::env(MODE)

if {[info exists ::env(VIEW_SDC)]} { dict set sdc_files $mode $::env(VIEW_SDC) }
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
open_stage $stage $mode
read_spef $build/$stage.spef

set library [file rootname [file tail $::env(LIB_OUT)]]
write_timing_model -library_name $library -cell_name $design $::env(LIB_OUT)
