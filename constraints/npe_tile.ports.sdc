# ==============================================================================
# npe_tile.ports.sdc : tile port budgets and asynchronous inputs
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Receive link (rx_clk)
# ------------------------------------------------------------------------------

# Data is valid at the pins from 175 ps before to 175 ps after each rx_clk
# rise. In the functional mode the delays count from the clock pin, since the
# rx_clk branch is built to track the data paths. Scan shift carries no link
# traffic; the shift mode sets receive_reference to "mean", and the same
# budget then counts from the mean rx_clk arrival at the capture registers.
set receive_ports [get_ports {rx_data* rx_valid rx_credit}]

if {[info exists receive_reference] && $receive_reference eq "mean"} {
  set receive_clock [at_mean_arrival rx_clk]
} else {
  set receive_clock [list -clock rx_clk]
}

set_input_delay {*}$receive_clock -max 825 $receive_ports
set_input_delay {*}$receive_clock -min 175 $receive_ports

# ------------------------------------------------------------------------------
# Transmit link (tx_clk)
# ------------------------------------------------------------------------------

# The router needs the data from 325 ps before to 325 ps after each tx_clk
# rise. Data launched on a core_clk rise is checked against the tx_clk rise
# half a period later for setup and the one before for hold.
set transmit_ports [get_ports {tx_data* tx_valid tx_credit}]

set_output_delay -clock tx_clk -max  325 $transmit_ports
set_output_delay -clock tx_clk -min -325 $transmit_ports

# ------------------------------------------------------------------------------
# Register port (ref_clk)
# ------------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set register_clock   [at_mean_arrival ref_clk]

set_input_delay  {*}$register_clock -max 5000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Power-controller outputs (ref_clk)
# ------------------------------------------------------------------------------

set power_outputs [get_ports {pmc_clk_en* pmc_rail_sel* pmc_freq_sel*}]

set_output_delay {*}$register_clock -max 4500 $power_outputs
set_output_delay {*}$register_clock -min 0    $power_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Each chain is timed on its own clock, with 40% of its functional period
# outside the tile on each side in both modes. Bits 2i and 2i+1 are lane i's
# pe_clk and ref_clk chains, 16 to 19 the top's core_clk chains, 20 its rx_clk
# chain and 21 its ref_clk chain.
proc scan_delays {bit arrival outside} {
  set_input_delay  {*}$arrival -max $outside [get_ports "scan_in\[$bit\]"]
  set_input_delay  {*}$arrival -min 0        [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$arrival -max $outside [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$arrival -min 0        [get_ports "scan_out\[$bit\]"]
}

set fast_outside 400
set ref_outside  4000

set core_clock [at_mean_arrival core_clk]
foreach bit {16 17 18 19} {
  scan_delays $bit $core_clock $fast_outside
}
scan_delays 20 [at_mean_arrival rx_clk] $fast_outside
scan_delays 21 $register_clock $ref_outside

# A lane's pe_clk reaches no register of the top, so its chain ports count
# from the clock's arrival at the lane's pin once the tree is built. The
# lane's own insertion behind that pin is in its timing view. The reference
# is the output of the cell that drives the lane's pin, a leaf pin whether
# the lane is read as a cell or linked flat, where sta crashed on the lane's
# own pin.
for {set lane 0} {$lane < 8} {incr lane} {
  set bit [expr {2 * $lane}]
  set lane_clock [list -clock pe_clk$lane]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set lane_pin [get_pins u_lane$lane/pe_clk]
    set lane_driver [get_pins -quiet -of_objects [get_nets -of_objects $lane_pin] -filter "direction == output"]
    if {[llength $lane_driver] == 0} {
      set lane_driver $lane_pin
    }
    lappend lane_clock -reference_pin $lane_driver
  }
  scan_delays $bit $lane_clock $fast_outside
  scan_delays [expr {$bit + 1}] $register_clock $ref_outside
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_core_n rst_rx_n rst_ref_n rst_pe_n*}]

# Every reset is asserted asynchronously and released through a synchronizer
# in each domain, so it is bounded like a crossing and its hold is cut
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
set_false_path -hold -from $reset_ports

# The timer starts no path at an input without a delay, so each reset takes a
# zero delay on the clock of its own domain; the bound above decides
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock rx_clk   0 [get_ports rst_rx_n]
set_input_delay -clock ref_clk  0 [get_ports rst_ref_n]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock pe_clk$lane 0 [get_ports "rst_pe_n\[$lane\]"]
}

# scan_en changes only between shift and capture. The flow leaves it free, so
# that shift paths get hold repair, and bounds it here like a static input.
if {[info exists ::sdc_scan_en_free]} {
  set_max_delay -ignore_clock_latency $ref_period -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
  set_input_delay -clock ref_clk 0 [get_ports scan_en]
}
