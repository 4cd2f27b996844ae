# ----------------------------------------------------------------------------
# netlist.tcl  Hand-off netlist of one level's final stage
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
read_views
read_db $build/$::env(STAGE).odb

# Taps and fill have no signal pin and stay in the layout alone.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
