# ==============================================================================
# route_repair_run.tcl : the routed database's repair alone, from its checkpoint
# ==============================================================================

# Run through the flow's 'run' target (make tile-route-repair): loads a
# routed checkpoint (ROUTE_REPAIR_SOURCE), repeats the repair with its
# detailed route, and writes ROUTE_REPAIR_TARGET.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_REPAIR_SOURCE) 5_1_grt.sdc
set route_repair_standalone 1

set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $::env(DETAILED_ROUTE_ARGS)]
}

source $::env(PROJECT_FLOW)/scripts/route_repair.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_REPAIR_TARGET)
