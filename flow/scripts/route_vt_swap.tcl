# ==============================================================================
# route_vt_swap.tcl : setup by threshold voltage on the routed database
# ==============================================================================

# Two sessions on a routed checkpoint (ROUTE_SWAP_SOURCE), run through the
# flow's 'run' target with ROUTE_SWAP_STEP set. 'pick' extracts the wires,
# lets the resizer swap threshold voltages on the failing paths and writes
# the swaps to a list. 'apply' loads the checkpoint again, makes the same
# swaps in the database alone and writes ROUTE_SWAP_TARGET. In the resizer's
# session the global router re-routes the swapped cells' nets and drops
# their detailed wires (tile-24's first attempts ended with unrouted nets);
# a swap in the database keeps them, since the cells of one function and
# drive share their layout across threshold voltages.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_SWAP_SOURCE) 5_1_grt.sdc

set block      [ord::get_db_block]
set swaps_file $::env(RESULTS_DIR)/$::env(ROUTE_SWAP_NAME).txt

# A swap outside an incremental global route stops in the router's callback
global_route -start_incremental

if { $::env(ROUTE_SWAP_STEP) == "pick" } {
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$::env(ROUTE_SWAP_NAME).spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # The transmit outputs are centred by the link ECO and stay out
  set skipped [get_ports $::env(ROUTE_REPAIR_SKIP)]
  set_false_path -setup -to $skipped
  utl::info FLW 996 [format "route_vt_swap: setup %.1f ps before" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp

  set out [open $swaps_file w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $masters $name] && [dict get $masters $name] != $master } {
      puts $out "$name $master"
      incr count
    }
  }
  close $out
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  utl::info FLW 997 [format "route_vt_swap: %d swaps listed, setup %.1f ps with the wires as extracted" \
    $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
} else {
  set count 0
  set in [open $swaps_file]
  while { [gets $in line] >= 0 } {
    # Split, not parsed as a list, which would drop the names' backslashes
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst == "NULL" || $master == "NULL" } {
      utl::error FLW 998 "route_vt_swap: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
  }
  close $in
  if { ![design_is_routed] } {
    utl::error FLW 999 "route_vt_swap: nets unrouted after $count swaps"
  }
  utl::info FLW 997 "route_vt_swap: $count swaps made, every net routed"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_SWAP_TARGET)
}
