# ----------------------------------------------------------------------------
# equivalence_netlist.tcl  Netlist copy without inserted scan outputs
# ----------------------------------------------------------------------------
# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they are compared on neither side. Taps carry no logic and
# have no Liberty view.
source flow/lib/common.tcl
set stage $::env(STAGE)
read_views
read_db $build/$stage.odb

set block [ord::get_db_block]
foreach port [get_ports scan_out*] {
    odb::dbBTerm_destroy [$block findBTerm [get_full_name $port]]
}
write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_OUT)
