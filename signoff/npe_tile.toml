# ============================================================================
# npe_tile.toml : sign-off configuration of the tile top level
# ============================================================================

include = "signoff/npe_tile.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files

[files]
synth = "build/flow/npe_tile/results/asap7/npe_tile/base/1_2_yosys.v"
odb   = "build/flow/npe_tile/results/asap7/npe_tile/base/6_final.odb"
gds   = "build/flow/npe_tile/results/asap7/npe_tile/base/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/npe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npe_tile.shift.sdc"]

# ---------------------------------------------------------------- scan

# The RTL ties scan_out low; the flow swaps the flops for scan flops before
# the floorplan and stitches the chains after global placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ---------------------------------------------------------------- ports

# chains: 40 percent of the functional period outside the tile
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# shift mode keeps the functional port budgets
[[timing.port]]
name     = ["rx_data*", "rx_valid", "rx_credit"]
modes    = ["shift"]
input_ns = [0.175, 0.825]

[[timing.port]]
name      = ["tx_data*", "tx_valid", "tx_credit"]
modes     = ["shift"]
output_ns = [-0.325, 0.325]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "pmc_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ---------------------------------------------------------------- macros

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The lane partition, hardened; its views come from the lane's own flow
[[macro]]
name = "npe_lane"
lef  = "build/flow/npe_lane/views/npe_lane.lef"
gds  = "build/flow/npe_lane/results/asap7/npe_lane/base/6_final.gds"
lib  = { slow    = "build/flow/npe_lane/views/npe_lane_slow.lib", typical = "build/flow/npe_lane/views/npe_lane_typical.lib", fast    = "build/flow/npe_lane/views/npe_lane_fast.lib" }

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "npe_lane_pmc"
text   = ["default: begin"]
reason = "phase_q is a three-bit enum with five codes, and reset and every case arm load one of them, so no input reaches codes 5 to 7"
