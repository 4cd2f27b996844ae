# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the spine's core and ring chains
# ----------------------------------------------------------------------------
# Sourced after the first global placement. Chains 0 to 3 run through the
# banks as the RTL wires them; the spine's own flops form chain 4 (core
# clock) and chain 5 (ring clock), so that no chain mixes the two domains.
# Both ends of a chain sit at the west edge, so each chain runs out east
# through the flops of the south half of the strip and back west through
# those of the north half, column by column, up one column and down the
# next. The SDFH cells have only QN, so each chain inverts at every stage.

set block        [ord::get_db_block]
set db           [ord::get_db]
set chain_column 10.0
set chain_clocks {4 clk 5 ring_clk}
set reset_ports  {rst_n ring_rst_n}

# ---- flops by clock domain ----------------------------------------------------------
set domain [dict create]
dict for {chain clock} $chain_clocks {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[$inst findITerm SI] eq "NULL"} continue
        if {[dict exists $domain $inst]} {
            error "scan stitch: [$inst getName] is clocked from both [dict get $domain $inst] and $chain"
        }
        dict set domain $inst $chain
    }
}

set unassigned {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain $inst]} { lappend unassigned [$inst getName] }
}
if {[llength $unassigned]} {
    error "scan stitch: [llength $unassigned] scan flops on neither chain clock, such as [lrange $unassigned 0 4]"
}

# A synchroniser's first stage takes its D from a reset port or from a flop
# of the other domain. It must not end a chain, where it would drive
# scan_out straight from a metastable node.
proc first_stage {inst chain} {
    global domain reset_ports
    set d_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $d_pin -startpoints_only] {
        if {[$start is_top_level_port]} {
            if {[get_full_name $start] in $reset_ports} { return 1 }
            continue
        }
        set driver [sta::sta_to_db_inst [$start instance]]
        if {[dict exists $domain $driver] && [dict get $domain $driver] != $chain} { return 1 }
    }
    return 0
}

# ---- dead tie logic behind the RTL's scan outputs -----------------------------------
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set kind [[$driver getMaster] getName]
    if {![string match TIE* $kind] && ![string match BUF* $kind]} return
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_driver $input }
}

proc qn_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# ---- chains -------------------------------------------------------------------------
set core_lx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set buffer  [$db findMaster $buffer_cell]

set middle_y [ord::microns_to_dbu [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]]

dict for {chain clock} $chain_clocks {
    set outward {}
    set homeward {}
    dict for {inst flop_chain} $domain {
        if {$flop_chain != $chain} continue
        lassign [$inst getLocation] x y
        set column [expr {int(floor(([ord::dbu_to_microns $x] - $core_lx) / $chain_column))}]
        set rank [expr {$column % 2 ? -$y : $y}]
        if {$y < $middle_y} {
            lappend outward [list $inst $column $rank]
        } else {
            lappend homeward [list $inst [expr {-$column}] $rank]
        }
    }
    if {![llength $outward] && ![llength $homeward]} {
        error "scan stitch: no scan flop on $clock for chain $chain"
    }
    set order {}
    foreach half [list $outward $homeward] {
        foreach item [lsort -integer -index 1 [lsort -integer -index 2 $half]] { lappend order [lindex $item 0] }
    }

    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [lindex $order $last] $chain]} { incr last -1 }
    if {$last < 0} { error "scan stitch: chain $chain holds only synchroniser first stages" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set in_term  [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} { error "scan stitch: no scan ports for chain $chain" }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
        $in_term connect $previous
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [qn_net $inst]
    }

    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} { remove_dead_driver $old_net }

    set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    set out_buf [odb::dbInst_create $block $buffer "scan_chain_${chain}_buffer"]
    [$out_buf findITerm A] connect $previous
    [$out_buf findITerm Y] connect $out_net
    $out_term connect $out_net
    set pin_box [$out_term getBBox]
    $out_buf setLocation [expr {[$pin_box xMax] + [ord::microns_to_dbu 2.0]}] [$pin_box yMin]
    $out_buf setPlacementStatus PLACED

    puts "scan stitch: chain $chain ($clock) holds [llength $order] flops"
}

global_connect
