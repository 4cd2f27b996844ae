# ----------------------------------------------------------------------------
# clock_tree.tcl  pra_top bank trunk, spine tree and balance
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/pra_top/checks.tcl
source tools/net_layers.tcl
source flow/pra_top/clock_arrival.tcl
source flow/pra_top/clock_balance.tcl
source flow/pra_top/ports.tcl
set corners {slow fast}
open_stage 5_place
set block [ord::get_db_block]
set db    [ord::get_db]
set delay_prefix clock_delay

# ---- port buffers ---------------------------------------------------------------------
buffer_inputs "clock tree"

# ---- bank clock pins off the tree -------------------------------------------------------
# The builder would hang the banks on the spine's tree, many levels deep.
# Their pins are taken off the net here and get a trunk of their own.
set core_mux [$block findInst u_core_clock_mux.u_select_ao]
set ring_mux [$block findInst u_ring_clock_mux.u_select_ao]
set core_net [[$core_mux findITerm Y] getNet]
set bank_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $bank_master} {
        lappend bank_pins $iterm
        $iterm disconnect
    }
}
if {[llength $bank_pins] != 2 * $banks_per_side} { error "clock tree: [llength $bank_pins] bank clock pins on the core clock" }

# ---- spine, ring and scan trees -----------------------------------------------------------
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -apply_ndr none

# ---- bank trunk ------------------------------------------------------------------------------
# One trunk buffer stands in the north corridor above each bank's clock
# pin, chained outwards from a root beside the mux, so a side's far bank
# is four stages out. Each pin hangs on a tap buffer, and a bank nearer
# the spine gets delay buffers ahead of its tap until every pin sees the
# far banks' arrival.
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set trunk_y    [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] - $corridor_north / 2.0}]
set root       [new_buffer $clock_root_buffer clock_trunk_root [inst_x $core_mux] [inst_y $core_mux]]
set root_net   [new_clock_net clock_trunk]
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $root_net

# The trunk runs on M6 and M7, whose resistance is about 0.6 of M4's, at
# twice the width.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list $root_net]
foreach side {west east} {
    set ordered {}
    foreach iterm $bank_pins {
        set box [$iterm getBBox]
        set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {($side eq "west") != ($pin_x < $die_middle)} continue
        lappend ordered [list $iterm $pin_x [ord::dbu_to_microns [$box yMax]]]
    }
    set ordered [lsort -real -index 1 [expr {$side eq "west" ? "-decreasing" : "-increasing"}] $ordered]
    set previous $root_net
    set stage 0
    foreach item $ordered {
        lassign $item iterm pin_x pin_y
        set trunk [new_buffer $clock_trunk_buffer clock_trunk_${side}_$stage $pin_x $trunk_y]
        set net   [new_clock_net clock_trunk_${side}_${stage}_out]
        [$trunk findITerm A] connect $previous
        [$trunk findITerm Y] connect $net
        set tap [new_buffer $clock_trunk_buffer clock_tap_${side}_$stage $pin_x [expr {$pin_y + 1.0}]]
        set pin_net [new_clock_net clock_bank_${side}_$stage]
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $pin_net
        $iterm connect $pin_net
        lappend trunk_nets $net
        set previous $net
        incr stage
    }
}

foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    route_nets_on_layers [get_nets [$net getName]] $clock_trunk_layers
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# ---- banks against each other ----------------------------------------------------------------
balance_banks
dict for {name arrival} [bank_arrivals] { puts [format "clock tree: %s pin at %.1f ps" $name $arrival] }

# ---- spine against the banks -------------------------------------------------------------------
# The spine's flops are held back until they meet the bank flops, whose
# arrival is the pin's plus the insertion that the bank's Liberty gives.
set bank_pin_mean [lindex [summary [dict values [bank_arrivals]]] 2]
lassign [bank_insertion [dict get $bank_libs slow] [pin_slew [lindex [bank_clock_pins] 0]]] inside_min inside_max
set bank_flop_mean [expr {$bank_pin_mean + ($inside_min + $inside_max) / 2.0}]
set spine_pins [flop_clock_pins clk]

set spine_loads {}
foreach iterm [$core_net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $root} { lappend spine_loads $iterm }
}
set spine_net [new_clock_net clock_spine]
set spine_root [new_buffer $clock_trunk_buffer clock_spine_root [inst_x $core_mux] [inst_y $core_mux]]
foreach iterm $spine_loads { $iterm disconnect; $iterm connect $spine_net }
[$spine_root findITerm A] connect $core_net
[$spine_root findITerm Y] connect $spine_net
estimate_parasitics -placement

for {set round 0} {$round < 12} {incr round} {
    set spine_mean [lindex [summary [arrivals $spine_pins slow clk 16]] 2]
    set gap [expr {$bank_flop_mean - $spine_mean}]
    puts [format "clock tree: spine flops at %.1f ps, bank flops at %.1f ps" $spine_mean $bank_flop_mean]
    if {$gap < $delay_step / 2.0} break
    for {set i 0} {$i < max(1, int($gap / $delay_step))} {incr i} { add_delay [list [$spine_root findITerm A]] }
    estimate_parasitics -placement
}

# ---- ring against the core in shift mode ---------------------------------------------------
# In shift mode scan_clk reaches both trees through their muxes and the
# ring's functional paths into the core are timed on it, so the ring tree
# is held back to the core's arrival there. The ring clock itself is
# asynchronous to clk and gains nothing from the wait.
set ring_loads {}
foreach iterm [[[$ring_mux findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend ring_loads $iterm }
}
set ring_pins [flop_clock_pins ring_clk]
set_case_analysis 1 [get_ports test_mode]
for {set round 0} {$round < 12} {incr round} {
    set core_mean [lindex [summary [arrivals $spine_pins slow scan_clk 16]] 2]
    set ring_mean [lindex [summary [arrivals $ring_pins slow scan_clk]] 2]
    set gap [expr {$core_mean - $ring_mean}]
    puts [format "clock tree: shift mode, core flops at %.1f ps, ring flops at %.1f ps" $core_mean $ring_mean]
    if {$gap < $delay_step / 2.0} break
    for {set i 0} {$i < max(1, int($gap / $delay_step))} {incr i} { add_delay $ring_loads }
    estimate_parasitics -placement
}
set_case_analysis 0 [get_ports test_mode]

# ---- legal places and dont_touch ------------------------------------------------------------
# Repair must not size or buffer the trunk and delay chains, which would
# undo the balance.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
detailed_placement

# ---- constraints behind the tree -------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers. Reading
# the constraints also restores the platform's wire values.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_clock_arrivals $build/reports/6_cts.clock_before_repair.rpt

# ---- repair ------------------------------------------------------------------------------------
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

check_stage 6_cts 1
save_stage 6_cts
report_stage 6_cts
report_clock_arrivals $build/reports/6_cts.clock.rpt
