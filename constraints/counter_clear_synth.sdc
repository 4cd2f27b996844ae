# ----------------------------------------------------------------------------
# counter_clear_synth.sdc  Synthesis constraints of the counter clear ECO
# ----------------------------------------------------------------------------
set_cmd_units -time ps -capacitance fF
source constraints/pra_top_func.sdc

# The copied cones are legalized into the space that the released layout
# leaves, without its timing-driven placement, so synthesis gets 250 ps of
# extra setup margin on the core clock.
set_clock_uncertainty -setup 282.0 [get_clocks clk]
