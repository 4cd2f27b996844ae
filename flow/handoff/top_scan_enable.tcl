# ----------------------------------------------------------------------------
# top_scan_enable.tcl  scan_en window at the pin, any bank count
# ----------------------------------------------------------------------------
# Every mode holds scan_en constant, so no timing view has an arc on it.
# Here it is freed in capture and launched at the rising edge of scan_clk
# at the pins. Its hold slack, which is negative, is how long it must wait
# after that edge, and its setup slack how late it may change before the
# next one.
source flow/lib/platform.tcl
set cell   $::env(DESIGN)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $cell

# ---- parasitics -----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
set banks [lmap inst [get_cells *] {
    if {[get_property $inst ref_name] ne "pra_bank"} continue
    get_full_name $inst
}]
if {[llength $banks] != $::env(BANK_COPIES)} {
    error "scan_enable: [llength $banks] pra_bank instances in $cell, not $::env(BANK_COPIES)"
}
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }

# ---- capture with scan_en freed ---------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock scan_clk [get_ports scan_en]

# ---- window -------------------------------------------------------------------------------------
set period [get_property [get_clocks scan_clk] period]
set sinks  [llength [find_timing_paths -from [get_ports scan_en] -path_delay max \
                         -group_path_count 100000 -endpoint_path_count 1]]
set setup  [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0]
set hold   [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
if {$setup eq "" || $hold eq ""} { error "scan_enable: scan_en reaches no timed pin" }

set after  [expr {-[sta::time_sta_ui [$hold slack]]}]
set before [expr {$period - [sta::time_sta_ui [$setup slack]]}]
puts [format "scan_enable: %s, %d pins, change from %.1f ps after a rising edge of scan_clk to %.1f ps before the next" \
          $corner $sinks $after $before]
puts "scan_enable: hold limit at [get_full_name [$hold pin]], setup limit at [get_full_name [$setup pin]]"
