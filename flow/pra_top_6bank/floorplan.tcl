# ----------------------------------------------------------------------------
# floorplan.tcl  pra_top_6bank bank rows, channels and spine
# ----------------------------------------------------------------------------
# The strip's floorplan with three banks a side: banks 0 to 2 west of the
# spine from the west end, banks 3 to 5 east of it from the east end and
# mirrored, so that chains 0 to 3 and the lanes keep their sides.
source flow/pra_top/floorplan.tcl
