# ----------------------------------------------------------------------------
# flat_timing.tcl  Top and bank netlists timed as one design
# ----------------------------------------------------------------------------
set mode     $::env(MODE)
set corner   $::env(CORNER)
set top_out  $::env(TOP_OUT)
set bank_out $::env(BANK_OUT)
set out      $::env(OUT)
set scene    ${mode}_$corner

source flow/lib/platform.tcl
set tag [dict get $corner_tags $corner]

# ---- inputs ----------------------------------------------------------------------------
set files [dict create \
    top_netlist  $top_out/layout/final.v \
    bank_netlist $bank_out/layout/final.v \
    top_spef     $top_out/parasitics/$tag.spef \
    bank_spef    $bank_out/parasitics/$tag.spef \
    sdc          constraints/pra_top_$mode.sdc]
dict for {kind path} $files {
    if {![file readable $path]} { error "flat_timing: no $kind ($path)" }
}
file mkdir $out

foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog [dict get $files bank_netlist]
read_verilog [dict get $files top_netlist]
link_design pra_top

# ---- parasitics ------------------------------------------------------------------------
# The top's SPEF holds its own nets only; each bank copy takes the bank's
# SPEF under its instance path.
set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "pra_bank"} { lappend banks [get_full_name $cell] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} { error "flat_timing: [llength $banks] pra_bank instances, not 8" }
read_spef [dict get $files top_spef]
foreach bank $banks { read_spef -path $bank [dict get $files bank_spef] }

# ---- constraints -----------------------------------------------------------------------
# The mean clock arrival that the port budgets count from now spans the
# bank flops too, which sign-off's view of the top leaves out.
set ::clock_tree_built 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]

# Every driver with loads must carry parasitics, or the run stops. A driver
# whose net reaches nothing (the reserved request bits, unused adder
# carries) has no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_timing: parasitic annotation unreadable:\n$annotation"
}
proc literal {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }
set unread {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly ne "" ? "partial" : "whole"}]
        continue
    }
    if {$section ne "whole" || ![regexp {^ (\S+)$} $line -> name]} continue
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet [literal $name]] : [get_ports -quiet [literal $name]]}]
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend unread $name }
}
if {$partial > 0 || [llength $unread]} {
    error "flat_timing: $partial drivers partly and [llength $unread] with loads wholly without parasitics, such as [lrange $unread 0 4]"
}
set missing [llength $unread]

# ---- slack ------------------------------------------------------------------------------
set report_file $out/$scene.rpt
close [open $report_file w]
proc section {title} {
    global report_file
    set channel [open $report_file a]
    puts $channel "\n==== $title"
    close $channel
}
proc capture {args} {
    global report_file
    {*}$args >> $report_file
}

section "parasitic annotation"
set channel [open $report_file a]
puts $channel $annotation
close $channel
section "worst slack"
capture report_worst_slack -max
capture report_worst_slack -min
capture report_tns
section "setup, worst paths"
capture report_checks -path_delay max -group_path_count 5 -format end
capture report_checks -path_delay max -fields {slew cap fanout} -digits 1
section "hold, worst paths"
capture report_checks -path_delay min -group_path_count 5 -format end
capture report_checks -path_delay min -fields {slew cap fanout} -digits 1

proc worst {side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set grant_ports   [get_ports gnt*]
set request_ports [get_ports req*]
set summary [dict create \
    setup_ps         [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold_ps          [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    to_gnt_setup_ps  [worst max -to $grant_ports] \
    to_gnt_hold_ps   [worst min -to $grant_ports] \
    from_req_setup_ps [worst max -from $request_ports] \
    from_req_hold_ps  [worst min -from $request_ports] \
    unannotated_nets $missing]

section "registers to gnt*"
capture report_checks -path_delay max -to $grant_ports -fields {slew cap} -digits 1
capture report_checks -path_delay min -to $grant_ports -fields {slew cap} -digits 1
section "req* to registers"
capture report_checks -path_delay max -from $request_ports -fields {slew cap} -digits 1
capture report_checks -path_delay min -from $request_ports -fields {slew cap} -digits 1

# ---- clock arrivals by instance --------------------------------------------------------
# For each bank copy and the spine: the earliest and latest arrival of the
# core clock (scan_clk in shift) at its flops and SRAM clock pins, the
# spread of arrivals midway between early and late, and the worst hold
# slack at its data pins.
set clock [expr {$mode eq "shift" ? "scan_clk" : "clk"}]
set groups [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set group spine
    foreach bank $banks {
        if {[string first "$bank/" $name] == 0} { set group $bank; break }
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} continue
    dict lappend groups $group [list $early $late]
}
set holds [dict create]
foreach pin [all_registers -clock $clock -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} continue
    set name [get_full_name $pin]
    set group spine
    foreach bank $banks {
        if {[string first "$bank/" $name] == 0} { set group $bank; break }
    }
    if {![dict exists $holds $group] || $slack < [dict get $holds $group]} { dict set holds $group $slack }
}

set table [open $out/clocks.$scene.tsv w]
puts $table "instance\tsinks\tearly_min_ps\tlate_max_ps\tmiddle_min_ps\tmiddle_mean_ps\tmiddle_max_ps\thold_ps"
foreach group [concat $banks spine] {
    if {![dict exists $groups $group]} { error "flat_timing: no $clock arrival at $group" }
    set earlies {}
    set lates {}
    set middles {}
    foreach pair [dict get $groups $group] {
        lassign $pair early late
        lappend earlies $early
        lappend lates $late
        lappend middles [expr {($early + $late) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set hold [expr {[dict exists $holds $group] ? [format %.1f [dict get $holds $group]] : "none"}]
    puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $group [llength $middles] \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
        [tcl::mathfunc::min {*}$middles] $mean [tcl::mathfunc::max {*}$middles] $hold]
}
close $table

# ---- boundary paths by instance ----------------------------------------------------------
# The worst setup and hold path through each group of a bank's pins, with
# the clock arrivals at its launching and capturing register as the check
# used them. Probes, commits and control come from spine registers, results
# and flags go to them, and the scan pins chain the banks to each other.
set port_groups {
    probe    {probe_*}
    commit   {commit_*}
    control  {rst clear_start}
    scan_in  {scan_in*}
    result   {result_*}
    status   {almost_full idle clear_busy}
    scan_out {scan_out*}
}
set crossings {}
foreach bank $banks {
    dict for {group patterns} $port_groups {
        set pins {}
        foreach pattern $patterns { lappend pins {*}[get_pins -quiet [literal $bank]/$pattern] }
        if {![llength $pins]} { error "flat_timing: no $group pins on $bank" }
        foreach {side check} {max setup min hold} {
            set worst ""
            foreach path [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path target_clk_delay]]]
                }
            }
            lappend crossings [list $bank $group $check $side {*}$worst]
        }
    }
    puts "flat_timing: boundary paths of $bank"
}

# Launch arrivals are read once every path is found. A top port launches
# at its input delay and has no clock pin.
proc launch_arrival {start side} {
    set slash [string last / $start]
    if {$slash < 0} { return "-" }
    set cell [string range $start 0 [expr {$slash - 1}]]
    foreach name {CLK clk} {
        set pin [get_pins -quiet [literal $cell/$name]]
        if {$pin ne ""} {
            return [format %.1f [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]]
        }
    }
    error "flat_timing: no clock pin on $cell"
}
set table [open $out/boundary.$scene.tsv w]
puts $table "instance\tgroup\tcheck\tslack_ps\tstartpoint\tendpoint\tlaunch_ps\tcapture_ps"
foreach crossing $crossings {
    lassign $crossing bank group check side slack start end capture
    if {$slack eq ""} {
        puts $table [join [list $bank $group $check none - - - -] \t]
        continue
    }
    puts $table [join [list $bank $group $check [format %.1f $slack] $start $end \
        [launch_arrival $start $side] [format %.1f $capture]] \t]
}
close $table

set channel [open $out/summary.$scene.txt w]
dict for {key value} $summary { puts $channel [format "%-8s %-6s %-18s %s" $mode $corner $key $value] }
close $channel
puts "flat_timing: $scene [dict get $summary setup_ps] ps setup, [dict get $summary hold_ps] ps hold"
