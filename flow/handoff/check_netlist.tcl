# ----------------------------------------------------------------------------
# check_netlist.tcl  Hand-off netlist reads and links with its views
# ----------------------------------------------------------------------------
# The netlist must link with the kit's cells and, where given, the bank's
# Liberty view, without a warning; every leaf must have a Liberty cell, the
# top's ports must be the abstract's signal pins, and each bank copy must
# be the bank's netlist or its view as asked.
source flow/lib/platform.tcl
set top    $::env(TOP)
set report $::env(REPORT)
set_thread_count $::env(THREADS)

foreach lib [corner_libs slow] { read_liberty $lib }
foreach lib [expr {[info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : {}}] { read_liberty $lib }

log_begin $report
read_verilog $::env(NETLIST)
link_design $top
log_end

set findings {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line] && ![string match "*LPN-0068*" $line]} { lappend findings $line }
}
close $channel

# ---- leaves and blocks ----------------------------------------------------------------------
set leaves 0
set copies {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq $::env(BLOCK)} { lappend copies $cell }
    if {[get_property $cell is_hierarchical]} continue
    incr leaves
    if {[get_property $cell liberty_cell] eq "NULL"} {
        lappend findings "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
    }
}
if {[llength $copies] != $::env(BLOCK_COPIES)} {
    lappend findings "[llength $copies] copies of $::env(BLOCK), $::env(BLOCK_COPIES) expected"
}
set hierarchical [expr {$::env(BLOCK_AS) eq "netlist"}]
foreach copy $copies {
    if {[get_property $copy is_hierarchical] != $hierarchical} {
        lappend findings "[get_full_name $copy] is not linked to the $::env(BLOCK) $::env(BLOCK_AS)"
    }
}

# ---- ports against the abstract ----------------------------------------------------------------
set channel [open $::env(LEF)]
set pins {}
foreach {- name use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;} [read $channel]] {
    if {$use eq "SIGNAL"} { lappend pins $name }
}
close $channel
set ports [lmap port [get_ports *] { get_full_name $port }]
foreach name [lsort $pins] {
    if {$name ni $ports} { lappend findings "pin $name of the abstract is no port of $top" }
}
foreach name [lsort $ports] {
    if {$name ni $pins} { lappend findings "port $name of $top is no pin of the abstract" }
}
if {![llength $pins]} { lappend findings "no signal pin in $::env(LEF)" }

# ---- verdict ------------------------------------------------------------------------------------
foreach finding [lrange $findings 0 19] { puts "check_netlist: $finding" }
set verdict [expr {[llength $findings] ? "FAIL" : "PASS"}]
puts "check_netlist: $verdict $top, $leaves leaf cells, [llength $copies] $::env(BLOCK) as $::env(BLOCK_AS), [llength $findings] findings"
if {[llength $findings]} { exit 1 }
