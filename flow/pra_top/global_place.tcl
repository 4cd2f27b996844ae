# ----------------------------------------------------------------------------
# global_place.tcl  pra_top global placement and spine scan chains
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/checks.tcl
open_stage 3_scan

# ---- first placement ----------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---- spine chains by location -------------------------------------------------------
source flow/pra_top/scan_stitch.tcl

# ---- electrical repair and second placement -------------------------------------------
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $place_density
global_connect

# ---- corridor caps off ----------------------------------------------------------------
# The corridor density caps only steer global placement. Legalization
# counts a capped blockage as a hard one over the fixed taps, so the caps
# are removed here; the soft channel blockages stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

check_stage 4_global_place 0
save_stage 4_global_place
report_stage 4_global_place
