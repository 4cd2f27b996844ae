# ----------------------------------------------------------------------------
# eco_cones.tcl  Copy of register fan-in cones into a routed layout
# ----------------------------------------------------------------------------
# Sourced by a level's functional ECO. The cone file comes from
# scripts/eco_cones.py.

# ---- read the cone file --------------------------------------------------------------
proc eco_read_cones {file} {
    set cones [dict create cells {} pins {} drives {}]
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
            cell  { dict lappend cones cells [lrange $fields 1 2] }
            pin   { dict lappend cones pins [lrange $fields 1 3] }
            drive { dict lappend cones drives [lrange $fields 1 2] }
            default {
                close $channel
                error "$file:$number: not a cone line: $line"
            }
        }
    }
    close $channel
    return $cones
}

# ---- nets of the cone file -----------------------------------------------------------------
# new:NAME is created once under the prefix; leaf:INSTANCE:PIN is the net
# on that pin of the layout, which must exist.
proc eco_cone_net {token prefix} {
    set block [ord::get_db_block]
    if {[regexp {^new:(.*)$} $token -> name]} {
        set net_name $prefix[string map {" " ""} $name]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        return $net
    }
    if {![regexp {^leaf:(.*):([^:]+)$} $token -> inst_name pin_name]} { error "eco: unread net $token" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no register $inst_name in the layout" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}leaf_[incr ::eco_leaf_nets]]
        $iterm connect $net
    }
    return $net
}

# ---- sweep of the old cone --------------------------------------------------------------------
# A cell whose outputs drive nothing any more is removed, and its inputs
# are followed in turn. Registers, macros and cells without outputs stay.
proc eco_sweep {nets} {
    set removed {}
    while {[llength $nets]} {
        set net  [[ord::get_db_block] findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} continue
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            continue
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set out [$iterm getNet]
            if {$out eq "NULL"} continue
            foreach other [$out getITerms] { if {[$other isInputSignal]} { set used 1 } }
            if {[llength [$out getBTerms]]} { set used 1 }
        }
        if {$used} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
        }
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            $iterm getNet
        }]
        lappend removed "[$inst getName] [$master getName]"
        lappend ::eco_cone_touched {*}$inputs
        odb::dbInst_destroy $inst
        foreach out $outputs {
            if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} { odb::dbNet_destroy $out }
        }
        lappend nets {*}$inputs
    }
    return $removed
}

# ---- place a new cell -------------------------------------------------------------------------
# At the mean of the placed cells it connects to, so that legalization
# only has to find the nearest free site.
proc eco_mean_location {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![$peer isPlaced]} continue
            if {[[$peer getMaster] isBlock]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# ---- the copy ---------------------------------------------------------------------------------
# Returns the new cells and the removed ones. Each register's old D net is
# swept once the register has moved to its new cone.
proc eco_apply_cones {cones prefix} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set added {}

    foreach cell [dict get $cones cells] {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco: no master $master_name for $name" }
        set inst_name $prefix[string map {" " ""} $name]
        if {[$block findInst $inst_name] ne "NULL"} { error "eco: $inst_name is already in the layout" }
        lappend added [odb::dbInst_create $block $master $inst_name]
    }

    foreach pin [dict get $cones pins] {
        lassign $pin name pin_name token
        set inst  [$block findInst $prefix[string map {" " ""} $name]]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin_name" }
        $iterm connect [eco_cone_net $token $prefix]
    }

    set old_nets {}
    foreach drive [dict get $cones drives] {
        lassign $drive register token
        set inst [$block findInst $register]
        if {$inst eq "NULL"} { error "eco: no register $register in the layout" }
        set iterm [$inst findITerm D]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [eco_cone_net $token $prefix]
        if {$old ne "NULL"} { lappend old_nets $old }
    }
    set ::eco_cone_touched [lsort -unique [lmap net $old_nets { $net getName }]]
    set removed [eco_sweep $::eco_cone_touched]

    # Cells that see only other new cells take their place from those, so
    # the mean is taken over a few passes.
    set unplaced $added
    for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
        set waiting {}
        foreach inst $unplaced {
            set location [eco_mean_location $inst]
            if {![llength $location]} { lappend waiting $inst; continue }
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
        }
        set unplaced $waiting
    }
    if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells reach no placed cell" }
    return [list $added $removed]
}
