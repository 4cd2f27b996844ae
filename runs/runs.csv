run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
bank_synth_1,2026-12-22,uncommitted,pra_bank,synthesis,-75.3,-1060.3,,,,1851.0,13658
bank_place_1,2026-12-22,uncommitted,pra_bank,detailed placement,81.8,0.0,30.1,,,2100.4,15141
top_place_1,2026-12-22,uncommitted,pra_top,trial global route,-4.1,-4.1,-8.2,0,,4756.2,29412
top_place_2,2026-12-22,uncommitted,pra_top,trial global route,1.8,0.0,-8.3,7,,4760.8,29419
top_place_3,2026-12-22,uncommitted,pra_top,trial global route,-6.6,-10.2,6.3,21,,4977.7,31780
top_place_4,2026-12-22,uncommitted,pra_top,trial global route,-323.8,-1063.2,-8.3,1,,4745.6,29242
top_place_5,2026-12-22,uncommitted,pra_top,trial global route,-4.0,-4.0,-8.2,0,,4756.2,29412
top_place_6,2026-12-22,uncommitted,pra_top,trial global route,-56.0,-76.0,-11.2,0,,4750.7,29404
top_place_7,2026-12-22,uncommitted,pra_top,trial global route,-63.4,-63.4,-8.1,0,,4738.0,29126
bank_place_2,2026-12-22,uncommitted,pra_bank,detailed placement,64.2,0.0,30.3,,,2164.7,16096
bank_cts_1,2026-12-22,uncommitted,pra_bank,clock tree,17.4,0.0,15.1,,,2274.1,17125
bank_groute_1,2026-12-22,uncommitted,pra_bank,global route,27.0,0.0,15.1,4,,2296.6,17277
bank_route_1,2026-12-22,uncommitted,pra_bank,detailed route,55.3,0.0,14.6,,0,2296.6,17277
bank_signoff_1,2026-12-22,uncommitted,pra_bank,sign-off (whole run),98.7,0.0,9.5,,0,2275.5,16981
bank_signoff_2,2026-12-22,uncommitted,pra_bank,sign-off (layout and timing),73.0,0.0,13.6,,0,2296.6,17277
top_cts_1,2026-12-23,uncommitted,pra_top,clock tree,31.8,0.0,15.0,,,4936.1,31152
top_route_1,2026-12-23,uncommitted,pra_top,detailed route,26.6,0.0,12.6,0,0,5593.3,39115
flat_timing_1,2026-12-23,uncommitted,pra_top,flat timing (both levels),41.1,0.0,11.7,,,,
top_signoff_1,2026-12-23,uncommitted,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
bank_signoff_3,2026-12-23,01aa9b6,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
mutants_1,2026-12-23,316d599,pra_bank and pra_top,mutant check,,,,,,,
scan_flush_top_1,2026-12-23,316d599,pra_top,scan flush (six chains),,,,,,,
top_signoff_2,2026-12-23,316d599,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
mutants_2,2026-12-23,c1f95d9,pra_bank and pra_top,mutant check,,,,,,,
bank_signoff_4,2026-12-23,90b32e0,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
top_signoff_3,2026-12-23,360b2e8,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
make_signoff_1,2026-12-23,360b2e8,pra_bank and pra_top,make signoff (all levels),31.2,0.0,7.9,0,0,,
flat_timing_2,2026-12-23,360b2e8,pra_top,flat timing (both levels),41.1,0.0,11.7,,,,
eco_trial_1,2026-12-23,bbddca5,pra_bank,ECO stage trial lists,55.3,0.0,14.6,,0,,
handoff_1,2026-12-23,d7faed0,pra_bank and pra_top,hand-off views (make handoff),,,,,,,
flat_timing_3,2026-12-23,f815e06,pra_top,flat timing (both levels) with boundary paths,41.1,0.0,11.7,,,,
mutants_3,2026-12-23,4a7326b,pra_bank and pra_top,mutant check,,,,,,,
ci_1,2026-12-23,6e8b977,pra_bank and pra_top,CI command (make ci),,,,,,,
bank_signoff_5,2026-12-23,33719a2,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
top_signoff_4,2026-12-23,33719a2,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
release_1,2026-12-23,33719a2,pra_bank and pra_top,make signoff RELEASE=1 (all levels),31.2,0.0,7.9,0,0,,
flat_timing_4,2026-12-23,33719a2,pra_top,flat timing (both levels) with boundary paths,41.1,0.0,11.7,,,,
handoff_2,2026-12-23,33719a2,pra_bank and pra_top,hand-off views (make handoff),,,,,,,
audit_1,2026-12-23,33719a2,pra_bank and pra_top,figure audit of README and integration notes,,,,,,,
handoff_3,2026-12-23,603dbe3,pra_bank and pra_top,hand-off views (make handoff),,,,,,,
counter_clear_eco_1,2026-12-23,bf9d3f2,pra_top,counter clear ECO stage (10_eco),26.5,0.0,12.6,,0,,
flat_timing_capture_1,2026-12-23,3945b8d,pra_top,flat timing in scan capture (both levels),5182.6,0.0,10.4,,,,
clock_table_capture_1,2026-12-23,a932896,pra_top,clock table with scan capture (release 1.0 data),,,10.4,,,,
counter_clear_bench_1,2026-12-23,d365784,pra_top,testbench (counter clear ECO),,,,,,,
mutants_4,2026-12-23,7ee1813,pra_bank and pra_top,mutant check,,,,,,,
ci_2,2026-12-23,0617bd0,pra_bank and pra_top,CI command (make ci),,,,,,,
counter_clear_signoff_1,2026-12-23,738aeaa,pra_top_counter_clear,sign-off (whole run not ended),30.5,0.0,10.7,,,,
counter_clear_bench_2,2026-12-24,1a105dd,pra_top,testbench (counter clear ECO),,,,,,,
counter_clear_signoff_2,2026-12-24,3ce2b44,pra_top_counter_clear,sign-off (whole run failed: levels),,,,,,,
bank_signoff_6,2026-12-24,3ce2b44,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
ci_3,2026-12-24,3ce2b44,pra_bank and pra_top,CI command (make ci),,,,,,,
counter_clear_signoff_3,2026-12-24,65bb9d7,pra_top_counter_clear,sign-off (whole run),30.5,0.0,10.7,,0,5606.1,39258
handoff_4,2026-12-24,5f61552,pra_bank and pra_top,hand-off views (make handoff; release 1.1),,,,,,,
counter_clear_signoff_4,2026-12-24,884cda3,pra_top_counter_clear,sign-off (release bars),30.5,0.0,10.7,,0,5606.1,39258
ci_4,2026-12-24,884cda3,pra_bank and pra_top,CI command (make ci),,,,,,,
top_signoff_5,2026-12-24,30938a1,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
bank_signoff_7,2026-12-24,bf74b8e,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
top_signoff_6,2026-12-24,bf74b8e,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
counter_clear_signoff_5,2026-12-24,bf74b8e,pra_top_counter_clear,sign-off (whole run),30.5,0.0,10.7,,0,5606.1,39258
release_2,2026-12-24,bf74b8e,pra_bank and pra_top,make signoff RELEASE=1 (all levels and the counter clear ECO),30.5,0.0,10.7,0,0,,
handoff_5,2026-12-24,070e87a,pra_bank and pra_top,hand-off views (make handoff; release 1.1 from release_2),,,,,,,
ci_5,2026-12-24,a6cd881,pra_bank and pra_top,CI command (make ci),,,,,,,
grade_timing_1,2026-12-24,uncommitted,pra_bank and pra_top,release 1.1's layouts timed at 1000 MHz (--only timing and flat),-36.2,,10.7,,,,
grade_eco_1,2026-12-24,uncommitted,pra_bank and pra_top,timing ECO of threshold swaps at 1000 MHz,15.2,0.0,12.6,,,,
pra_bank_1000_signoff_1,2026-12-24,uncommitted,pra_bank_1000,sign-off (whole run; FAIL on the bench at 1000 MHz),24.5,0.0,13.6,,0,2296.6,17277
pra_bank_1000_signoff_2,2026-12-24,1d334a9,pra_bank_1000,sign-off (whole run),24.5,0.0,13.6,,0,2296.6,17277
pra_top_1000_signoff_1,2026-12-24,uncommitted,pra_top_1000,sign-off (whole run; FAIL on the faults' builds),24.5,0.0,10.7,,0,5606.1,39258
pra_top_1000_signoff_2,2026-12-24,1d334a9,pra_top_1000,sign-off (whole run),24.5,0.0,10.7,,0,5606.1,39258
ci_6,2026-12-24,fee1567,pra_bank and pra_top,CI command (make ci),,,,,,,
handoff_6,2026-12-24,36fceee,pra_bank_1000 and pra_top_1000,hand-off views (make GRADE=1000 handoff; release 1.2),,,,,,,
bank_signoff_8,2026-12-24,cc29bed,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
top_signoff_7,2026-12-24,cc29bed,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
pra_bank_1000_signoff_3,2026-12-24,cc29bed,pra_bank_1000,sign-off (whole run at the release bars; FAIL on the pending bench items),24.5,0.0,13.6,,0,2296.6,17277
pra_top_1000_signoff_3,2026-12-24,cc29bed,pra_top_1000,sign-off (whole run at the release bars; FAIL on the pending bench items and levels),24.5,0.0,10.7,,0,5606.1,39258
counter_clear_signoff_6,2026-12-24,cc29bed,pra_top_counter_clear,sign-off (whole run at the release bars; killed out of memory),,,,,,,
counter_clear_signoff_7,2026-12-24,cc29bed,pra_top_counter_clear,sign-off (whole run),30.5,0.0,10.7,,0,5606.1,39258
release_3,2026-12-24,cc29bed,pra_bank and pra_top,make signoff RELEASE=1 (both chains; the ECO's run killed out of memory),24.5,0.0,10.7,0,0,,
grade_scan_enable_1,2026-12-24,912d31d,pra_top_1000,scan enable window (make GRADE=1000 handoff-scan-enable),,,,,,,
bank_signoff_9,2026-12-24,60775df,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
pra_bank_1000_signoff_4,2026-12-24,60775df,pra_bank_1000,sign-off (whole run at the release bars; FAIL on the pending bench items),24.5,0.0,13.6,,0,2296.6,17277
top_signoff_8,2026-12-24,60775df,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
pra_top_1000_signoff_4,2026-12-24,60775df,pra_top_1000,sign-off (whole run at the release bars; FAIL on the pending bench items and levels),24.5,0.0,10.7,,0,5606.1,39258
counter_clear_signoff_8,2026-12-24,60775df,pra_top_counter_clear,sign-off (whole run),30.5,0.0,10.7,,0,5606.1,39258
release_4,2026-12-24,60775df,pra_bank and pra_top,make signoff RELEASE=1 (both chains alone on the machine; 12830 s),24.5,0.0,10.7,0,0,,
handoff_7,2026-12-25,9f60c76,pra_bank and pra_top,hand-off views (make handoff; release 1.1 from release_4),,,,,,,
ci_7,2026-12-25,d10214c,pra_bank and pra_top,CI command (make ci),,,,,,,
bench_mend_1,2026-12-25,988c98c,pra_top,bench and model faults (make bench-sweep; four sweeps of 320 random runs),,,,,,,
bank_signoff_10,2026-12-25,28ade8d,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
pra_bank_1000_signoff_5,2026-12-25,28ade8d,pra_bank_1000,sign-off (whole run),24.5,0.0,13.6,,0,2296.6,17277
top_signoff_9,2026-12-25,28ade8d,pra_top,sign-off (whole run),31.2,0.0,7.9,,0,5593.3,39115
pra_top_1000_signoff_5,2026-12-25,28ade8d,pra_top_1000,sign-off (whole run),24.5,0.0,10.7,,0,5606.1,39258
counter_clear_signoff_9,2026-12-25,28ade8d,pra_top_counter_clear,sign-off (whole run),30.5,0.0,10.7,,0,5606.1,39258
release_5,2026-12-25,28ade8d,pra_bank and pra_top,make signoff RELEASE=1 (both chains; 11952 s),24.5,0.0,10.7,0,0,,
handoff_8,2026-12-25,7af4c58,pra_bank and pra_top,hand-off views (make handoff; release 1.1 from release_5),,,,,,,
handoff_9,2026-12-25,7af4c58,pra_bank_1000 and pra_top_1000,hand-off views (make GRADE=1000 handoff; release 1.2 from release_5),,,,,,,
ci_8,2026-12-25,26fdec5,pra_bank and pra_top,CI command (make ci),,,,,,,
six_bank_synth_1,2026-12-25,a0518e2,pra_top_6bank,synthesis,-22.6,,,,,3305.9,20860
six_bank_place_1,2026-12-25,uncommitted,pra_top_6bank,detailed placement (60 um spine),54.3,0.0,,0,,4420.0,
six_bank_place_2,2026-12-25,uncommitted,pra_top_6bank,detailed placement (52 um spine),61.2,0.0,,0,,4358.0,
six_bank_place_3,2026-12-25,a0518e2,pra_top_6bank,detailed placement (bump columns about the middle),61.2,0.0,,0,,4358.0,
six_bank_route_1,2026-12-25,a0518e2,pra_top_6bank,ECO stage (52 um spine; sign-off timing d6_timing_1),4.8,0.0,1.0,0,0,5030.7,
six_bank_place_4,2026-12-25,556be63,pra_top_6bank,detailed placement (60 um spine; bump grid),54.3,0.0,,0,,4420.0,
six_bank_route_2,2026-12-25,4ce379c,pra_top_6bank,ECO stage (60 um spine),86.1,0.0,7.9,0,0,4804.4,
six_bank_bench_1,2026-12-25,deba8e3,pra_top_6bank,testbench at six banks (make six-bank-bench six-bank-bank-monitor six-bank-faults),,,,,,,
six_bank_signoff_1,2026-12-25,4ce379c,pra_top_6bank,sign-off (whole run; faults stopped on a full disk),85.8,0.0,9.8,,0,4804.4,
six_bank_flat_timing_1,2026-12-25,4ce379c,pra_bank and pra_top_6bank,flat timing and clock table (six banks),73.0,0.0,9.8,,,,
six_bank_signoff_2,2026-12-25,229d07d,pra_top_6bank,sign-off (whole run),85.8,0.0,9.8,,0,4804.4,
six_bank_flat_timing_2,2026-12-25,229d07d,pra_bank and pra_top_6bank,flat timing and clock table (six banks),73.0,0.0,9.8,,,,
six_bank_handoff_1,2026-12-25,229d07d,pra_bank and pra_top_6bank,hand-off views (make SIX_BANK=1 handoff; development build),,,,,,,
ci_9,2026-12-25,3645e52,pra_bank and pra_top and pra_top_6bank,CI command (make ci),,,,,,,
release_port_1,2026-12-25,eb73301,pra_top and pra_top_6bank,rejected release port unit test and layouts from the held-base RTL,35.5,0.0,10.0,,0,,
bank_signoff_11,2026-12-25,a5fb3a3,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
pra_bank_1000_signoff_6,2026-12-25,a5fb3a3,pra_bank_1000,sign-off (whole run),24.5,0.0,13.6,,0,2296.6,17277
top_signoff_10,2026-12-25,a5fb3a3,pra_top,sign-off (whole run),30.0,0.0,11.1,,0,5741.7,41184
counter_clear_signoff_10,2026-12-25,a5fb3a3,pra_top_counter_clear,sign-off (whole run),29.1,0.0,12.9,,0,5757.6,41374
pra_top_1000_signoff_6,2026-12-25,a5fb3a3,pra_top_1000,sign-off (whole run; FAIL on the swap goal),10.8,0.0,12.9,,0,5757.6,41374
six_bank_signoff_3,2026-12-25,a5fb3a3,pra_top_6bank,sign-off (whole run),46.8,0.0,11.7,,0,4797.0,32991
make_signoff_2,2026-12-25,a5fb3a3,pra_bank and pra_top and pra_top_6bank,make signoff (six configurations; development build),29.1,0.0,12.9,0,0,,
handoff_10,2026-12-26,38cbd95,pra_bank and pra_top_counter_clear,hand-off views (make handoff; Liberty check fails on the shift view at SS),,,,,,,
six_bank_handoff_2,2026-12-26,38cbd95,pra_bank and pra_top_6bank,hand-off views (make SIX_BANK=1 handoff; stopped without the slice's manifest),,,,,,,
pra_top_1000_signoff_7,2026-12-26,8cf9f99,pra_top_1000,sign-off (whole run),10.8,0.0,12.9,,0,5757.6,41374
ci_10,2026-12-26,b9097e4,pra_bank and pra_top and pra_top_6bank,CI command (make ci),,,,,,,
handoff_11,2026-12-26,f9f4180,pra_bank and pra_top_counter_clear; pra_bank_1000 and pra_top_1000,hand-off views (make handoff and make GRADE=1000 handoff; shift views written with scan_en free; development build),,,,,,,
six_bank_handoff_3,2026-12-26,f9f4180,pra_bank and pra_top_6bank,hand-off views (make SIX_BANK=1 handoff; development build),,,,,,,
bank_signoff_12,2026-12-26,5f18c2d,pra_bank,sign-off (whole run),73.0,0.0,13.6,,0,2296.6,17277
pra_bank_1000_signoff_7,2026-12-26,5f18c2d,pra_bank_1000,sign-off (whole run),24.5,0.0,13.6,,0,2296.6,17277
top_signoff_11,2026-12-26,5f18c2d,pra_top,sign-off (whole run),30.0,0.0,11.1,,0,5741.7,41184
pra_top_1000_signoff_8,2026-12-26,5f18c2d,pra_top_1000,sign-off (whole run),10.8,0.0,12.9,,0,5757.6,41374
counter_clear_signoff_11,2026-12-26,5f18c2d,pra_top_counter_clear,sign-off (whole run),29.1,0.0,12.9,,0,5757.6,41374
six_bank_signoff_4,2026-12-26,5f18c2d,pra_top_6bank,sign-off (whole run),46.8,0.0,11.7,,0,4797.0,32991
release_6,2026-12-26,5f18c2d,pra_bank and pra_top and pra_top_6bank,make signoff RELEASE=1 (six configurations; 13236 s),10.8,0.0,11.1,0,0,,
handoff_12,2026-12-26,4685ed5,pra_bank and pra_top_counter_clear; pra_bank_1000 and pra_top_1000,hand-off views (make handoff and make GRADE=1000 handoff; release 1.3 from release_6),,,,,,,
six_bank_handoff_4,2026-12-26,4685ed5,pra_bank and pra_top_6bank,hand-off views (make SIX_BANK=1 handoff; release 1.3 from release_6),,,,,,,
ci_11,2026-12-26,bf78cd4,pra_bank and pra_top and pra_top_6bank,CI command (make ci),,,,,,,
