# ----------------------------------------------------------------------------
# pra_bank_ports.sdc  Bank derates, drivers, loads and port budgets
# ----------------------------------------------------------------------------
# Read by the mode files after their clock and case analysis.

set bank_clock [get_name [lindex [get_clocks *] 0]]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays and the late side of its
# checks take 10%.
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ============================================================================
# Drivers and loads
# ============================================================================
# SDC_VIEWS leaves the driver out for the abstract timing views, which
# would otherwise fold it into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Every bank port has a register next to its pin, and the spine drives and
# captures the bank buses from registers with a whole cycle for the wire,
# so one set of budgets holds in every placement and in both modes.
source /opt/signoff/sdc.tcl
set at_clock [at_mean_arrival $bank_clock]

set input_max   600.0
set input_min    40.0
set output_max  600.0
set output_min    0.0

# ---- probe bus and control, north edge --------------------------------------
set north_inputs [get_ports {rst clear_start probe_*}]
set_input_delay  {*}$at_clock -max $input_max  $north_inputs
set_input_delay  {*}$at_clock -min $input_min  $north_inputs

# ---- commit and result bus, south edge ----------------------------------------
set south_inputs  [get_ports commit_*]
set south_outputs [get_ports {result_* clear_busy almost_full idle}]
set_input_delay  {*}$at_clock -max $input_max  $south_inputs
set_input_delay  {*}$at_clock -min $input_min  $south_inputs
set_output_delay {*}$at_clock -max $output_max $south_outputs
set_output_delay {*}$at_clock -min $output_min $south_outputs

# ---- scan, west and east edges ----------------------------------------------------
set scan_inputs  [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$at_clock -max $input_max  $scan_inputs
set_input_delay  {*}$at_clock -min $input_min  $scan_inputs
set_output_delay {*}$at_clock -max $output_max $scan_outputs
set_output_delay {*}$at_clock -min $output_min $scan_outputs
