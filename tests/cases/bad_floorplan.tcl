# ----------------------------------------------------------------------------
# bad_floorplan.tcl  Placed bank with planted floorplan and scan faults
# ----------------------------------------------------------------------------
source flow/lib/platform.tcl
set build $::env(BUILD)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_db $build/5_place.odb
set block [ord::get_db_block]

# ---- second SRAM turned, pins away from its channel ---------------------------
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [list [[$inst getBBox] xMin] $inst] }
}
set second [lindex [lsort -integer -index 0 $srams] 1 1]
$second setPlacementStatus PLACED
$second setOrient MY
$second setPlacementStatus FIRM

# ---- clock pin moved to the south edge -------------------------------------------
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [$box getDY]
odb::dbBox_destroy $box
$clock_pin setPlacementStatus PLACED
odb::dbBox_create $clock_pin $layer $x0 0 $x1 $height

# ---- chain 2 cut after its first flop ----------------------------------------------
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { [[$iterm getInst] findITerm QN] disconnect; break }
}

file mkdir $build/bad
write_db $build/bad/5_place.odb
