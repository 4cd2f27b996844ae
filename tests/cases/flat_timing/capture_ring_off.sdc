# ----------------------------------------------------------------------------
# capture_ring_off.sdc  Capture SDC with scan_clk kept off the ring mux
# ----------------------------------------------------------------------------
# The ring domain then has no clock in capture, which flat timing must refuse.
source constraints/test/pra_top_capture.sdc
set_disable_timing -from B1 -to Y [get_cells u_ring_clock_mux.u_select_ao]
