# ----------------------------------------------------------------------------
# synth_top.tcl  Top synthesis with the bank as a black box
# ----------------------------------------------------------------------------
# Run as: gatesyn tools/synth_top.tcl, with DESIGN, SYNTH_FILES, SYNTH_SDC,
# SYNTH_OUT and THREADS in the environment. The bank is hardened on its
# own, so its RTL gives only its ports here; the layout links it to the
# bank's abstract.

source flow/lib/platform.tcl

set top    $::env(DESIGN)
set files  $::env(SYNTH_FILES)
set out    $::env(SYNTH_OUT)
file mkdir $out/reports

# ---- libraries ------------------------------------------------------------------
read_liberty [corner_libs slow]
read_lef $tech_lef
read_lef $cell_lefs
read_lef $sram_lef
set_dont_use $dont_use_cells
set_tie_cells -high [lrange $tie_cells 0 1] -low [lrange $tie_cells 2 3]
set_thread_count $::env(THREADS)

# ---- registers ---------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---- design and constraints -----------------------------------------------------------
read_rtl -top $top -language 1364-2005 -blackbox pra_bank $files
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---- clock muxes ------------------------------------------------------------------------
# The clock muxes are kit cells at the roots of the core and ring trees.
# dont_touch keeps them as written, so that neither clock leaks through the
# other's select.
set_dont_touch [get_cells -hierarchical *_clock_mux]

# ---- build ------------------------------------------------------------------------------
file delete -force $out/stages
synthesize -stages $out/stages

# ---- results ------------------------------------------------------------------------------
report_results             > $out/reports/1_synth.results.rpt
report_cell_usage          > $out/reports/1_synth.cells.rpt
report_estimate            > $out/reports/1_synth.estimate.rpt
report_checks -path_count 20 -format end > $out/reports/1_synth.paths.rpt
write_register_record      $out/reports/1_synth.registers.tsv

# Cells by threshold flavour, flops and area; the black-box banks are
# counted apart because they have no area here.
set counts [dict create R 0 L 0 SL 0 other 0]
set areas  [dict create R 0.0 L 0.0 SL 0.0 other 0.0]
set flops  0
set total  0
set boxes  0
foreach cell [get_cells *] {
    set ref  [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$ref eq "pra_bank"} { incr boxes; continue }
    set vt other
    regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    if {[regexp {^DFF} $ref]} { incr flops }
    incr total
}
set summary [open $out/reports/1_synth.summary.rpt w]
puts $summary [format "%-8s %8s %7s %12s" class cells share "area um2"]
foreach vt {R L SL other} {
    puts $summary [format "%-8s %8d %6.1f%% %12.2f" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt]]
}
puts $summary [format "%-8s %8d" total $total]
puts $summary [format "%-8s %8d" flops $flops]
puts $summary [format "%-8s %8d" banks $boxes]
close $summary

write_netlist $out/1_synth.v
