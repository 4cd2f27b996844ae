# ----------------------------------------------------------------------------
# bad_top_floorplan.tcl  Placed slice top with planted floorplan faults
# ----------------------------------------------------------------------------
source flow/lib/platform.tcl
source flow/$::env(DESIGN)/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_db $::env(BUILD)/5_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]

# ---- req0_valid moved into the west third of the north edge -------------------
set pin    [lindex [[$block findBTerm req0_valid] getBPins] 0]
set box    [lindex [$pin getBoxes] 0]
set layer  [$box getTechLayer]
set half   [expr {[$box getDX] / 2}]
set x      [expr {[$die xMin] + [$die dx] / 6}]
set y0     [$box yMin]
set y1     [$box yMax]
odb::dbBox_destroy $box
$pin setPlacementStatus PLACED
odb::dbBox_create $pin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1

# ---- bank 1 pushed 4 um east, widening its west channel -----------------------------
set bank [$block findInst {bank[1].u_bank}]
lassign [$bank getLocation] bank_x bank_y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$bank_x + [ord::microns_to_dbu 4.0]}] $bank_y
$bank setPlacementStatus FIRM

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
