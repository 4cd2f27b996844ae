# ----------------------------------------------------------------------------
# pdn.tcl  pra_top_6bank power grid, M1 rails to M9 bumps
# ----------------------------------------------------------------------------

# ---- supply nets ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid ------------------------------------------------------------------
# Rails and the M5/M6 straps feed the spine and corridor rows. M7 crosses
# the banks and drops onto their M6 pins; a pair every 5.4 um keeps the
# drop at the bank pins within the top's share. M9 runs in pairs on the
# bump columns, VDD 3 um west of the column and VSS 3 um east, and M8 ties
# the columns together.
#
# The columns stand 50 um apart and half a pitch either side of the die's
# middle, rounded down to whole um, as they do on the eight-bank strip. Two
# columns then frame the spine, and its rows get a VDD and a VSS bump
# within half a pitch.
set bump_pitch   50.0
set bump_x0      [expr {floor(fmod($die_width / 2.0 - $bump_pitch / 2.0, $bump_pitch))}]
set bump_y0      34.0
set pair_offset   3.0
set m9_width      1.600

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  4.320 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  8.640 -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch  5.400 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.400 -pitch 10.000 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -starts_with POWER \
    -spacing [expr {2 * $pair_offset - $m9_width}] \
    -offset  [expr {$bump_x0 - $pair_offset - $core_margin}]

# Cut pitches keep the stacked vias apart by the deck's spacing, because
# pdngen's default arrays pack V5, V6 and V8 too tightly on ASAP7.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.058 0.308}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- bank grid ------------------------------------------------------------------
# The banks' supply pins are M6 straps across their width; the core's M7
# straps pass over every bank and take them by M6 to M7 vias.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---- bumps ----------------------------------------------------------------------
# A bump site at (x0 + 50i, 34 + 50j) um carries VDD where i + j is even
# and VSS where it is odd. Its feed point lies on its own net's M9 strap of
# that column; the files are the sources of the flow's own drop analysis.
set bump_size    16.0
set supply       [dict create VDD 0.63 VSS 0.0]
set straps       [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
}

set handles [dict create VDD [open $build/bumps_VDD.csv w] VSS [open $build/bumps_VSS.csv w]]
for {set i 0} {$bump_x0 + $i * $bump_pitch + $pair_offset < $die_width} {incr i} {
    set column [expr {$bump_x0 + $i * $bump_pitch}]
    for {set j 0} {$bump_y0 + $j * $bump_pitch < $die_height} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x   [expr {$net eq "VDD" ? $column - $pair_offset : $column + $pair_offset}]
        set y   [expr {$bump_y0 + $j * $bump_pitch}]
        set on_strap 0
        foreach centre [dict get $straps $net] {
            if {abs($centre - $x) < 0.01} { set on_strap 1 }
        }
        if {!$on_strap} { error "bump ($column, $y): no $net strap on M9 at x = $x" }
        puts [dict get $handles $net] [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_size [dict get $supply $net]]
    }
}
dict for {net handle} $handles { close $handle }
