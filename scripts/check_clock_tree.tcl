# ----------------------------------------------------------------------------
# check_clock_tree.tcl  Bank clock insertion and skew, SRAMs included
# ----------------------------------------------------------------------------
# Insertion is the late arrival at the slow corner from the clk pin. Skew is
# the spread of the sinks' nominal arrivals (midway between early and late,
# so that the 5% derates do not count as skew) at the worst corner. Every
# flop and SRAM clock pin is a sink; clock gates are not.

# ---- targets ---------------------------------------------------------------------
# The Quzhou-PRA requirements (Targets) allow 595 ps from the chip's clock
# port, of which the architecture plan (Budgets) gives the top trunk 300 ps
# and a bank 40 ps of the 100 ps of skew.
set insertion_limit  295.0
set skew_limit        40.0

# ---- timing ------------------------------------------------------------------------
source flow/lib/common.tcl
set stage   [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "8_route"}]
set corners {slow typical fast}
set ::clock_tree_built 1
open_stage $stage func
set spef $build/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
}

set failures 0
proc verdict {item ok detail} {
    global failures
    puts [format "check_clock_tree: %-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr failures }
}

# ---- sinks -----------------------------------------------------------------------------
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sinks "[$inst getName]/$sram_clock_pin"
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks "[$inst getName]/CLK"
    }
}
set sram_count [llength [lsearch -all $sinks "*/$sram_clock_pin"]]
if {$sram_count != 4 || [llength $sinks] < 1000} {
    error "check_clock_tree: found [llength $sinks] sinks with $sram_count SRAM clock pins"
}

# ---- arrivals ------------------------------------------------------------------------------
# report_arrival prints '(clk ^) r EARLY:LATE' for the rising edge at the pin.
set worst_late   -inf
set worst_sink   ""
set worst_skew   -inf
set skew_detail  ""
foreach corner $corners {
    set low inf
    set high -inf
    foreach name $sinks {
        set pin [get_pins $name]
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "check_clock_tree: no clock arrival at $name ($corner): $text"
        }
        set nominal [expr {($early + $late) / 2.0}]
        if {$nominal < $low}  { set low $nominal;  set low_sink $name }
        if {$nominal > $high} { set high $nominal; set high_sink $name }
        if {$corner eq "slow" && $late > $worst_late} { set worst_late $late; set worst_sink $name }
    }
    set skew [expr {$high - $low}]
    puts [format "check_clock_tree: %-7s nominal %.1f to %.1f ps, skew %.1f ps (%s to %s)" \
        $corner $low $high $skew $low_sink $high_sink]
    if {$skew > $worst_skew} { set worst_skew $skew; set skew_detail "$corner, $low_sink to $high_sink" }
}

set insertion_ok [expr {$worst_late <= $insertion_limit}]
set skew_ok      [expr {$worst_skew <= $skew_limit}]
verdict insertion $insertion_ok \
    [format "%.1f ps at %s (slow corner, limit %.0f)" $worst_late $worst_sink $insertion_limit]
verdict skew $skew_ok \
    [format "%.1f ps over %d sinks, %s (limit %.0f)" $worst_skew [llength $sinks] $skew_detail $skew_limit]

# ---- record ----------------------------------------------------------------------------------
# CHECK_DESIGN names a speed grade's copy of the design in the record.
if {[info exists ::env(CHECK_RECORD)]} {
    set record_name [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : $design}]
    foreach {figure value limit ok} [list clock_insertion_ps $worst_late $insertion_limit $insertion_ok \
                                          clock_skew_ps $worst_skew $skew_limit $skew_ok] {
        exec python3 scripts/record_figure.py $::env(CHECK_RECORD) $record_name $figure [format %.1f $value] \
            $limit $stage [expr {$ok ? "PASS" : "FAIL"}]
    }
}
if {$failures} { error "check_clock_tree: $failures targets missed" }
puts "check_clock_tree: all targets met"
