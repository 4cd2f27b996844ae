# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan chains by placed location
# ----------------------------------------------------------------------------
# Sourced after the first global placement. Chain k runs from scan_in[k]
# on the west edge to scan_out[k] on the east edge through band k of the
# core, counted from the north. Within a band the flops are taken column by
# column from west to east, up one column and down the next. The SDFH cells
# have only QN, so each chain inverts at every stage.

set block        [ord::get_db_block]
set db           [ord::get_db]
set chain_column 10.0
set core_lx      [ord::dbu_to_microns [[$block getCoreArea] xMin]]

# ---- scan flops ------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} { error "scan stitch: $flop_count scan flops for $scan_chains chains" }

set chain_inputs  [lsort -dictionary [lmap port [get_ports scan_in*]  { get_full_name $port }]]
set chain_outputs [lsort -dictionary [lmap port [get_ports scan_out*] { get_full_name $port }]]
if {[llength $chain_inputs] != $scan_chains || [llength $chain_outputs] != $scan_chains} {
    error "scan stitch: $scan_chains chains need as many scan_in and scan_out ports"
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
set by_height [lsort -real -decreasing -index 2 $flops]
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]
set buffer    [$db findMaster $buffer_cell]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {int(floor(($x - $core_lx) / $chain_column))}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $rank]
    }
    set order [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

    set previous [[$block findBTerm [lindex $chain_inputs $chain]] getNet]
    foreach item $order {
        set inst [lindex $item 0]
        [$inst findITerm SI] connect $previous
        set previous [qn_net $inst]
    }

    set out_term [$block findBTerm [lindex $chain_outputs $chain]]
    set old_net  [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} { remove_dead_driver $old_net }

    set out_net  [odb::dbNet_create $block "scan_chain_${chain}_out"]
    set out_buf  [odb::dbInst_create $block $buffer "scan_chain_${chain}_buffer"]
    [$out_buf findITerm A] connect $previous
    [$out_buf findITerm Y] connect $out_net
    $out_term connect $out_net
    set pin_box [$out_term getBBox]
    $out_buf setLocation [expr {[$pin_box xMin] - [$buffer getWidth] - 2000}] [$pin_box yMin]
    $out_buf setPlacementStatus PLACED

    puts "scan stitch: chain $chain holds [llength $order] flops"
}

global_connect
