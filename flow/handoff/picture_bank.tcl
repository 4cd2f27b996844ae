# ----------------------------------------------------------------------------
# picture_bank.tcl  Small picture of the routed bank
# ----------------------------------------------------------------------------
source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_def $::env(DEF)

# The supply grid covers the whole bank, so the picture leaves it out and
# shows the cells, the SRAMs and the signal wires. The M6 straps stay,
# because they are the bank's supply pins.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $swire }
}

save_image -width 800 $::env(PICTURE)
