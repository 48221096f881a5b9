# ============================================================================
# npe_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/npe_lane.limits.toml"
design  = "designs/npe_lane.json"

# ---------------------------------------------------------------- files

[files]
synth = "build/flow/npe_lane/results/asap7/npe_lane/base/1_2_yosys.v"
odb   = "build/flow/npe_lane/results/asap7/npe_lane/base/6_final.odb"
gds   = "build/flow/npe_lane/results/asap7/npe_lane/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/npe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npe_lane.shift.sdc"]

# ---------------------------------------------------------------- scan

# The RTL ties scan_out low; the flow swaps the flops for scan flops before
# the floorplan and stitches the chains after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------- ports

# FIFO macro read across the lane edge: the lane keeps 350 ps of each
# 1.0 ns cycle, the top 650 ps for wire and the macro
[[timing.port]]
name     = "evf_rdata*"
input_ns = [0.096, 0.65]

[[timing.port]]
name      = ["evf_ren", "evf_raddr*"]
output_ns = [0.0, 0.65]

# lane chains: half the functional period inside the lane
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register port and tick: 4.0 ns inside the lane, 6.0 ns for the top
[[timing.port]]
name      = ["tick", "lreg_*"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# power-controller outputs: 4.5 ns of the tile's budget kept in the lane
[[timing.port]]
name      = "pmc_*"
output_ns = [0.0, 5.5]

# drive and load as the top presents them
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ---------------------------------------------------------------- macros

# The FIFO, table and bank macros stand in the top; the top's bench that
# tests the lane in place needs their models.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "npe_lane_pmc"
text   = ["default: begin"]
reason = "phase_q is a three-bit enum with five codes, and reset and every case arm load one of them, so no input reaches codes 5 to 7"
