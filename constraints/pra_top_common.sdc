# ----------------------------------------------------------------------------
# pra_top_common.sdc  Slice top derates, drivers, loads and helpers
# ----------------------------------------------------------------------------
# Read by the mode files after their clocks and case analysis.

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets count from the mean clock arrival at the registers
# ============================================================================
source /opt/signoff/sdc.tcl
