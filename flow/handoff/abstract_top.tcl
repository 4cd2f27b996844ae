# ----------------------------------------------------------------------------
# abstract_top.tcl  Top abstract for the chip floorplan
# ----------------------------------------------------------------------------
# The chip routes over the slice on M8 and M9, so those layers carry the
# supply straps as pins and no obstruction; M1 to M7 are obstructed whole.
source flow/lib/common.tcl
read_views
read_db $build/$::env(STAGE).odb

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set supply   {M8 M9}

# ---- supply straps as pin shapes ------------------------------------------------------------
# Only the M9 straps are block pins in the layout. The M8 straps are added
# to the same pins in this session alone; the database is not saved.
foreach net {VDD VSS} {
    set term [$block findBTerm $net]
    if {$term eq "NULL"} { error "abstract_top: no $net pin" }
    set pin  [odb::dbBPin_create $term]
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr count
        }
    }
    $pin setPlacementStatus FIRM
    if {!$count} { error "abstract_top: no M8 strap on $net" }
    puts "abstract_top: $net $count M8 straps added to its pin"
}

# ---- abstract, supply layers taken out of the obstructions ------------------------------------
set scratch $::env(LEF_OUT).full
write_abstract_lef -bloat_occupied_layers $scratch

set channel [open $scratch]
set lines [split [read $channel] \n]
close $channel
set kept {}
set in_obstruction 0
set dropping 0
foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} { set in_obstruction 1 }
    if {$in_obstruction && $word eq "END"} { set in_obstruction 0; set dropping 0 }
    if {$in_obstruction && $word eq "LAYER"} { set dropping [expr {[lindex $line 1] in $supply}] }
    if {!$dropping} { lappend kept $line }
}
set channel [open $::env(LEF_OUT) w]
puts -nonewline $channel [join $kept \n]
close $channel
file delete $scratch
