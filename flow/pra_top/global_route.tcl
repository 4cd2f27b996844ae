# ----------------------------------------------------------------------------
# global_route.tcl  pra_top global route and repair on routed wires
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/pra_top/checks.tcl
source tools/net_layers.tcl
source flow/pra_top/clock_arrival.tcl
source flow/pra_top/ports.tcl
set corners {slow fast}
set ::clock_tree_built 1
open_stage 6_cts

# ---- layers and capacity -------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
route_nets_on_layers [get_nets clock_trunk*] $clock_trunk_layers

# ---- first route ------------------------------------------------------------------
global_route -congestion_iterations 100 -congestion_report_file $build/reports/7_global_route.congestion.rpt -verbose

# ---- repair on routed wires ----------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin

# ---- hold in shift mode ---------------------------------------------------------------
# The layout's own mode keeps test_mode at 0, so the paths between the
# core and ring flops, which share scan_clk in shift mode, are never
# checked for hold there. They are repaired in the shift constraints,
# then the layout's constraints are read again.
read_constraints shift
repair_timing -hold -hold_margin $shift_hold_margin
read_constraints
estimate_parasitics -global_routing

buffer_inputs "global route"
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
report_clock_arrivals $build/reports/7_global_route.clock.rpt
