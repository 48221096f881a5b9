# ==============================================================================
# cts_repair.tcl : timing repair on the built tree
# ==============================================================================

# The constraints read the built tree's latencies for the port budgets, so
# they are read again with the tree marked as built before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ports named in CTS_HOLD_SKIP_PORTS are left out of hold repair, whose
# buffers would move their data further from a window that the clock misses
set skipped {}
if { [info exists ::env(CTS_HOLD_SKIP_PORTS)] } {
  set skipped [get_ports $::env(CTS_HOLD_SKIP_PORTS)]
  set_false_path -hold -to $skipped
}

# Ports named in CTS_SETUP_SKIP_PORTS are left out of setup repair, where
# their window is timed against a forwarded clock whose latency mixes the
# corners that are loaded together
set setup_skipped {}
if { [info exists ::env(CTS_SETUP_SKIP_PORTS)] } {
  set setup_skipped [get_ports $::env(CTS_SETUP_SKIP_PORTS)]
  set_false_path -setup -to $setup_skipped
}

# A level whose setup misses after the tree come from the tree itself sets
# CTS_REPAIR_SETUP to 0 and repairs hold alone
if { [info exists ::env(CTS_REPAIR_SETUP)] && !$::env(CTS_REPAIR_SETUP) } {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

if { [llength $skipped] > 0 } {
  unset_path_exceptions -hold -to $skipped
}
if { [llength $setup_skipped] > 0 } {
  unset_path_exceptions -setup -to $setup_skipped
}

detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
