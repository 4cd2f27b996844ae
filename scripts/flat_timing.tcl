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
# The capture constraints stand apart from the layout's mode files, and a
# test case can name its own.
set sdc constraints/pra_top_$mode.sdc
if {$mode eq "capture"} {
    set sdc [expr {[info exists ::env(CAPTURE_SDC)] ? $::env(CAPTURE_SDC) : "constraints/test/pra_top_capture.sdc"}]
}
set files [dict create \
    top_netlist  $top_out/layout/final.v \
    bank_netlist $bank_out/layout/final.v \
    top_spef     $top_out/parasitics/$tag.spef \
    bank_spef    $bank_out/parasitics/$tag.spef \
    sdc          $sdc \
    sram_sdc     constraints/pra_top_sram.sdc]
dict for {kind path} $files {
    if {![file readable $path]} { error "flat_timing: no $kind ($path)" }
}
file mkdir $out

# ---- design name and bank count ----------------------------------------------------------
# Both come from the top's DEF, so that a netlist that lost a bank copy
# fails below. BANKS sets the count where a run must hold another one.
set top_def $top_out/layout/final.def
if {![file readable $top_def]} { error "flat_timing: no top_def ($top_def)" }
set channel [open $top_def]
set design ""
while {$design eq "" && [gets $channel line] >= 0} { regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design }
close $channel
if {$design eq ""} { error "flat_timing: no DESIGN line in $top_def" }
if {[info exists ::env(BANKS)]} {
    set bank_count $::env(BANKS)
} elseif {[catch {exec grep -cE {^\s*-\s+\S+\s+pra_bank\s} $top_def} bank_count]} {
    error "flat_timing: no pra_bank component in $top_def"
}
if {![string is integer -strict $bank_count] || $bank_count < 2 || $bank_count % 2} {
    error "flat_timing: $bank_count banks, not an even count of at least 2"
}

foreach lib [corner_libs $corner] { read_liberty $lib }
read_verilog [dict get $files bank_netlist]
read_verilog [dict get $files top_netlist]
link_design $design

# ---- parasitics ------------------------------------------------------------------------
# The top's SPEF holds its own nets only; each bank copy takes the bank's
# SPEF under its instance path.
set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "pra_bank"} { lappend banks [get_full_name $cell] }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != $bank_count} { error "flat_timing: [llength $banks] pra_bank instances, not $bank_count" }
read_spef [dict get $files top_spef]
foreach bank $banks { read_spef -path $bank [dict get $files bank_spef] }

# ---- constraints -----------------------------------------------------------------------
# The mean clock arrival that the port budgets count from now spans the
# bank flops too, which sign-off's view of the top leaves out.
set ::clock_tree_built 1
read_sdc [dict get $files sdc]
set_propagated_clock [all_clocks]

# The SRAM derate needs the SRAM's cell in every bank copy; an empty match
# would derate every cell instead.
set sram_count [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]
if {$sram_count != 4 * $bank_count} { error "flat_timing: $sram_count SRAM instances, not [expr {4 * $bank_count}]" }
read_sdc [dict get $files sram_sdc]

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

# ---- core and ring domains in capture ----------------------------------------------------
# Both clock muxes must pass scan_clk, so that every register captures on
# it. The ring domain is what the ring mux's tree reaches.
proc tree_sinks {driver} {
    set sinks {}
    set frontier [list $driver]
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                if {[get_property $load is_register_clock]} { lappend sinks $load; continue }
                lappend next {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"]
            }
        }
        set frontier $next
    }
    return $sinks
}
if {$mode eq "capture"} {
    set ring_sinks [tree_sinks [get_pins u_ring_clock_mux.u_select_ao/Y]]
    if {![llength $ring_sinks]} { error "flat_timing: the ring clock mux reaches no register" }
    set clocked [dict create]
    foreach pin [all_registers -clock scan_clk -clock_pins] { dict set clocked [get_full_name $pin] 1 }
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $clocked [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
    }
    if {[llength $unclocked]} {
        error "flat_timing: scan_clk reaches [dict size $clocked] registers, not [llength $unclocked] more, such as [lrange $unclocked 0 2]"
    }
    set ring_names [dict create]
    foreach pin $ring_sinks { dict set ring_names [get_full_name [get_cells -of_objects $pin]] 1 }
    set ring_cells {}
    set core_cells {}
    foreach cell [all_registers -clock scan_clk] {
        if {[dict exists $ring_names [get_full_name $cell]]} { lappend ring_cells $cell } else { lappend core_cells $cell }
    }
    puts "flat_timing: scan_clk at [llength $core_cells] core and [llength $ring_cells] ring registers"
}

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
# core clock (scan_clk in shift and capture) at its flops and SRAM clock pins, the
# spread of arrivals midway between early and late, and the worst hold
# slack at its data pins.
set clock [expr {$mode eq "func" ? "clk" : "scan_clk"}]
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

# ---- crossings between the core and ring domains in capture --------------------------------
# The worst endpoints of each direction and check, with the clock arrivals
# at their launching and capturing register as the check used them.
if {$mode eq "capture"} {
    set directions [list core_to_ring $core_cells $ring_cells ring_to_core $ring_cells $core_cells]
    set rows {}
    foreach {direction from to} $directions {
        section "$direction crossings"
        foreach {side check} {max setup min hold} {
            capture report_checks -path_delay $side -from $from -to $to -fields {slew cap fanout} -digits 1
            set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 200 -endpoint_path_count 1]
            if {![llength $paths]} { error "flat_timing: no $check path $direction" }
            set worst ""
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                lappend rows [list $direction $check $side $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path target_clk_delay]]]
            }
            dict set summary [string map {_to_ _} $direction]_${check}_ps [format %.1f $worst]
        }
    }
    set table [open $out/crossings.$scene.tsv w]
    puts $table "direction\tcheck\tslack_ps\tstartpoint\tendpoint\tlaunch_ps\tcapture_ps"
    foreach row $rows {
        lassign $row direction check side slack start end capture
        puts $table [join [list $direction $check [format %.1f $slack] $start $end \
            [launch_arrival $start $side] [format %.1f $capture]] \t]
    }
    close $table

    set scan_inputs  [get_ports scan_in*]
    set scan_outputs [get_ports scan_out*]
    dict set summary scan_in_setup_ps  [worst max -from $scan_inputs]
    dict set summary scan_in_hold_ps   [worst min -from $scan_inputs]
    dict set summary scan_out_setup_ps [worst max -to $scan_outputs]
    dict set summary scan_out_hold_ps  [worst min -to $scan_outputs]
    dict set summary ring_registers    [llength $ring_cells]
    section "scan_in* to registers"
    capture report_checks -path_delay max -from $scan_inputs -fields {slew cap} -digits 1
    capture report_checks -path_delay min -from $scan_inputs -fields {slew cap} -digits 1
    section "registers to scan_out*"
    capture report_checks -path_delay max -to $scan_outputs -fields {slew cap} -digits 1
    capture report_checks -path_delay min -to $scan_outputs -fields {slew cap} -digits 1

    # Arrivals at the two domains' registers, to compare the trees
    set table [open $out/domains.$scene.tsv w]
    puts $table "domain\tregisters\tearly_min_ps\tlate_max_ps\tmiddle_min_ps\tmiddle_mean_ps\tmiddle_max_ps"
    foreach {domain cells} [list core $core_cells ring $ring_cells] {
        set earlies {}
        set lates {}
        set middles {}
        foreach cell $cells {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_register_clock]} continue
                set early [get_property $pin arrival_min_rise]
                set late  [get_property $pin arrival_max_rise]
                if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} continue
                lappend earlies $early
                lappend lates $late
                lappend middles [expr {($early + $late) / 2.0}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
        puts $table [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $domain [llength $middles] \
            [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates] \
            [tcl::mathfunc::min {*}$middles] $mean [tcl::mathfunc::max {*}$middles]]
    }
    close $table
}

# ---- failing endpoints by class -------------------------------------------------------------
# Each endpoint with negative slack is counted once, under where its worst
# path starts and ends. Each side holds half the banks in index order from
# its end of the strip, so the last of each half sits beside the spine
# (flow/pra_top/floorplan.tcl).
proc owner {name} {
    global banks
    foreach bank $banks {
        if {[string first "$bank/" $name] == 0} { return $bank }
    }
    return spine
}
proc distance {bank} {
    global bank_count
    regexp {\[(\d+)\]} $bank -> index
    set place [expr {$index % ($bank_count / 2)}]
    if {$place == 0} { return far }
    return [expr {$place == $bank_count / 2 - 1 ? "near" : "middle"}]
}
proc on_sram {name} {
    set slash [string last / $name]
    if {$slash < 0} { return 0 }
    set cell [get_cells -quiet [literal [string range $name 0 [expr {$slash - 1}]]]]
    return [expr {$cell ne "" && [get_property $cell ref_name] eq "fakeram_256x128"}]
}
proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    if {$start_clock ne "" && $end_clock ne ""
        && [get_name $start_clock] ne [get_name $end_clock]} { return "crossing" }
    if {[string first / $start] < 0} { return "from port [regsub {[\[\d\]]+$} $start {}]" }
    if {[string first / $end] < 0} { return "to port [regsub {[\[\d\]]+$} $end {}]" }
    if {[on_sram $start] || [on_sram $end]} { return "SRAM" }
    set from [owner $start]
    set to   [owner $end]
    if {$from eq "spine" && $to eq "spine"} { return "spine registers" }
    if {$from eq "spine"} { return "spine to [distance $to] bank" }
    if {$to eq "spine"} { return "[distance $from] bank to spine" }
    if {$from eq $to} { return "bank internal" }
    return "bank to bank"
}
set classes [dict create]
foreach {side check} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        set key [list $check [path_class $path]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $classes $key] count worst start end
        incr count
        if {$slack < $worst} {
            set worst $slack
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
        }
        dict set classes $key [list $count $worst $start $end]
    }
}
set table [open $out/classes.$scene.tsv w]
puts $table "check\tclass\tendpoints\tworst_ps\tstartpoint\tendpoint"
foreach key [lsort [dict keys $classes]] {
    lassign $key check class
    lassign [dict get $classes $key] count worst start end
    puts $table [join [list $check $class $count [format %.1f $worst] $start $end] \t]
}
close $table

set channel [open $out/summary.$scene.txt w]
dict for {key value} $summary { puts $channel [format "%-8s %-6s %-18s %s" $mode $corner $key $value] }
close $channel
puts "flat_timing: $scene [dict get $summary setup_ps] ps setup, [dict get $summary hold_ps] ps hold"
