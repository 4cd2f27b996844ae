# ----------------------------------------------------------------------------
# common.tcl  Stage set-up, loading and saving of the layout
# ----------------------------------------------------------------------------

# ---- stage environment ------------------------------------------------------
set design   $::env(DESIGN)
set build    $::env(BUILD)
set threads  $::env(THREADS)
set corner   slow

source flow/lib/platform.tcl
source flow/$design/setup.tcl

set_thread_count $threads
file mkdir $build/reports

# ---- loading ------------------------------------------------------------------
# A stage that sets corners to {slow fast} is timed at both, for hold
# repair behind the clock tree; the others load one corner.
proc read_views {} {
    global tech_lef cell_lefs sram_lef corner corners
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    if {[info exists corners] && [llength $corners] > 1} {
        define_corners {*}$corners
        foreach name $corners {
            foreach lib [corner_libs $name] { read_liberty -corner $name $lib }
        }
    } else {
        foreach lib [corner_libs $corner] { read_liberty $lib }
    }
}

# The layout is timed in functional mode with scan_en freed from its case
# analysis, so that placement and repair also see the shift paths (hold)
# and the scan enable tree. test_mode stays at 0, which keeps the scan
# clock off the clock muxes of a level that has them. A name in the
# constraints that matches nothing stops the stage.
proc read_constraints {{mode layout}} {
    global sdc_files rc_script dont_use_cells build
    set sdc [dict get $sdc_files [expr {$mode eq "layout" ? "func" : $mode}]]
    set log $build/reports/sdc_$mode.log
    log_begin $log
    read_sdc $sdc
    log_end
    set channel [open $log]
    set missed [regexp -all -line {^\[WARNING STA-\d+\].*not found} [read $channel]]
    close $channel
    if {$missed} { error "$sdc: $missed names match nothing, see $log" }
    if {$mode eq "layout"} { unset_case_analysis [get_ports scan_en] }
    source $rc_script
    set_dont_use $dont_use_cells
}

proc open_netlist {netlist} {
    global design
    read_views
    read_verilog $netlist
    link_design $design
    read_constraints
}

proc open_stage {name {mode layout}} {
    global build
    read_views
    read_db $build/$name.odb
    read_constraints $mode
}

# ---- saving -------------------------------------------------------------------
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}

# ---- reports ------------------------------------------------------------------
# Cells by threshold flavour (taps and fill apart), for the share of SLVT
# cells.
proc report_flavours {file} {
    set counts [dict create R 0 L 0 SL 0 tap 0 fill 0 macro 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set kind macro
        if {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } elseif {![$master isBlock]} {
            regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind
        }
        dict incr counts $kind
    }
    set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    set channel [open $file a]
    dict for {kind count} $counts { puts $channel [format "cells %-6s %7d" $kind $count] }
    puts $channel [format "slvt share %.1f%%" [expr {100.0 * [dict get $counts SL] / max(1, $logic)}]]
    close $channel
}

# Worst slack of one corner, for stages that load two: the least over the
# path groups that the report lists.
proc corner_slack {corner side} {
    with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
    set slack "none"
    foreach line [split $text "\n"] {
        if {![regexp {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $line -> value]} continue
        if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    return $slack
}

proc report_stage {name} {
    global build corners
    set path $build/reports/$name
    report_design_area                            > $path.area.rpt
    report_flavours                                 $path.area.rpt
    report_tns                                    > $path.timing.rpt
    report_worst_slack -max                      >> $path.timing.rpt
    report_worst_slack -min                      >> $path.timing.rpt
    if {[info exists corners] && [llength $corners] > 1} {
        set channel [open $path.timing.rpt a]
        foreach corner $corners {
            set setup [corner_slack $corner max]
            set hold  [corner_slack $corner min]
            puts $channel "worst slack $corner setup $setup hold $hold"
        }
        close $channel
    }
    report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} \
                                                 >> $path.timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                                  > $path.drv.rpt
}
