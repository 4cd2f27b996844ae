# ----------------------------------------------------------------------------
# pra_top_capture.sdc  Slice top, scan capture, for the view checks
# ----------------------------------------------------------------------------
# Capture is shift with the scan enable low: test_mode still sets both clock
# muxes to scan_clk, and every register captures its functional input.
source constraints/pra_top_shift.sdc
set_case_analysis 0 [get_ports scan_en]
