# ----------------------------------------------------------------------------
# checks.tcl  Stage gates: constraints, macros and supplies
# ----------------------------------------------------------------------------

# ---- constraints ----------------------------------------------------------------
# Every endpoint and port must be timed in the layout's own mode.
proc check_constraints {stage} {
    global build
    log_begin $build/reports/$stage.check_setup.rpt
    set clean [check_setup -verbose]
    log_end
    if {!$clean} { error "$stage: unconstrained endpoints or ports, see $build/reports/$stage.check_setup.rpt" }
}

# ---- macros ------------------------------------------------------------------------
proc check_macros {stage} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "$stage: macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "$stage: macro $name lies outside the die"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "$stage: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { error "$stage: no macro found" }
}

# ---- supplies -----------------------------------------------------------------------
# Before legalization the cells are off their rails, so the grid is then
# checked as a floorplan grid.
proc check_supplies {stage legal} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "$stage: [llength $open] supply pins are not on a supply net, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        if {$legal} { check_power_grid -net $net } else { check_power_grid -net $net -floorplanning }
    }
}

proc check_stage {stage legal} {
    check_constraints $stage
    check_macros      $stage
    check_supplies    $stage $legal
}
