# ----------------------------------------------------------------------------
# eco.tcl  pra_top ECO on the routed and extracted layout
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/pra_top/checks.tcl
source flow/pra_top/clock_arrival.tcl
source flow/lib/eco.tcl
set corners    {slow fast}
set stage_name 9_eco
set ::clock_tree_built 1
open_stage 8_route
foreach name $corners { read_spef -corner $name $build/8_route.spef }

# ---- figures before ------------------------------------------------------------------
set record $build/reports/$stage_name.figures.rpt
file delete $record
set before [eco_figures]
eco_report $record before $before

# ---- change list and repair --------------------------------------------------------------
# A trial list may be given in ECO_CHANGES in place of the level's own.
set changes_file eco/$design.changes
if {[info exists ::env(ECO_CHANGES)]} { set changes_file $::env(ECO_CHANGES) }
set changes [eco_read_changes $changes_file]
set repair  [expr {[eco_violated $before]
                   || [eco_modes_violated $build/reports/$stage_name.modes.rpt 8_route {func shift}]}]
puts "eco: [llength $changes] listed changes, repair [expr {$repair ? "needed" : "not needed"}]"

if {[llength $changes] || $repair} {
    eco_round $changes $repair
    check_stage $stage_name 1
    save_stage $stage_name
    write_verilog $build/$stage_name.v
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build/$stage_name.spef
    foreach name $corners { read_spef -corner $name $build/$stage_name.spef }
} else {
    # Nothing to repair: the routed layout is written again as it is.
    check_stage $stage_name 1
    save_stage $stage_name
    write_verilog $build/$stage_name.v
    # Copied by content, since a copy that kept the old date would make
    # the stage look stale.
    set source [open $build/8_route.spef]
    set target [open $build/$stage_name.spef w]
    fcopy $source $target
    close $source
    close $target
}

# ---- figures after --------------------------------------------------------------------
eco_report $record after [eco_figures]
report_stage $stage_name
report_clock_arrivals $build/reports/$stage_name.clock.rpt
