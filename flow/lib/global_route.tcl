# ----------------------------------------------------------------------------
# global_route.tcl  Global route and repair on routed wires
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/checks.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage 6_cts

# ---- layers and capacity -------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }

# ---- first route ------------------------------------------------------------------
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/7_global_route.congestion.rpt

# ---- repair on routed wires ----------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---- nets the repair touched ------------------------------------------------------------
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
global_connect

check_stage 7_global_route 1
save_stage 7_global_route
report_stage 7_global_route
