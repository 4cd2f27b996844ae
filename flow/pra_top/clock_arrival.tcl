# ----------------------------------------------------------------------------
# clock_arrival.tcl  Clock arrivals at banks, spine and port registers
# ----------------------------------------------------------------------------

# Arrival of the rising clock edge at a pin, midway between early and late,
# at one corner; empty where no such edge arrives.
proc pin_arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc pin_window {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { return "" }
    return [list $early $late]
}

proc pin_slew {pin} {
    if {[catch { get_property $pin slew_max } slew] || $slew eq ""} { return 20.0 }
    return $slew
}

proc summary {values} {
    if {![llength $values]} { return [list 0 0 0 0] }
    set sorted [lsort -real $values]
    list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# ---- bank internal insertion ---------------------------------------------------------
# The bank's Liberty gives its shortest and longest clock path from the
# clk pin to a flop (min_ and max_clock_tree_path) by input slew; the rise
# tables are read at the slew that the pin sees.
proc bank_insertion {lib_file slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk"\)\s*\{(.*?)\n    \}} $text -> clock_pin]} { error "$lib_file: no clk pin" }
    set result {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $clock_pin]
        if {$at < 0} { error "$lib_file: no ${kind}_clock_tree_path on clk" }
        regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} [string range $clock_pin $at end] -> template values
        if {![regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"" $text -> index]} {
            error "$lib_file: no template $template"
        }
        set xs [split $index ,]
        set ys [split $values ,]
        set value [lindex $ys end]
        for {set i 1} {$i < [llength $xs]} {incr i} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set x1 [lindex $xs $i]
            if {$slew <= $x1} {
                set y0 [lindex $ys [expr {$i - 1}]]
                set y1 [lindex $ys $i]
                set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# ---- object groups -----------------------------------------------------------------------
proc bank_clock_pins {} {
    global bank_master
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
    }
    return $pins
}

# Clock pins of the top's own flops on a clock, clock gates and macros apart.
proc flop_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match ICG* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# Registers next to the request and grant pins: the first behind each req*
# input and the last ahead of each gnt* output.
proc port_register_pins {} {
    set found [dict create]
    foreach pin [get_fanout -from [get_ports req*] -endpoints_only] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] { dict set found [get_full_name $clock_pin] $clock_pin }
    }
    foreach pin [get_fanin -to [get_ports gnt*] -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        foreach clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] { dict set found [get_full_name $clock_pin] $clock_pin }
    }
    return [dict values $found]
}

proc arrivals {pins corner clock {stride 1}} {
    set values {}
    set index 0
    foreach pin $pins {
        if {$index % $stride == 0} {
            set value [pin_arrival $pin $corner $clock]
            if {$value ne ""} { lappend values $value }
        }
        incr index
    }
    return $values
}

# ---- report ------------------------------------------------------------------------------
# Arrivals in ps, midway between early and late, at each corner; a bank's
# flops count with the Liberty's insertion added to its pin.
proc report_clock_arrivals {file} {
    global corners bank_libs
    set channel [open $file w]
    foreach corner $corners {
        set lib [dict get $bank_libs $corner]
        puts $channel "Clock arrivals at $corner (ps)"
        puts $channel [format "%-22s %8s %8s %8s %8s %8s" point pins min mean max flops]
        set bank_means {}
        foreach pin [bank_clock_pins] {
            lassign [pin_window $pin $corner clk] early late
            lassign [bank_insertion $lib [pin_slew $pin]] inside_min inside_max
            set middle [expr {($early + $late) / 2.0}]
            lappend bank_means [expr {$middle + ($inside_min + $inside_max) / 2.0}]
            puts $channel [format "%-22s %8d %8.1f %8.1f %8.1f %8s" [get_full_name $pin] 1 $early $middle $late \
                [format "%.0f-%.0f" [expr {$middle + $inside_min}] [expr {$middle + $inside_max}]]]
        }
        lassign [summary [arrivals [flop_clock_pins clk] $corner clk]] count low mean high
        puts $channel [format "%-22s %8d %8.1f %8.1f %8.1f" "spine flops" $count $low $mean $high]
        set spine_mean $mean
        lassign [summary [arrivals [port_register_pins] $corner clk]] count port_low port_mean port_high
        puts $channel [format "%-22s %8d %8.1f %8.1f %8.1f" "port registers" $count $port_low $port_mean $port_high]
        lassign [summary [arrivals [flop_clock_pins ring_clk] $corner ring_clk]] count low mean high
        puts $channel [format "%-22s %8d %8.1f %8.1f %8.1f" "ring flops" $count $low $mean $high]
        lassign [summary $bank_means] count low mean high
        puts $channel [format "bank flop means %+.1f to %+.1f ps and port registers %+.1f to %+.1f ps off the spine mean" \
            [expr {$low - $spine_mean}] [expr {$high - $spine_mean}] \
            [expr {$port_low - $spine_mean}] [expr {$port_high - $spine_mean}]]
        puts $channel ""
    }
    close $channel
}
