# ----------------------------------------------------------------------------
# image.tcl  Pictures of a saved pra_top stage
# ----------------------------------------------------------------------------
set build $::env(BUILD)
set stage $::env(STAGE)
source flow/lib/platform.tcl
source flow/pra_top/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/$stage.def

# The offscreen renderer takes one display option only, so the supply
# straps and pins, which would hide the cells, are removed from this
# session's copy of the layout.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    }
}

# ---- whole strip and spine --------------------------------------------------------
# Cells are drawn only where they span a pixel or more, so the strip needs
# a wide picture.
set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die xMax]]
set height  [ord::dbu_to_microns [$die yMax]]
save_image -width 6000 $build/$stage.png
save_image -resolution 0.1 -area [list [expr {$width / 3}] 0 [expr {2 * $width / 3}] $height] \
    $build/$stage.spine.png
