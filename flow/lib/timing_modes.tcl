# ----------------------------------------------------------------------------
# timing_modes.tcl  Placed timing in each sign-off mode
# ----------------------------------------------------------------------------
source flow/lib/common.tcl
set stage $::env(STAGE)
set mode  $::env(MODE)
open_stage $stage $mode

estimate_parasitics -placement
set path $build/reports/$stage.$mode
report_tns                                                   > $path.rpt
report_worst_slack -max                                     >> $path.rpt
report_worst_slack -min                                     >> $path.rpt
report_checks -path_delay max -group_path_count 20 -format end  >> $path.rpt
report_checks -path_delay min -group_path_count 5  -format end  >> $path.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} >> $path.rpt
report_failing_paths -format tsv -file $path.failing.tsv
