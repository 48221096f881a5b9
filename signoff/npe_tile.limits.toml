# npe_tile: the specification's sign-off limits for the top level

kind = "block"
kit  = "asap7"

# planned 18,000 cells at the top; synthesis settings alone move the count by half
cells = 36000

[limits]
# 3% static drop per rail, shared out as 2% at the top and 1% in a lane
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram_256x128 = 6.0, fakeram_256x64 = 4.0 }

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

# ---------------------------------------------------------------- ports

# receive link: data valid 175 ps either side of each rising rx_clk edge at the pins
[[timing.port]]
name     = ["rx_data*", "rx_valid", "rx_credit"]
modes    = ["func"]
input_ns = [0.175, 0.825]
against  = "pin"

# transmit link: data valid 325 ps either side of each rising tx_clk edge at the pins
[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_credit"]
modes     = ["func"]
output_ns = [-0.325, 0.325]
against   = "pin"

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
against   = "mean"

[[timing.port]]
name      = "pmc_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
against   = "mean"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------- goals

# events written into lane FIFOs per core_clk cycle, printed by the workload run
[[goal]]
figure = "bench_events_per_cycle"
min    = 3.8

# core_clk cycles from a packet at the receive pins to its first word in a lane FIFO, without contention
[[goal]]
figure = "bench_rx_latency_cycles"
max    = 16

# tile outline: eight lanes at 54% starting utilization, channels at their 12 um limit, the planned engine width
[[goal]]
figure = "die_area_um2"
max    = 123000
