# ----------------------------------------------------------------------------
# picture.tcl  Small picture of the routed top
# ----------------------------------------------------------------------------
set build $::env(BUILD)
set stage $::env(STAGE)
source flow/lib/platform.tcl
source flow/pra_top/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build/$stage.def

# The supply straps cover the whole strip, so the picture leaves them out
# and shows the cells, the banks and the signal wires.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}

save_image -width 1600 $build/final.png
