# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of one layout stage
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
read_views
read_db $build/$::env(STAGE).odb
write_verilog $::env(NETLIST_OUT)
