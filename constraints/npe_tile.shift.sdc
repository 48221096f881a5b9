# ==============================================================================
# npe_tile.shift.sdc : tile constraints, scan shift mode
# ==============================================================================

set constraints_dir [file dirname [file normalize [info script]]]

set fast_period    10000
set ref_period     10000
set crossing_bound 10000

source [file join $constraints_dir npe_tile.clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_en at 1, which also forces the power-controller outputs to
# their safe values, so that only the chains move
set_case_analysis 1 [get_ports scan_en]

# Every reset stays released while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_rx_n rst_ref_n rst_pe_n*}]

# The receive budget counts from the mean rx_clk arrival in this mode
set receive_reference mean

source [file join $constraints_dir npe_tile.ports.sdc]
