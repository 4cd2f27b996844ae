# ----------------------------------------------------------------------------
# bad_clock_tree.tcl  Routed bank with an SRAM clocked off the tree
# ----------------------------------------------------------------------------
source flow/lib/platform.tcl
set build $::env(BUILD)
set stage $::env(STAGE)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_db $build/$stage.odb
set block [ord::get_db_block]

# ---- first SRAM straight on the clock port ----------------------------------------
# Its clock pin then sees the port's arrival, well ahead of every flop.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect [[$block findBTerm clk] getNet]
    break
}

# The routed parasitics go with it; the moved pin's net keeps its own.
file mkdir $build/bad
write_db $build/bad/$stage.odb
file copy -force $build/$stage.spef $build/bad/$stage.spef
