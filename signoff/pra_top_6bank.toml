# ----------------------------------------------------------------------------
# pra_top_6bank.toml  Sign-off of the six-bank derivative top
# ----------------------------------------------------------------------------
# Release 1.1's top (rtl/ with eco/counter_clear/rtl.patch) with six banks
# and derivative/six_bank/rtl.patch, laid out from its own synthesis with
# six copies of the released bank. The locked limits of the slice top hold
# for six banks; the outline is a goal of its own.
include = "signoff/pra_top.limits.toml"
design  = "designs/pra_top_6bank.json"

patience = 3

# ---- files -----------------------------------------------------------------
[files]
synth = "build/pra_top_6bank/1_synth.v"
def   = "build/pra_top_6bank/9_eco.def"
gds   = "build/pra_top_6bank/pra_top_6bank.gds"

# ---- outline -----------------------------------------------------------------
# Two rows of three banks with their channels and end margins, and a
# spine of 60 um whose own cells, after the clock tree and repair, stand at
# the placement density: 737.154 x 168.210 um as built (Quzhou-PRA
# specification, Six-bank derivative).
[[goal]]
figure = "die_area_um2"
max    = 124000

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pra_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pra_top_shift.sdc"]

# Both clock muxes pass scan_clk and every flop loads its functional input.
[[mode]]
name = "capture"
sdc  = ["constraints/test/pra_top_capture.sdc"]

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

# ---- ports, every mode ---------------------------------------------------------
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
# along it. The lists are written by scripts/bump_sources.py from the
# floorplan's bump files (build/pra_top_6bank/bumps_VDD.csv and _VSS.csv).
[power]
sources.VDD = [
    ["M9", 26.0, 26.0], ["M9", 26.0, 28.0], ["M9", 26.0, 30.0], ["M9", 26.0, 32.0], ["M9", 26.0,
    34.0], ["M9", 26.0, 36.0], ["M9", 26.0, 38.0], ["M9", 26.0, 40.0], ["M9", 26.0, 42.0],
    ["M9", 26.0, 126.0], ["M9", 26.0, 128.0], ["M9", 26.0, 130.0], ["M9", 26.0, 132.0], ["M9",
    26.0, 134.0], ["M9", 26.0, 136.0], ["M9", 26.0, 138.0], ["M9", 26.0, 140.0], ["M9", 26.0,
    142.0], ["M9", 76.0, 76.0], ["M9", 76.0, 78.0], ["M9", 76.0, 80.0], ["M9", 76.0, 82.0],
    ["M9", 76.0, 84.0], ["M9", 76.0, 86.0], ["M9", 76.0, 88.0], ["M9", 76.0, 90.0], ["M9", 76.0,
    92.0], ["M9", 126.0, 26.0], ["M9", 126.0, 28.0], ["M9", 126.0, 30.0], ["M9", 126.0, 32.0],
    ["M9", 126.0, 34.0], ["M9", 126.0, 36.0], ["M9", 126.0, 38.0], ["M9", 126.0, 40.0], ["M9",
    126.0, 42.0], ["M9", 126.0, 126.0], ["M9", 126.0, 128.0], ["M9", 126.0, 130.0], ["M9",
    126.0, 132.0], ["M9", 126.0, 134.0], ["M9", 126.0, 136.0], ["M9", 126.0, 138.0], ["M9",
    126.0, 140.0], ["M9", 126.0, 142.0], ["M9", 176.0, 76.0], ["M9", 176.0, 78.0], ["M9", 176.0,
    80.0], ["M9", 176.0, 82.0], ["M9", 176.0, 84.0], ["M9", 176.0, 86.0], ["M9", 176.0, 88.0],
    ["M9", 176.0, 90.0], ["M9", 176.0, 92.0], ["M9", 226.0, 26.0], ["M9", 226.0, 28.0], ["M9",
    226.0, 30.0], ["M9", 226.0, 32.0], ["M9", 226.0, 34.0], ["M9", 226.0, 36.0], ["M9", 226.0,
    38.0], ["M9", 226.0, 40.0], ["M9", 226.0, 42.0], ["M9", 226.0, 126.0], ["M9", 226.0, 128.0],
    ["M9", 226.0, 130.0], ["M9", 226.0, 132.0], ["M9", 226.0, 134.0], ["M9", 226.0, 136.0],
    ["M9", 226.0, 138.0], ["M9", 226.0, 140.0], ["M9", 226.0, 142.0], ["M9", 276.0, 76.0],
    ["M9", 276.0, 78.0], ["M9", 276.0, 80.0], ["M9", 276.0, 82.0], ["M9", 276.0, 84.0], ["M9",
    276.0, 86.0], ["M9", 276.0, 88.0], ["M9", 276.0, 90.0], ["M9", 276.0, 92.0], ["M9", 326.0,
    26.0], ["M9", 326.0, 28.0], ["M9", 326.0, 30.0], ["M9", 326.0, 32.0], ["M9", 326.0, 34.0],
    ["M9", 326.0, 36.0], ["M9", 326.0, 38.0], ["M9", 326.0, 40.0], ["M9", 326.0, 42.0], ["M9",
    326.0, 126.0], ["M9", 326.0, 128.0], ["M9", 326.0, 130.0], ["M9", 326.0, 132.0], ["M9",
    326.0, 134.0], ["M9", 326.0, 136.0], ["M9", 326.0, 138.0], ["M9", 326.0, 140.0], ["M9",
    326.0, 142.0], ["M9", 376.0, 76.0], ["M9", 376.0, 78.0], ["M9", 376.0, 80.0], ["M9", 376.0,
    82.0], ["M9", 376.0, 84.0], ["M9", 376.0, 86.0], ["M9", 376.0, 88.0], ["M9", 376.0, 90.0],
    ["M9", 376.0, 92.0], ["M9", 426.0, 26.0], ["M9", 426.0, 28.0], ["M9", 426.0, 30.0], ["M9",
    426.0, 32.0], ["M9", 426.0, 34.0], ["M9", 426.0, 36.0], ["M9", 426.0, 38.0], ["M9", 426.0,
    40.0], ["M9", 426.0, 42.0], ["M9", 426.0, 126.0], ["M9", 426.0, 128.0], ["M9", 426.0,
    130.0], ["M9", 426.0, 132.0], ["M9", 426.0, 134.0], ["M9", 426.0, 136.0], ["M9", 426.0,
    138.0], ["M9", 426.0, 140.0], ["M9", 426.0, 142.0], ["M9", 476.0, 76.0], ["M9", 476.0,
    78.0], ["M9", 476.0, 80.0], ["M9", 476.0, 82.0], ["M9", 476.0, 84.0], ["M9", 476.0, 86.0],
    ["M9", 476.0, 88.0], ["M9", 476.0, 90.0], ["M9", 476.0, 92.0], ["M9", 526.0, 26.0], ["M9",
    526.0, 28.0], ["M9", 526.0, 30.0], ["M9", 526.0, 32.0], ["M9", 526.0, 34.0], ["M9", 526.0,
    36.0], ["M9", 526.0, 38.0], ["M9", 526.0, 40.0], ["M9", 526.0, 42.0], ["M9", 526.0, 126.0],
    ["M9", 526.0, 128.0], ["M9", 526.0, 130.0], ["M9", 526.0, 132.0], ["M9", 526.0, 134.0],
    ["M9", 526.0, 136.0], ["M9", 526.0, 138.0], ["M9", 526.0, 140.0], ["M9", 526.0, 142.0],
    ["M9", 576.0, 76.0], ["M9", 576.0, 78.0], ["M9", 576.0, 80.0], ["M9", 576.0, 82.0], ["M9",
    576.0, 84.0], ["M9", 576.0, 86.0], ["M9", 576.0, 88.0], ["M9", 576.0, 90.0], ["M9", 576.0,
    92.0], ["M9", 626.0, 26.0], ["M9", 626.0, 28.0], ["M9", 626.0, 30.0], ["M9", 626.0, 32.0],
    ["M9", 626.0, 34.0], ["M9", 626.0, 36.0], ["M9", 626.0, 38.0], ["M9", 626.0, 40.0], ["M9",
    626.0, 42.0], ["M9", 626.0, 126.0], ["M9", 626.0, 128.0], ["M9", 626.0, 130.0], ["M9",
    626.0, 132.0], ["M9", 626.0, 134.0], ["M9", 626.0, 136.0], ["M9", 626.0, 138.0], ["M9",
    626.0, 140.0], ["M9", 626.0, 142.0], ["M9", 676.0, 76.0], ["M9", 676.0, 78.0], ["M9", 676.0,
    80.0], ["M9", 676.0, 82.0], ["M9", 676.0, 84.0], ["M9", 676.0, 86.0], ["M9", 676.0, 88.0],
    ["M9", 676.0, 90.0], ["M9", 676.0, 92.0], ["M9", 726.0, 26.0], ["M9", 726.0, 28.0], ["M9",
    726.0, 30.0], ["M9", 726.0, 32.0], ["M9", 726.0, 34.0], ["M9", 726.0, 36.0], ["M9", 726.0,
    38.0], ["M9", 726.0, 40.0], ["M9", 726.0, 42.0], ["M9", 726.0, 126.0], ["M9", 726.0, 128.0],
    ["M9", 726.0, 130.0], ["M9", 726.0, 132.0], ["M9", 726.0, 134.0], ["M9", 726.0, 136.0],
    ["M9", 726.0, 138.0], ["M9", 726.0, 140.0], ["M9", 726.0, 142.0]
]
sources.VSS = [
    ["M9", 32.0, 76.0], ["M9", 32.0, 78.0], ["M9", 32.0, 80.0], ["M9", 32.0, 82.0], ["M9", 32.0,
    84.0], ["M9", 32.0, 86.0], ["M9", 32.0, 88.0], ["M9", 32.0, 90.0], ["M9", 32.0, 92.0],
    ["M9", 82.0, 26.0], ["M9", 82.0, 28.0], ["M9", 82.0, 30.0], ["M9", 82.0, 32.0], ["M9", 82.0,
    34.0], ["M9", 82.0, 36.0], ["M9", 82.0, 38.0], ["M9", 82.0, 40.0], ["M9", 82.0, 42.0],
    ["M9", 82.0, 126.0], ["M9", 82.0, 128.0], ["M9", 82.0, 130.0], ["M9", 82.0, 132.0], ["M9",
    82.0, 134.0], ["M9", 82.0, 136.0], ["M9", 82.0, 138.0], ["M9", 82.0, 140.0], ["M9", 82.0,
    142.0], ["M9", 132.0, 76.0], ["M9", 132.0, 78.0], ["M9", 132.0, 80.0], ["M9", 132.0, 82.0],
    ["M9", 132.0, 84.0], ["M9", 132.0, 86.0], ["M9", 132.0, 88.0], ["M9", 132.0, 90.0], ["M9",
    132.0, 92.0], ["M9", 182.0, 26.0], ["M9", 182.0, 28.0], ["M9", 182.0, 30.0], ["M9", 182.0,
    32.0], ["M9", 182.0, 34.0], ["M9", 182.0, 36.0], ["M9", 182.0, 38.0], ["M9", 182.0, 40.0],
    ["M9", 182.0, 42.0], ["M9", 182.0, 126.0], ["M9", 182.0, 128.0], ["M9", 182.0, 130.0],
    ["M9", 182.0, 132.0], ["M9", 182.0, 134.0], ["M9", 182.0, 136.0], ["M9", 182.0, 138.0],
    ["M9", 182.0, 140.0], ["M9", 182.0, 142.0], ["M9", 232.0, 76.0], ["M9", 232.0, 78.0], ["M9",
    232.0, 80.0], ["M9", 232.0, 82.0], ["M9", 232.0, 84.0], ["M9", 232.0, 86.0], ["M9", 232.0,
    88.0], ["M9", 232.0, 90.0], ["M9", 232.0, 92.0], ["M9", 282.0, 26.0], ["M9", 282.0, 28.0],
    ["M9", 282.0, 30.0], ["M9", 282.0, 32.0], ["M9", 282.0, 34.0], ["M9", 282.0, 36.0], ["M9",
    282.0, 38.0], ["M9", 282.0, 40.0], ["M9", 282.0, 42.0], ["M9", 282.0, 126.0], ["M9", 282.0,
    128.0], ["M9", 282.0, 130.0], ["M9", 282.0, 132.0], ["M9", 282.0, 134.0], ["M9", 282.0,
    136.0], ["M9", 282.0, 138.0], ["M9", 282.0, 140.0], ["M9", 282.0, 142.0], ["M9", 332.0,
    76.0], ["M9", 332.0, 78.0], ["M9", 332.0, 80.0], ["M9", 332.0, 82.0], ["M9", 332.0, 84.0],
    ["M9", 332.0, 86.0], ["M9", 332.0, 88.0], ["M9", 332.0, 90.0], ["M9", 332.0, 92.0], ["M9",
    382.0, 26.0], ["M9", 382.0, 28.0], ["M9", 382.0, 30.0], ["M9", 382.0, 32.0], ["M9", 382.0,
    34.0], ["M9", 382.0, 36.0], ["M9", 382.0, 38.0], ["M9", 382.0, 40.0], ["M9", 382.0, 42.0],
    ["M9", 382.0, 126.0], ["M9", 382.0, 128.0], ["M9", 382.0, 130.0], ["M9", 382.0, 132.0],
    ["M9", 382.0, 134.0], ["M9", 382.0, 136.0], ["M9", 382.0, 138.0], ["M9", 382.0, 140.0],
    ["M9", 382.0, 142.0], ["M9", 432.0, 76.0], ["M9", 432.0, 78.0], ["M9", 432.0, 80.0], ["M9",
    432.0, 82.0], ["M9", 432.0, 84.0], ["M9", 432.0, 86.0], ["M9", 432.0, 88.0], ["M9", 432.0,
    90.0], ["M9", 432.0, 92.0], ["M9", 482.0, 26.0], ["M9", 482.0, 28.0], ["M9", 482.0, 30.0],
    ["M9", 482.0, 32.0], ["M9", 482.0, 34.0], ["M9", 482.0, 36.0], ["M9", 482.0, 38.0], ["M9",
    482.0, 40.0], ["M9", 482.0, 42.0], ["M9", 482.0, 126.0], ["M9", 482.0, 128.0], ["M9", 482.0,
    130.0], ["M9", 482.0, 132.0], ["M9", 482.0, 134.0], ["M9", 482.0, 136.0], ["M9", 482.0,
    138.0], ["M9", 482.0, 140.0], ["M9", 482.0, 142.0], ["M9", 532.0, 76.0], ["M9", 532.0,
    78.0], ["M9", 532.0, 80.0], ["M9", 532.0, 82.0], ["M9", 532.0, 84.0], ["M9", 532.0, 86.0],
    ["M9", 532.0, 88.0], ["M9", 532.0, 90.0], ["M9", 532.0, 92.0], ["M9", 582.0, 26.0], ["M9",
    582.0, 28.0], ["M9", 582.0, 30.0], ["M9", 582.0, 32.0], ["M9", 582.0, 34.0], ["M9", 582.0,
    36.0], ["M9", 582.0, 38.0], ["M9", 582.0, 40.0], ["M9", 582.0, 42.0], ["M9", 582.0, 126.0],
    ["M9", 582.0, 128.0], ["M9", 582.0, 130.0], ["M9", 582.0, 132.0], ["M9", 582.0, 134.0],
    ["M9", 582.0, 136.0], ["M9", 582.0, 138.0], ["M9", 582.0, 140.0], ["M9", 582.0, 142.0],
    ["M9", 632.0, 76.0], ["M9", 632.0, 78.0], ["M9", 632.0, 80.0], ["M9", 632.0, 82.0], ["M9",
    632.0, 84.0], ["M9", 632.0, 86.0], ["M9", 632.0, 88.0], ["M9", 632.0, 90.0], ["M9", 632.0,
    92.0], ["M9", 682.0, 26.0], ["M9", 682.0, 28.0], ["M9", 682.0, 30.0], ["M9", 682.0, 32.0],
    ["M9", 682.0, 34.0], ["M9", 682.0, 36.0], ["M9", 682.0, 38.0], ["M9", 682.0, 40.0], ["M9",
    682.0, 42.0], ["M9", 682.0, 126.0], ["M9", 682.0, 128.0], ["M9", 682.0, 130.0], ["M9",
    682.0, 132.0], ["M9", 682.0, 134.0], ["M9", 682.0, 136.0], ["M9", 682.0, 138.0], ["M9",
    682.0, 140.0], ["M9", 682.0, 142.0], ["M9", 732.0, 76.0], ["M9", 732.0, 78.0], ["M9", 732.0,
    80.0], ["M9", 732.0, 82.0], ["M9", 732.0, 84.0], ["M9", 732.0, 86.0], ["M9", 732.0, 88.0],
    ["M9", 732.0, 90.0], ["M9", 732.0, 92.0]
]

# ---- macros ----------------------------------------------------------------
# The released bank as signed off.
[[macro]]
name  = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "pra_bank"
lef  = "build/pra_bank/views/pra_bank.lef"
gds  = "build/pra_bank/views/pra_bank.gds"
lib  = { slow = "build/pra_bank/views/pra_bank_SS.lib", fast = "build/pra_bank/views/pra_bank_FF.lib", typical = "build/pra_bank/views/pra_bank_TT.lib" }

# ---- scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's flops are swapped for scan flops after the floorplan and chains 4 and 5 stitched by location after global placement; the RTL ties scan_out[4] and scan_out[5] low"

# ---- faults ------------------------------------------------------------------
# Release 1.0's design faults, planted in rtl/ and carried into the
# derivative's patched copy by its build.
[[fault]]
patch = "tests/faults/winner_table_short.patch"
build = "make six-bank-source"
fails = "bench:run/test=races"

[[fault]]
patch   = "tests/faults/release_hold_dropped.patch"
build   = "make six-bank-source"
fails   = "bench:run/test=races"

[[fault]]
patch   = "tests/faults/half_beside_release.patch"
build   = "make six-bank-source"
fails   = "bench:run/test=races"
release = true

[[fault]]
patch   = "tests/faults/ready_in_reset.patch"
build   = "make six-bank-source"
fails   = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+2"
release = true

[[fault]]
patch = "tests/faults/answer_data_reset.patch"
build = "make six-bank-source"
fails = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+2"

[[fault]]
patch = "tests/faults/enable_skips_grant_queue.patch"
build = "make six-bank-source"
fails = "bench:run/test=ring"

# The derivative's own faults (tests/faults/six_bank), planted in its
# patched copy after the build: the release block cut to 12 bits ahead of
# the range check (DR-46), a release's bank taken as p mod 8, a grant's
# port formed with blocks of 16, and the register map of eight banks.
[[fault]]
name  = "six_bank_block_cut_12_bits"
build = "make six-bank-source && patch -s -p1 -F 0 -d build/six_bank/source < tests/faults/six_bank/block_cut_12_bits.patch"
fails = "bench:run/test=port_range"

[[fault]]
name  = "six_bank_release_bank_mod_8"
build = "make six-bank-source && patch -s -p1 -F 0 -d build/six_bank/source < tests/faults/six_bank/release_bank_mod_8.patch"
fails = "bench:run/test=directed"

[[fault]]
name  = "six_bank_grant_block_16"
build = "make six-bank-source && patch -s -p1 -F 0 -d build/six_bank/source < tests/faults/six_bank/grant_block_16.patch"
fails = "bench:run/test=directed"

[[fault]]
name  = "six_bank_bank_count_8"
build = "make six-bank-source && patch -s -p1 -F 0 -d build/six_bank/source < tests/faults/six_bank/bank_count_8.patch"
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
