name,figure,value
pra_bank,bench_allocs_per_cycle,1.737
pra_bank,bench_cycles,23399
pra_bank,bench_empty_allocs_per_cycle,2
pra_bank,bench_idle_latency_cycles,8
pra_bank,bench_window_end_ns,23414.2
pra_bank,bench_window_start_ns,21282.2
pra_bank,cell_area_um2,2296.64
pra_bank,core_area_um2,14187.5
pra_bank,die_area_um2,14726.9
pra_bank,excepted_endpoints,0
pra_bank,exceptions,2
pra_bank,hold_slack_ns,0.013588
pra_bank,period_ns,1.06667
pra_bank,power_mw,39.0239
pra_bank,setup_slack_ns,0.07296
pra_bank,synth_cells,13648
pra_bank,timed_endpoints,8486
pra_bank,wire_length_um,247013
pra_bank_1000,bench_allocs_per_cycle,1.737
pra_bank_1000,bench_cycles,23492
pra_bank_1000,bench_empty_allocs_per_cycle,2
pra_bank_1000,bench_idle_latency_cycles,8
pra_bank_1000,bench_window_end_ns,21964.5
pra_bank_1000,bench_window_start_ns,19964.5
pra_bank_1000,cell_area_um2,2296.64
pra_bank_1000,core_area_um2,14187.5
pra_bank_1000,die_area_um2,14726.9
pra_bank_1000,excepted_endpoints,0
pra_bank_1000,exceptions,4
pra_bank_1000,hold_slack_ns,0.013588
pra_bank_1000,period_ns,1
pra_bank_1000,power_mw,39.9666
pra_bank_1000,setup_slack_ns,0.024538
pra_bank_1000,synth_cells,13648
pra_bank_1000,timed_endpoints,12729
pra_bank_1000,wire_length_um,247013
pra_top,bench_allocs_per_cycle,1.737
pra_top,bench_cycles,23399
pra_top,bench_empty_allocs_per_cycle,2
pra_top,bench_idle_latency_cycles,8
pra_top,bench_window_end_ns,23414.2
pra_top,bench_window_start_ns,21282.2
pra_top,cell_area_um2,5741.72
pra_top,core_area_um2,168497
pra_top,die_area_um2,169768
pra_top,excepted_endpoints,370
pra_top,exceptions,16
pra_top,hold_slack_ns,0.011137
pra_top,max_delays_ns,16.0667
pra_top,period_ns,1.06667
pra_top,power_mw,337.135
pra_top,setup_slack_ns,0.030024
pra_top,synth_cells,24035
pra_top,timed_endpoints,27976
pra_top,wire_length_um,436042
pra_top_1000,bench_allocs_per_cycle,1.737
pra_top_1000,bench_cycles,23492
pra_top_1000,bench_empty_allocs_per_cycle,2
pra_top_1000,bench_idle_latency_cycles,8
pra_top_1000,bench_window_end_ns,21964.5
pra_top_1000,bench_window_start_ns,19964.5
pra_top_1000,cell_area_um2,5757.61
pra_top_1000,core_area_um2,168497
pra_top_1000,die_area_um2,169768
pra_top_1000,excepted_endpoints,762
pra_top_1000,exceptions,22
pra_top_1000,hold_slack_ns,0.012934
pra_top_1000,max_delays_ns,16
pra_top_1000,period_ns,1
pra_top_1000,power_mw,346.256
pra_top_1000,setup_slack_ns,0.010765
pra_top_1000,synth_cells,24357
pra_top_1000,timed_endpoints,41964
pra_top_1000,wire_length_um,442973
pra_top_6bank,bench_allocs_per_cycle,1.685
pra_top_6bank,bench_cycles,18952
pra_top_6bank,bench_empty_allocs_per_cycle,1.901
pra_top_6bank,bench_idle_latency_cycles,8
pra_top_6bank,bench_intake_stop_cycles,71
pra_top_6bank,bench_window_end_ns,18885.8
pra_top_6bank,bench_window_start_ns,16753.8
pra_top_6bank,cell_area_um2,4796.95
pra_top_6bank,core_area_um2,123020
pra_top_6bank,die_area_um2,123997
pra_top_6bank,excepted_endpoints,762
pra_top_6bank,exceptions,22
pra_top_6bank,hold_slack_ns,0.01165
pra_top_6bank,max_delays_ns,16.0667
pra_top_6bank,period_ns,1.06667
pra_top_6bank,power_mw,253.17
pra_top_6bank,setup_slack_ns,0.046847
pra_top_6bank,synth_cells,20887
pra_top_6bank,timed_endpoints,36306
pra_top_6bank,wire_length_um,309029
pra_top_counter_clear,bench_allocs_per_cycle,1.737
pra_top_counter_clear,bench_cycles,23399
pra_top_counter_clear,bench_empty_allocs_per_cycle,2
pra_top_counter_clear,bench_idle_latency_cycles,8
pra_top_counter_clear,bench_window_end_ns,23414.2
pra_top_counter_clear,bench_window_start_ns,21282.2
pra_top_counter_clear,cell_area_um2,5757.61
pra_top_counter_clear,core_area_um2,168497
pra_top_counter_clear,die_area_um2,169768
pra_top_counter_clear,excepted_endpoints,754
pra_top_counter_clear,exceptions,16
pra_top_counter_clear,hold_slack_ns,0.012934
pra_top_counter_clear,max_delays_ns,16.0667
pra_top_counter_clear,period_ns,1.06667
pra_top_counter_clear,power_mw,337.142
pra_top_counter_clear,setup_slack_ns,0.029113
pra_top_counter_clear,synth_cells,24357
pra_top_counter_clear,timed_endpoints,27976
pra_top_counter_clear,wire_length_um,442973
