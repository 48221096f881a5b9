# ==============================================================================
# route_eco_swap.tcl : the ECO stage's swaps on the routed database
# ==============================================================================
# route_vt_swap.tcl with one more pass in its 'pick' session: registers.
# The resizer's threshold-voltage swap passes over sequential cells, so a
# path that still fails after it may start or end at a register with a
# higher threshold voltage than its logic (make-signoff-08: setup -0.9 ps at
# g_lane[5].u_stage.discard_count[30], every cell of the path SLVT but its
# RVT launch register g_lane[5].u_stage.discarded_q[2]; with that register
# at SLVT a scratch session on the final database gave +4.5 ps). The pass
# swaps such a register to the SLVT cell of the same function and drive,
# which shares its layout, and keeps the swap only where the endpoint's
# setup slack improves, the worst setup slack does not fall and the worst
# hold slack of the paths through the register, over the corners loaded,
# stays at or above zero (or does not fall where it was below). Used for the ECO stage only, so that the swaps
# after the first detailed route stay as they were.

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

# Worst hold slack, over the corners loaded, of the paths through any pin
# of a cell (in the user's units): for a launch register the paths from its
# outputs, for a capture register those into its data and scan pins
proc route_eco_hold { inst } {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if { $slack != "" && $slack != "INF" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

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
  utl::info FLW 996 [format "route_eco_swap: setup %.1f ps before" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Registers whose clock comes after ROUTE_WINDOW_LATEST (645 ps at SS,
  # midway between early and late, as the own clock insertion check
  # measures it) behind capture clock delay stages, which the route
  # repair's clock corrections add (core_clk_skew_*, core_clk_late_*): the
  # stages nearest the register go to the SLVT buffer of the same drive,
  # which shares its layout, one at a time until the register's clock is
  # inside. make-signoff-12's route repair left five lane 6 write registers
  # at 656.4 to 656.8 ps, above the 650 ps of the requirements, behind two
  # stages each. The setup repair below then takes up the paths that these
  # registers capture, and the hold pass after it those that they launch.
  if { ![namespace exists ::clock_arrival] } {
    source /opt/signoff/sdc.tcl
  }
  set window_latest [expr { [info exists ::env(ROUTE_WINDOW_LATEST)] && $::env(ROUTE_WINDOW_LATEST) != ""
                            ? $::env(ROUTE_WINDOW_LATEST) : 645.0 }]
  proc route_eco_arrival { pin clock } {
    # The worst slack query times the design again after a swap, so that
    # the path iterators read new arrivals
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $times $clock slow] } {
      utl::error FLW 926 "route_eco_swap: no slow-corner arrival of $clock at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times $clock slow]]
  }
  sta::worst_slack_cmd max
  set window_swaps 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if { [string match ICG* $cell] || $cell == "npe_lane" || [string match fake* $cell] } {
      continue
    }
    set before [route_eco_arrival $pin core_clk]
    if { $before <= $window_latest } {
      continue
    }
    # The capture delay stages between the register and its leaf
    set stages {}
    set at [sta::sta_to_db_pin $pin]
    while { 1 } {
      set driver ""
      foreach iterm [[$at getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![regexp {^core_clk_(skew|late)_} [$driver getName]] } {
        break
      }
      lappend stages $driver
      set at ""
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set at $iterm
        }
      }
      if { $at == "" } {
        break
      }
    }
    set now $before
    set swapped {}
    foreach stage $stages {
      if { $now <= $window_latest } {
        break
      }
      set ref [[$stage getMaster] getName]
      if { ![regexp {^(BUF\S*_ASAP7_75t_)(R|L)$} $ref - stem] } {
        continue
      }
      replace_cell [get_cells [$stage getName]] "${stem}SL"
      set now [route_eco_arrival $pin core_clk]
      lappend swapped [$stage getName]
      incr window_swaps
    }
    utl::info FLW 927 [format "route_eco_swap: %s clock %.1f ps, %d of %d capture delay stages to SLVT (%s), now %.1f ps" \
      [get_full_name $pin] $before [llength $swapped] [llength $stages] [join $swapped {, }] $now]
    if { $now > $window_latest } {
      utl::warn FLW 928 [format "route_eco_swap: %s clock still %.1f ps, after %.1f" \
        [get_full_name $pin] $now $window_latest]
    }
  }
  utl::info FLW 927 [format "route_eco_swap: %d capture delay stages swapped for the clock window, setup %.1f ps" \
    $window_swaps [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_last_gasp

  # Registers on the paths that still fail, launch first, then capture
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # Path objects do not outlive a swap, so the names come first. The
  # transmit outputs, centred by the link ECO, stay out of the hold figure.
  set_false_path -hold -to $skipped
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max 0] {
    set end_name [get_full_name [$path_end pin]]
    set launch ""
    foreach pin [[$path_end path] pins] {
      if { ![catch { get_property $pin lib_pin_name } lib_pin] && $lib_pin == "CLK" } {
        set launch [get_full_name [$pin instance]]
      }
    }
    lappend candidates [list $end_name $launch [get_full_name [[$path_end pin] instance]]]
  }
  utl::info FLW 906 [format "route_eco_swap: %d endpoints still failing, worst hold %.1f ps" \
    [llength $candidates] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set register_swaps 0
  set tried [dict create]
  foreach candidate $candidates {
    lassign $candidate end_name launch capture
    set end_pin [get_pins -quiet [string map {[ \\[ ] \\]} $end_name]]
    if { $end_pin == "" } {
      set end_pin [get_ports -quiet [string map {[ \\[ ] \\]} $end_name]]
    }
    if { $end_pin == "" } {
      continue
    }
    foreach name [list $launch $capture] {
      if { $name == "" || [dict exists $tried $name] } {
        continue
      }
      dict set tried $name 1
      set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if { $inst == "" } {
        continue
      }
      set ref [get_property $inst ref_name]
      if { ![regexp {^(S?DF\S*_ASAP7_75t_)(R|L)$} $ref - stem] } {
        continue
      }
      set target "${stem}SL"
      if { [get_lib_cells -quiet */$target] == "" } {
        continue
      }
      # Endpoint slack from get_property is in the user's units already;
      # the capture register stays when the launch swap has met the path
      set end_before [get_property $end_pin slack_max]
      if { $end_before >= 0 } {
        continue
      }
      set setup_before [sta::worst_slack_cmd max]
      set hold_before [route_eco_hold $inst]
      replace_cell $inst $target
      set end_after [get_property $end_pin slack_max]
      set setup_after [sta::worst_slack_cmd max]
      set hold_after [route_eco_hold $inst]
      if { $end_after <= $end_before || $setup_after < $setup_before
           || ($hold_after < 0 && $hold_after < $hold_before) } {
        replace_cell $inst $ref
        utl::info FLW 909 [format "route_eco_swap: %s kept at %s (endpoint %.1f to %.1f ps, hold through it %.1f ps)" \
          $name $ref $end_before $end_after $hold_after]
        continue
      }
      utl::info FLW 908 [format "route_eco_swap: %s %s to %s, %s %.1f to %.1f ps, hold through it %.1f to %.1f ps" \
        $name $ref $target $end_name $end_before $end_after $hold_before $hold_after]
      incr register_swaps
    }
  }
  utl::info FLW 907 "route_eco_swap: $register_swaps registers swapped"

  # Hold misses left after the repair's hold buffers and detailed route
  # (make-signoff-11: -2.4 ps at FF from reg_wdata[20], whose input buffer
  # was LVT). A logic cell of the failing path goes to the RVT cell of the
  # same function and drive, which shares its layout, and keeps it where the
  # endpoint's hold slack improves, the worst setup slack does not fall and
  # the setup slack through the cell stays at or above zero.
  set hold_swaps 0
  set hold_ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 \
                      -endpoint_path_count 1 -slack_max 0] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if { [get_ports -quiet [get_full_name $pin]] != "" } {
        continue
      }
      set name [get_full_name [$pin instance]]
      if { [lsearch -exact $cells $name] < 0 } {
        lappend cells $name
      }
    }
    lappend hold_ends [list [get_full_name [$path_end pin]] [lreverse $cells]]
  }
  utl::info FLW 922 [format "route_eco_swap: %d endpoints below zero hold" [llength $hold_ends]]
  foreach hold_end $hold_ends {
    lassign $hold_end end_name cells
    set end_pin [get_pins -quiet [string map {[ \\[ ] \\]} $end_name]]
    if { $end_pin == "" } {
      continue
    }
    foreach name $cells {
      set hold_before [get_property $end_pin slack_min]
      if { $hold_before >= 0 } {
        break
      }
      set inst [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if { $inst == "" } {
        continue
      }
      set ref [get_property $inst ref_name]
      if { ![regexp {^(\S+_ASAP7_75t_)(SL|L)$} $ref - stem] || [regexp {^(S?DF|ASYNC|DHL|DLL|ICG)} $ref] } {
        continue
      }
      set target "${stem}R"
      if { [get_lib_cells -quiet */$target] == "" } {
        continue
      }
      set setup_before [sta::worst_slack_cmd max]
      replace_cell $inst $target
      set hold_after [get_property $end_pin slack_min]
      set setup_after [sta::worst_slack_cmd max]
      set through 1e30
      foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if { $slack != "" && $slack != "INF" && $slack < $through } {
          set through $slack
        }
      }
      if { $hold_after <= $hold_before || $setup_after < $setup_before || $through < 0 } {
        replace_cell $inst $ref
        utl::info FLW 924 [format "route_eco_swap: %s kept at %s (hold at %s %.1f to %.1f ps, setup through it %.1f ps)" \
          $name $ref $end_name $hold_before $hold_after $through]
        continue
      }
      utl::info FLW 923 [format "route_eco_swap: %s %s to %s, hold at %s %.1f to %.1f ps, setup through it %.1f ps" \
        $name $ref $target $end_name $hold_before $hold_after $through]
      incr hold_swaps
    }
  }
  unset_path_exceptions -hold -to $skipped
  utl::info FLW 925 [format "route_eco_swap: %d cells swapped for hold, worst hold %.1f ps" \
    $hold_swaps [sta::time_sta_ui [sta::worst_slack_cmd min]]]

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
  utl::info FLW 997 [format "route_eco_swap: %d swaps listed, setup %.1f ps with the wires as extracted" \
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
