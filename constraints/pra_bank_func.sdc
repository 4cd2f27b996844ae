# ----------------------------------------------------------------------------
# pra_bank_func.sdc  Bank partition, functional mode
# ----------------------------------------------------------------------------
set_cmd_units -time ps -capacitance fF

# ============================================================================
# Core clock
# ============================================================================
# CLK_PERIOD_PS sets the period of a faster speed grade; without it clk runs
# at 937.5 MHz.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1066.67}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ============================================================================
# Variation, drivers, loads and port budgets
# ============================================================================
source constraints/pra_bank_ports.sdc
