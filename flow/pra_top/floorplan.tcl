# ----------------------------------------------------------------------------
# floorplan.tcl  pra_top bank rows, channels and spine
# ----------------------------------------------------------------------------

# ---- banks by query -------------------------------------------------------------
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks [$inst getName] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 2 * $banks_per_side} {
    error "pra_top holds [llength $banks] $bank_master instances, not [expr {2 * $banks_per_side}]"
}

# ---- clock muxes -------------------------------------------------------------------
# The select cells at the roots of the core and ring trees are kit cells
# that the RTL instantiates. dont_touch keeps repair from resizing, merging
# or buffering through them, which could let one clock reach the other's
# registers.
set clock_mux_cells [get_cells -quiet {*_clock_mux.u_select_*}]
if {[llength $clock_mux_cells] != 4} {
    error "pra_top holds [llength $clock_mux_cells] clock mux cells, not 4"
}
set_dont_touch $clock_mux_cells

# ---- bank rows --------------------------------------------------------------------
# Scan chains 0 to 3 run from bank 0 to bank 7 and start and end at west
# pins. Banks 0 to 3 therefore stand west of the spine from the west end
# inwards, and banks 4 to 7 east of it from the east end inwards, mirrored
# about the vertical axis so that their scan_in edge faces east. A chain
# then crosses one channel between neighbours, runs once from bank 3 to
# the east end, and leaves bank 7 beside the spine, so no scan wire spans
# the strip. The mirror also makes lane 0, which takes the west half of a
# bank's north edge, the outer lane on both sides.
set bank_y [expr {$core_margin + $row_height \
                  * ceil(($corridor_south - $core_margin) / $row_height - 1e-6)}]
set bank_pitch [expr {$bank_width + $channel}]

set index 0
foreach name $banks {
    if {$index < $banks_per_side} {
        set x      [expr {$end_margin + $index * $bank_pitch}]
        set orient R0
    } else {
        set x      [expr {$die_width - $end_margin - $bank_width \
                          - ($index - $banks_per_side) * $bank_pitch}]
        set orient MY
    }
    place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# ---- measured geometry ------------------------------------------------------------
set bank_boxes {}
foreach name $banks {
    set box [[$block findInst $name] getBBox]
    lappend bank_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                            { ord::dbu_to_microns $value }]
}
set bank_boxes [lsort -real -index 0 $bank_boxes]
set west_row [lrange $bank_boxes 0 [expr {$banks_per_side - 1}]]
set east_row [lrange $bank_boxes $banks_per_side end]
set spine_lx [lindex $west_row end 2]
set spine_ux [lindex $east_row 0 0]
set rows_ly  [lindex $bank_boxes 0 1]
set rows_uy  [lindex $bank_boxes 0 3]

set channels {}
foreach row [list $west_row $east_row] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        lappend channels [list [lindex $left 2] [lindex $right 0]]
    }
}

puts [format "floorplan: die %.3f x %.3f um (%.2f:1), banks %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $bank_width $bank_height]
puts [format "floorplan: corridors south %.3f north %.3f um, spine %.3f um, channels %s um" \
    $rows_ly [expr {$die_height - $rows_uy}] [expr {$spine_ux - $spine_lx}] \
    [join [lmap span $channels { format %.3f [expr {[lindex $span 1] - [lindex $span 0]}] }] " "]]

# ---- keep-outs --------------------------------------------------------------------
# Channels and end margins take only cells that the repair and clock steps
# insert: a soft blockage keeps spine logic out of them during global
# placement but lets buffers be legalised there.
foreach span $channels {
    create_blockage -soft -region [list [lindex $span 0] $rows_ly [lindex $span 1] $rows_uy]
}
create_blockage -soft -region [list 0 $rows_ly [lindex $west_row 0 0] $rows_uy]
create_blockage -soft -region [list [lindex $east_row end 2] $rows_ly $die_width $rows_uy]

# Beside the banks the corridors carry the bank buses: a density cap keeps
# room for their repeaters and tracks, and sends the spine's own logic,
# delay lines included, into the spine. Over the spine the corridors are
# part of it and stay uncapped.
foreach band [list [list 0 $rows_ly] [list $rows_uy $die_height]] {
    lassign $band band_ly band_uy
    create_blockage -max_density $corridor_density -region [list 0 $band_ly $spine_lx $band_uy]
    create_blockage -max_density $corridor_density -region [list $spine_ux $band_ly $die_width $band_uy]
}
