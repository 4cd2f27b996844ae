# ----------------------------------------------------------------------------
# eco.tcl  ECO round on a routed layout
# ----------------------------------------------------------------------------
# Sourced by each level's eco.tcl after open_stage and the parasitics.

# ---- figures ----------------------------------------------------------------------
# Worst setup and hold slack per corner, with the counts of slew,
# capacitance and fanout violations.
proc eco_figures {} {
    global corners
    set figures [dict create]
    foreach corner $corners {
        dict set figures "setup $corner" [corner_slack $corner max]
        dict set figures "hold $corner"  [corner_slack $corner min]
    }
    dict set figures "slew"        [sta::max_slew_violation_count]
    dict set figures "capacitance" [sta::max_capacitance_violation_count]
    dict set figures "fanout"      [sta::max_fanout_violation_count]
    return $figures
}

proc eco_violated {figures} {
    dict for {name value} $figures {
        if {[string match "setup *" $name] || [string match "hold *" $name]} {
            if {$value ne "none" && $value < 0} { return 1 }
        } elseif {$value > 0} {
            return 1
        }
    }
    return 0
}

proc eco_report {file label figures} {
    set channel [open $file a]
    dict for {name value} $figures { puts $channel [format "%-8s %-12s %s" $label $name $value] }
    close $channel
}

# ---- change list ---------------------------------------------------------------------
# One change a line: resize INST MASTER, buffer NET MASTER [LOAD_PIN ...],
# reroute NET. A line that is not one of these stops the stage.
proc eco_read_changes {file} {
    set changes {}
    if {![file exists $file]} { return $changes }
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        set words [regexp -all -inline {\S+} $line]
        set verb  [lindex $words 0]
        set count [llength $words]
        if {!(($verb eq "resize" && $count == 3) || ($verb eq "buffer" && $count >= 3)
              || ($verb eq "reroute" && $count == 2))} {
            close $channel
            error "$file:$number: not a change: $line"
        }
        lappend changes $words
    }
    close $channel
    return $changes
}

proc eco_apply_changes {changes} {
    set block [ord::get_db_block]
    set nets  {}
    set index 0
    foreach change $changes {
        set arguments [lassign $change verb]
        switch $verb {
            resize {
                lassign $arguments name master_name
                set inst   [$block findInst $name]
                set master [[ord::get_db] findMaster $master_name]
                if {$inst eq "NULL" || $master eq "NULL"} { error "eco: resize $name $master_name: no such cell or master" }
                $inst swapMaster $master
                puts "eco: $name resized to $master_name"
            }
            buffer {
                set load_pins [lassign $arguments net_name master_name]
                if {[$block findNet $net_name] eq "NULL"} { error "eco: buffer on $net_name: no such net" }
                set options [list -buffer_cell $master_name -net $net_name \
                    -buffer_name eco_buffer_$index -net_name eco_net_$index]
                if {[llength $load_pins]} { lappend options -load_pins [get_pins $load_pins] }
                insert_buffer {*}$options
                lappend nets $net_name
                puts "eco: $master_name inserted on $net_name"
                incr index
            }
            reroute {
                lassign $arguments net_name
                if {[$block findNet $net_name] eq "NULL"} { error "eco: reroute $net_name: no such net" }
                lappend nets $net_name
            }
        }
    }
    return $nets
}

# ---- cell snapshot ---------------------------------------------------------------------
# Master and location of every cell, to find what a change or a repair
# added, resized or moved. The buffer names get a number appended, so new
# nets are found this way too.
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc eco_changed_nets {before} {
    set nets [dict create]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        incr count
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
        }
    }
    return [list $count [dict keys $nets]]
}

# ---- repair and incremental route -----------------------------------------------------
# Cells that were there before stay LOCKED while the new and resized ones
# are legalized, so that only the change moves.
proc eco_round {changes repair} {
    global build stage_name min_layer max_layer clock_min_layer fill_cells hold_margin
    set block [ord::get_db_block]
    set before [eco_snapshot]

    remove_fillers
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { lappend fixed $inst }
    }
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
    global_route -start_incremental

    set nets [eco_apply_changes $changes]
    if {!$repair && [llength $changes]} {
        set repair [eco_violated [eco_figures]]
        puts "eco: after the listed changes, repair [expr {$repair ? "needed" : "not needed"}]"
    }
    if {$repair} {
        repair_design
        repair_timing -setup -setup_margin 0
        repair_timing -hold -hold_margin 0
    }

    foreach inst $fixed { $inst setPlacementStatus LOCKED }
    detailed_placement
    foreach inst $fixed { $inst setPlacementStatus PLACED }
    check_placement -verbose

    lassign [eco_changed_nets $before] cells changed
    foreach name [lsort -unique [concat $nets $changed]] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $cells cells added, resized or moved, [llength [lsort -unique [concat $nets $changed]]] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/$stage_name.drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer -verbose 1

    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    return $cells
}

# ---- figures of the sign-off modes ---------------------------------------------------------
# Lines of eco_modes.tcl for one stage; a mode that is missing or a line
# that doesn't read stops the stage.
proc eco_modes_violated {file stage modes} {
    set channel [open $file]
    set seen {}
    set violated 0
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] ne $stage} continue
        set mode  [lindex $words 1]
        set value [lindex $words end]
        if {![string is double -strict $value] && $value ne "none"} {
            close $channel
            error "$file: no figure in: $line"
        }
        lappend seen $mode
        set kind [lindex $words 2]
        if {$kind in {setup hold}} {
            if {$value ne "none" && $value < 0} { set violated 1 }
        } elseif {$value > 0} {
            set violated 1
        }
    }
    close $channel
    foreach mode $modes {
        if {$mode ni $seen} { error "$file: no figures of $stage in mode $mode" }
    }
    return $violated
}
