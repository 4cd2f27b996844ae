# ----------------------------------------------------------------------------
# net_layers.tcl  Routing layers of single nets in the layout tool
# ----------------------------------------------------------------------------
# OpenROAD routes every signal net within one layer range. The layout tool
# keeps a range for single nets with set_net_routing, which both routers
# and the repairs follow.
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
