# ----------------------------------------------------------------------------
# clock_balance.tcl  Delay chains that balance the bank clock pins
# ----------------------------------------------------------------------------

# ---- cells and nets by hand -----------------------------------------------------------------
proc new_buffer {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    return $inst
}

proc new_clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc inst_x {inst} { ord::dbu_to_microns [lindex [$inst getLocation] 0] }
proc inst_y {inst} { ord::dbu_to_microns [lindex [$inst getLocation] 1] }

# Puts one more delay buffer ahead of the given load pins, which move to
# a new net behind it. Names carry the stage, so that a later stage adds
# to the chains without a clash.
set delay_count 0
proc add_delay {loads} {
    global delay_cell delay_count delay_prefix
    set net    [[lindex $loads 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    set buffer [new_buffer $delay_cell ${delay_prefix}_$delay_count [inst_x $driver] [inst_y $driver]]
    set after  [new_clock_net ${delay_prefix}_net_$delay_count]
    incr delay_count
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $after
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $after
}

# ---- bank pins --------------------------------------------------------------------------------
# Each bank's pin hangs on a tap buffer (clock_tap_*) of the trunk; delay
# goes in ahead of the tap of every bank that the latest one leads by a
# bank_balance or more, at the slow corner.
proc bank_taps {} {
    global bank_master
    set taps [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_tap_* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $bank_master} {
                dict set taps [[$iterm getInst] getName] [$inst findITerm A]
            }
        }
    }
    return $taps
}

proc bank_arrivals {} {
    set found [dict create]
    dict for {name tap} [bank_taps] {
        dict set found $name [pin_arrival [get_pins "[get_full_name [get_cells $name]]/clk"] slow clk]
    }
    return $found
}

proc balance_banks {{estimate {estimate_parasitics -placement}}} {
    global bank_balance delay_step
    set taps [bank_taps]
    for {set round 0} {$round < 12} {incr round} {
        set found  [bank_arrivals]
        set latest [tcl::mathfunc::max {*}[dict values $found]]
        set added 0
        dict for {name arrival} $found {
            if {$latest - $arrival < $bank_balance} continue
            set steps [expr {max(1, int(($latest - $arrival) / $delay_step))}]
            for {set i 0} {$i < $steps} {incr i} { add_delay [list [dict get $taps $name]] }
            incr added $steps
        }
        if {!$added} break
        {*}$estimate
    }
}
