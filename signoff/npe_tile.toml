# ============================================================================
# npe_tile.toml : sign-off configuration of the tile top level
# ============================================================================

include = ["signoff/npe_tile.limits.toml", "signoff/npe_tile.sources.toml"]
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files

# The routed tile; -D variant=eco reads it after the link ECO
[vars]
variant = "base"

[files]
synth = "build/flow/npe_tile/results/asap7/npe_tile/base/1_2_yosys.v"
odb   = "build/flow/npe_tile/results/asap7/npe_tile/$variant/6_final.odb"
gds   = "build/flow/npe_tile/results/asap7/npe_tile/$variant/6_final.gds"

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

# shift mode keeps the functional port budgets, counted from the mean clock
# arrival (the default), since the link carries no traffic in shift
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

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["tx_data[32]", "tx_data[33]", "tx_data[34]", "tx_data[35]", "tx_data[36]", "tx_data[37]", "tx_data[38]", "tx_data[39]"]
reason = "the header of every spike packet the tile sends is zero"

[[allow]]
what   = "unread_input"
names  = ["rx_data[32]", "rx_data[33]", "rx_data[34]", "rx_data[35]", "rx_data[36]", "rx_data[37]"]
reason = "header bits 5 to 0 are reserved, and the tile decodes only the type in bits 7 and 6"

# ---------------------------------------------------------------- crossings

# The lane's inputs go to synchronizers inside the partition, which the top
# can't see, so they come first, ahead of the top's own reset entries
[[crossing]]
scheme = "other"
from   = ["u_transmit.spk_ack", "g_lane[*].u_write.wptr_gray", "g_lane[*].u_write.wevt_gray", "g_lane[*].u_write.shown_q[8]"]
to     = ["u_lane*.spk_ack", "u_lane*.evf_wptr_gray", "u_lane*.evf_wevt_gray"]
reason = "the acknowledge toggle and the FIFO's Gray counts go to two-flop synchronizers inside the lane, which its own run checks; the top bit of the published event count is equal in its binary and Gray registers, which synthesis may merge under the binary register's name (tile-19, lane 7)"

[[crossing]]
scheme = "other"
from   = ["rst_ref_n", "rst_pe_n", "rst_core_n"]
to     = ["u_lane*.rst_ref_n", "u_lane*.rst_pe_n", "u_lane*.rst_core_n"]
reason = "the raw resets go to reset synchronizers inside the lane, which its own run checks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*.evf_rptr_gray", "u_lane*.spk_req", "u_mem_access.ack_toggle", "u_reg.access_toggle",
          "u_reg.key_base_toggle", "u_rx.credit_gray", "u_rx.drop_gray_q", "u_rx.rptr_gray_q", "u_rx.rptr_q[4]",
          "u_rx.wptr_gray_q", "u_tick.tick_toggle", "u_transmit.key_base_ack"]
reason = "Gray pointers and counts of the FIFOs and credits, and the toggles of the spike, memory access, key base and tick handshakes"

[[crossing]]
scheme = "reset"
from   = ["rst_rx_n"]
to     = ["u_resets.u_link_core_rst.meta_q", "u_resets.u_link_core_rst.rst_n", "u_resets.u_link_rx_rst.meta_q", "u_resets.u_link_rx_rst.rst_n"]
reason = "link reset, released by a synchronizer in rx_clk and in core_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_ref_n"]
to     = ["u_resets.u_cross_core_rst.meta_q", "u_resets.u_cross_core_rst.rst_n", "u_resets.u_cross_ref_rst.meta_q",
          "u_resets.u_cross_ref_rst.rst_n", "u_resets.u_ref_rst.meta_q", "u_resets.u_ref_rst.rst_n"]
reason = "ref_clk reset, released by a synchronizer in each domain of the crossings it resets"

[[crossing]]
scheme = "reset"
from   = ["rst_pe_n"]
to     = ["u_resets.g_lane[*].u_lane_rst.meta_q", "u_resets.g_lane[*].u_lane_rst.rst_n"]
reason = "lane resets, each released by a core_clk synchronizer for the lane's FIFO write side"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
reason = "core_clk reset, released by its own synchronizers"

[[crossing]]
scheme = "other"
from   = ["u_lane*.spk_neuron"]
to     = ["u_transmit.neuron_q"]
reason = "neuron_q loads only when the synchronized spk_req toggles, and the lane holds spk_neuron from before the toggle until spk_ack returns; the lane view clocks spk_neuron apart from spk_req, so the load enable is not traced to that synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.key_base_hold"]
to     = ["u_transmit.key_base_q"]
reason = "the key base is held on ref_clk until the synchronized toggle loads it"

[[crossing]]
scheme = "qualified"
from   = ["u_mem_access.read_data"]
to     = ["u_reg.rdata_q"]
reason = "read data is held on core_clk until the synchronized acknowledge loads it"

[[crossing]]
scheme = "qualified"
from   = ["u_reg.access_we", "u_reg.access_wdata", "u_reg.access_addr"]
reason = "the access is held on ref_clk until the synchronized request starts it on core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_rx.entry"]
reason = "receive FIFO entries are read only below the synchronized write pointer"
