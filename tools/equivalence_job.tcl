# ----------------------------------------------------------------------------
# equivalence_job.tcl  Job file of the equivalence checker
# ----------------------------------------------------------------------------
source flow/lib/platform.tcl

proc quoted {items} {
    return "\[[join [lmap item $items { format '%s' $item }] {, }]\]"
}

lassign $argv command design clocks threads wall
switch -- $command {
    libraries {
        puts [join [corner_libs slow] " "]
    }
    job {
        # The golden is the RTL with the scan outputs removed; the candidate
        # is the placed netlist with the same ports. Scan enable is held off,
        # so the check covers functional mode; shift is left to the scan
        # simulation. Registers are free because repair may clone and merge.
        puts "input_paths:"
        puts {  - ['in/ref.v', 'in/ref.v.boxes']}
        puts {  - ['in/net.v', 'in/ref.v.boxes']}
        puts "verilog_design1_top: '$design'"
        puts "verilog_design2_top: '$design'"
        puts "liberty_files: [quoted [corner_libs slow]]"
        puts "mode: replace"
        puts "golden_x: free"
        puts "coarse_cells: true"
        puts "clock: [quoted $clocks]"
        puts "constants: {scan_en: 0}"
        puts {hints: ['in/stages']}
        puts "threads: $threads"
        puts "budget_wall_s: $wall"
        puts {report_json: 'report.json'}
    }
    default {
        error "usage: equivalence_job.tcl libraries | job DESIGN CLOCKS THREADS WALL_SECONDS"
    }
}
