# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed bank against its floorplan and scan targets
# ----------------------------------------------------------------------------
# Targets come from the Quzhou-PRA architecture plan (Floorplan) and the
# requirements (Targets); the flow's own settings are checked against them.

# ---- targets ---------------------------------------------------------------------
set util_target     54.0
set util_tolerance   2.0
set keepout_min      1.0
set channel_min     14.0
set row_min         14.0
set chains_expected  4
set top_layer        M6
set pin_sides {
    top    {clk rst clear_start probe_*}
    bottom {commit_* result_* clear_busy almost_full idle}
    left   {scan_in* scan_en test_mode}
    right  {scan_out*}
}

# ---- database ----------------------------------------------------------------------
source flow/lib/platform.tcl
set build $::env(BUILD)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_db $build/$stage.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
proc um {dbu} { ord::dbu_to_microns $dbu }

set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "check_floorplan: %-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

# ---- utilization ---------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend srams $inst } else { lappend cells $inst }
}
set util [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($util - $util_target) <= $util_tolerance}] \
    [format "%.1f%% of %.0f um2 (target %.1f +- %.1f)" $util $core_area $util_target $util_tolerance]

# ---- SRAM orientation and channels ------------------------------------------------------
# Upright pairs: from west to east MY, R0, MY, R0, so that each pair's pins
# face the logic channel between them.
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
set orients [lmap inst $srams { $inst getOrient }]
verdict orientation [expr {$orients eq {MY R0 MY R0}}] "SRAMs west to east: $orients"

if {[llength $srams] == 4} {
    set gaps {}
    foreach {west east} $srams {
        lappend gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    }
    set narrow [lmap gap $gaps { expr {$gap < $channel_min ? $gap : [continue]} }]
    verdict channels [expr {![llength $narrow]}] [format "pair channels %s um (at least %.1f)" $gaps $channel_min]

    set middle [um [expr {([$core yMin] + [$core yMax]) / 2}]]
    set off {}
    foreach inst $srams {
        set box [$inst getBBox]
        lappend off [format %.2f [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] - $middle}]]
    }
    set band [expr {[tcl::mathfunc::max {*}[lmap o $off { expr {abs($o)} }]] <= 1.0}]
    verdict middle_band $band "SRAM centres from the core's middle: $off um"
}

# ---- rows beside the SRAMs ---------------------------------------------------------------
# A row piece shorter than 14 um beside a macro gets no tap.
set short {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $row_min} { lappend short [format "%s (%.2f um)" [$row getName] [um [$box dx]]] }
}
verdict rows [expr {![llength $short]}] "[llength $short] rows under $row_min um [lrange $short 0 2]"

# ---- keep-outs ---------------------------------------------------------------------------
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach sram $srams {
        set halo [$sram getBBox]
        set margin [ord::microns_to_dbu $keepout_min]
        if {[$box xMax] > [$halo xMin] - $margin && [$box xMin] < [$halo xMax] + $margin
            && [$box yMax] > [$halo yMin] - $margin && [$box yMin] < [$halo yMax] + $margin} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] cells within $keepout_min um of an SRAM [lrange $intruders 0 2]"

# ---- pin sides -------------------------------------------------------------------------------
set die [$block getDieArea]
set misplaced {}
set counted 0
dict for {side patterns} $pin_sides {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set match 1 } }
        if {!$match} continue
        incr counted
        set box [$bterm getBBox]
        switch $side {
            top    { set ok [expr {[$box yMax] == [$die yMax]}] }
            bottom { set ok [expr {[$box yMin] == [$die yMin]}] }
            left   { set ok [expr {[$box xMin] == [$die xMin]}] }
            right  { set ok [expr {[$box xMax] == [$die xMax]}] }
        }
        if {!$ok} { lappend misplaced "$name not $side" }
    }
}
set signal_pins [llength [lmap b [$block getBTerms] { expr {[$b getSigType] eq "SIGNAL" ? $b : [continue]} }]]
verdict pin_sides [expr {![llength $misplaced] && $counted == $signal_pins}] \
    "$counted of $signal_pins signal pins on their sides [lrange $misplaced 0 3]"

set clock_box [[$block findBTerm clk] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set centre  [um [expr {([$die xMin] + [$die xMax]) / 2}]]
verdict clock_pin [expr {abs($clock_x - $centre) <= 2.0}] [format "clk at x %.2f, centre %.2f" $clock_x $centre]

# ---- routing layers --------------------------------------------------------------------------
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high "[$bterm getName]:[$layer getName]" }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high "[$net getName]:[$layer getName]" }
        }
    }
}
set supply_layers [lsort -unique [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] : [continue]}
}]]
set channel [open flow/$::env(DESIGN)/setup.tcl]
regexp -line {^set max_layer\s+(\S+)} [read $channel] -> flow_layer
close $channel
verdict layers [expr {![llength $high] && $supply_layers eq $top_layer && $flow_layer eq $top_layer}] \
    "pins and grid up to $top_layer, supply pins on $supply_layers, flow routes to $flow_layer [lrange $high 0 3]"

# ---- scan chains ---------------------------------------------------------------------------------
# Follows each chain from scan_in[k] through buffers and inverters that
# repair may have put on it, scan input to QN, up to scan_out[k].
proc scan_loads {net} {
    set found {}
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} { lappend found $inst; continue }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lassign [scan_loads [$out getNet]] more more_ends
                    lappend found {*}$more
                    lappend ends {*}$more_ends
                }
            }
        }
    }
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend ends [$bterm getName] } }
    list $found $ends
}

set all_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { lappend all_flops [$inst getName] }
}
set on_chain [dict create]
set chain_faults {}
set chains 0
set lengths {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]} }]] {
    incr chains
    set net [[$block findBTerm $bterm] getNet]
    set length 0
    while 1 {
        lassign [scan_loads $net] flops ends
        if {[llength $flops] == 0 && [llength $ends] == 1} {
            set expected [string map {scan_in scan_out} $bterm]
            if {[lindex $ends 0] ne $expected} { lappend chain_faults "$bterm ends at [lindex $ends 0]" }
            break
        }
        if {[llength $flops] != 1 || [llength $ends]} {
            lappend chain_faults "$bterm forks after $length flops"
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $on_chain [$flop getName]]} { lappend chain_faults "$bterm loops at [$flop getName]"; break }
        dict set on_chain [$flop getName] $bterm
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { lappend chain_faults "$bterm stops at [$flop getName]"; break }
    }
    lappend lengths $length
}
set missing [lmap name $all_flops { expr {[dict exists $on_chain $name] ? [continue] : $name} }]
verdict scan_chains [expr {$chains == $chains_expected && ![llength $chain_faults] && ![llength $missing]}] \
    "$chains chains of [join $lengths {, }] flops, [llength $missing] of [llength $all_flops] flops off chain [lrange $chain_faults 0 2] [lrange $missing 0 2]"

# ---- verdict --------------------------------------------------------------------------------------
if {$failures} { error "check_floorplan: $failures targets missed" }
puts "check_floorplan: all targets met"
