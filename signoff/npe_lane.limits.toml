# npe_lane: the specification's sign-off limits for the lane partition

kind = "block"
kit  = "asap7"

# planned 25,000 cells a lane; synthesis settings alone move the count by half
cells = 50000

[limits]
# this level's share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "ref_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- goals

# events accumulated by one lane per pe_clk cycle under back-to-back events to one neuron
[[goal]]
figure = "bench_lane_events_per_cycle"
min    = 0.98

# lane outline at 54% starting utilization with 64 neurons: die 70.848 x 98.550 um, 1% for row rounding
[[goal]]
figure = "die_area_um2"
max    = 7050
