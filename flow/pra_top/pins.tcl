# ----------------------------------------------------------------------------
# pins.tcl  pra_top pin sides by interface
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

# Spreads ports evenly over a stretch of one edge, in name order.
proc spread_pins {ports edge from to} {
    global die_width die_height pin_layer_h pin_layer_v
    set step [expr {($to - $from) / [llength $ports]}]
    set at   [expr {$from + $step / 2}]
    foreach port $ports {
        switch $edge {
            top    { place_pin -pin_name $port -layer $pin_layer_v -location [list $at $die_height] -force_to_die_boundary }
            bottom { place_pin -pin_name $port -layer $pin_layer_v -location [list $at 0] -force_to_die_boundary }
            left   { place_pin -pin_name $port -layer $pin_layer_h -location [list 0 $at] -force_to_die_boundary }
        }
        set at [expr {$at + $step}]
    }
}

set middle     [expr {$die_width / 2}]
set lane_span  26.0
set pin_pitch  0.192

# ---- north: clocks, reset and request lanes ----------------------------------------
# clk enters at the middle of the north edge, above the spine, where the
# trunk to the banks starts; scan_clk and rst_n stand beside it. The
# request pins sit over the spine, lane 0 west of the clock and lane 1 east
# of it, four M5 tracks apart, so that request wires stay out of the
# corridors.
place_pin -pin_name clk      -layer $pin_layer_v -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name scan_clk -layer $pin_layer_v -location [list [expr {$middle + 0.5}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n    -layer $pin_layer_v -location [list [expr {$middle - 0.5}] $die_height] -force_to_die_boundary

set lane0 [port_names {req0_*}]
set lane1 [port_names {req1_*}]
spread_pins $lane0 top [expr {$middle - 1.0 - $pin_pitch * [llength $lane0]}] [expr {$middle - 1.0}]
spread_pins $lane1 top [expr {$middle + 1.0}] [expr {$middle + 1.0 + $pin_pitch * [llength $lane1]}]

# ---- south: grant links -------------------------------------------------------------
spread_pins [port_names {gnt0_*}] bottom [expr {$middle - $lane_span}] [expr {$middle - 1.0}]
spread_pins [port_names {gnt1_*}] bottom [expr {$middle + 1.0}] [expr {$middle + $lane_span}]

# ---- west: register ring and test ---------------------------------------------------
# The ring pins face the south corridor, which carries fewer bank wires
# than the north one and leads straight to the spine. The test pins face
# the north corridor, level with the scan pins in the banks' north band,
# so that chains 0 to 3 enter bank 0 and return from bank 7 by the
# shortest way.
spread_pins [port_names {ring_* slice_id}] left 1.0 [expr {$corridor_south - 1.0}]
spread_pins [port_names {test_mode scan_en scan_in scan_out}] left \
    [expr {$die_height - $corridor_north + 1.0}] [expr {$die_height - 1.0}]

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a side: [lrange $unplaced 0 9]" }
