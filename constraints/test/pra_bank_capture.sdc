# ----------------------------------------------------------------------------
# pra_bank_capture.sdc  Bank partition, scan capture mode
# ----------------------------------------------------------------------------
set_cmd_units -time ps -capacitance fF

# ============================================================================
# Scan clock
# ============================================================================
# The top muxes scan_clk onto the bank's clock pin in test mode.
create_clock -name scan_clk -period 10000.0 [get_ports clk]
set_clock_uncertainty -setup 32.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================
# Capture: every flop loads its functional input and the clock gates follow
# their functional enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation, drivers, loads and port budgets
# ============================================================================
source constraints/pra_bank_ports.sdc
