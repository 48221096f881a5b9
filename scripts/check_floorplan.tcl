# ==============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed database
# ==============================================================================

# Run in openroad with CHECK_LEVEL (lane or tile), CHECK_DB (placed database),
# CHECK_FLOORPLAN (the same run's 2_1_floorplan.odb) and CHECK_CONFIG (the
# level's config.mk). Prints one line per item and exits 1 on any miss.

set failures 0

proc item { ok name detail } {
  global failures
  if { $ok == "n/a" } {
    puts [format "%-5s %-28s %s" n/a $name $detail]
    return
  }
  if { $ok } {
    puts [format "%-5s %-28s %s" PASS $name $detail]
  } else {
    puts [format "%-5s %-28s %s" FAIL $name $detail]
    incr failures
  }
}

proc finish { } {
  global failures
  if { $failures > 0 } {
    puts "floorplan check: $failures item(s) failed"
    exit 1
  }
  puts "floorplan check: all items passed"
  exit 0
}

foreach name {CHECK_LEVEL CHECK_DB CHECK_FLOORPLAN CHECK_CONFIG} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    item 0 inputs "$name is not set"
    finish
  }
}
set level $::env(CHECK_LEVEL)
foreach name {CHECK_DB CHECK_FLOORPLAN CHECK_CONFIG} {
  if { ![file readable $::env($name)] } {
    item 0 inputs "$name: cannot read $::env($name)"
    finish
  }
}
if { $level != "lane" && $level != "tile" } {
  item 0 inputs "CHECK_LEVEL is $level, not lane or tile"
  finish
}

# ==============================================================================
# Targets
# ==============================================================================

set limit_aspect      1.5
set limit_channel     12.0
set limit_tap         30.0
set lane_utilization  54
set lane_top_layer    M5
set tile_top_layer    M7
set lane_south_ports  {^pe_clk$ ^ref_clk$ ^rst_ ^pmc_ ^scan_}
set lane_read_ports   {^evf_rdata ^evf_raddr ^evf_ren$}
set lane_chains       {pe_clk:0 ref_clk:1}
set tile_chains       {core_clk:16,17,18,19 rx_clk:20 ref_clk:21}

# ==============================================================================
# Settings
# ==============================================================================

# Plain assignments of the level's config.mk
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while { [gets $config line] >= 0 } {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value] } {
    dict set settings $key $value
  }
}
close $config

proc setting { key } {
  if { [dict exists $::settings $key] } {
    return [dict get $::settings $key]
  }
  return "(unset)"
}

set top_layer [expr { $level == "lane" ? $lane_top_layer : $tile_top_layer }]
item [expr { [setting MAX_ROUTING_LAYER] == $top_layer }] "setting MAX_ROUTING_LAYER" \
  "[setting MAX_ROUTING_LAYER], target $top_layer"
item [expr { [setting MIN_ROUTING_LAYER] == "M2" }] "setting MIN_ROUTING_LAYER" \
  "[setting MIN_ROUTING_LAYER], target M2 (M1 carries the rails)"
if { $level == "lane" } {
  item [expr { [setting LANE_UTILIZATION] == $lane_utilization }] "setting LANE_UTILIZATION" \
    "[setting LANE_UTILIZATION], target $lane_utilization"
  set aspect_setting [setting LANE_ASPECT]
  item [expr { [string is double -strict $aspect_setting] && $aspect_setting <= $limit_aspect }] \
    "setting LANE_ASPECT" "$aspect_setting, at most $limit_aspect"
}

# ==============================================================================
# Database
# ==============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set rectangle [[$block getDieAreaPolygon] isRect]
item $rectangle outline [format "%s, die %.3f x %.3f um" [expr { $rectangle ? "rectangle" : "not a rectangle" }] \
  [um [$die dx]] [um [$die dy]]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width  [$core dx]
set core_height [$core dy]
set on_grid [expr { $core_width % $site_width == 0 && $core_height % $row_height == 0 }]
item $on_grid "row and site grid" [format "core %.3f x %.3f um, %g sites by %g rows" \
  [um $core_width] [um $core_height] [expr { double($core_width) / $site_width }] \
  [expr { double($core_height) / $row_height }]]

set aspect [expr { double($core_height) / $core_width }]
if { $level == "lane" } {
  item [expr { $aspect <= $limit_aspect }] aspect [format "height/width %.3f, at most %.1f" $aspect $limit_aspect]
} else {
  item n/a aspect [format "height/width %.3f, no limit at the top" $aspect]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

proc cell_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

proc macro_area { block } {
  set area 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      set area [expr { $area + double([$box getDX]) * [$box getDY] }]
    }
  }
  return $area
}

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_FLOORPLAN)
set start_block [[$start_db getChip] getBlock]
set start_core  [$start_block getCoreArea]
set start_free  [expr { double([$start_core dx]) * [$start_core dy] - [macro_area $start_block] }]
set start_util  [expr { 100.0 * [cell_area $start_block] / $start_free }]
set placed_free [expr { double($core_width) * $core_height - [macro_area $block] }]
set placed_util [expr { 100.0 * [cell_area $block] / $placed_free }]

if { $level == "lane" } {
  item [expr { abs($start_util - $lane_utilization) <= 0.5 }] "starting utilization" \
    [format "%.1f%% of the core at floorplan, target %d%% +/- 0.5" $start_util $lane_utilization]
} else {
  item n/a "starting utilization" [format "%.1f%% of the free core at floorplan" $start_util]
}
item n/a "placed utilization" [format "%.1f%% of the free core after placement" $placed_util]

# ------------------------------------------------------------------------------
# Placement and taps
# ------------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
item [expr { $unplaced == 0 }] placement "$unplaced instances unplaced"

# Distance from any point of a row to the nearest tap on it or on a row
# beside it, counting only taps within the row's own span
set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
}
set worst_tap 0
set tapless 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set xs {}
  foreach neighbour [list [expr { $y - $row_height }] $y [expr { $y + $row_height }]] {
    if { [dict exists $taps $neighbour] } {
      foreach x [dict get $taps $neighbour] {
        if { $x >= [$box xMin] && $x <= [$box xMax] } {
          lappend xs $x
        }
      }
    }
  }
  if { [llength $xs] == 0 } {
    incr tapless
    continue
  }
  set xs [lsort -integer $xs]
  set reach [expr { max([lindex $xs 0] - [$box xMin], [$box xMax] - [lindex $xs end]) }]
  for { set i 1 } { $i < [llength $xs] } { incr i } {
    set reach [expr { max($reach, ([lindex $xs $i] - [lindex $xs [expr { $i - 1 }]]) / 2) }]
  }
  set worst_tap [expr { max($worst_tap, $reach) }]
}
item [expr { $tapless == 0 && [um $worst_tap] <= $limit_tap }] taps \
  [format "%d rows without a tap nearby, farthest point %.1f um from a tap, at most %.0f" \
    $tapless [um $worst_tap] $limit_tap]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
        lappend supply_layers [$layer getName]
      } elseif { [$layer getRoutingLevel] > $top_level } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
item [expr { [llength $high_pins] == 0 }] "signal pins" \
  "[llength $high_pins] above $top_layer [lrange $high_pins 0 4]"
set supply_layers [lsort -unique $supply_layers]
item [expr { $supply_layers == $top_layer }] "supply pins" \
  "on [expr { $supply_layers == {} ? {no layer} : $supply_layers }], target $top_layer"

set highest 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer != "NULL" && [$layer getRoutingLevel] > $highest } {
        set highest [$layer getRoutingLevel]
      }
    }
  }
}
item [expr { $highest == $top_level }] "power grid" "top strap on routing level $highest, target $top_layer"

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

proc pin_edge { bterm } {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if { [$box xMin] <= [$die xMin] } { return west }
  if { [$box xMax] >= [$die xMax] } { return east }
  if { [$box yMin] <= [$die yMin] } { return south }
  if { [$box yMax] >= [$die yMax] } { return north }
  return inside
}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [regexp $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc signal_bterms { } {
  set bterms {}
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND" } {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# Ports on a wrong edge, given an ordered list of edges and regular expressions
proc check_edges { rules } {
  set wrong {}
  set count 0
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set want ""
    foreach {edge patterns} $rules {
      if { [matches $name $patterns] } {
        set want $edge
        break
      }
    }
    set have [pin_edge $bterm]
    incr count
    if { $have != $want } {
      lappend wrong "$name ($have)"
    }
  }
  item [expr { [llength $wrong] == 0 }] "pin sides" \
    "[expr { $count - [llength $wrong] }] of $count on their edge [lrange $wrong 0 5]"
}

# ==============================================================================
# Lane
# ==============================================================================

if { $level == "lane" } {
  check_edges [list south $lane_south_ports north .]

  set east {}
  set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
  foreach bterm [signal_bterms] {
    if { [matches [$bterm getName] $lane_read_ports] && [[$bterm getBBox] xMax] > $middle } {
      lappend east [$bterm getName]
    }
  }
  item [expr { [llength $east] == 0 }] "FIFO read pins" \
    "[llength $east] east of the middle of the north edge [lrange $east 0 4]"

  set macros 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      incr macros
    }
  }
  item [expr { $macros == 0 ? "n/a" : 0 }] "keep-outs" "$macros macros in the lane, none planned"
}

# ==============================================================================
# Tile
# ==============================================================================

if { $level == "tile" } {
  set lane_count 8
  set tile_rules {
    west  {^rx_ ^tx_ ^rst_rx_n$}
    north {^core_clk$ ^rst_core_n$ ^scan_en$ {^scan_(in|out)\[(1[6-9]|2[01])\]$}}
    south {^ref_clk$ ^reg_ ^pe_clk ^pmc_ ^rst_pe_n ^rst_ref_n$ ^scan_(in|out)}
  }
  check_edges $tile_rules

  # Lanes in one row along the south edge, west to east by index
  set lanes {}
  for { set i 0 } { $i < $lane_count } { incr i } {
    set lane [$block findInst u_lane$i]
    if { $lane == "NULL" } {
      item 0 "lane u_lane$i" "not found"
      continue
    }
    lappend lanes $lane
    item [expr { [$lane getOrient] == "R0" }] "lane u_lane$i" \
      [format "%s at (%.2f, %.2f)" [$lane getOrient] [um [[$lane getBBox] xMin]] [um [[$lane getBBox] yMin]]]
  }
  if { [llength $lanes] == $lane_count } {
    set row_y [[[lindex $lanes 0] getBBox] yMin]
    set one_row 1
    set widest 0
    for { set i 0 } { $i < $lane_count } { incr i } {
      set box [[lindex $lanes $i] getBBox]
      if { [$box yMin] != $row_y } {
        set one_row 0
      }
      if { $i > 0 } {
        set gap [expr { [$box xMin] - [[[lindex $lanes [expr { $i - 1 }]] getBBox] xMax] }]
        if { $gap <= 0 } {
          set one_row 0
        }
        set widest [expr { max($widest, $gap) }]
      }
    }
    item $one_row "lane row" [format "one row, west to east, %.2f um above the south edge" \
      [um [expr { $row_y - [$die yMin] }]]]
    item [expr { [um $widest] <= $limit_channel }] "lane channels" \
      [format "widest %.2f um, at most %.0f" [um $widest] $limit_channel]

    # Pins that serve one lane lie under it
    set stray {}
    foreach bterm [signal_bterms] {
      set name [$bterm getName]
      if { [regexp {^(pe_clk|rst_pe_n|pmc_clk_en)\[(\d+)\]$} $name -> port index] } {
        set owner $index
      } elseif { [regexp {^pmc_(rail|freq)_sel\[(\d+)\]$} $name -> port bit] } {
        set owner [expr { $bit / 2 }]
      } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> port bit] && $bit < 16 } {
        set owner [expr { $bit / 2 }]
      } else {
        continue
      }
      set box  [[lindex $lanes $owner] getBBox]
      set pin  [$bterm getBBox]
      if { [$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax] } {
        lappend stray $name
      }
    }
    item [expr { [llength $stray] == 0 }] "lane pins" \
      "[llength $stray] pins outside their lane's span [lrange $stray 0 4]"

    set east_of_engine {}
    set engine_edge [[[lindex $lanes 0] getBBox] xMin]
    foreach bterm [signal_bterms] {
      if { [string match reg_* [$bterm getName]] && [[$bterm getBBox] xMax] > $engine_edge } {
        lappend east_of_engine [$bterm getName]
      }
    }
    item [expr { [llength $east_of_engine] == 0 }] "register pins" \
      "[llength $east_of_engine] east of the engine [lrange $east_of_engine 0 4]"

    # FIFO macros: R0, directly north of their lane
    for { set i 0 } { $i < $lane_count } { incr i } {
      set macro [$block findInst u_evf$i/u_ram]
      if { $macro == "NULL" } {
        set macro [$block findInst u_evf$i.u_ram]
      }
      if { $macro == "NULL" } {
        item 0 "FIFO macro u_evf$i" "not found"
        continue
      }
      set lane [[lindex $lanes $i] getBBox]
      set box  [$macro getBBox]
      set north [expr { [$box yMin] >= [$lane yMax] && [$box xMin] >= [$lane xMin] && [$box xMax] <= [$lane xMax] }]
      item [expr { $north && [$macro getOrient] == "R0" }] "FIFO macro u_evf$i" \
        [format "%s, %.2f um above its lane, x %.2f to %.2f within %.2f to %.2f" [$macro getOrient] \
          [um [expr { [$box yMin] - [$lane yMax] }]] [um [$box xMin]] [um [$box xMax]] [um [$lane xMin]] [um [$lane xMax]]]
    }
  }

  # Every macro and partition keeps a halo
  set bare {}
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      incr count
      if { [$inst getHalo] == "NULL" } {
        lappend bare [$inst getName]
      }
    }
  }
  item [expr { $count > 0 && [llength $bare] == 0 }] "keep-outs" \
    "[expr { $count - [llength $bare] }] of $count macros and partitions with a halo [lrange $bare 0 3]"
}

# ==============================================================================
# Scan
# ==============================================================================

# Only the two stages of each reset synchronizer stay plain: flops with an
# asynchronous clear inside an instance named u_*rst*
set plain {}
set scan 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    incr scan
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] } {
    if { [string match DFFASR* $master] && [regexp {(^|[./])u_\w*rst\w*[./]} [$inst getName]] } {
      incr synchronizers
    } else {
      lappend plain [$inst getName]
    }
  }
}
item [expr { [llength $plain] == 0 && $scan > 0 }] "scan flops" \
  "$scan scan, $synchronizers reset synchronizer stages, [llength $plain] other plain [lrange $plain 0 3]"

# Chains as the plan numbers them, in the settings and in the database
set planned [set ${level}_chains]
item [expr { [setting SCAN_CHAINS] eq $planned }] "setting SCAN_CHAINS" \
  "[setting SCAN_CHAINS] against $planned"

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { iterm } {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$driver findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# Each chain is walked from scan_in to scan_out through the flops' SI and QN
# pins, and through any buffers that placement put between them
set chained 0
foreach entry $planned {
  lassign [split $entry :] domain bits
  foreach bit [split $bits ,] {
    set input [$block findBTerm "scan_in\[$bit\]"]
    set output [$block findBTerm "scan_out\[$bit\]"]
    if { $input == "NULL" || $output == "NULL" } {
      item 0 "chain $bit" "no port scan_in\[$bit\] or scan_out\[$bit\]"
      continue
    }
    set net [$input getNet]
    set length 0
    set foreign {}
    set last ""
    set broken ""
    for {set step 0} {$step < 100000} {incr step} {
      if { [lsearch -exact [$net getBTerms] $output] >= 0 } {
        break
      }
      set next ""
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if { [string match SDF* $master] && $pin == "SI" } {
          set next [[$inst findITerm QN] getNet]
          incr length
          set last [$inst getName]
          if { [clock_port [$inst findITerm CLK]] != $domain } {
            lappend foreign $last
          }
          break
        } elseif { [regexp {^(BUF|HB)} $master] && $pin == "A" } {
          set next [[$inst findITerm Y] getNet]
          break
        }
      }
      if { $next == "" || $next == "NULL" } {
        set broken "stops at [$net getName]"
        break
      }
      set net $next
    }
    incr chained $length
    set ends_on_first_stage [string match *meta_q* $last]
    item [expr { $broken == "" && $length > 0 && [llength $foreign] == 0 && !$ends_on_first_stage }] \
      "chain $bit ($domain)" \
      "$length flops $broken, [llength $foreign] of other domains [lrange $foreign 0 1], last $last"
  }
}
item [expr { $chained == $scan }] "chains cover every scan flop" "$chained of $scan"

finish
