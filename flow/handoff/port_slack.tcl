# ----------------------------------------------------------------------------
# port_slack.tcl  Worst slack at each port group, design or view
# ----------------------------------------------------------------------------
# SIDE=design times the level's netlist with its extracted parasitics;
# SIDE=view times a wrapper around the level's Liberty view. Both read the
# view's constraints with the port budgets counted from the clock edge at
# the port, since the wrapper has no register to count from. The wrapper
# takes the constraints' derates, as the top does when it reads the view.
source flow/lib/platform.tcl
set corner $::env(CORNER)
set side   $::env(SIDE)
set_thread_count $::env(THREADS)

foreach lib [corner_libs $corner] { read_liberty $lib }

# ---- design ---------------------------------------------------------------------------------
if {$side eq "design"} {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
    read_spef $::env(SPEF)
    foreach {block spef} [expr {[info exists ::env(BLOCK_SPEF)] ? $::env(BLOCK_SPEF) : {}}] {
        set copies [lmap cell [get_cells *] { if {[get_property $cell ref_name] ne $block} continue; get_full_name $cell }]
        if {![llength $copies]} { error "port_slack: no $block instance" }
        foreach copy $copies { read_spef -path $copy $spef }
    }
}

# ---- view -----------------------------------------------------------------------------------
if {$side eq "view"} {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

# ---- constraints --------------------------------------------------------------------------------
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ---- worst slack by port group ----------------------------------------------------------------
# A group is a bus or a single port; clock ports are left out.
proc worst {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set groups [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regsub {\[\d+\]$} $name {} group
    dict lappend groups [list $group [get_property $port direction]] $port
}

set table [open $::env(OUT) w]
puts $table "group\tdirection\tports\tsetup_ps\thold_ps"
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key group direction
    set ports [dict get $groups $key]
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $table "$group\t$direction\t[llength $ports]\t[worst max $from $ports]\t[worst min $from $ports]"
}
close $table
puts "port_slack: $side [dict size $groups] groups at $corner"
