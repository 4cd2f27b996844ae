# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap every flop for its scan twin
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
open_stage 2_floorplan

# The platform's scan insertion crashes on ASAP7, so the swap is made in
# the database: a scan twin takes each flop's name, nets and place, and its
# SE pin joins scan_en. SI stays open until the chains are stitched by
# location after global placement.
set db          [ord::get_db]
set block       [ord::get_db_block]
set enable_net  [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $name -> base flavour]
        || ![dict exists $scan_map $base]} {
        lappend refused "[$inst getName] ($name)"
        continue
    }

    set twin [$db findMaster "[dict get $scan_map $base]$flavour"]
    set inst_name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${inst_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $inst_name
    incr swapped
}

if {[llength $refused]} {
    error "no scan twin for [llength $refused] flops, such as [lrange $refused 0 4]"
}
puts "scan swap: $swapped flops now scan flops"

save_stage 3_scan
