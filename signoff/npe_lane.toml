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

# lane chains: half the functional period inside the lane; the outputs
# count from the clock pin, as the top counts its lane chain ports from it
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.5]
against   = "pin"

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

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["spk_ack"]
to     = ["u_spike_channel.u_ack_sync.meta_q"]
reason = "acknowledge toggle from the top's core_clk side"

[[crossing]]
scheme = "synchroniser"
from   = ["evf_wevt_gray"]
to     = ["u_pmc.u_write_sync.meta_q"]
reason = "Gray count of events written, for the power controller's fill on ref_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["evf_wptr_gray"]
to     = ["u_fifo_read.u_wptr_sync.meta_q"]
reason = "Gray word pointer of the FIFO's write side on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_read.read_count_gray", "u_pe_regs.param_ack", "u_pe_regs.snap_ack", "u_regs.param_req", "u_regs.snap_req"]
reason = "Gray count of events read, and the toggles of the parameter and snapshot handshakes between pe_clk and ref_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_ref_n"]
to     = ["u_handshake_pe_rst_sync.meta_q", "u_handshake_pe_rst_sync.rst_n", "u_handshake_ref_rst_sync.meta_q", "u_handshake_ref_rst_sync.rst_n", "u_ref_rst_sync.meta_q", "u_ref_rst_sync.rst_n"]
reason = "ref_clk reset, asserted asynchronously and released by a synchronizer in each domain of the handshakes it resets"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_fifo_rst_sync.meta_q", "u_fifo_rst_sync.rst_n"]
reason = "core_clk reset, which also resets the FIFO read side, released by its own pe_clk synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_pe_n", "u_fifo_rst_sync.rst_n"]
reason = "lane reset and the FIFO reset, each released by a synchronizer in its domain"

[[crossing]]
scheme = "reset"
from   = ["u_handshake_pe_rst_sync.rst_n"]
to     = ["u_regs.u_param_ack_sync.meta_q", "u_regs.u_snap_ack_sync.meta_q"]
reason = "the pe_clk handshake reset masks the parameter and snapshot acknowledges into their ref_clk synchronizers, so that a reset with pe_clk stopped reads as a cleared acknowledge from its assertion; the mask only falls at that assertion and rises at a pe_clk edge where both acknowledges are already 0"

[[crossing]]
scheme = "reset"
from   = ["u_handshake_ref_rst_sync.rst_n"]
to     = ["u_pe_regs.u_param_sync.meta_q", "u_pe_regs.u_snap_sync.meta_q"]
reason = "the ref_clk handshake reset masks the parameter and snapshot requests into their pe_clk synchronizers, so that a short rst_pe_n never lets the pe_clk end take a request before the ref_clk end has cleared it; the mask only falls at that assertion and rises at a ref_clk edge where both requests are already 0"

[[crossing]]
scheme = "qualified"
from   = ["u_pe_regs.snap_data"]
to     = ["u_regs.snapshot_q"]
reason = "status snapshot held on pe_clk until the synchronized snapshot acknowledge loads it on ref_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.param_data"]
to     = ["u_pe_regs.leak", "u_pe_regs.thresh", "u_pe_regs.vreset"]
reason = "parameters held on ref_clk until the synchronized load request takes them on pe_clk"

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["spk_neuron[6]", "spk_neuron[7]"]
reason = "with 64 neurons a lane's neuron index stays below 64"

[[allow]]
what   = "unread_input"
names  = ["evf_rdata[24]", "evf_rdata[25]", "evf_rdata[26]", "evf_rdata[27]", "evf_rdata[28]", "evf_rdata[29]",
          "evf_rdata[56]", "evf_rdata[57]", "evf_rdata[58]", "evf_rdata[59]", "evf_rdata[60]", "evf_rdata[61]"]
reason = "bits 29 to 24 of each FIFO slot are reserved and written as zero by the top"
