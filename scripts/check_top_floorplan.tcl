# ----------------------------------------------------------------------------
# check_top_floorplan.tcl  Placed slice top against its floorplan targets
# ----------------------------------------------------------------------------

# ---- targets ---------------------------------------------------------------------
# The spine is held to the fill that the top's global placement aims at.
set spine_util_max   45.0
set channel_max      12.0
set corridor_min     14.0
set clock_offset_max  2.0
set top_layer        M7
set bank_layer       M6
set supply_layers    {M8 M9}
set pin_sides {
    north {clk scan_clk rst_n req0_* req1_*}
    south {gnt0_* gnt1_*}
    west  {ring_* slice_id* test_mode scan_en scan_in* scan_out*}
}
set middle_third {
    north {req0_* req1_*}
    south {gnt0_* gnt1_*}
}

# ---- database ----------------------------------------------------------------------
# The outline and the layers are also read from the flow's settings of the
# design, which the layout must match.
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/$stage.odb"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_db $database

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "check_top_floorplan: %-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

# ---- outline -----------------------------------------------------------------------
set die [$block getDieArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set outline_ok [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}]
verdict outline $outline_ok [format "die %.3f x %.3f um (%.2f:1), flow settings %.3f x %.3f um" \
    $width $height [expr {$width / $height}] $die_width $die_height]

# ---- banks, order and orientation -----------------------------------------------------
# Banks 0 to n/2-1 stand west of the spine from the west end, unflipped.
# Banks n/2 to n-1 stand east of it from the east end, mirrored (MY).
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set count [llength $banks]
set half  [expr {$count / 2}]
set placed {}
set expected {}
foreach inst $banks {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} { set index ? }
    lappend placed "$index:[$inst getOrient]"
}
for {set index 0} {$index < $half} {incr index} { lappend expected "$index:R0" }
for {set index [expr {$count - 1}]} {$index >= $half} {incr index -1} { lappend expected "$index:MY" }
set fixed [llength [lmap inst $banks { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? $inst : [continue]} }]]
verdict banks [expr {$count >= 2 && $count % 2 == 0 && $placed eq $expected && $fixed == $count}] \
    "$count $bank_master west to east $placed, $fixed fixed"

# ---- corridors, channels and spine ------------------------------------------------------
set boxes [lmap inst $banks { $inst getBBox }]
set rows_ly [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set rows_uy [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set aligned [expr {[llength [lsort -unique [lmap box $boxes { $box yMin }]]] == 1}]
set south [um [expr {$rows_ly - [$die yMin]}]]
set north [um [expr {[$die yMax] - $rows_uy}]]
verdict corridors [expr {$aligned && $south >= $corridor_min && $north >= $corridor_min}] \
    [format "south %.3f north %.3f um (at least %.1f), banks in one row: %s" $south $north $corridor_min \
        [expr {$aligned ? "yes" : "no"}]]

set channels {}
set spine_lx 0
set spine_ux 0
for {set index 1} {$index < $count} {incr index} {
    set gap [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes [expr {$index - 1}]] xMax]}]
    if {$index == $half} {
        set spine_lx [[lindex $boxes [expr {$index - 1}]] xMax]
        set spine_ux [[lindex $boxes $index] xMin]
    } else {
        lappend channels [format %.3f [um $gap]]
    }
}
set wide [lmap gap $channels { expr {$gap > $channel_max || $gap <= 0 ? $gap : [continue]} }]
verdict channels [expr {[llength $channels] == $count - 2 && ![llength $wide]}] \
    "[llength $channels] channels of $channels um (at most $channel_max)"

# The spine's share of the row band between the two bank rows, counted as
# the area of the cells and taps inside it, as for a partition.
set spine_area [expr {[um [expr {$spine_ux - $spine_lx}]] * [um [expr {$rows_uy - $rows_ly}]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $spine_ux) - max([$box xMin], $spine_lx)}]
    set dy [expr {min([$box yMax], $rows_uy) - max([$box yMin], $rows_ly)}]
    if {$dx > 0 && $dy > 0} { set used [expr {$used + [um $dx] * [um $dy]}] }
}
set spine_util [expr {$spine_area > 0 ? 100.0 * $used / $spine_area : 100.0}]
verdict spine [expr {$spine_util <= $spine_util_max}] \
    [format "%.1f%% of %.3f x %.3f um (at most %.1f)" $spine_util [um [expr {$spine_ux - $spine_lx}]] \
        [um [expr {$rows_uy - $rows_ly}]] $spine_util_max]

# ---- pin sides and middle thirds ---------------------------------------------------------
proc side_of {patterns name} {
    dict for {side list} $patterns {
        foreach pattern $list { if {[string match $pattern $name]} { return $side } }
    }
    return ""
}
set misplaced {}
set counted 0
set signal_pins 0
set third_lx [expr {[$die xMin] + [$die dx] / 3}]
set third_ux [expr {[$die xMin] + 2 * [$die dx] / 3}]
set spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr signal_pins
    set name [$bterm getName]
    set side [side_of $pin_sides $name]
    if {$side eq ""} { lappend misplaced "$name on no side"; continue }
    incr counted
    set box [$bterm getBBox]
    switch $side {
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$ok} { lappend misplaced "$name not $side" }
    set third [side_of $middle_third $name]
    if {$third eq ""} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < $third_lx || $x > $third_ux} { lappend misplaced "$name outside the middle third" }
    if {![dict exists $spans $third]} { dict set spans $third [list $x $x] }
    lassign [dict get $spans $third] low high
    dict set spans $third [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
}
set span_text [lmap {side span} $spans { format "%s %.1f to %.1f" $side [um [lindex $span 0]] [um [lindex $span 1]] }]
verdict pin_sides [expr {![llength $misplaced] && $counted == $signal_pins}] \
    [format "%d of %d signal pins on their sides, middle third %.1f to %.1f um (%s) %s" $counted $signal_pins \
        [um $third_lx] [um $third_ux] [join $span_text ", "] [lrange $misplaced 0 3]]

set clock_box [[$block findBTerm clk] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set centre  [um [expr {([$die xMin] + [$die xMax]) / 2}]]
verdict clock_pin [expr {abs($clock_x - $centre) <= $clock_offset_max && [$clock_box yMax] == [$die yMax]}] \
    [format "clk at x %.2f on the %s edge, centre %.2f" $clock_x \
        [expr {[$clock_box yMax] == [$die yMax] ? "north" : "wrong"}] $centre]

# ---- routing layers ----------------------------------------------------------------------
# The top's signals reach M7 and the bank's M6, and the supply grid must
# reach M8 and M9. Routed signal wires are sign-off's own check (routing,
# top_layer), so only the pins, the bank's abstract, the grid and the
# flow's layer range are read here.
proc level {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $top_layer]} {
                lappend high "[$bterm getName]:[[$box getTechLayer] getName]"
            }
        }
    }
}
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_shapes {}
foreach mterm [$bank_master_db getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] { lappend bank_shapes {*}[$mpin getGeometry] }
}
lappend bank_shapes {*}[$bank_master_db getObstructions]
foreach box $bank_shapes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $bank_layer]} {
        lappend high "$bank_master:[$layer getName]"
    }
}
set grid_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { lappend grid_layers [[$box getTechLayer] getName] }
        }
    }
}
set grid_layers [lsort -unique $grid_layers]
set grid_ok [expr {[llength [lmap layer $supply_layers { expr {$layer in $grid_layers ? $layer : [continue]} }]]
                   == [llength $supply_layers]}]
verdict layers [expr {![llength $high] && $grid_ok && $max_layer eq $top_layer}] \
    "signal pins up to $top_layer, $bank_master up to $bank_layer, grid on [join $grid_layers {, }], flow routes to $max_layer [lrange $high 0 3]"

# ---- verdict --------------------------------------------------------------------------------
if {$failures} { error "check_top_floorplan: $failures targets missed" }
puts "check_top_floorplan: all targets met"
