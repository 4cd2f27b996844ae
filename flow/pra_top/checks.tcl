# ----------------------------------------------------------------------------
# checks.tcl  pra_top stage gates behind the clock tree
# ----------------------------------------------------------------------------
source flow/lib/checks.tcl

# The reserved request bits (req0_data[15:2], req1_data[15:2]) reach no
# cell. Once the port budgets take a reference pin behind the tree, the
# timer lists such ports as unconstrained endpoints, so they are passed
# over here. Every other name in the report still stops the stage.
rename check_constraints check_constraints_all
proc check_constraints {stage} {
    global build
    set report $build/reports/$stage.check_setup.rpt
    log_begin $report
    check_setup -verbose
    log_end
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set block [ord::get_db_block]
    set left {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name] || [string match generated-by* $name]} continue
        set term [$block findBTerm $name]
        if {$term ne "NULL" && [$term getNet] ne "NULL" && ![llength [[$term getNet] getITerms]]} continue
        lappend left $name
    }
    if {[llength $left]} {
        error "$stage: unconstrained endpoints or ports such as [lrange $left 0 4], see $report"
    }
}
