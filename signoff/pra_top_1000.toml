# ----------------------------------------------------------------------------
# pra_top_1000.toml  Sign-off of the slice top at the 1,000 MHz grade
# ----------------------------------------------------------------------------
# The routed counter clear top (the RTL with eco/counter_clear/rtl.patch) with
# clk at 1,000 MHz, after a timing ECO of threshold swaps.
include = "signoff/pra_top_1000.limits.toml"
design  = "designs/pra_top_1000.json"

patience = 3

# ---- files -----------------------------------------------------------------
# The synthesis of the patched RTL, which the layout must still
# equal, and the grade's timing ECO on the counter clear's routed top
# (flow/grade/grade.mk) with the grade's banks.
[files]
synth = "build/counter_clear/synth/1_synth.v"
def   = "build/pra_top_1000/11_eco.def"
gds   = "build/pra_top_1000/pra_top.gds"

# ---- frozen ------------------------------------------------------------------
# Cells are only swapped to another threshold of the same footprint, so
# that the chip can place either grade in the same slot.
[frozen]
start  = "build/counter_clear/pra_top/10_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the grade swaps cells on the counter clear top's late paths to faster thresholds of the same footprint; every pin, clock branch, cell place and wire stays"

# ---- ECO targets -------------------------------------------------------------
# Set from the ECO stage's run on the top laid out from the held-base RTL,
# 41 swapped cells, with a quarter more.
[[goal]]
figure = "cells_resized"
max    = 52

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pra_top_func.sdc"]
vars = { CLK_PERIOD_PS = "1000.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/pra_top_shift.sdc"]
vars = { CLK_PERIOD_PS = "1000.0" }

# Both clock muxes pass scan_clk and every flop loads its functional input.
[[mode]]
name = "capture"
sdc  = ["constraints/test/pra_top_capture.sdc"]
vars = { CLK_PERIOD_PS = "1000.0" }

# ---- clocks ------------------------------------------------------------------
# In capture both clock muxes pass scan_clk; clk and ring_clk are declared
# but stop at the muxes.
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.032]

[[timing.clock]]
name           = "ring_clk"
modes          = ["capture"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.032]

# Every clock of every mode carries the core clock's uncertainty.
[[timing.clock]]
name           = "*"
uncertainty_ns = [0.010, 0.032]

# ---- ports, both modes ---------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ---- functional budgets ----------------------------------------------------------
# A ready line crosses the same link as the data it answers, so it takes
# that link's budget: the grant link's 430 ps in, the request link's 480 ps
# out.
[[timing.port]]
name     = "gnt*_ready"
modes    = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name      = "req*_ready"
modes     = ["func"]
output_ns = [0.0, 0.48]

# Chains 0 to 4 run on clk and chain 5 on ring_clk, each with its domain's
# budgets while the chains are idle.
[[timing.port]]
name      = "scan_in[5]"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "scan_out[5]"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.0, 0.48]

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.0, 0.2]

# scan_en is held at 0 in this mode; its delay serves the layout, which
# frees it and times the enable tree against a whole core period.
[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.0]

# ---- shift and capture budgets -----------------------------------------------------
# Every register runs on scan_clk, and every port is timed against it.
[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- power -------------------------------------------------------------------
# Each rail is fed at its bumps, on the M9 strap of its own net 3 um either
# side of a bump column (x = 29 + 50i um, y = 34, 84 and 134 um; VDD where
# column and row numbers add up to an even number). A bump's 16 um pad
# lies on 16 um of that strap, so each bump is nine feed points 2 um apart
# along it; one point a bump would crowd its current into a single via.
[power]
sources.VDD = [
    ["M9", 26.0, 26.0], ["M9", 26.0, 28.0], ["M9", 26.0, 30.0], ["M9", 26.0, 32.0], ["M9", 26.0,
    34.0], ["M9", 26.0, 36.0], ["M9", 26.0, 38.0], ["M9", 26.0, 40.0], ["M9", 26.0, 42.0],
    ["M9", 126.0, 26.0], ["M9", 126.0, 28.0], ["M9", 126.0, 30.0], ["M9", 126.0, 32.0], ["M9",
    126.0, 34.0], ["M9", 126.0, 36.0], ["M9", 126.0, 38.0], ["M9", 126.0, 40.0], ["M9", 126.0,
    42.0], ["M9", 226.0, 26.0], ["M9", 226.0, 28.0], ["M9", 226.0, 30.0], ["M9", 226.0, 32.0],
    ["M9", 226.0, 34.0], ["M9", 226.0, 36.0], ["M9", 226.0, 38.0], ["M9", 226.0, 40.0], ["M9",
    226.0, 42.0], ["M9", 326.0, 26.0], ["M9", 326.0, 28.0], ["M9", 326.0, 30.0], ["M9", 326.0,
    32.0], ["M9", 326.0, 34.0], ["M9", 326.0, 36.0], ["M9", 326.0, 38.0], ["M9", 326.0, 40.0],
    ["M9", 326.0, 42.0], ["M9", 426.0, 26.0], ["M9", 426.0, 28.0], ["M9", 426.0, 30.0], ["M9",
    426.0, 32.0], ["M9", 426.0, 34.0], ["M9", 426.0, 36.0], ["M9", 426.0, 38.0], ["M9", 426.0,
    40.0], ["M9", 426.0, 42.0], ["M9", 526.0, 26.0], ["M9", 526.0, 28.0], ["M9", 526.0, 30.0],
    ["M9", 526.0, 32.0], ["M9", 526.0, 34.0], ["M9", 526.0, 36.0], ["M9", 526.0, 38.0], ["M9",
    526.0, 40.0], ["M9", 526.0, 42.0], ["M9", 626.0, 26.0], ["M9", 626.0, 28.0], ["M9", 626.0,
    30.0], ["M9", 626.0, 32.0], ["M9", 626.0, 34.0], ["M9", 626.0, 36.0], ["M9", 626.0, 38.0],
    ["M9", 626.0, 40.0], ["M9", 626.0, 42.0], ["M9", 726.0, 26.0], ["M9", 726.0, 28.0], ["M9",
    726.0, 30.0], ["M9", 726.0, 32.0], ["M9", 726.0, 34.0], ["M9", 726.0, 36.0], ["M9", 726.0,
    38.0], ["M9", 726.0, 40.0], ["M9", 726.0, 42.0], ["M9", 826.0, 26.0], ["M9", 826.0, 28.0],
    ["M9", 826.0, 30.0], ["M9", 826.0, 32.0], ["M9", 826.0, 34.0], ["M9", 826.0, 36.0], ["M9",
    826.0, 38.0], ["M9", 826.0, 40.0], ["M9", 826.0, 42.0], ["M9", 926.0, 26.0], ["M9", 926.0,
    28.0], ["M9", 926.0, 30.0], ["M9", 926.0, 32.0], ["M9", 926.0, 34.0], ["M9", 926.0, 36.0],
    ["M9", 926.0, 38.0], ["M9", 926.0, 40.0], ["M9", 926.0, 42.0], ["M9", 76.0, 76.0], ["M9",
    76.0, 78.0], ["M9", 76.0, 80.0], ["M9", 76.0, 82.0], ["M9", 76.0, 84.0], ["M9", 76.0, 86.0],
    ["M9", 76.0, 88.0], ["M9", 76.0, 90.0], ["M9", 76.0, 92.0], ["M9", 176.0, 76.0], ["M9",
    176.0, 78.0], ["M9", 176.0, 80.0], ["M9", 176.0, 82.0], ["M9", 176.0, 84.0], ["M9", 176.0,
    86.0], ["M9", 176.0, 88.0], ["M9", 176.0, 90.0], ["M9", 176.0, 92.0], ["M9", 276.0, 76.0],
    ["M9", 276.0, 78.0], ["M9", 276.0, 80.0], ["M9", 276.0, 82.0], ["M9", 276.0, 84.0], ["M9",
    276.0, 86.0], ["M9", 276.0, 88.0], ["M9", 276.0, 90.0], ["M9", 276.0, 92.0], ["M9", 376.0,
    76.0], ["M9", 376.0, 78.0], ["M9", 376.0, 80.0], ["M9", 376.0, 82.0], ["M9", 376.0, 84.0],
    ["M9", 376.0, 86.0], ["M9", 376.0, 88.0], ["M9", 376.0, 90.0], ["M9", 376.0, 92.0], ["M9",
    476.0, 76.0], ["M9", 476.0, 78.0], ["M9", 476.0, 80.0], ["M9", 476.0, 82.0], ["M9", 476.0,
    84.0], ["M9", 476.0, 86.0], ["M9", 476.0, 88.0], ["M9", 476.0, 90.0], ["M9", 476.0, 92.0],
    ["M9", 576.0, 76.0], ["M9", 576.0, 78.0], ["M9", 576.0, 80.0], ["M9", 576.0, 82.0], ["M9",
    576.0, 84.0], ["M9", 576.0, 86.0], ["M9", 576.0, 88.0], ["M9", 576.0, 90.0], ["M9", 576.0,
    92.0], ["M9", 676.0, 76.0], ["M9", 676.0, 78.0], ["M9", 676.0, 80.0], ["M9", 676.0, 82.0],
    ["M9", 676.0, 84.0], ["M9", 676.0, 86.0], ["M9", 676.0, 88.0], ["M9", 676.0, 90.0], ["M9",
    676.0, 92.0], ["M9", 776.0, 76.0], ["M9", 776.0, 78.0], ["M9", 776.0, 80.0], ["M9", 776.0,
    82.0], ["M9", 776.0, 84.0], ["M9", 776.0, 86.0], ["M9", 776.0, 88.0], ["M9", 776.0, 90.0],
    ["M9", 776.0, 92.0], ["M9", 876.0, 76.0], ["M9", 876.0, 78.0], ["M9", 876.0, 80.0], ["M9",
    876.0, 82.0], ["M9", 876.0, 84.0], ["M9", 876.0, 86.0], ["M9", 876.0, 88.0], ["M9", 876.0,
    90.0], ["M9", 876.0, 92.0], ["M9", 976.0, 76.0], ["M9", 976.0, 78.0], ["M9", 976.0, 80.0],
    ["M9", 976.0, 82.0], ["M9", 976.0, 84.0], ["M9", 976.0, 86.0], ["M9", 976.0, 88.0], ["M9",
    976.0, 90.0], ["M9", 976.0, 92.0], ["M9", 26.0, 126.0], ["M9", 26.0, 128.0], ["M9", 26.0,
    130.0], ["M9", 26.0, 132.0], ["M9", 26.0, 134.0], ["M9", 26.0, 136.0], ["M9", 26.0, 138.0],
    ["M9", 26.0, 140.0], ["M9", 26.0, 142.0], ["M9", 126.0, 126.0], ["M9", 126.0, 128.0], ["M9",
    126.0, 130.0], ["M9", 126.0, 132.0], ["M9", 126.0, 134.0], ["M9", 126.0, 136.0], ["M9",
    126.0, 138.0], ["M9", 126.0, 140.0], ["M9", 126.0, 142.0], ["M9", 226.0, 126.0], ["M9",
    226.0, 128.0], ["M9", 226.0, 130.0], ["M9", 226.0, 132.0], ["M9", 226.0, 134.0], ["M9",
    226.0, 136.0], ["M9", 226.0, 138.0], ["M9", 226.0, 140.0], ["M9", 226.0, 142.0], ["M9",
    326.0, 126.0], ["M9", 326.0, 128.0], ["M9", 326.0, 130.0], ["M9", 326.0, 132.0], ["M9",
    326.0, 134.0], ["M9", 326.0, 136.0], ["M9", 326.0, 138.0], ["M9", 326.0, 140.0], ["M9",
    326.0, 142.0], ["M9", 426.0, 126.0], ["M9", 426.0, 128.0], ["M9", 426.0, 130.0], ["M9",
    426.0, 132.0], ["M9", 426.0, 134.0], ["M9", 426.0, 136.0], ["M9", 426.0, 138.0], ["M9",
    426.0, 140.0], ["M9", 426.0, 142.0], ["M9", 526.0, 126.0], ["M9", 526.0, 128.0], ["M9",
    526.0, 130.0], ["M9", 526.0, 132.0], ["M9", 526.0, 134.0], ["M9", 526.0, 136.0], ["M9",
    526.0, 138.0], ["M9", 526.0, 140.0], ["M9", 526.0, 142.0], ["M9", 626.0, 126.0], ["M9",
    626.0, 128.0], ["M9", 626.0, 130.0], ["M9", 626.0, 132.0], ["M9", 626.0, 134.0], ["M9",
    626.0, 136.0], ["M9", 626.0, 138.0], ["M9", 626.0, 140.0], ["M9", 626.0, 142.0], ["M9",
    726.0, 126.0], ["M9", 726.0, 128.0], ["M9", 726.0, 130.0], ["M9", 726.0, 132.0], ["M9",
    726.0, 134.0], ["M9", 726.0, 136.0], ["M9", 726.0, 138.0], ["M9", 726.0, 140.0], ["M9",
    726.0, 142.0], ["M9", 826.0, 126.0], ["M9", 826.0, 128.0], ["M9", 826.0, 130.0], ["M9",
    826.0, 132.0], ["M9", 826.0, 134.0], ["M9", 826.0, 136.0], ["M9", 826.0, 138.0], ["M9",
    826.0, 140.0], ["M9", 826.0, 142.0], ["M9", 926.0, 126.0], ["M9", 926.0, 128.0], ["M9",
    926.0, 130.0], ["M9", 926.0, 132.0], ["M9", 926.0, 134.0], ["M9", 926.0, 136.0], ["M9",
    926.0, 138.0], ["M9", 926.0, 140.0], ["M9", 926.0, 142.0]
]
sources.VSS = [
    ["M9", 82.0, 26.0], ["M9", 82.0, 28.0], ["M9", 82.0, 30.0], ["M9", 82.0, 32.0], ["M9", 82.0,
    34.0], ["M9", 82.0, 36.0], ["M9", 82.0, 38.0], ["M9", 82.0, 40.0], ["M9", 82.0, 42.0],
    ["M9", 182.0, 26.0], ["M9", 182.0, 28.0], ["M9", 182.0, 30.0], ["M9", 182.0, 32.0], ["M9",
    182.0, 34.0], ["M9", 182.0, 36.0], ["M9", 182.0, 38.0], ["M9", 182.0, 40.0], ["M9", 182.0,
    42.0], ["M9", 282.0, 26.0], ["M9", 282.0, 28.0], ["M9", 282.0, 30.0], ["M9", 282.0, 32.0],
    ["M9", 282.0, 34.0], ["M9", 282.0, 36.0], ["M9", 282.0, 38.0], ["M9", 282.0, 40.0], ["M9",
    282.0, 42.0], ["M9", 382.0, 26.0], ["M9", 382.0, 28.0], ["M9", 382.0, 30.0], ["M9", 382.0,
    32.0], ["M9", 382.0, 34.0], ["M9", 382.0, 36.0], ["M9", 382.0, 38.0], ["M9", 382.0, 40.0],
    ["M9", 382.0, 42.0], ["M9", 482.0, 26.0], ["M9", 482.0, 28.0], ["M9", 482.0, 30.0], ["M9",
    482.0, 32.0], ["M9", 482.0, 34.0], ["M9", 482.0, 36.0], ["M9", 482.0, 38.0], ["M9", 482.0,
    40.0], ["M9", 482.0, 42.0], ["M9", 582.0, 26.0], ["M9", 582.0, 28.0], ["M9", 582.0, 30.0],
    ["M9", 582.0, 32.0], ["M9", 582.0, 34.0], ["M9", 582.0, 36.0], ["M9", 582.0, 38.0], ["M9",
    582.0, 40.0], ["M9", 582.0, 42.0], ["M9", 682.0, 26.0], ["M9", 682.0, 28.0], ["M9", 682.0,
    30.0], ["M9", 682.0, 32.0], ["M9", 682.0, 34.0], ["M9", 682.0, 36.0], ["M9", 682.0, 38.0],
    ["M9", 682.0, 40.0], ["M9", 682.0, 42.0], ["M9", 782.0, 26.0], ["M9", 782.0, 28.0], ["M9",
    782.0, 30.0], ["M9", 782.0, 32.0], ["M9", 782.0, 34.0], ["M9", 782.0, 36.0], ["M9", 782.0,
    38.0], ["M9", 782.0, 40.0], ["M9", 782.0, 42.0], ["M9", 882.0, 26.0], ["M9", 882.0, 28.0],
    ["M9", 882.0, 30.0], ["M9", 882.0, 32.0], ["M9", 882.0, 34.0], ["M9", 882.0, 36.0], ["M9",
    882.0, 38.0], ["M9", 882.0, 40.0], ["M9", 882.0, 42.0], ["M9", 982.0, 26.0], ["M9", 982.0,
    28.0], ["M9", 982.0, 30.0], ["M9", 982.0, 32.0], ["M9", 982.0, 34.0], ["M9", 982.0, 36.0],
    ["M9", 982.0, 38.0], ["M9", 982.0, 40.0], ["M9", 982.0, 42.0], ["M9", 32.0, 76.0], ["M9",
    32.0, 78.0], ["M9", 32.0, 80.0], ["M9", 32.0, 82.0], ["M9", 32.0, 84.0], ["M9", 32.0, 86.0],
    ["M9", 32.0, 88.0], ["M9", 32.0, 90.0], ["M9", 32.0, 92.0], ["M9", 132.0, 76.0], ["M9",
    132.0, 78.0], ["M9", 132.0, 80.0], ["M9", 132.0, 82.0], ["M9", 132.0, 84.0], ["M9", 132.0,
    86.0], ["M9", 132.0, 88.0], ["M9", 132.0, 90.0], ["M9", 132.0, 92.0], ["M9", 232.0, 76.0],
    ["M9", 232.0, 78.0], ["M9", 232.0, 80.0], ["M9", 232.0, 82.0], ["M9", 232.0, 84.0], ["M9",
    232.0, 86.0], ["M9", 232.0, 88.0], ["M9", 232.0, 90.0], ["M9", 232.0, 92.0], ["M9", 332.0,
    76.0], ["M9", 332.0, 78.0], ["M9", 332.0, 80.0], ["M9", 332.0, 82.0], ["M9", 332.0, 84.0],
    ["M9", 332.0, 86.0], ["M9", 332.0, 88.0], ["M9", 332.0, 90.0], ["M9", 332.0, 92.0], ["M9",
    432.0, 76.0], ["M9", 432.0, 78.0], ["M9", 432.0, 80.0], ["M9", 432.0, 82.0], ["M9", 432.0,
    84.0], ["M9", 432.0, 86.0], ["M9", 432.0, 88.0], ["M9", 432.0, 90.0], ["M9", 432.0, 92.0],
    ["M9", 532.0, 76.0], ["M9", 532.0, 78.0], ["M9", 532.0, 80.0], ["M9", 532.0, 82.0], ["M9",
    532.0, 84.0], ["M9", 532.0, 86.0], ["M9", 532.0, 88.0], ["M9", 532.0, 90.0], ["M9", 532.0,
    92.0], ["M9", 632.0, 76.0], ["M9", 632.0, 78.0], ["M9", 632.0, 80.0], ["M9", 632.0, 82.0],
    ["M9", 632.0, 84.0], ["M9", 632.0, 86.0], ["M9", 632.0, 88.0], ["M9", 632.0, 90.0], ["M9",
    632.0, 92.0], ["M9", 732.0, 76.0], ["M9", 732.0, 78.0], ["M9", 732.0, 80.0], ["M9", 732.0,
    82.0], ["M9", 732.0, 84.0], ["M9", 732.0, 86.0], ["M9", 732.0, 88.0], ["M9", 732.0, 90.0],
    ["M9", 732.0, 92.0], ["M9", 832.0, 76.0], ["M9", 832.0, 78.0], ["M9", 832.0, 80.0], ["M9",
    832.0, 82.0], ["M9", 832.0, 84.0], ["M9", 832.0, 86.0], ["M9", 832.0, 88.0], ["M9", 832.0,
    90.0], ["M9", 832.0, 92.0], ["M9", 932.0, 76.0], ["M9", 932.0, 78.0], ["M9", 932.0, 80.0],
    ["M9", 932.0, 82.0], ["M9", 932.0, 84.0], ["M9", 932.0, 86.0], ["M9", 932.0, 88.0], ["M9",
    932.0, 90.0], ["M9", 932.0, 92.0], ["M9", 82.0, 126.0], ["M9", 82.0, 128.0], ["M9", 82.0,
    130.0], ["M9", 82.0, 132.0], ["M9", 82.0, 134.0], ["M9", 82.0, 136.0], ["M9", 82.0, 138.0],
    ["M9", 82.0, 140.0], ["M9", 82.0, 142.0], ["M9", 182.0, 126.0], ["M9", 182.0, 128.0], ["M9",
    182.0, 130.0], ["M9", 182.0, 132.0], ["M9", 182.0, 134.0], ["M9", 182.0, 136.0], ["M9",
    182.0, 138.0], ["M9", 182.0, 140.0], ["M9", 182.0, 142.0], ["M9", 282.0, 126.0], ["M9",
    282.0, 128.0], ["M9", 282.0, 130.0], ["M9", 282.0, 132.0], ["M9", 282.0, 134.0], ["M9",
    282.0, 136.0], ["M9", 282.0, 138.0], ["M9", 282.0, 140.0], ["M9", 282.0, 142.0], ["M9",
    382.0, 126.0], ["M9", 382.0, 128.0], ["M9", 382.0, 130.0], ["M9", 382.0, 132.0], ["M9",
    382.0, 134.0], ["M9", 382.0, 136.0], ["M9", 382.0, 138.0], ["M9", 382.0, 140.0], ["M9",
    382.0, 142.0], ["M9", 482.0, 126.0], ["M9", 482.0, 128.0], ["M9", 482.0, 130.0], ["M9",
    482.0, 132.0], ["M9", 482.0, 134.0], ["M9", 482.0, 136.0], ["M9", 482.0, 138.0], ["M9",
    482.0, 140.0], ["M9", 482.0, 142.0], ["M9", 582.0, 126.0], ["M9", 582.0, 128.0], ["M9",
    582.0, 130.0], ["M9", 582.0, 132.0], ["M9", 582.0, 134.0], ["M9", 582.0, 136.0], ["M9",
    582.0, 138.0], ["M9", 582.0, 140.0], ["M9", 582.0, 142.0], ["M9", 682.0, 126.0], ["M9",
    682.0, 128.0], ["M9", 682.0, 130.0], ["M9", 682.0, 132.0], ["M9", 682.0, 134.0], ["M9",
    682.0, 136.0], ["M9", 682.0, 138.0], ["M9", 682.0, 140.0], ["M9", 682.0, 142.0], ["M9",
    782.0, 126.0], ["M9", 782.0, 128.0], ["M9", 782.0, 130.0], ["M9", 782.0, 132.0], ["M9",
    782.0, 134.0], ["M9", 782.0, 136.0], ["M9", 782.0, 138.0], ["M9", 782.0, 140.0], ["M9",
    782.0, 142.0], ["M9", 882.0, 126.0], ["M9", 882.0, 128.0], ["M9", 882.0, 130.0], ["M9",
    882.0, 132.0], ["M9", 882.0, 134.0], ["M9", 882.0, 136.0], ["M9", 882.0, 138.0], ["M9",
    882.0, 140.0], ["M9", 882.0, 142.0], ["M9", 982.0, 126.0], ["M9", 982.0, 128.0], ["M9",
    982.0, 130.0], ["M9", 982.0, 132.0], ["M9", 982.0, 134.0], ["M9", 982.0, 136.0], ["M9",
    982.0, 138.0], ["M9", 982.0, 140.0], ["M9", 982.0, 142.0]
]

# ---- macros ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "pra_bank"
lef  = "build/pra_bank_1000/views/pra_bank.lef"
gds  = "build/pra_bank_1000/views/pra_bank.gds"
lib  = { slow = "build/pra_bank_1000/views/pra_bank_SS.lib", fast = "build/pra_bank_1000/views/pra_bank_FF.lib", typical = "build/pra_bank_1000/views/pra_bank_TT.lib" }
report = "build/signoff/pra_bank_1000/report.json"

# ---- scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's flops are swapped for scan flops after the floorplan and chains 4 and 5 stitched by location after global placement; the RTL ties scan_out[4] and scan_out[5] low"

# ---- faults ------------------------------------------------------------------
# Release 1.0's design faults, planted in rtl/ and carried into the patched
# copy by its build, and two faults of the counter clear (DR-38). The
# counter clear steps run in the ring run. A clear that drops the increment
# of its own edge is not planted: at the ports it reads as a clear one edge
# later, which the rule's window allows.
[[fault]]
patch = "tests/faults/winner_table_short.patch"
build = "make counter-clear-source"
fails = "bench:run/test=races"

[[fault]]
patch   = "tests/faults/release_hold_dropped.patch"
build   = "make counter-clear-source"
fails   = "bench:run/test=races"

[[fault]]
patch   = "tests/faults/half_beside_release.patch"
build   = "make counter-clear-source"
fails   = "bench:run/test=races"
release = true

[[fault]]
patch   = "tests/faults/ready_in_reset.patch"
build   = "make counter-clear-source"
fails   = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+2"
release = true

[[fault]]
patch = "tests/faults/answer_data_reset.patch"
build = "make counter-clear-source"
fails = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+2"

[[fault]]
patch = "tests/faults/enable_skips_grant_queue.patch"
build = "make counter-clear-source"
fails = "bench:run/test=ring"

# The patched testbench on release 1.0's RTL: the ring run must fail there.
[[fault]]
patch = "tests/faults/counter_clear_release_1_0_rtl.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/counter_clear_lane_0_only.patch"
fails = "bench:run/test=ring"

# ---- structure ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "req0_data[2]", "req0_data[3]", "req0_data[4]", "req0_data[5]", "req0_data[6]",
    "req0_data[7]", "req0_data[8]", "req0_data[9]", "req0_data[10]", "req0_data[11]",
    "req0_data[12]", "req0_data[13]", "req0_data[14]", "req0_data[15]", "req1_data[2]",
    "req1_data[3]", "req1_data[4]", "req1_data[5]", "req1_data[6]", "req1_data[7]",
    "req1_data[8]", "req1_data[9]", "req1_data[10]", "req1_data[11]", "req1_data[12]",
    "req1_data[13]", "req1_data[14]", "req1_data[15]"
]
reason = "bits 15 to 2 of a request are reserved and ignored by the slice (Quzhou-PRA interface specification, Request format)"

[[allow]]
what   = "constant_output"
names  = [
    "gnt0_data[3]", "gnt0_data[4]", "gnt0_data[5]", "gnt0_data[6]", "gnt0_data[7]",
    "gnt0_data[8]", "gnt0_data[9]", "gnt0_data[10]", "gnt0_data[11]", "gnt0_data[12]",
    "gnt0_data[13]", "gnt0_data[14]", "gnt0_data[15]", "gnt1_data[3]", "gnt1_data[4]",
    "gnt1_data[5]", "gnt1_data[6]", "gnt1_data[7]", "gnt1_data[8]", "gnt1_data[9]",
    "gnt1_data[10]", "gnt1_data[11]", "gnt1_data[12]", "gnt1_data[13]", "gnt1_data[14]",
    "gnt1_data[15]"
]
reason = "bits 15 to 3 of a grant are zero by the grant format (Quzhou-PRA interface specification, Grant format and status)"

# ---- crossings ----------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage_1"]
reason = "core reset, asserted asynchronously from outside and taken only by the two-flop reset synchroniser on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage_1"]
reason = "ring reset, asserted asynchronously from outside and taken only by the two-flop reset synchroniser on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["u_config.in_reset"]
reason = "the core's registered in-reset flag, taken by a two-flop synchroniser on ring_clk (Quzhou-PRA interface specification, Answer timing and status)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.ring_ack", "u_ring_node.core_req"]
reason = "the four-phase handshake levels between the ring node and the configuration unit, each into a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_addr", "u_ring_node.core_wdata", "u_ring_node.core_write"]
reason = "address, data and write bit are held while the request level is high, and read on clk only after its synchroniser has seen it"

[[crossing]]
scheme = "qualified"
from   = ["u_config.ring_status", "u_config.ring_rdata"]
reason = "status and read data are held while the acknowledge is high, and captured on ring_clk only after its synchroniser has seen it"

[[crossing]]
scheme = "static"
from   = ["slice_id"]
reason = "a strap that never changes while the slice runs"
