# ----------------------------------------------------------------------------
# driver_view.tcl  Bank view written with the driver in its constraints
# ----------------------------------------------------------------------------
# The slow view as flow/lib/views.tcl writes it, but from the SDC with its
# set_driving_cell, which write_timing_model folds into every arc. The
# Liberty check must fail on it.
source flow/lib/common.tcl
unset -nocomplain ::env(SDC_VIEWS)
set ::clock_tree_built 1
open_stage $::env(STAGE) func
read_spef $build/$::env(STAGE).spef
write_timing_model -library_name pra_bank_SS -cell_name pra_bank $::env(LIB_OUT)
