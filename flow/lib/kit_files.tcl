# ----------------------------------------------------------------------------
# kit_files.tcl  Kit file lists for make recipes
# ----------------------------------------------------------------------------
source [file dirname [info script]]/platform.tcl

switch -- [lindex $argv 0] {
    lefs        { puts [join [concat [list $tech_lef] $cell_lefs [list $sram_lef]] " "] }
    cell_gds    { puts [join $cell_gds " "] }
    lyt         { puts $layer_map_lyt }
    black_boxes { puts $black_boxes }
    default     { error "usage: kit_files.tcl lefs | cell_gds | lyt | black_boxes" }
}
