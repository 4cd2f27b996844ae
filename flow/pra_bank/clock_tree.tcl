# ----------------------------------------------------------------------------
# clock_tree.tcl  pra_bank clock tree, SRAM clock pins and repair
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
source flow/lib/checks.tcl
set corners {slow fast}
open_stage 5_place
set block [ord::get_db_block]

# ---- port buffers --------------------------------------------------------------------
# Every input that switches must reach its logic through a buffer. Repair
# has buffered most of them; an input whose net still meets other cells
# gets one here, ahead of the tree and the repairs that follow it.
set clock_net [[$block findBTerm clk] getNet]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || $net eq $clock_net} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
    puts "clock tree: buffer on input [$bterm getName]"
}

# ---- SRAM clock pins off the tree -----------------------------------------------
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the net here and
# joined to the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins $iterm
    $iterm disconnect
}

# ---- tree -------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew -apply_ndr none

# ---- ungated leaves -----------------------------------------------------------------
# A leaf net is one whose tree buffer drives flop clock pins directly; it
# is ungated when its buffers lead back to the clock port through no
# clock gate.
proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} { return 0 }
        set input [[$driver getInst] getFirstInput]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    if {![ungated $net]} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [[$driver getInst] getLocation] x y
            lappend leaves [list $net $x $y]
            break
        }
    }
}

# ---- SRAM leaf buffers ------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the parent net of the nearest ungated leaf, so that the pin and that
# leaf's flops are one buffer from the same point of the tree. The clock
# pin is a heavy load (25 fF), so the buffer is a large one; it then
# clocks the SRAM a little ahead of the flops, which favours the read
# paths and hold at the SRAM inputs.
set buffer_master [[ord::get_db] findMaster $clock_sram_buffer]
set gap           [ord::microns_to_dbu 2.0]
set count         0
foreach iterm $sram_pins {
    set box   [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best  ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent      [[$leaf_buffer getFirstInput] getNet]

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$count"]
    set net    [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer getFirstInput] connect $parent
    [$buffer getFirstOutput] connect $net
    $iterm connect $net
    $buffer setSourceType TIMING

    # Mirrored SRAMs (MY) have their pins on the east edge.
    if {[[$iterm getInst] getOrient] eq "MY"} {
        set x [expr {$pin_x + $gap}]
    } else {
        set x [expr {$pin_x - $gap - [$buffer_master getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on %s beside %s" [[$iterm getInst] getName] [$buffer getName] \
        [$leaf_buffer getName]]
    incr count
}
detailed_placement

# ---- constraints behind the tree ---------------------------------------------------
# Port budgets now count from the mean arrival at the registers. Reading
# the constraints also restores the platform's wire values, so the clock
# wires are set to M5 again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement

# ---- repair ---------------------------------------------------------------------------
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

check_stage 6_cts 1
save_stage 6_cts
report_stage 6_cts
