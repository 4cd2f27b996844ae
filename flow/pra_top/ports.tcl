# ----------------------------------------------------------------------------
# ports.tcl  Buffer on every switching input of the top
# ----------------------------------------------------------------------------

# An input whose net meets any cell other than a buffer gets a BUFx2 that
# takes all its loads. Repair can put logic back on a port net, so the
# step runs again after each repair.
proc buffer_inputs {stage} {
    global buffer_cell
    set block [ord::get_db_block]
    set clock_nets [lmap name {clk ring_clk scan_clk} { [$block findBTerm $name] getNet }]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || $net in $clock_nets} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
        incr count
    }
    puts "$stage: buffers on $count inputs"
}
