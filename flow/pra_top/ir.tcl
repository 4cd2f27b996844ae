# ----------------------------------------------------------------------------
# ir.tcl  pra_top static drop at the bumps, flow estimate
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
set stage $::env(STAGE)
open_stage $stage func

# The platform gives M8 and M9 no resistance, which stops the analysis;
# they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ---- bank power -------------------------------------------------------------------
# The banks' timing views carry no power. Each bank counts with its four
# SRAMs at the specification's estimate of 6 mW each; the bank's own logic
# comes on top once its workload power is known.
set sram_power_w 0.006
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {4 * $sram_power_w}]
}

# ---- drop per rail ------------------------------------------------------------------
set report [open $build/reports/$stage.ir.rpt w]
foreach net {VDD VSS} {
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $build/bumps_$net.csv \
            -voltage_file $build/reports/$stage.ir_$net.csv
    }
    puts $report "==== $net"
    puts $report $text
}
close $report
