# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, taps, pins and power grid
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
open_netlist $::env(NETLIST)

# ---- outline ------------------------------------------------------------------
# The core is a whole number of rows and sites inside the margin, so that
# the die keeps the outline of the slice plan.
set sites [expr {int(floor(($die_width  - 2 * $core_margin) / $site_width + 1e-6))}]
set rows  [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $sites * $site_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script
set_routing_layers -signal $min_layer-$max_layer

# ---- macros, taps, pins, grid ---------------------------------------------------
source flow/$design/floorplan.tcl

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

source flow/$design/pins.tcl
source flow/$design/pdn.tcl

save_stage 2_floorplan
report_stage 2_floorplan
