# ==============================================================================
# route_repair.tcl : setup, hold, slew and capacitance repair when routed
# ==============================================================================

# The route stage erases the flow's own hold margin, so the settings have
# names of their own (ROUTE_REPAIR, ROUTE_HOLD_MARGIN, ROUTE_REPAIR_SKIP,
# ROUTE_REPAIR_ROUNDS, ROUTE_REPAIR_SETUP, ROUTE_REPAIR_DESIGN). The hook runs
# inside a procedure, so the router's arguments are read from the global
# scope.

global all_args

proc route_repair_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

if { [route_repair_setting ROUTE_REPAIR 1] == 0 } {
  utl::info FLW 990 "route_repair: skipped (ROUTE_REPAIR = 0)"
  return
}

set route_repair_margin [route_repair_setting ROUTE_HOLD_MARGIN 0]
set route_repair_skip   [route_repair_setting ROUTE_REPAIR_SKIP ""]
set route_repair_rounds [route_repair_setting ROUTE_REPAIR_ROUNDS 1]
set route_repair_setup  [route_repair_setting ROUTE_REPAIR_SETUP 0]
set route_repair_design [route_repair_setting ROUTE_REPAIR_DESIGN 1]
set route_repair_spef   $::env(RESULTS_DIR)/5_2_route_repair.spef

# The route stage's session sets no cells apart, so the repair would use any:
# on tile-19 it buffered a long wire with HB1xp67, which then drove 30.6 fF
# at 509 ps of slew (signoff's electrical check) in the worst setup path
set_dont_use $::env(DONT_USE_CELLS)

# Detailed route as it came, unless this is the repair run alone, which
# loads a checkpoint of its own (route_repair_run.tcl)
if { ![info exists ::route_repair_standalone] } {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
}

# Extraction, read for each corner
proc route_repair_extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  route_repair_read_spef $spef
}

proc route_repair_read_spef { spef } {
  if { [info exists ::env(CORNERS)] && $::env(CORNERS) != "" } {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Worst hold and setup, slew and capacitance counts. The ports that the
# repair leaves out are left out of the hold figure too: on tile-19 the
# transmit outputs (-229.7 ps, centred by the link ECO) set it, so the
# repair and its 50-minute detailed route ran whatever the rest showed.
proc route_repair_misses { skip } {
  set skipped {}
  if { $skip != "" } {
    set skipped [get_ports $skip]
    set_false_path -hold -to $skipped
  }
  set hold  [sta::worst_slack_cmd min]
  if { $skipped != {} } {
    unset_path_exceptions -hold -to $skipped
  }
  set setup [sta::worst_slack_cmd max]
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  return [list $hold $setup $slew $cap]
}

proc route_repair_report { label misses } {
  lassign $misses hold setup slew cap
  utl::info FLW 991 [format "route_repair: %s: hold %.1f, setup %.1f, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui $hold] [sta::time_sta_ui $setup] $slew $cap]
}

# Pins of each net, with their cells' places
proc route_repair_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set_propagated_clock [all_clocks]

# The cells' slew limit holds for the output ports too, as in the global route
# stage's repair (flow/npe_tile/global_route_repair.tcl)
set_max_transition 320 [all_outputs]

for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  route_repair_extract $route_repair_spef
  set before [route_repair_misses $route_repair_skip]
  route_repair_report "round $round, routed" $before
  lassign $before hold setup slew cap
  if { [sta::time_sta_ui $hold] >= $route_repair_margin && $slew == 0 && $cap == 0
       && (!$route_repair_setup || [sta::time_sta_ui $setup] >= 0) } {
    utl::info FLW 992 "route_repair: nothing to repair"
    break
  }

  # Cells and nets as routed
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set signatures [route_repair_signatures]

  # A database read from a file holds its global routes only as guides.
  # have_routes loads them into the router; without them the incremental
  # route below re-routed every net and the detailed route saw the whole die
  # unrouted (tile-22r).
  if { ![grt::have_routes] } {
    utl::error FLW 989 "route_repair: no global routes in the database"
  }
  global_route -start_incremental

  # Nets that the repair changes are timed on their new global routes, the
  # rest on their extracted wires
  estimate_parasitics -global_routing
  route_repair_read_spef $route_repair_spef

  # The level's own clock corrections, once, ahead of the repair. Cells made
  # inside the incremental route get global routes of their own.
  set route_repair_clock [route_repair_setting ROUTE_REPAIR_CLOCK_TCL ""]
  if { $round == 1 && $route_repair_clock != "" && $route_repair_design } {
    source $route_repair_clock
  }

  # Setup on the extracted wires, by threshold voltage alone, so that no
  # cell moves and the extraction stays exact. The parasitics are read again
  # after it, since the resizer may time a swapped cell's net without them
  # (EST-0027). The tree step repairs setup with placement parasitics, and
  # on tile-22 the routed paths came out 150 to 200 ps slower than that
  # repair saw. On tile-22's routed database this repair took setup at SS from
  # -235.9 to -67.5 ps, the same once the parasitics were read again (248
  # cells, scratch session). In tile-22's repair run alone (t22r), a repair
  # that also sized, cloned and swapped pins was followed by a detailed
  # route that broke nets and stopped.
  if { $route_repair_setup } {
    set skipped {}
    if { $route_repair_skip != "" } {
      set skipped [get_ports $route_repair_skip]
    }
    if { $skipped != {} } {
      set_false_path -setup -to $skipped
    }
    repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp
    if { $skipped != {} } {
      unset_path_exceptions -setup -to $skipped
    }
    route_repair_read_spef $route_repair_spef
    route_repair_report "round $round, threshold voltage repair" [route_repair_misses $route_repair_skip]

    # Swapped cells keep their places
    foreach inst [$block getInsts] {
      if { [dict exists $masters [$inst getName]] } {
        dict set masters [$inst getName] [[$inst getMaster] getName]
      }
    }
  }

  # Without design and hold repair nothing moves, and nothing is routed
  # again. The incremental global route is left open: closing it re-routes
  # the swapped cells' nets and drops their detailed wires (tile-24's first
  # attempt ended with unrouted nets).
  if { !$route_repair_design } {
    utl::info FLW 995 "route_repair: round $round: cells swapped within their footprints only, no net routed again"
    break
  }

  repair_design -slew_margin [route_repair_setting ROUTE_SLEW_MARGIN 0]

  set skipped {}
  if { $route_repair_skip != "" } {
    set skipped [get_ports $route_repair_skip]
    set_false_path -hold -to $skipped
  }
  repair_timing -hold -hold_margin $route_repair_margin
  if { $skipped != {} } {
    unset_path_exceptions -hold -to $skipped
  }

  # New and resized cells move, the rest stay
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed or moved
  set touched 0
  set after_signatures [route_repair_signatures]
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $after_signatures $name] } {
      continue
    }
    if { ![dict exists $signatures $name]
         || [dict get $signatures $name] != [dict get $after_signatures $name] } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  set added [expr { [llength [$block getInsts]] - [dict size $masters] }]
  utl::info FLW 993 "route_repair: round $round: $added cells added, $touched nets routed again"

  global_route -end_incremental

  # A detailed route in a new session does not take the database's wires as
  # its own: on tile-22r and tile-25's first attempt it routed every net
  # again over the old wires (560,000 violations a fifth of the way through
  # its first pass). Alone, the repair routes the tile again from its
  # guides.
  if { [info exists ::route_repair_standalone] } {
    set cleared 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getWire] == "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    utl::info FLW 988 "route_repair: round $round: wires of $cleared nets cleared for a new detailed route"
  }
  detailed_route {*}$all_args

  if { ![design_is_routed] } {
    utl::error FLW 994 "route_repair: round $round left unrouted nets"
  }
}

route_repair_extract $route_repair_spef
route_repair_report "after repair" [route_repair_misses $route_repair_skip]
