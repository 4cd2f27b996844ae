# ----------------------------------------------------------------------------
# detail_place.tcl  Repair, legalization and the placed netlist
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/checks.tcl
open_stage 4_global_place

# ---- repair on placed wires -------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0

# ---- legal placement --------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

check_stage 5_place 1
save_stage 5_place
write_verilog $build/5_place.v
report_stage 5_place
