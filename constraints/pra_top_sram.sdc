# ----------------------------------------------------------------------------
# pra_top_sram.sdc  SRAM derate for timing across both levels
# ----------------------------------------------------------------------------
# Read after a mode file wherever the banks' netlists are timed with the top.
# The SRAM has a typical view only, so its delays and the late side of its
# checks take 10%, as in the bank's own constraints.

set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells
