# ----------------------------------------------------------------------------
# eco_functional.tcl  pra_top functional ECO on the released layout
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/pra_top/checks.tcl
source flow/pra_top/clock_arrival.tcl
source flow/lib/eco.tcl
source flow/lib/eco_cones.tcl
set corners    {slow fast}
set start      $::env(START_STAGE)
set stage_name $::env(ECO_STAGE)
set prefix     $::env(ECO_PREFIX)
set ::clock_tree_built 1
open_stage $start
foreach name $corners { read_spef -corner $name $build/$start.spef }

# ---- figures before ------------------------------------------------------------------
set record $build/reports/$stage_name.figures.rpt
file delete $record
eco_report $record before [eco_figures]
set before [eco_snapshot]

# ---- cones of the patched RTL --------------------------------------------------------------
# The released cells stay where they are; the fillers make room for the new
# cells and are placed again after routing.
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
global_route -start_incremental

lassign [eco_apply_cones [eco_read_cones $::env(ECO_CONES)] $prefix] added removed
set channel [open $build/reports/$stage_name.removed.rpt w]
foreach line $removed { puts $channel $line }
close $channel
puts "eco: [llength $added] cells copied from the patched synthesis, [llength $removed] cells of the old cones removed"

# ---- listed changes ----------------------------------------------------------------------------
set nets [eco_apply_changes [eco_read_changes $::env(ECO_CHANGES)]]

set new_cells [dict create]
foreach inst $added { dict set new_cells [$inst getName] 1 }
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} { lappend fixed $inst }
}
foreach inst $fixed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---- incremental route ----------------------------------------------------------------------
lassign [eco_changed_nets $before] cells changed
set touched [lsort -unique [concat $nets $changed $::eco_cone_touched]]
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $cells cells added, resized or moved, [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build/reports/$stage_name.drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1

filler_placement $fill_cells
check_placement -verbose
global_connect

# ---- repair on the extracted layout ----------------------------------------------------------
# Judged on extracted parasitics, since estimates over the whole released
# layout would start repairs that it does not need.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage_name.spef
foreach name $corners { read_spef -corner $name $build/$stage_name.spef }
set figures [eco_figures]
eco_report $record routed $figures
if {[eco_violated $figures]} {
    puts "eco: the routed copy misses, repair round"
    eco_round {} 1
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/$stage_name.spef
    foreach name $corners { read_spef -corner $name $build/$stage_name.spef }
} else {
    puts "eco: the routed copy meets every figure, no repair"
}

# ---- outputs ----------------------------------------------------------------------------------
check_stage $stage_name 1
save_stage $stage_name
write_verilog $build/$stage_name.v

eco_report $record after [eco_figures]
report_stage $stage_name
report_clock_arrivals $build/reports/$stage_name.clock.rpt
