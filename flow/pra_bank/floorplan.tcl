# ----------------------------------------------------------------------------
# floorplan.tcl  pra_bank SRAM columns and logic channels
# ----------------------------------------------------------------------------

# ---- SRAMs by query -------------------------------------------------------------
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} { error "pra_bank holds [llength $srams] $sram_master instances, not 4" }

set master     [[ord::get_db] findMaster $sram_master]
set sram_w     [ord::dbu_to_microns [$master getWidth]]
set sram_h     [ord::dbu_to_microns [$master getHeight]]

# ---- geometry -------------------------------------------------------------------
# Two mirrored pairs stand upright in the middle band: SRAM 0 (pins east)
# and SRAM 1 (pins west) face channel 0, SRAM 2 and SRAM 3 face channel 1.
# The outer SRAMs sit on the core edge and SRAMs 1 and 2 stand back to
# back, so that no row piece narrower than a channel is left beside them.
# The bottom edge lies on the 48 nm M4 grid, which keeps the M4 pins on track.
set channel    [expr {($core_ux - $core_lx - 4 * $sram_w) / 2}]
set sram_y     [expr {0.048 * round(($die_height - $sram_h) / 2 / 0.048)}]

set columns [list \
    [list $core_lx                                   MY] \
    [list [expr {$core_lx + $sram_w + $channel}]     R0] \
    [list [expr {$core_lx + 2 * $sram_w + $channel}] MY] \
    [list [expr {$core_ux - $sram_w}]                R0]]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $channel]

# ---- placement ------------------------------------------------------------------
foreach name $srams column $columns {
    lassign $column x orient
    place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
