# ----------------------------------------------------------------------------
# pra_bank_1000.toml  Sign-off of the bank at the 1,000 MHz grade
# ----------------------------------------------------------------------------
include = "signoff/pra_bank_1000.limits.toml"
design  = "designs/pra_bank_1000.json"

# ---- files -----------------------------------------------------------------
# The released bank's synthesis, which the layout must still equal, and
# the grade's timing ECO on its routed layout (flow/grade/grade.mk).
[files]
synth = "build/pra_bank/1_synth.v"
def   = "build/pra_bank_1000/10_eco.def"
gds   = "build/pra_bank_1000/views/pra_bank.gds"

# ---- frozen ------------------------------------------------------------------
# Cells are only swapped to another threshold of the same footprint, so
# that either top can place either grade's bank.
[frozen]
start  = "build/pra_bank/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the grade swaps cells on the released bank's late paths to faster thresholds of the same footprint; every pin, clock branch, cell place and wire stays"

# ---- ECO targets -------------------------------------------------------------
# Set from the ECO stage's first run, 21 swapped cells, with a quarter more.
[[goal]]
figure = "cells_resized"
max    = 27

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
sdc  = ["constraints/pra_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "1000.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/pra_bank_shift.sdc"]
vars = { CLK_PERIOD_PS = "1000.0" }

[[mode]]
name = "capture"
sdc  = ["constraints/test/pra_bank_capture.sdc"]
vars = { CLK_PERIOD_PS = "1000.0" }

# ---- partition budgets --------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.040, 0.600]
output_ns = [0.000, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
uncertainty_ns = [0.010, 0.032]

# In capture the top muxes scan_clk onto the bank's clock pin, as in shift.
[[timing.clock]]
name           = "scan_clk"
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.032]

# ---- macros ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

# ---- scan ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched by location after global placement; the RTL ties scan_out low"

# ---- structure ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no test-mode logic of its own; its clock mux and the clock gates' test enable are driven from the top and from scan_en"
