# ----------------------------------------------------------------------------
# pra_top_func.sdc  Slice top, functional mode
# ----------------------------------------------------------------------------
set_cmd_units -time ps -capacitance fF

# ============================================================================
# Clocks
# ============================================================================
# CLK_PERIOD_PS sets the period of a faster speed grade; without it clk runs
# at 937.5 MHz.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1066.67}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32.0 [get_clocks clk]
set_clock_uncertainty -hold  10.0 [get_clocks clk]

create_clock -name ring_clk -period 5000.0 [get_ports ring_clk]
set_clock_uncertainty -setup 32.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0 [get_clocks ring_clk]

# The scan clock stops at both clock muxes in this mode.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 32.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  10.0 [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: both clock muxes pass their own clock and scan shift is off.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/pra_top_common.sdc
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ============================================================================
# clk: request lanes, north edge
# ============================================================================
set request_inputs [get_ports {req0_valid req0_data* req1_valid req1_data*}]
set_input_delay  {*}$core_edge -max 480.0 $request_inputs
set_input_delay  {*}$core_edge -min   0.0 $request_inputs

# The ready lines go back to the flow classifier over the request link, so
# they take that link's budget.
set request_outputs [get_ports {req0_ready req1_ready}]
set_output_delay {*}$core_edge -max 480.0 $request_outputs
set_output_delay {*}$core_edge -min   0.0 $request_outputs

# ============================================================================
# clk: grant links, south edge
# ============================================================================
set grant_outputs [get_ports {gnt0_valid gnt0_data* gnt1_valid gnt1_data*}]
set_output_delay {*}$core_edge -max 430.0 $grant_outputs
set_output_delay {*}$core_edge -min   0.0 $grant_outputs

# The ready lines come from the session table engine over the grant link,
# so they take that link's budget.
set grant_inputs [get_ports {gnt0_ready gnt1_ready}]
set_input_delay  {*}$core_edge -max 430.0 $grant_inputs
set_input_delay  {*}$core_edge -min   0.0 $grant_inputs

# ============================================================================
# clk: core reset
# ============================================================================
# rst_n is asserted asynchronously and enters only the two-flop reset
# synchroniser on clk; its delay is bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The zero input delay only gives the layout's setup check a start clock
# for the synchroniser's first stage. It sets no budget, because the bound
# above replaces the setup check on every path from the port.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
# The synchroniser takes whichever edge the reset meets, so it has no hold.
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# ring_clk: register ring, west edge
# ============================================================================
set ring_inputs [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -max 2500.0 $ring_inputs
set_input_delay  {*}$ring_edge -min    0.0 $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_edge -max 2500.0 $ring_outputs
set_output_delay {*}$ring_edge -min    0.0 $ring_outputs

# ring_rst_n is asserted asynchronously and enters only the two-flop reset
# synchroniser on ring_clk; its delay is bounded by one ring period.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Zero input delay as a start clock for the layout's setup check, as for rst_n
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]
# The synchroniser takes whichever edge the reset meets, so it has no hold.
set_false_path -hold -from [get_ports ring_rst_n]

# slice_id is a strap that never changes while the slice runs; the ring
# node compares it with frame headers, so one ring period bounds it.
set_max_delay 5000.0 -ignore_clock_latency -from [get_ports slice_id*]
# Zero input delay as a start clock for the layout's setup check, as for rst_n
set_input_delay {*}$ring_edge 0.0 [get_ports slice_id*]
# A strap that never changes has no hold.
set_false_path -hold -from [get_ports slice_id*]

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================
# Ring to core: the request level enters the core's two-flop synchroniser,
# and the write bit, address and data are held while it is high, so each
# path needs only to arrive within one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Those signals are sampled only after the synchroniser has seen the level.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the acknowledge and the in-reset flag enter the ring node's
# two-flop synchronisers, and status and read data are held while the
# acknowledge is high, so each path needs only one ring period.
set_max_delay 5000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Those signals are sampled only after the synchroniser has seen the level.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ============================================================================
# Scan ports in functional mode
# ============================================================================
# With scan_en held low the chains are idle, but their ports still reach
# the scan inputs and leave the last flops: chains 0 to 4 run on clk and
# chain 5 on ring_clk, each with its domain's budgets.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core_edge -max 480.0 $core_scan_in
set_input_delay  {*}$core_edge -min   0.0 $core_scan_in
# The scan outputs carry nothing while scan_en is low, so their budget only
# keeps the paths timed. It leaves room for the last chain flop of the far
# bank, whose clock reaches it through the bank's own tree.
set_output_delay {*}$core_edge -max 200.0 $core_scan_out
set_output_delay {*}$core_edge -min   0.0 $core_scan_out

set ring_scan_in  [get_ports {scan_in[5]}]
set ring_scan_out [get_ports {scan_out[5]}]
set_input_delay  {*}$ring_edge -max 2500.0 $ring_scan_in
set_input_delay  {*}$ring_edge -min    0.0 $ring_scan_in
set_output_delay {*}$ring_edge -max 2500.0 $ring_scan_out
set_output_delay {*}$ring_edge -min    0.0 $ring_scan_out

# scan_en is held at 0 in this mode, but the layout frees it so that repair
# builds its buffer tree and sees the shift paths. It switches only while
# the scan clock runs, so it counts from clk with the whole core period.
set_input_delay  {*}$core_edge -max 0.0 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0.0 [get_ports scan_en]
