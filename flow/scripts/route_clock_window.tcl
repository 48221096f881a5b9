# ==============================================================================
# route_clock_window.tcl : the tile's clock sinks brought into the insertion window
# ==============================================================================

# The route repair's clock hook in its first round, with ROUTE_CLOCK_WINDOW
# = 1 (make tile-route-repair, route_repair_run.tcl), ahead of the level's own
# clock corrections (ROUTE_WINDOW_NEXT_TCL, sourced at the end) and the setup
# and hold repair. The timer then holds the extracted wires of the route
# stage, and global routes for nets that the repair makes.
#
# The requirements (section 4) set 600 ps of insertion from the tile pin for
# core_clk and each pe_clk, with 100 ps of skew across the hierarchy; the
# README's targets table reads that as 550 to 650 ps at SS. The tree's
# padding is chosen with placement parasitics, and on the routed tile a few
# top-level sinks fall outside the bulk of the registers (make-signoff-11,
# which the register bulk spans from 571.0 to 643.1 ps):
#   - the FIFO macros' read clocks at the end of their pe_clk chains, 546.9
#     to 570.2 ps, where a BUFx4 driving the macro pin takes about 70 ps;
#   - u_evf2's write clock at 669.5 ps, behind three extra stages that the
#     tree step added by its placement estimate of the pin's shortfall;
#   - u_bank0's clock at 551.4 ps, on one strong stage from its tap;
#   - the lane 6 reset synchronizer at 549.6 and 553.5 ps, alone on a tap.
#
# Every top-level register clock pin and every macro clock pin of core_clk
# and pe_clk is measured at the slow corner, midway between early and late
# arrival, as the own clock insertion check measures it. The lanes' pe_clk
# pins are not sinks here: the lane's registers sit its own insertion behind
# them, and the tree step pads those branches.
#   - A sink below ROUTE_WINDOW_LOW gets BUFx4 stages ahead of it until the
#     measured arrival reaches ROUTE_WINDOW_RAISE: a macro pin's between its
#     chain's last two stages (the last stage, which drives the macro pin,
#     keeps its load), a register's at its own clock pin.
#   - A sink above ROUTE_WINDOW_HIGH loses single-load buffer stages of its
#     own chain, nearest the sink first but never the stage that drives it,
#     until the arrival, less the measured delay of the stages taken out, is
#     at most ROUTE_WINDOW_LOWER. A register has no chain of its own and is
#     listed (FLW 934).
# The new or changed arrivals are measured again on the global routes of the
# changed nets and listed (FLW 937). The setup and hold repair that follow
# take up the paths that these sinks launch and capture.

# The per-corner arrivals that the port budgets use, which the flow's
# written SDC does not source
if { ![namespace exists ::clock_arrival] } {
  source /opt/signoff/sdc.tcl
}

proc window_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set ::window_low    [window_setting ROUTE_WINDOW_LOW 560]
set ::window_raise  [window_setting ROUTE_WINDOW_RAISE 570]
set ::window_high   [window_setting ROUTE_WINDOW_HIGH 645]
set ::window_lower  [window_setting ROUTE_WINDOW_LOWER 630]
set ::window_master BUFx4_ASAP7_75t_R
set ::window_block  [ord::get_db_block]
set ::window_dbu    [$::window_block getDbUnitsPerMicron]

# Slow-corner arrival of the given clock at a pin, midway between early and
# late, in ps; empty where the clock does not reach
proc window_arrival { pin clock } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times $clock] } {
    return ""
  }
  set corners [dict get $times $clock]
  if { [dict exists $corners slow] } {
    return [sta::time_sta_ui [dict get $corners slow]]
  }
  if { [dict size $corners] == 1 } {
    return [sta::time_sta_ui [lindex $corners 1]]
  }
  utl::error FLW 932 "route_clock_window: no slow-corner arrival of $clock at [get_full_name $pin]"
}

# Every top-level sink: {pin_name clock kind}, kind macro or register
proc window_sinks { } {
  set clocks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if { $name == "core_clk" || [regexp {^pe_clk[0-7]$} $name] } {
      lappend clocks $name
    }
  }
  set sinks {}
  set seen [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if { [string match ICG* $cell] || $cell == "npe_lane" || [string match fake* $cell]
         || [regexp {^(DFFL|SDFL|DLL)} $cell] } {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if { $name in $clocks && ![dict exists $seen [get_full_name $pin]] } {
        dict set seen [get_full_name $pin] 1
        lappend sinks [list [get_full_name $pin] $name register]
      }
    }
  }
  set macros [get_cells -quiet -filter "ref_name=~fake*" *]
  foreach pin [get_pins -quiet -of_objects $macros -filter "direction==input"] {
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if { $name in $clocks } {
        lappend sinks [list [get_full_name $pin] $name macro]
      }
    }
  }
  return $sinks
}

# The database terminal of a pin name
proc window_iterm { name } {
  return [sta::sta_to_db_pin [get_pins $name]]
}

# The driving terminal of an iterm's net, or NULL
proc window_driver { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return $other
    }
  }
  return "NULL"
}

# A buffer's input terminal
proc window_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc window_location { iterm } {
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr { double($x) / $::window_dbu }] [expr { double($y) / $::window_dbu }]]
}

proc window_is_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc window_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return [expr { $count + [llength [$net getBTerms]] }]
}

# ------------------------------------------------------------------------------
# Measure
# ------------------------------------------------------------------------------

sta::worst_slack_cmd max
set window_early {}
set window_late  {}
set window_count 0
foreach sink [window_sinks] {
  lassign $sink name clock kind
  set arrival [window_arrival [get_pins $name] $clock]
  if { $arrival == "" } {
    utl::error FLW 933 "route_clock_window: no arrival of $clock at $name"
  }
  incr window_count
  if { $arrival < $::window_low } {
    lappend window_early [list $name $clock $kind $arrival]
  } elseif { $arrival > $::window_high } {
    lappend window_late [list $name $clock $kind $arrival]
  }
}
utl::info FLW 935 [format "route_clock_window: %d top-level sinks, %d below %.1f ps, %d above %.1f ps" \
  $window_count [llength $window_early] $::window_low [llength $window_late] $::window_high]
foreach sink [concat $window_early $window_late] {
  lassign $sink name clock kind arrival
  utl::info FLW 939 [format "route_clock_window: %s %s (%s) at %.1f ps" $kind $name $clock $arrival]
}

# ------------------------------------------------------------------------------
# Early sinks: stages ahead of them
# ------------------------------------------------------------------------------

# The resizer legalizes each new buffer with the detailed placer, which
# stops on a division by zero until a placement check has read the rows
# (as in clock_skew.tcl)
if { [llength $window_early] > 0 } {
  check_placement
}

set window_index 0
set window_changed {}
set window_stage_ps 30.0

# The chain's input terminal ahead of an early sink: the input of the stage
# that drives a macro pin, or the register's own clock pin
proc window_early_target { name kind } {
  set sink [window_iterm $name]
  set driver [window_driver $sink]
  if { $kind == "macro" && $driver != "NULL" && [window_is_buffer [$driver getInst]]
       && [window_loads [$driver getNet]] == 1 } {
    return [list [window_input [$driver getInst]] [window_location $driver]]
  }
  return [list $sink [window_location $sink]]
}

# The new buffers, legalized with every other cell held where it stands.
# insert_buffer places each at a legal site, but not clear of the others:
# the placement check of the clock corrections that follow found 9
# overlaps (make-signoff-12's first start).
proc window_legalize { names } {
  # insert_buffer leaves its buffers in a status that the detailed placer
  # does not move (no cell moved in the first try), so they are set PLACED
  set new [dict create]
  foreach name $names {
    dict set new $name 1
    [$::window_block findInst $name] setPlacementStatus PLACED
  }
  set held {}
  foreach inst [$::window_block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Up to three passes, each timed once on the new global routes: the stages
# that the shortfall needs at about 30 ps a stage, then one more stage for a
# sink that is still below ROUTE_WINDOW_LOW
set window_pending $window_early
set window_stages [dict create]
set window_new {}
for {set pass 1} {$pass <= 3 && [llength $window_pending] > 0} {incr pass} {
  foreach early $window_pending {
    lassign $early name clock kind arrival
    lassign [window_early_target $name $kind] target where
    set target_pin [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
    set count [expr { $pass == 1 ? max(1, int(ceil(($::window_raise - $arrival) / $window_stage_ps))) : 1 }]
    for {set i 0} {$i < $count} {incr i} {
      set buffer_name "clock_window_${window_index}"
      insert_buffer -buffer_cell $::window_master -net [get_nets -of_objects $target_pin] \
        -load_pins [list $target_pin] -location $where \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
      [sta::sta_to_db_net [get_nets -of_objects $target_pin]] setSigType CLOCK
      # The buffer by the net it drives, since insert_buffer may change the
      # name that it is given
      lappend window_new [[[window_driver $target] getInst] getName]
      incr window_index
    }
    dict incr window_stages $name $count
  }
  window_legalize $window_new
  estimate_parasitics -global_routing
  if { [info exists route_repair_spef] } {
    route_repair_read_spef $route_repair_spef
  }
  sta::worst_slack_cmd max
  set still {}
  foreach early $window_pending {
    lassign $early name clock kind arrival
    set now [window_arrival [get_pins $name] $clock]
    utl::info FLW 936 [format "route_clock_window: pass %d: %s (%s) %d stages ahead of it, now %.1f ps" \
      $pass $name $clock [dict get $window_stages $name] $now]
    if { $now < $::window_low } {
      lappend still [list $name $clock $kind $now]
    }
  }
  set window_pending $still
}
foreach early $window_early {
  lassign $early name clock kind arrival
  lappend window_changed [list $name $clock $arrival]
}

# ------------------------------------------------------------------------------
# Late sinks: stages of their own chain taken out
# ------------------------------------------------------------------------------

foreach late $window_late {
  lassign $late name clock kind arrival
  set sink [window_iterm $name]
  set driver [window_driver $sink]
  if { $kind != "macro" || $driver == "NULL" || ![window_is_buffer [$driver getInst]]
       || [window_loads [$driver getNet]] != 1 } {
    utl::warn FLW 934 [format "route_clock_window: %s (%s) at %.1f ps has no chain of its own, left as it is" \
      $name $clock $arrival]
    continue
  }
  # The single-load buffer stages upstream of the sink's driver
  set stages {}
  set stage_input [window_input [$driver getInst]]
  while { 1 } {
    set upstream [window_driver $stage_input]
    if { $upstream == "NULL" || ![window_is_buffer [$upstream getInst]]
         || [window_loads [$upstream getNet]] != 1 } {
      break
    }
    set inst [$upstream getInst]
    set in_pin  [get_pins "[$inst getName]/[[[window_input $inst] getMTerm] getName]"]
    set out_pin [get_pins "[$inst getName]/[[$upstream getMTerm] getName]"]
    set delay [expr { [window_arrival $out_pin $clock] - [window_arrival $in_pin $clock] }]
    lappend stages [list $inst $delay]
    set stage_input [window_input $inst]
  }
  set removed {}
  set predicted $arrival
  foreach stage $stages {
    if { $predicted <= $::window_lower } {
      break
    }
    lassign $stage inst delay
    lappend removed [$inst getName]
    set predicted [expr { $predicted - $delay }]
  }
  # Taken out by the resizer, which keeps the parasitics' state: taken out
  # through the database (dbInst_destroy), the next buffer that the clock
  # corrections inserted stopped with EST-0104 (make-signoff-12's second
  # start). remove_buffers without a name strips every buffer, the tree's
  # too, so it is given the names, and the cell count is checked after it.
  if { [llength $removed] > 0 } {
    set before [llength [$::window_block getInsts]]
    remove_buffers {*}[lmap removed_name $removed { get_cells $removed_name }]
    set after [llength [$::window_block getInsts]]
    foreach removed_name $removed {
      if { [$::window_block findInst $removed_name] != "NULL" } {
        utl::error FLW 929 "route_clock_window: $removed_name was not taken out"
      }
    }
    if { $before - $after != [llength $removed] } {
      utl::error FLW 929 "route_clock_window: [expr { $before - $after }] cells taken out, [llength $removed] named"
    }
  }
  estimate_parasitics -global_routing
  if { [info exists route_repair_spef] } {
    route_repair_read_spef $route_repair_spef
  }
  sta::worst_slack_cmd max
  set now [window_arrival [get_pins $name] $clock]
  utl::info FLW 936 [format "route_clock_window: %s (%s) %.1f ps, %d stages taken out (%s), predicted %.1f, now %.1f ps" \
    $name $clock $arrival [llength $removed] [join $removed {, }] $predicted $now]
  lappend window_changed [list $name $clock $arrival]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

sta::worst_slack_cmd max
set window_min ""
set window_max ""
foreach sink [window_sinks] {
  lassign $sink name clock kind
  set arrival [window_arrival [get_pins $name] $clock]
  if { $window_min == "" || $arrival < [lindex $window_min 0] } {
    set window_min [list $arrival $name]
  }
  if { $window_max == "" || $arrival > [lindex $window_max 0] } {
    set window_max [list $arrival $name]
  }
}
foreach changed $window_changed {
  lassign $changed name clock before
  utl::info FLW 937 [format "route_clock_window: %s (%s) %.1f to %.1f ps" $name $clock $before \
    [window_arrival [get_pins $name] $clock]]
}
utl::info FLW 938 [format "route_clock_window: top-level sinks now %.1f (%s) to %.1f ps (%s)" \
  {*}$window_min {*}$window_max]

# The level's own clock corrections
if { [info exists ::env(ROUTE_WINDOW_NEXT_TCL)] && $::env(ROUTE_WINDOW_NEXT_TCL) != "" } {
  source $::env(ROUTE_WINDOW_NEXT_TCL)
}
