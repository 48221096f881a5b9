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
# repair leaves out are left out of the hold and setup figures too: on tile-19 the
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
    set_false_path -setup -to $skipped
  }
  set setup [sta::worst_slack_cmd max]
  if { $skipped != {} } {
    unset_path_exceptions -setup -to $skipped
  }
  set slew  [sta::max_slew_violation_count]
  set cap   [sta::max_capacitance_violation_count]
  return [list $hold $setup $slew $cap]
}

proc route_repair_report { label misses } {
  lassign $misses hold setup slew cap
  utl::info FLW 991 [format "route_repair: %s: hold %.1f, setup %.1f, %d slew and %d capacitance violations" \
    $label [sta::time_sta_ui $hold] [sta::time_sta_ui $setup] $slew $cap]
}

# Pins of each net, with their cells' places and masters: a resized cell
# that the detailed placer leaves where it was still has new pin shapes, so
# its nets get new global routes too
proc route_repair_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Register clock pins whose slew exceeds the limit (ps, at the worst corner
# loaded): a leaf whose wire to a few of its registers runs far round
# (make-signoff-05: three ring registers 16 um from their leaf buffer, reached
# by a 120 um detour on M6 and M7, 92.7 ps at SS and 88.2 ps at TT against
# sign-off's 60 ps at TT) gets a copy of its buffer beside them, driven by
# the leaf buffer's own input net, so that they keep the tree's depth.
proc route_repair_split_leaves { limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] } {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin == "" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew != "" && $slew > $limit } {
        dict lappend far [$net getName] $iterm
        utl::info FLW 980 [format "route_repair: clock pin %s/%s slew %.1f ps" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
      }
    }
  }
  set index 0
  dict for {name iterms} $far {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [llength [$net getITerms]] - 1 <= [llength $iterms] } {
      utl::warn FLW 981 "route_repair: leaf $name: no buffer to copy, left as it is"
      continue
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    # Beside the registers, at their centre
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr { $sx / [llength $iterms] }]
    set cy [expr { $sy / [llength $iterms] }]
    set copy_name "[$driver getName]_split_$index"
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    if { [$net getNonDefaultRule] != "NULL" } {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$copy getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $input
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $copy_net
      }
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 982 [format "route_repair: leaf %s: %d registers moved to %s at (%.2f, %.2f)" \
      $name [llength $iterms] $copy_name [expr { double($cx) / $dbu }] [expr { double($cy) / $dbu }]]
    incr index
  }
  return $index
}

# A routed net's point that lies as far along its wire from the driver as
# from the load, for a net that keeps a slew miss after the design repair:
# repair_design reads such a net's extracted wire as long as its Steiner
# tree, which it does not buffer (make-signoff-05: net14557, 169 um from
# wire14558 to wire14557, 332.8 ps at SS against 320).
proc route_repair_wire_middle { dbnet from to } {
  set wire [$dbnet getWire]
  if { $wire == "NULL" } {
    return ""
  }
  lassign $from fx fy
  lassign $to tx ty
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set best ""
  set best_gap ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT
         || $op == $odb::dbWireDecoder_VWIRE } {
      set previous ""
      continue
    }
    if { $op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT } {
      continue
    }
    set point [lrange [$decoder getPoint] 0 1]
    if { $previous != "" } {
      lassign $previous x1 y1
      lassign $point x2 y2
      set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
      set steps [expr { max(1, $length / 500) }]
      for {set i 0} {$i <= $steps} {incr i} {
        set x [expr { $x1 + ($x2 - $x1) * $i / $steps }]
        set y [expr { $y1 + ($y2 - $y1) * $i / $steps }]
        set gap [expr { abs((abs($x - $fx) + abs($y - $fy)) - (abs($x - $tx) + abs($y - $ty))) }]
        if { $best_gap == "" || $gap < $best_gap } {
          set best_gap $gap
          set best [list $x $y]
        }
      }
    }
    set previous $point
  }
  return $best
}

# Load pins over their slew limit, each with its net, the net's driver and
# its pin count
proc route_repair_slew_misses { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line - name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" } {
      utl::warn FLW 983 "route_repair: slew miss at $name: no such pin"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set dbnet [$iterm getNet]
    lappend misses [list $name [$dbnet getName] [route_repair_net_shape $dbnet]]
  }
  utl::info FLW 977 "route_repair: [llength $misses] slew misses on the extracted wires"
  return $misses
}

# A net's driver, its master, and the net's number of pins
proc route_repair_net_shape { dbnet } {
  set driver ""
  foreach iterm [$dbnet getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]"
    }
  }
  return "$driver [llength [$dbnet getITerms]] [llength [$dbnet getBTerms]]"
}

# Each named net must have exactly one driver, a cell output or a top-level
# input port; a net that the split leaves with none or two stops the run
# (make-signoff-07: a driver pin given to insert_buffer as a load left net
# _27879_ with no driver and went on to the detailed route)
proc route_repair_check_drivers { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 987 "route_repair: net $name not found after the slew split"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        incr drivers
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        incr drivers
      }
    }
    if { $drivers != 1 } {
      utl::error FLW 987 "route_repair: net $name has $drivers drivers after the slew split"
    }
  }
}

proc route_repair_split_slews { misses } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done {}
  set index 0
  foreach miss $misses {
    lassign $miss name net_name shape
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" } {
      continue
    }
    set load_iterm [sta::sta_to_db_pin $pin]
    set dbnet [$load_iterm getNet]
    # Left to the design repair when it gave the load another driver
    set now [expr { $dbnet == "NULL" ? "" : [route_repair_net_shape $dbnet] }]
    if { $dbnet == "NULL" || [lindex [split [lindex $now 0] /] 0] != [lindex [split [lindex $shape 0] /] 0] } {
      utl::info FLW 976 "route_repair: slew miss at $name: driver now '[lindex $now 0]', was '[lindex $shape 0]', left to the design repair"
      continue
    }
    set net_name [$dbnet getName]
    if { [lsearch -exact $done $net_name] >= 0 || [$dbnet getSigType] == "CLOCK" } {
      continue
    }
    lappend done $net_name
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      utl::warn FLW 984 "route_repair: slew miss at $name: its net has no cell driver, left as it is"
      continue
    }
    set from [[$driver getInst] getLocation]
    set to [[$load_iterm getInst] getLocation]
    # A miss at the driver's own pin (its output slew) is split the same
    # way, the new buffer taking every load of the net and standing halfway
    # to the farthest of them. insert_buffer takes the pins that it is
    # given as loads: given the driver's pin (make-signoff-07,
    # _54299_/Y), it left the net's load with no driver.
    set loads [list $pin]
    if { ![$load_iterm isInputSignal] } {
      set loads {}
      set far -1
      foreach iterm [$dbnet getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lappend loads [get_pins -quiet [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        lassign [[$iterm getInst] getLocation] lx ly
        set d [expr { abs($lx - [lindex $from 0]) + abs($ly - [lindex $from 1]) }]
        if { $d > $far } {
          set far $d
          set to [list $lx $ly]
        }
      }
      if { $loads == {} || [lsearch -exact $loads ""] >= 0 } {
        utl::warn FLW 986 "route_repair: slew miss at driver pin $name: its loads were not all found, left as it is"
        continue
      }
    }
    set point [route_repair_wire_middle $dbnet $from $to]
    if { $point == "" } {
      set point [list [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]]
    }
    # A buffer like the driver when that is one; the new buffer takes the
    # missing load alone, or every load for a miss at the driver
    set master_name [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $master_name] } {
      set master_name BUFx12f_ASAP7_75t_R
    }
    set buffer_name "route_slew_$index"
    lassign $point x y
    insert_buffer -buffer_cell $master_name -net [get_nets -of_objects $pin] -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"
    route_repair_check_drivers [list $net_name [[sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] getName]]
    utl::info FLW 985 [format "route_repair: slew miss at %s: %s inserted at (%.2f, %.2f) on %s" \
      $name $master_name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $net_name]
    incr index
  }
  return $index
}

# One chain of BUFx4 in front of the clock pin of each register whose setup
# slack is under a bound, as many stages as it needs to reach the target
# slack, no later than the latest core_clk register's clock, no more than the
# paths it launches can give (less 30 ps), and no more than its hold slack
# allows at the fast corner, where a stage takes about 0.55 times as long as
# at SS (the rules of flow/npe_tile/clock_skew.tcl, 32 ps a stage at SS).
proc route_repair_capture_delays { skipped below target } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage 32.0
  # No clock later than the latest core_clk register's
  set latest 0.0
  foreach clock_pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if { $arrival != "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  if { $skipped != {} } {
    set_false_path -setup -to $skipped
  }
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $below] {
    lappend ends [list [$path pin] [sta::time_sta_ui [$path slack]]]
  }
  if { $skipped != {} } {
    unset_path_exceptions -setup -to $skipped
  }
  set plans {}
  foreach end $ends {
    lassign $end pin slack
    set instance [$pin instance]
    set clock ""
    set output ""
    foreach p [get_pins -of_objects $instance] {
      switch -- [get_property $p lib_pin_name] {
        CLK { set clock $p }
        QN { set output $p }
      }
    }
    if { $clock == "" || $output == "" } {
      continue
    }
    set launch [get_property $output slack_max]
    set hold [get_property $pin slack_min]
    set need [expr { int(ceil(($target - $slack) / $stage)) }]
    set room [expr { int(floor(($launch - 30.0) / $stage)) }]
    set safe [expr { int(floor($hold / 0.55 / $stage)) }]
    set arrival [get_property $clock arrival_max_rise]
    set window [expr { $arrival == "" ? 0 : int(floor(($latest - $arrival) / $stage)) }]
    set stages [expr { min($need, $room, $safe, $window) }]
    utl::info FLW 975 [format "route_repair: %s setup %.1f, launches %.1f, hold %.1f ps: %d stages" \
      [get_full_name $instance] $slack $launch $hold $stages]
    if { $stages >= 1 } {
      lappend plans [list $clock $stages [[sta::sta_to_db_inst $instance] getLocation]]
    }
  }
  set added 0
  set index 0
  foreach plan $plans {
    lassign $plan clock stages location
    lassign $location x y
    for {set i 1} {$i <= $stages} {incr i} {
      set name "core_clk_late_${index}_$i"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects $clock] -load_pins [list $clock] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name $name -net_name "${name}_net"
      [sta::sta_to_db_net [get_nets -of_objects $clock]] setSigType CLOCK
      incr added
    }
    incr index
  }
  return $added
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

  set skipped {}
  if { $route_repair_skip != "" } {
    set skipped [get_ports $route_repair_skip]
  }

  # The level's own clock corrections, once, ahead of the repair. Cells made
  # inside the incremental route get global routes of their own. The
  # threshold-voltage repair after them ran in tile-26; run straight after
  # the leaf copy's parasitics were read, with no clock correction before,
  # it stopped with EST-0104 (inconsistent parasitics state, tile-27), as
  # did the sizing there.
  set route_repair_clock [route_repair_setting ROUTE_REPAIR_CLOCK_TCL ""]
  if { $round == 1 && $route_repair_clock != "" && $route_repair_design } {
    source $route_repair_clock
  }

  # Registers whose clock slew misses, on a copy of their leaf buffer
  set route_repair_clock_slew [route_repair_setting ROUTE_CLOCK_SLEW 0]
  if { $round == 1 && $route_repair_clock_slew > 0 && $route_repair_design } {
    set copies [route_repair_split_leaves $route_repair_clock_slew]
    utl::info FLW 979 "route_repair: round $round: $copies leaf buffers copied for clock slew above $route_repair_clock_slew ps"
    if { $copies > 0 } {
      estimate_parasitics -global_routing
      route_repair_read_spef $route_repair_spef
    }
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
    set before_swaps [dict create]
    foreach inst [$block getInsts] {
      dict set before_swaps [$inst getName] [[$inst getMaster] getName]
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

    # Cells swapped here keep their places; resized ones do not
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if { [dict exists $masters $name] && [dict exists $before_swaps $name]
           && [dict get $before_swaps $name] != $master } {
        dict set masters $name $master
      }
    }
  }

  # Then sizing and pin swaps, up to a margin for the change that the
  # detailed route brings (make-signoff-05: lane 4's staging selects were
  # read at -20.1 ps here and came out at -33.9 ps, behind an AO221x1 that
  # drove 20.3 fF at 227 ps of slew). Resized cells are legalized with the
  # new ones below, and their nets routed again.
  if { $route_repair_setup && $route_repair_design && [route_repair_setting ROUTE_REPAIR_SIZE 0] } {
    if { $skipped != {} } {
      set_false_path -setup -to $skipped
    }
    repair_timing -setup -setup_margin [route_repair_setting ROUTE_SETUP_MARGIN 0] \
      -sequence sizeup,swap -skip_last_gasp
    if { $skipped != {} } {
      unset_path_exceptions -setup -to $skipped
    }
    route_repair_read_spef $route_repair_spef
    route_repair_report "round $round, sizing" [route_repair_misses $route_repair_skip]

    # Capture clock delays for the endpoints that sizing leaves under
    # ROUTE_LATE_SLACK, by the rules of the level's clock corrections: in
    # tile-26 a discard counter bit that did not miss when those ran ended
    # at -0.9 ps once routed, its capture leaf 124 ps ahead of its launch
    # leaf; in tile-28 the sizing left setup at +3.0 ps on the extracted
    # wires, so a bound of 0 gave no delay
    set late [route_repair_capture_delays $skipped [route_repair_setting ROUTE_LATE_SLACK 0] \
      [route_repair_setting ROUTE_SETUP_MARGIN 0]]
    utl::info FLW 974 "route_repair: round $round: $late capture clock delay stages after the sizing"
    if { $late > 0 } {
      route_repair_read_spef $route_repair_spef
      route_repair_report "round $round, capture clock delays" [route_repair_misses $route_repair_skip]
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

  # Slew misses on the extracted wires, listed ahead of the design repair,
  # which times the nets on its own estimates: in tile-26 it saw no miss on
  # net14557, which the extraction after the route put at 332.7 ps
  set slew_misses {}
  if { [route_repair_setting ROUTE_SLEW_SPLIT 0] } {
    set slew_misses [route_repair_slew_misses]
  }

  repair_design -slew_margin [route_repair_setting ROUTE_SLEW_MARGIN 0]

  # Those that the design repair left as they were, each on a buffer
  # halfway along its wire
  if { [route_repair_setting ROUTE_SLEW_SPLIT 0] } {
    set splits [route_repair_split_slews $slew_misses]
    utl::info FLW 978 "route_repair: round $round: $splits buffers inserted halfway along wires with slew misses"
  }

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
  set route_repair_routed 1

  if { ![design_is_routed] } {
    utl::error FLW 994 "route_repair: round $round left unrouted nets"
  }
}

# ------------------------------------------------------------------------------
# Slew misses left by the repair's own detailed route
# ------------------------------------------------------------------------------

# Routing the tile again from its guides can lengthen a long net past the
# limit after the listing above (make-signoff-08: net14557 from 33.1 to
# 40.1 fF of wire, wire14557/A from 261.7 to 332.7 ps against 320). Pins
# within ROUTE_SLEW_MARGIN of the cells' 320 ps on the new wires get one
# buffer a net, halfway along the wire to the farthest of them (every load
# for a miss at the driver). Only in the session whose detailed route made
# the wires: there the router routes the split nets alone, while a router
# in a new session routes every net again over the old wires (a scratch
# run on the lane: 256,838 violations a third through its first pass,
# against 24 in the same session, 0 after its second pass, slew-pass-01).
# Off unless ROUTE_SLEW_PASS = 1; no top has been routed with it yet.
proc route_repair_slew_pass { margin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition [expr { 320 - $margin }] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set by_net [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+\s+\(VIOLATED\)} $line - name] } {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if { $pin == "" && [get_ports -quiet $name] != "" } {
      utl::warn FLW 959 "route_repair: slew pass: port $name within the margin, left as it is"
      continue
    }
    if { $pin == "" } {
      utl::error FLW 958 "route_repair: slew pass: no pin $name"
    }
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $name
  }
  utl::info FLW 957 "route_repair: slew pass: [dict size $by_net] nets with pins within $margin ps of the limit"
  if { [dict size $by_net] == 0 } {
    return 0
  }

  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      lappend held $inst
      $inst setPlacementStatus LOCKED
    }
  }

  set split_nets {}
  set index 0
  dict for {net_name names} $by_net {
    set dbnet [$block findNet $net_name]
    if { [$dbnet getSigType] == "CLOCK" || [$dbnet getWire] == "NULL" } {
      utl::warn FLW 959 "route_repair: slew pass: $net_name is a clock net or has no wires, left as it is"
      continue
    }
    set driver ""
    foreach iterm [$dbnet getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      utl::warn FLW 959 "route_repair: slew pass: $net_name has no cell driver, left as it is"
      continue
    }
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set load_iterms {}
    foreach iterm [$dbnet getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { [$iterm isInputSignal] && ([lsearch -exact $names $driver_name] >= 0 || [lsearch -exact $names $name] >= 0) } {
        lappend load_iterms $iterm
      }
    }
    set from [[$driver getInst] getLocation]
    set to $from
    set far -1
    set loads {}
    foreach iterm $load_iterms {
      lappend loads [get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr { abs($lx - [lindex $from 0]) + abs($ly - [lindex $from 1]) }]
      if { $distance > $far } {
        set far $distance
        set to [list $lx $ly]
      }
    }
    if { $loads == {} } {
      continue
    }
    set point [route_repair_wire_middle $dbnet $from $to]
    if { $point == "" } {
      set point [list [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }] [expr { ([lindex $from 1] + [lindex $to 1]) / 2 }]]
    }
    lassign $point x y
    set master_name [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $master_name] } {
      set master_name BUFx12f_ASAP7_75t_R
    }
    set buffer_name "route_slew_pass_$index"
    insert_buffer -buffer_cell $master_name -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $buffer_name -net_name "${buffer_name}_net"

    # insert_buffer appends a number to the net name it is given
    set new_net [[sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] getName]
    route_repair_check_drivers [list $net_name $new_net]
    lappend split_nets $net_name $new_net
    utl::info FLW 956 [format "route_repair: slew pass: %s inserted at (%.2f, %.2f) on %s for %d loads" \
      $master_name [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $net_name [llength $loads]]
    incr index
  }

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach name $split_nets {
    set net [$block findNet $name]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  return $index
}

if { [info exists ::route_repair_standalone] && [info exists route_repair_routed]
     && [route_repair_setting ROUTE_SLEW_PASS 0] } {
  route_repair_extract $route_repair_spef
  set slew_buffers [route_repair_slew_pass [route_repair_setting ROUTE_SLEW_MARGIN 0]]
  if { $slew_buffers > 0 } {
    detailed_route {*}$all_args
    if { ![design_is_routed] } {
      utl::error FLW 994 "route_repair: the slew pass left unrouted nets"
    }
  }
  utl::info FLW 955 "route_repair: slew pass: $slew_buffers buffers inserted"
}

route_repair_extract $route_repair_spef
route_repair_report "after repair" [route_repair_misses $route_repair_skip]
