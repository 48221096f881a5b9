# ==============================================================================
# global_route_repair.tcl : design and hold repair on the global routes
# ==============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# An output port has no slew limit of its own, so repair left the scan outputs
# of the receive and register chains, whose last flops stand at the west end
# 400 um from their pins in the middle of the north edge, unbuffered (tile-22:
# 79 fF at 1,284 ps of slew on scan_out[20]). The cells' limit holds for the
# ports too.
set_max_transition 320 [all_outputs]

# ------------------------------------------------------------------------------
# Slew and capacitance
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The transmit outputs stay out of hold repair, as after the tree
# (CTS_HOLD_SKIP_PORTS)
estimate_parasitics -global_routing
set skipped [get_ports $::env(CTS_HOLD_SKIP_PORTS)]
set_false_path -hold -to $skipped

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

unset_path_exceptions -hold -to $skipped
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
