# ----------------------------------------------------------------------------
# setup.tcl  pra_top strip outline, corridors and flow settings
# ----------------------------------------------------------------------------

# ---- design -------------------------------------------------------------------
set sdc_files        {func constraints/pra_top_func.sdc shift constraints/pra_top_shift.sdc}
set bank_master      pra_bank
set banks_per_side   4

# ---- bank views ---------------------------------------------------------------
# The placed partition's abstract and timing views; BANK_VIEWS points the
# top at another set, such as views written from the clock tree stage.
set bank_views [expr {[info exists ::env(BANK_VIEWS)] ? $::env(BANK_VIEWS) : "build/pra_bank/views"}]
set bank_lef         $bank_views/pra_bank.lef
set bank_libs        [dict create \
    slow    $bank_views/pra_bank_SS.lib \
    fast    $bank_views/pra_bank_FF.lib \
    typical $bank_views/pra_bank_TT.lib]

# The library reads the kit's views; the bank's abstract and the Liberty of
# the stage's corner are added to them here.
lappend cell_lefs $bank_lef
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
    global bank_libs
    concat [kit_corner_libs $corner] [list [dict get $bank_libs $corner]]
}

# ---- outline ------------------------------------------------------------------
# The strip height is a corridor above and below one bank. The width keeps
# the strip at 6:1: four banks a side with their channels and an end margin
# at each end, and the spine takes what is left, but never less than its
# minimum. The die is rounded up to whole rows and sites.
set lef_handle [open $bank_lef]
set lef_text   [read $lef_handle]
close $lef_handle
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> bank_width bank_height]} {
    error "no SIZE in $bank_lef"
}

set corridor_north   14.0
set corridor_south   14.0
set channel          10.0
set spine_min        30.0
set end_margin        3.0
set strip_aspect      6.0
set core_margin       0.540

set strip_height [expr {$corridor_south + $bank_height + $corridor_north}]
set die_height   [expr {2 * $core_margin + $row_height \
                        * ceil(($strip_height - 2 * $core_margin) / $row_height - 1e-6)}]
set rows_width   [expr {2 * $end_margin + 2 * $banks_per_side * $bank_width \
                        + 2 * ($banks_per_side - 1) * $channel}]
set strip_width  [expr {max($strip_aspect * $die_height, $rows_width + $spine_min)}]
set die_width    [expr {2 * $core_margin + $site_width \
                        * ceil(($strip_width - 2 * $core_margin) / $site_width - 1e-6)}]

# ---- rows and taps --------------------------------------------------------------
# The library cuts rows around every macro by sram_halo; at the top the
# macros are the banks.
set sram_halo        1.080
set tap_distance     25

# ---- routing ------------------------------------------------------------------
set pin_layer_h      M4
set pin_layer_v      M5
set min_layer        M2
set max_layer        M7

# ---- placement ----------------------------------------------------------------
# Spine cells fill to 45%; the corridors beside the banks take 10% during
# global placement.
set place_density    0.45
set corridor_density 10
