# ----------------------------------------------------------------------------
# pra_top.toml  Sign-off configuration of the slice top
# ----------------------------------------------------------------------------
include = "signoff/pra_top.limits.toml"
design  = "designs/pra_top.json"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pra_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pra_top_shift.sdc"]

# ---- clocks ------------------------------------------------------------------
# Every clock of either mode carries the core clock's uncertainty.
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

# ---- shift budgets ---------------------------------------------------------------
# Every register runs on scan_clk, and every port is timed against it.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---- macros ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "pra_bank"
lef  = "build/pra_bank/views/pra_bank.lef"
gds  = "build/pra_bank/views/pra_bank.gds"
lib  = { slow = "build/pra_bank/views/pra_bank_SS.lib", fast = "build/pra_bank/views/pra_bank_FF.lib", typical = "build/pra_bank/views/pra_bank_TT.lib" }
