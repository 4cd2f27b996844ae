# ----------------------------------------------------------------------------
# eco_timing.tcl  Threshold swaps on a routed layout
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/checks.tcl
if {[file exists flow/$design/checks.tcl]} { source flow/$design/checks.tcl }
source flow/lib/eco.tcl
set corners      {slow fast}
set start        $::env(START_STAGE)
set stage_name   $::env(ECO_STAGE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set ::clock_tree_built 1
open_stage $start func
foreach name $corners { read_spef -corner $name $build/$start.spef }

# ---- figures before ------------------------------------------------------------------
set record $build/reports/$stage_name.figures.rpt
file delete $record
eco_report $record before [eco_figures]
set before [eco_snapshot]

# ---- threshold swaps -----------------------------------------------------------------------
# Only a cell of the same footprint may replace another, so that no cell
# moves and no wire changes, and the clock tree is left out of the repair.
# The margin covers the few ps that flat timing reads worse than the level
# alone.
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp -setup_margin $setup_margin

set block   [ord::get_db_block]
set swapped 0
set moved   0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "eco: $name was added by a repair that may only swap cells" }
    lassign [dict get $before $name] master x y
    if {[list $x $y] ne [$inst getLocation]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} {
        incr swapped
        puts "eco: $name $master to [[$inst getMaster] getName]"
    }
}
if {$moved || [llength [dict keys $before]] != [llength [$block getInsts]]} {
    error "eco: $moved cells moved and [expr {[llength [$block getInsts]] - [dict size $before]}] added; a threshold swap moves none"
}
puts "eco: $swapped cells swapped to another threshold, none moved"

# ---- outputs ----------------------------------------------------------------------------------
# The wires are those of the start stage; the extraction is repeated so
# that the stage's parasitics come from its own layout.
check_stage $stage_name 1
save_stage $stage_name
write_verilog $build/$stage_name.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage_name.spef
foreach name $corners { read_spef -corner $name $build/$stage_name.spef }

eco_report $record after [eco_figures]
report_stage $stage_name
