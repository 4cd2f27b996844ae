# pra_top_1000: the slice top of the 1,000 MHz grade
kind = "block"
kit = "asap7"

# planned 16,000 cells of its own; the ceiling allows for synthesis settings
cells = 32000

# static drop per rail: 2% of the 3% budget, the rest is the banks'
[limits]
ir_drop_pct = 2.0

# the top routes M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock of the grade, 1,000 MHz, at the SS corner with 5% OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.032]

# register ring clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0

# scan shift clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# request lanes from the flow classifier
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.48]

# grant links to the session table engine
[[timing.port]]
name = "gnt*"
modes = ["func"]
output_ns = [0.0, 0.43]

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# sustained workload at 60% bank occupancy
[[goal]]
figure = "bench_allocs_per_cycle"
min = 1.5

# outline at RTL freeze: the 6:1 strip of eight bank outlines, channels of
# at most 12 um, the spine and the two corridors
[[goal]]
figure = "die_area_um2"
max = 170000
