# ----------------------------------------------------------------------------
# paths.tcl  pra_top bank bus and port paths by slack
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
set stage $::env(STAGE)
open_stage $stage func
estimate_parasitics -placement

# Worst setup path over every path group that the selection reaches.
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args] {
        if {![llength $worst] || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {![llength $worst]} { return [list - - -] }
    list [sta::format_time [$worst slack] 1] [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]
}

set report [open $build/reports/$stage.paths.rpt w]
set detail $build/reports/$stage.paths_detail.rpt
file delete $detail

# Functional pins of a bank; the scan pins belong to the shift mode.
proc bus_pins {bank direction} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == $direction"] {
        if {![string match {scan_*} [get_property $pin lib_pin_name]]
            && [get_property $pin lib_pin_name] ne "test_mode"} { lappend pins $pin }
    }
    return $pins
}

# ---- banks by distance from the spine -----------------------------------------------
set block  [ord::get_db_block]
set middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend banks [list [$inst getName] [expr {abs($centre - $middle)}]]
}
set banks [lsort -real -index 1 $banks]

puts $report "Bank bus paths, setup at the slow corner (ps), nearest bank first"
puts $report [format "%-20s %9s %9s %9s  %s" bank "dist um" "to bank" "from bank" "worst start -> end"]
foreach item $banks {
    lassign $item name distance
    set inputs  [bus_pins $name input]
    set outputs [bus_pins $name output]
    lassign [worst_path -to $inputs]     to_slack to_start to_end
    lassign [worst_path -from $outputs]  from_slack from_start from_end
    set note [expr {$to_slack ne "-" && ($from_slack eq "-" || $to_slack < $from_slack)
                    ? "$to_start -> $to_end" : "$from_start -> $from_end"}]
    puts $report [format "%-20s %9.1f %9s %9s  %s" $name $distance $to_slack $from_slack $note]
}

# ---- ports and spine ----------------------------------------------------------------
set groups [dict create \
    "req* to registers"    [list -from [get_ports req*]] \
    "registers to gnt*"    [list -to [get_ports gnt*]] \
    "ring ports"           [list -through [get_ports ring_*]] \
    "scan ports"           [list -through [get_ports {scan_in* scan_out*}]] \
    "spine registers"      [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
set far [lindex $banks end 0]
dict set groups "spine to far bank"   [list -to   [bus_pins $far input]]
dict set groups "far bank to spine"   [list -from [bus_pins $far output]]

puts $report ""
puts $report "Worst path of each group, setup at the slow corner (ps)"
puts $report [format "%-20s %9s  %s" group slack "start -> end"]
dict for {name selection} $groups {
    lassign [worst_path {*}$selection] slack start end
    puts $report [format "%-20s %9s  %s -> %s" $name $slack $start $end]
    with_output_to_variable text { report_checks -path_delay max -fields {fanout cap slew} {*}$selection }
    set channel [open $detail a]
    puts $channel "==== $name"
    puts $channel $text
    close $channel
}
close $report
