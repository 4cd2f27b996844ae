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

# ---- clock tree ---------------------------------------------------------------
# The trunk runs along the north corridor on M4 and M6 and the spine's
# leaves on M5; M5's values stand for all three in the estimate.
set clock_layer        M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     25
set clock_max_slew     50

# The bank trunk and its taps take the root buffer. Delay chains use the
# plain two-drive buffer, about 20 ps a stage at SS; the balance stops
# within half a stage.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_layers M6-M7
set delay_cell         BUFx2_ASAP7_75t_R
set delay_step         25.0
set bank_balance       10.0

# ---- hold repair --------------------------------------------------------------
# Flat timing reads hold inside a bank a few ps worse than the bank alone,
# and the near banks take spine paths with the least wire.
set hold_margin        15
set shift_hold_margin  10

# ---- routing capacity -----------------------------------------------------------
set clock_min_layer    M4
set route_adjustments  {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
