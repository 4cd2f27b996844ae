# ----------------------------------------------------------------------------
# pins.tcl  pra_bank pin sides by interface
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

proc edge_span {from to} {
    global die_width
    format "%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}

# ---- north: clock, reset and probes ----------------------------------------------
# The clock enters at the middle of the north edge, where the top's trunk
# arrives; probes of lane 0 take the west half and those of lane 1 the east.
place_pin -pin_name clk -layer $pin_layer_v -location [list [expr {$die_width / 2}] $die_height] \
    -force_to_die_boundary

set control_north [port_names {rst clear_start}]
set_io_pin_constraint -pin_names $control_north -region top:[edge_span 0.44 0.56]

foreach lane {0 1} span {{0.08 0.42} {0.58 0.92}} {
    set probes [port_names [list probe_valid_$lane probe_bucket_$lane probe_fp_$lane probe_tag_$lane]]
    set_io_pin_constraint -pin_names $probes -region top:[edge_span {*}$span]
    set_io_pin_constraint -pin_names $probes -group -order
}

# ---- south: commits, results and flags -------------------------------------------
set flags_south [port_names {clear_busy almost_full idle}]
set_io_pin_constraint -pin_names $flags_south -region bottom:[edge_span 0.44 0.56]

foreach lane {0 1} span {{0.08 0.42} {0.58 0.92}} {
    set commits [port_names [list commit_valid_$lane commit_op_$lane commit_tag_$lane commit_slot_$lane]]
    set results [port_names [list result_valid_$lane result_claimed_$lane result_claim_slot_$lane \
                                  result_free_$lane result_free_slot_$lane]]
    set_io_pin_constraint -pin_names [concat $commits $results] -region bottom:[edge_span {*}$span]
    set_io_pin_constraint -pin_names [concat $commits $results] -group -order
}

# ---- west and east: scan --------------------------------------------------------
# Scan pins sit in the north band, clear of the SRAMs on the core edges.
# scan_out[k] lies level with scan_in[k], so that chain k runs straight
# across the channel to the next bank of the row.
set scan_pitch [expr {4 * 0.048}]
set scan_base  [expr {0.048 * round(($sram_y + $sram_h + $sram_halo + 4.0) / 0.048)}]
foreach port [port_names {scan_in}] {
    regexp {\[(\d+)\]} $port -> bit
    set y [expr {$scan_base + $bit * $scan_pitch}]
    place_pin -pin_name $port -layer $pin_layer_h -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [string map {scan_in scan_out} $port] -layer $pin_layer_h \
        -location [list $die_width $y] -force_to_die_boundary
}
set y [expr {$scan_base + $scan_chains * $scan_pitch}]
foreach port [port_names {scan_en test_mode}] {
    place_pin -pin_name $port -layer $pin_layer_h -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $scan_pitch}]
}

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -corner_avoidance 2.0 \
    -min_distance 2 -min_distance_in_tracks
