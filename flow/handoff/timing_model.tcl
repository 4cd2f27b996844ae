# ----------------------------------------------------------------------------
# timing_model.tcl  Top timing view with the banks' netlist and parasitics
# ----------------------------------------------------------------------------
# One corner per session: with several loaded, every arc takes the slow
# corner's clock-to-output. The constraints have no driver, or the view
# would fold it into every arc. The library takes the file's name.
source flow/lib/platform.tcl
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design pra_top

# ---- parasitics -----------------------------------------------------------------------------
# Each bank copy takes the bank's SPEF under its instance path.
read_spef $::env(TOP_SPEF)
set banks [lsort -dictionary [lmap cell [get_cells *] {
    if {[get_property $cell ref_name] ne "pra_bank"} continue
    get_full_name $cell
}]]
if {[llength $banks] != 8} { error "timing_model: [llength $banks] pra_bank instances, not 8" }
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }

# ---- constraints and view -------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(FREE_PORTS)]} {
    unset_case_analysis [get_ports $::env(FREE_PORTS)]
    set_false_path -from [get_ports $::env(FREE_PORTS)]
}
set_propagated_clock [all_clocks]
set library [file rootname [file tail $::env(LIB_OUT)]]
write_timing_model -library_name $library -cell_name pra_top $::env(LIB_OUT)
