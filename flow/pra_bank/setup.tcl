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
# At 0.62 the logic packed into the band above the SRAMs and global routing
# overflowed where the two channels' wires cross it; 0.50 spreads it down
# the channels and into the south band.
set place_density    0.50

# ---- clock tree ---------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's mean clock wire. LVT buffers keep the insertion near its plan of
# 250 ps. A skew limit of 25 ps is below what the builder keeps back for
# legalizing and routing, so the tree is built as even as it can be, which
# leaves room for the SRAM clock pins that join it afterwards.
set clock_layer        M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_sram_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     25
set clock_max_slew     50
set sram_clock_pin     clk

# ---- hold repair ----------------------------------------------------------------
# Hold is repaired at SS and FF to 15 ps. Routing takes about 3 ps of it,
# and flat timing at the top reads hold inside a block some 5 ps worse.
set hold_margin        15

# ---- routing --------------------------------------------------------------------
set clock_min_layer    M4

# Capacity kept back from global routing, graded by layer: M2 and M3 lose
# most to pin access and to the rail vias, M4 to M6 are open but for the
# straps, which the router sees as blockages already.
set route_adjustments  {M2 0.30 M3 0.25 M4 0.15 M5 0.15 M6 0.15}
