# ----------------------------------------------------------------------------
# pra_bank_capture.sdc  Bank partition, scan capture, for the view checks
# ----------------------------------------------------------------------------
# Capture is shift with the scan enable low. The clock pin still carries
# scan_clk, and test_mode, which the bank does not read, stays high.
source constraints/pra_bank_shift.sdc
set_case_analysis 0 [get_ports scan_en]
