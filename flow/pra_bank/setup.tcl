# ----------------------------------------------------------------------------
# setup.tcl  pra_bank outline, margins and flow settings
# ----------------------------------------------------------------------------

# ---- design -------------------------------------------------------------------
set sdc_files        {func constraints/pra_bank_func.sdc shift constraints/pra_bank_shift.sdc}
set scan_chains      4

# ---- outline ------------------------------------------------------------------
# Height is set by the slice strip (168 um less two 14 um corridors); width
# is solved for 54% utilization from the synthesized netlist with scan flops.
set die_width        105.192
set die_height       140.000
set core_margin      1.080
set target_util      54.0

# ---- SRAM placement -----------------------------------------------------------
set sram_halo        1.080
set tap_distance     25

# ---- routing ------------------------------------------------------------------
set pin_layer_h      M4
set pin_layer_v      M5
set min_layer        M2
set max_layer        M6

# ---- placement ----------------------------------------------------------------
set place_density    0.62
