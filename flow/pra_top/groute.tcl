# ----------------------------------------------------------------------------
# groute.tcl  pra_top trial global route and congestion report
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
open_stage 5_place

# ---- layers -----------------------------------------------------------------------
# Signals and the clock stay on M2 to M7, M8 and M9 carry power only. The
# adjustment is the platform's, so that the trial reads as the final route will.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# ---- route ------------------------------------------------------------------------
# The route may end with overflow, so that the report shows where the
# corridors run short. The clock nets have no tree yet: a net of over a
# thousand pins is left to clock tree synthesis rather than routed as one
# net across the strip.
set congestion_report $build/reports/6_groute.congestion.rpt
file delete $congestion_report
global_route -allow_congestion -congestion_iterations 100 -skip_large_fanout_nets 1000 \
    -congestion_report_file $congestion_report \
    -guide_file $build/6_groute.guide

# The router writes no report when nothing overflows; an empty one then
# tells the corridor check that the route finished clean.
if {![file exists $congestion_report]} { close [open $congestion_report w] }

estimate_parasitics -global_routing
save_stage 6_groute
report_stage 6_groute
