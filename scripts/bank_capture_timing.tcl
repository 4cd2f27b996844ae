# ----------------------------------------------------------------------------
# bank_capture_timing.tcl  Routed bank alone in scan capture
# ----------------------------------------------------------------------------
set corner   $::env(CORNER)
set bank_out $::env(BANK_OUT)
set out      $::env(OUT)
set sdc      [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/test/pra_bank_capture.sdc"}]
set scene    capture_$corner

source flow/lib/platform.tcl
set tag [dict get $corner_tags $corner]

# ---- inputs ----------------------------------------------------------------------------
set files [dict create \
    netlist $bank_out/layout/final.v \
    spef    $bank_out/parasitics/$tag.spef \
    sdc     $sdc]
dict for {kind path} $files {
    if {![file readable $path]} { error "bank_capture_timing: no $kind ($path)" }
}
file mkdir $out

foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog [dict get $files netlist]
link_design pra_bank
read_spef [dict get $files spef]

set ::clock_tree_built 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]

# ---- every register on scan_clk ------------------------------------------------------------
set clocked [llength [all_registers -clock scan_clk -clock_pins]]
set registers [llength [all_registers -clock_pins]]
if {$clocked != $registers} { error "bank_capture_timing: scan_clk reaches $clocked of $registers registers" }

# ---- slack ------------------------------------------------------------------------------
set report_file $out/bank_$scene.rpt
proc capture {args} {
    global report_file
    {*}$args >> $report_file
}
close [open $report_file w]
capture report_worst_slack -max
capture report_worst_slack -min
capture report_tns
capture report_checks -path_delay max -group_path_count 5 -format end
capture report_checks -path_delay max -fields {slew cap fanout} -digits 1
capture report_checks -path_delay min -group_path_count 5 -format end
capture report_checks -path_delay min -fields {slew cap fanout} -digits 1

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} { return none }
    return [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set inputs  [get_ports -quiet {probe_* commit_* rst clear_start scan_in*}]
set outputs [get_ports -quiet {result_* almost_full idle clear_busy scan_out*}]
set summary [dict create \
    setup_ps        [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold_ps         [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    inputs_setup_ps  [worst max -from $inputs] \
    inputs_hold_ps   [worst min -from $inputs] \
    outputs_setup_ps [worst max -to $outputs] \
    outputs_hold_ps  [worst min -to $outputs] \
    registers        $registers]

set channel [open $out/bank_summary.$scene.txt w]
dict for {key value} $summary { puts $channel [format "%-8s %-6s %-18s %s" bank $corner $key $value] }
close $channel
puts "bank_capture_timing: $scene [dict get $summary setup_ps] ps setup, [dict get $summary hold_ps] ps hold"
