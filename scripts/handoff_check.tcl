# ==============================================================================
# handoff_check.tcl : read-back of the hand-off views
# ==============================================================================

# One part a session, set by HANDOFF_PART:
#   abstract  openroad: the lane's LEF and its three Liberty views
#   level     sta: one level's netlist, SPEF and one mode's SDC
#   flat      sta: the tile netlist with the lane netlist linked in
source [file join [file dirname [info script]] timing_common.tcl]

set part [input handoff_check HANDOFF_PART]
set name "handoff_check $part"

# Liberty pins as bits: a bus is dropped where its bits are listed
proc liberty_bits { cell } {
  set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
  set bits {}
  foreach pin $names {
    if { [lsearch -glob $names "$pin\\\[*"] < 0 } {
      lappend bits $pin
    }
  }
  return [lsort $bits]
}

# Items of the first list that the second lacks
proc missing { items others } {
  set found {}
  foreach item $items {
    if { $item ni $others } {
      lappend found $item
    }
  }
  return $found
}

# Report of one sta command as a string
proc report_text { command } {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

if { $part == "abstract" } {

  # ============================================================================
  # Lane abstract and timing views
  # ============================================================================

  set lef  [input_files $name HANDOFF_LEF]
  set libs [input_files $name HANDOFF_LANE_LIBS]
  set tech [input_files $name HANDOFF_TECH_LEF $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]

  read_lef $tech
  read_lef $lef
  set master [[ord::get_db] findMaster npe_lane]
  if { $master == "NULL" } {
    fail "no macro npe_lane in [file tail $lef]"
    finish $name
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set signal_pins {}
  set supply_pins {}
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supply_pins [$mterm getName]
    } else {
      lappend signal_pins [$mterm getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != "NULL" } {
          dict incr pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] != "NULL" } {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  puts [format "$name: LEF %s, macro npe_lane class %s, %.3f x %.3f um, %d signal pins, supply pins %s" \
    [file tail $lef] [$master getType] [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }] [llength $signal_pins] [lsort $supply_pins]]
  puts "$name: LEF pin shapes by layer [lsort -stride 2 -index 0 $pin_layers], obstructions on [lsort -unique $blocked]"
  if { [$master getType] != "BLOCK" } {
    fail "npe_lane is of class [$master getType], not BLOCK"
  }

  # Liberty pins against the LEF

  # make lane-abstract names each library after its file
  set lef_bits [lsort [concat $signal_pins $supply_pins]]
  foreach file $libs {
    read_liberty $file
    set library [file rootname [file tail $file]]
    set cell [get_lib_cells -quiet $library/npe_lane]
    if { $cell == "" } {
      fail "no cell npe_lane in library $library of [file tail $file]"
      continue
    }
    set bits [liberty_bits $cell]
    set only_liberty [missing $bits $lef_bits]
    set only_lef [missing $lef_bits $bits]
    puts "$name: Liberty [file tail $file], library $library, cell npe_lane, [llength $bits] pins"
    if { [llength $only_liberty] > 0 || [llength $only_lef] > 0 } {
      fail "[file tail $file] and the LEF differ: Liberty only [lrange $only_liberty 0 9], LEF only [lrange $only_lef 0 9]"
    }
  }
  finish $name
}

if { $part == "level" } {

  # ============================================================================
  # One level: netlist, parasitics, constraints
  # ============================================================================

  set design    [input $name HANDOFF_DESIGN]
  set mode      [input $name HANDOFF_MODE]
  set name      "handoff_check $design $mode"
  set netlist   [input_files $name HANDOFF_NETLIST]
  set spefs     [input_files $name HANDOFF_SPEFS]
  set sdc       [input_files $name HANDOFF_SDC]
  set reference [input_files $name HANDOFF_REFERENCE]
  set libs      [corner_libs slow]
  if { [info exists ::env(HANDOFF_LIBS)] && $::env(HANDOFF_LIBS) != "" } {
    lappend libs {*}[input_files $name HANDOFF_LIBS]
  }

  read_libs $libs
  read_verilog $netlist
  if { [catch { link_design $design } error] } {
    fail "link_design $design: $error"
    finish $name
  }
  set cells [get_cells *]
  set macros 0
  foreach cell $cells {
    if { [regexp {^(fake|npe_lane)} [get_property $cell ref_name]] } {
      incr macros
    }
  }
  puts "$name: netlist [file tail $netlist] linked, [llength $cells] instances ($macros macros), [llength [get_ports *]] ports"

  # The first SPEF times the design, the others are read back only
  foreach spef $spefs {
    if { [catch { read_spef $spef } error] } {
      fail "read_spef [file tail $spef]: $error"
      continue
    }
    set text [report_text report_parasitic_annotation]
    set unannotated 0
    regexp {Found (\d+) unannotated drivers} $text -> unannotated
    puts "$name: SPEF [file tail $spef] read, $unannotated drivers without parasitics"
    if { $spef == [lindex $spefs 0] } {
      read_sdc $sdc
      set clocks [llength [all_clocks]]
      set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
      puts [format "$name: SDC %s read, %d clocks, worst setup %.2f ps, hold %.2f ps at SS" \
        [file tail $sdc] $clocks $setup $hold]

      # Same figures as the project's SDC on the routed database
      set channel [open $reference]
      lassign [gets $channel] - expected_clocks - expected_setup - expected_hold
      close $channel
      if { $clocks != $expected_clocks || abs($setup - $expected_setup) > 0.05 || abs($hold - $expected_hold) > 0.05 } {
        fail [format "standalone SDC gives %d clocks, setup %.2f, hold %.2f; the project's SDC %d, %.2f, %.2f" \
          $clocks $setup $hold $expected_clocks $expected_setup $expected_hold]
      } else {
        puts "$name: figures match the project's SDC on the routed database"
      }
    }
  }
  finish $name
}

if { $part == "flat" } {

  # ============================================================================
  # Tile netlist with the lane netlist linked in
  # ============================================================================

  set tile_netlist [input_files $name TILE_NETLIST]
  set lane_netlist [input_files $name LANE_NETLIST]

  read_libs [corner_libs slow]
  read_verilog $lane_netlist
  read_verilog $tile_netlist
  if { [catch { link_design npe_tile } error] } {
    fail "link_design npe_tile: $error"
    finish $name
  }
  set lanes [get_cells -quiet u_lane*]
  set linked 0
  foreach lane $lanes {
    if { [get_property $lane is_hierarchical] } {
      incr linked
    }
  }
  set leaves [get_cells -hierarchical -quiet *]
  puts "$name: [file tail $tile_netlist] with [file tail $lane_netlist] linked, $linked of [llength $lanes] lanes from the netlist, [llength $leaves] instances in all"
  if { $linked != 8 } {
    fail "$linked lanes linked to the lane netlist, 8 expected"
  }
  finish $name
}

fail "HANDOFF_PART is $part, not abstract, level or flat"
finish $name
