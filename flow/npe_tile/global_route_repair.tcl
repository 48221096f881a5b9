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

# The repair does not buffer a net whose load is a port, so a scan output whose
# driver stands more than 100 um from its pin gets a buffer at the pin, and
# the wire then runs between two cells, which the repair buffers
set port_block  [ord::get_db_block]
set port_dbu    [$port_block getDbUnitsPerMicron]
foreach bterm [$port_block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set cell_box [[$driver getInst] getBBox]
  set distance [expr { (abs(([$cell_box xMin] + [$cell_box xMax]) / 2 - $pin_x) + abs(([$cell_box yMin] + [$cell_box yMax]) / 2 - $pin_y)) / double($port_dbu) }]
  if { $distance <= 100.0 } {
    continue
  }
  regexp {\[(\d+)\]} [$bterm getName] -> bit
  # Through the resizer, which keeps the parasitics' state; edited in odb
  # alone, the repair below stopped with EST-0104 (tile-22)
  insert_buffer -net [get_nets -of_objects [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]] \
    -buffer_cell BUFx4f_ASAP7_75t_R -location [list [expr { $pin_x / double($port_dbu) }] [expr { $pin_y / double($port_dbu) - 2.0 }]] \
    -buffer_name scan_out_pin_buffer_$bit -net_name scan_out_inner_$bit
  utl::info FLW 970 [format "global_route_repair: %s buffered at its pin, its driver %.1f um away" [$bterm getName] $distance]
}
global_connect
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
