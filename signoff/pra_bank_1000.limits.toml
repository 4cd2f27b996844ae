# pra_bank_1000: the bank partition of the 1,000 MHz grade
kind = "block"
kit = "asap7"

# planned 20,000 cells; the ceiling allows for synthesis settings
cells = 40000

# static drop per rail: 1% of the 3% budget, the rest is the top's
[limits]
ir_drop_pct = 1.0

# partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power is an estimate
[power]
macro_mw.fakeram_256x128 = 6.0

# core clock of the grade, 1,000 MHz, at the SS corner with 5% OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.032]

# scan shift clock, 100 MHz, on the same clock pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# outline at RTL freeze: the core that 54% utilization gives after the
# first synthesis, 103.032 x 137.700 um, with its 1.080 um margins
[[goal]]
figure = "die_area_um2"
max = 14750
