# ----------------------------------------------------------------------------
# bank_capture_gates_shut.sdc  Bank capture SDC whose clock gates pass no edge
# ----------------------------------------------------------------------------
# The flops behind the clock gates then have no clock, which the bank run
# must refuse.
source constraints/test/pra_bank_capture.sdc
set_disable_timing -from CLK -to GCLK [get_cells -hierarchical *u_icg]
