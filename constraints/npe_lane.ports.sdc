# ==============================================================================
# npe_lane.ports.sdc : lane port budgets and asynchronous inputs
# ==============================================================================

source /opt/signoff/sdc.tcl

set lane_clock      [at_mean_arrival pe_clk]
set register_clock  [at_mean_arrival ref_clk]

# ------------------------------------------------------------------------------
# Event FIFO read (pe_clk)
# ------------------------------------------------------------------------------

# The FIFO macro is one 1.0 ns pe_clk cycle away on each side, of which the
# lane keeps 350 ps between its registers and its pins. The top's 650 ps cover
# the wire and the macro's 50 ps setup for the address, and the macro's 240 ps
# derated access and the wire back for the data.
set fifo_outside 650

# The earliest read data is the macro's access less its 10% derate (196 ps),
# less the 100 ps that the macro's clock may lead the lane's registers
set fifo_earliest 96

set fifo_outputs [get_ports {evf_ren evf_raddr*}]
set fifo_inputs  [get_ports evf_rdata*]

set_output_delay {*}$lane_clock -max $fifo_outside  $fifo_outputs
set_output_delay {*}$lane_clock -min 0              $fifo_outputs
set_input_delay  {*}$lane_clock -max $fifo_outside  $fifo_inputs
set_input_delay  {*}$lane_clock -min $fifo_earliest $fifo_inputs

# ------------------------------------------------------------------------------
# Crossings with core_clk
# ------------------------------------------------------------------------------

# core_clk exists only at the top, where each crossing has one bound from
# register to register. The lane takes 40% of it between its pins and its own
# registers, and the top keeps the rest for its register and wire.
set lane_crossing [expr {0.4 * $crossing_bound}]

set from_core [get_ports {evf_wptr_gray* evf_wevt_gray* spk_ack}]
set to_core   [get_ports {evf_rptr_gray* spk_req spk_neuron*}]

# Gray write counts and the acknowledge toggle enter two-flop synchronizers
set_max_delay -ignore_clock_latency $lane_crossing -from $from_core
set_false_path -hold -from $from_core

# The Gray read count, the request toggle and its held neuron are
# synchronized at the top
set_max_delay -ignore_clock_latency $lane_crossing -from [get_clocks pe_clk] -to $to_core
set_false_path -hold -from [get_clocks pe_clk] -to $to_core

# The timer starts and ends no path at a port without a delay, so the crossing
# ports take a zero delay on pe_clk; the bounds above decide
set_input_delay  -clock pe_clk 0 $from_core
set_output_delay -clock pe_clk 0 $to_core

# ------------------------------------------------------------------------------
# Lane registers and tick (ref_clk)
# ------------------------------------------------------------------------------

# The register block drives the lanes from the west end of the tile. The lane
# keeps 4.0 ns of each 10 ns cycle and the top 6.0 ns for its register and the
# wire along the tile.
set register_outside 6000

set register_inputs  [get_ports {tick lreg_req lreg_we lreg_addr* lreg_wdata*}]
set register_outputs [get_ports {lreg_ack lreg_rdata*}]

set_input_delay  {*}$register_clock -max $register_outside $register_inputs
set_input_delay  {*}$register_clock -min 0                 $register_inputs
set_output_delay {*}$register_clock -max $register_outside $register_outputs
set_output_delay {*}$register_clock -min 0                 $register_outputs

# ------------------------------------------------------------------------------
# Power-controller outputs (ref_clk)
# ------------------------------------------------------------------------------

# The tile has 10.0 - 4.5 = 5.5 ns from ref_clk to its pmc_ pins. The lane keeps
# 4.5 ns of it, and the top 1.0 ns for its port buffer, the wire across the
# south strip and the offset between its mean ref_clk arrival and the lane's.
set power_outside 5500

set power_outputs [get_ports {pmc_clk_en* pmc_rail_sel* pmc_freq_sel*}]

set_output_delay {*}$register_clock -max $power_outside $power_outputs
set_output_delay {*}$register_clock -min 0              $power_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chain 0 is on pe_clk and chain 1 on ref_clk. Of each functional period the
# lane keeps half, the top 10% for the hop to its south pins and the tile's
# outside 40%, in both modes. A lane's pe_clk reaches no register of the top,
# so the top counts its chain ports from the clock at the lane's pin. The
# lane's outputs count from the same pin, so that the lane's share holds its
# own clock insertion and the top keeps its 10% behind it. Its inputs count
# from the mean arrival at its registers, as the top repairs their hold
# against the lane's timing view.
set pe_outside  500
set ref_outside 5000

set_input_delay  {*}$lane_clock     -max $pe_outside  [get_ports {scan_in[0]}]
set_input_delay  {*}$lane_clock     -min 0            [get_ports {scan_in[0]}]
set_output_delay -clock pe_clk      -max $pe_outside  [get_ports {scan_out[0]}]
set_output_delay -clock pe_clk      -min 0            [get_ports {scan_out[0]}]
set_input_delay  {*}$register_clock -max $ref_outside [get_ports {scan_in[1]}]
set_input_delay  {*}$register_clock -min 0            [get_ports {scan_in[1]}]
set_output_delay -clock ref_clk     -max $ref_outside [get_ports {scan_out[1]}]
set_output_delay -clock ref_clk     -min 0            [get_ports {scan_out[1]}]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_pe_n rst_ref_n rst_core_n}]

# Every reset is asserted asynchronously and released through a synchronizer
# in each domain, so it takes the lane's share of a crossing bound, hold cut
set_max_delay -ignore_clock_latency $lane_crossing -from $reset_ports
set_false_path -hold -from $reset_ports

# A zero delay on the clock of the reset's own domain gives the bound a start
set_input_delay -clock pe_clk  0 [get_ports {rst_pe_n rst_core_n}]
set_input_delay -clock ref_clk 0 [get_ports rst_ref_n]

# scan_en changes only between shift and capture. The flow leaves it free, so
# that shift paths get hold repair, and bounds it here like a static input.
if {[info exists ::sdc_scan_en_free]} {
  set_max_delay -ignore_clock_latency $ref_period -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set_input_delay -clock ref_clk 0 [get_ports scan_en]
}
