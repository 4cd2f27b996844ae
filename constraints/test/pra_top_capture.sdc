# ----------------------------------------------------------------------------
# pra_top_capture.sdc  Slice top, scan capture mode
# ----------------------------------------------------------------------------
set_cmd_units -time ps -capacitance fF

# ============================================================================
# Scan clock
# ============================================================================
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 32.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0 [get_clocks scan_clk]

# The core and ring clocks stop at the clock muxes in this mode.
# CLK_PERIOD_PS sets the period of a faster speed grade; without it clk runs
# at 937.5 MHz.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1066.67}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

create_clock -name ring_clk -period 5000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 32.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0 [get_clocks ring_clk]

# ============================================================================
# Mode
# ============================================================================
# Capture: both clock muxes pass scan_clk, so the core and ring domains run
# on one clock, every flop loads its functional input and the clock gates
# follow their functional enable. The crossings between the two domains are
# timed as plain single-cycle paths.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/pra_top_common.sdc
set scan_edge [at_mean_arrival scan_clk]

# ============================================================================
# scan_clk: scan chains, west edge
# ============================================================================
set_input_delay  {*}$scan_edge -max 4000.0 [get_ports scan_in*]
set_input_delay  {*}$scan_edge -min    0.0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 4000.0 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min    0.0 [get_ports scan_out*]

# ============================================================================
# scan_clk: functional ports
# ============================================================================
# The tester drives and strobes the functional ports against scan_clk with
# the scan budgets.
set data_inputs  [get_ports {req0_valid req0_data* req1_valid req1_data* gnt0_ready gnt1_ready ring_in_*}]
set data_outputs [get_ports {req0_ready req1_ready gnt0_valid gnt0_data* gnt1_valid gnt1_data* ring_out_*}]
set_input_delay  {*}$scan_edge -max 4000.0 $data_inputs
set_input_delay  {*}$scan_edge -min    0.0 $data_inputs
set_output_delay {*}$scan_edge -max 4000.0 $data_outputs
set_output_delay {*}$scan_edge -min    0.0 $data_outputs

# ============================================================================
# Resets and strap
# ============================================================================
# Both resets are asserted asynchronously and enter only their two-flop
# synchronisers, clocked by scan_clk in this mode.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronisers take whichever edge the reset meets, so they have no hold.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# slice_id is a strap that never changes while the slice runs.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports slice_id*]
# A strap that never changes has no hold.
set_false_path -hold -from [get_ports slice_id*]
