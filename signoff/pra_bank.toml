# ----------------------------------------------------------------------------
# pra_bank.toml  Sign-off configuration of the bank partition
# ----------------------------------------------------------------------------
include = "signoff/pra_bank.limits.toml"
design  = "designs/pra_bank.json"

# ---- files -----------------------------------------------------------------
# The routed and filled bank, and the GDS that the top merges as well.
[files]
synth = "build/pra_bank/1_synth.v"
def   = "build/pra_bank/9_eco.def"
gds   = "build/pra_bank/views/pra_bank.gds"

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pra_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pra_bank_shift.sdc"]

# ---- partition budgets --------------------------------------------------------
# One set of port budgets for every placement of the bank, in both modes:
# each input is registered at its pin and each output leaves a register.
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

# ---- power -------------------------------------------------------------------
# No sources are listed: the bank is fed over its M6 supply pins, which run
# across its width and take the top's M7 straps every 5.4 um.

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

# ---- crossings ----------------------------------------------------------------
# None: every input, rst included, comes from a spine register on clk and
# is timed by its input delay.

# ---- structure ---------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no test-mode logic of its own; its clock mux and the clock gates' test enable are driven from the top and from scan_en"
