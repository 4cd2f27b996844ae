run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
bank_synth_1,2026-12-22,uncommitted,pra_bank,synthesis,-75.3,-1060.3,,,,1851.0,13658
bank_place_1,2026-12-22,uncommitted,pra_bank,detailed placement,81.8,0.0,30.1,,,2100.4,15141
