# ==============================================================================
# route_repair_run.tcl : the routed database's repair alone, from its checkpoint
# ==============================================================================

# Run through the flow's 'run' target (make tile-route-repair): loads a
# routed checkpoint (ROUTE_REPAIR_SOURCE), repeats the repair with its
# detailed route, and writes ROUTE_REPAIR_TARGET.
#
# The target is written as soon as the repair's detailed route returns,
# ahead of the extraction that route_repair.tcl makes to report the result:
# extract_parasitics drops the router's wire patches from the database, and
# make-signoff-02's repaired tile, written after that extraction, had none
# (signoff-tile-08's routing check: 20,132 Min_Area misses on M2).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_REPAIR_SOURCE) 5_1_grt.sdc
set route_repair_standalone 1
set route_repair_written 0

set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $::env(DETAILED_ROUTE_ARGS)]
}

# Called when a detailed_route of the repair returns. After an error, or
# with unrouted nets, nothing is written; route_repair.tcl then stops
# (FLW 994).
proc route_repair_write_routed { command code result op } {
  if { $code != 0 || ![design_is_routed] } {
    return
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_TARGET)
  set ::route_repair_written 1
  utl::info FLW 987 "route_repair: $::env(ROUTE_REPAIR_TARGET) written as routed, ahead of the extraction"
}
trace add execution detailed_route leave route_repair_write_routed

# With ROUTE_CLOCK_WINDOW = 1 the repair's clock hook is the window step
# (route_clock_window.tcl), which brings the top-level clock sinks into the
# insertion window and then sources the level's own hook, so that the clock
# corrections and the repair see the new arrivals. The route stage's hook,
# route_repair.tcl, stays as it was, and with it the route stage.
if { [info exists ::env(ROUTE_CLOCK_WINDOW)] && $::env(ROUTE_CLOCK_WINDOW) == 1 } {
  set ::env(ROUTE_WINDOW_NEXT_TCL) [expr { [info exists ::env(ROUTE_REPAIR_CLOCK_TCL)] ? $::env(ROUTE_REPAIR_CLOCK_TCL) : "" }]
  set ::env(ROUTE_REPAIR_CLOCK_TCL) $::env(PROJECT_FLOW)/scripts/route_clock_window.tcl
}

source $::env(PROJECT_FLOW)/scripts/route_repair.tcl

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
# With nothing to repair no cell or wire changed, but the repair's first
# extraction has dropped the patches held in memory: the checkpoint itself
# is the result.
if { !$route_repair_written } {
  file copy -force $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_SOURCE) \
    $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_TARGET)
  utl::info FLW 986 "route_repair: nothing routed again, $::env(ROUTE_REPAIR_TARGET) is a copy of $::env(ROUTE_REPAIR_SOURCE)"
}
