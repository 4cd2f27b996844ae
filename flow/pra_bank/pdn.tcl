# ----------------------------------------------------------------------------
# pdn.tcl  pra_bank power grid, M1 rails to M6 pins
# ----------------------------------------------------------------------------

# ---- supply nets ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid --------------------------------------------------------------------
# M6 straps are the partition's supply pins; the top drops onto them from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.320 -offset 1.080
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 1.080 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The V5 arrays get an explicit cut pitch, because the grid generator's own
# arrays between wide straps have broken the deck's cut spacing on ASAP7.
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.058 0.322}

# ---- SRAM grid ----------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro; the core's M5 straps
# pass over it and take them by M4 to M5 vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
