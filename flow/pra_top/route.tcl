# ----------------------------------------------------------------------------
# route.tcl  pra_top detailed route, fill and extraction
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/pra_top/checks.tcl
source flow/pra_top/clock_arrival.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage 7_global_route

# ---- detailed route ------------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1

# ---- antennas ---------------------------------------------------------------------
# ASAP7 has no diode cell, so any violation is mended with metal bridges.
set antennas [check_antennas -report_file $build/reports/8_route.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build/reports/8_route.drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -verbose 1
    check_antennas -report_file $build/reports/8_route.antenna.rpt
}

# ---- fill -----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

check_stage 8_route 1
save_stage 8_route
write_verilog $build/8_route.v

# ---- extracted timing ------------------------------------------------------------------
# The database is saved before extraction, which drops the router's patches.
# Each corner is read from the one extraction, as sign-off's single RC set.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/8_route.spef
foreach name $corners { read_spef -corner $name $build/8_route.spef }
report_stage 8_route
report_clock_arrivals $build/reports/8_route.clock.rpt
