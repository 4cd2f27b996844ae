# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and scan stitching
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/checks.tcl
open_stage 3_scan

# ---- first placement ----------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---- scan chains by location --------------------------------------------------------
source flow/lib/scan_stitch.tcl

# ---- electrical repair and second placement -------------------------------------------
# The chains add a load to every flop output, and scan_en now reaches
# every flop. Repair buffers both before the second placement, so that the
# buffers find their places among the logic.
estimate_parasitics -placement
repair_design
global_placement -timing_driven -incremental -density $place_density
global_connect

check_stage 4_global_place 0
save_stage 4_global_place
report_stage 4_global_place
