# ==============================================================================
# scan_stitch.tcl : stitch scan chains per clock domain by location
# ==============================================================================

# SCAN_CHAINS lists each domain's clock port and the scan_in bits of its
# chains, such as "core_clk:16,17 rx_clk:20". Chain k runs from scan_in[k]
# to scan_out[k]. The flops of a domain are cut into strips along the block's
# long side, one strip a chain, and each strip is walked as a serpentine.

set stitch_block [ord::get_db_block]
set stitch_db    [ord::get_db]
set stitch_dbu   [$stitch_block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Walks from a clock pin back to the port through buffers, inverters and
# clock gates. Returns the port name, or an empty string.
proc stitch_clock_port { iterm } {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm == "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

set stitch_domains [dict create]
foreach inst [$stitch_block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set port [stitch_clock_port [$inst findITerm CLK]]
  if { $port == "" } {
    utl::error FLW 911 "scan_stitch: no clock port found for [$inst getName]"
  }
  dict lappend stitch_domains $port $inst
}

# ------------------------------------------------------------------------------
# Chain plan
# ------------------------------------------------------------------------------

set stitch_plan [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] port bits
  dict set stitch_plan $port [split $bits ,]
}

foreach port [dict keys $stitch_domains] {
  if { ![dict exists $stitch_plan $port] } {
    utl::error FLW 912 "scan_stitch: flops on $port, which SCAN_CHAINS leaves out"
  }
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

proc stitch_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc stitch_bterm_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Serpentine over one group: bins across the long side, each bin walked along
# the short side, in alternate directions. With SCAN_RETURN set, the chain
# goes out over one half of the group and comes back over the other, so that
# it starts and ends at the side nearer its pins.
proc stitch_walk { records pitch long short origin ascending } {
  set bins [dict create]
  foreach record $records {
    set bin [expr { ([lindex $record $long] - $origin) / $pitch }]
    dict lappend bins $bin $record
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $bins]]
  if { !$ascending } {
    set keys [lreverse $keys]
  }
  foreach bin $keys {
    if { $forward } {
      set sorted [lsort -integer -increasing -index $short [dict get $bins $bin]]
    } else {
      set sorted [lsort -integer -decreasing -index $short [dict get $bins $bin]]
    }
    lappend order {*}$sorted
    set forward [expr { !$forward }]
  }
  return $order
}

proc stitch_serpentine { records pitch pin_x pin_y } {
  set xs [lsort -integer [lmap record $records { lindex $record 1 }]]
  set ys [lsort -integer [lmap record $records { lindex $record 2 }]]
  set width  [expr { [lindex $xs end] - [lindex $xs 0] }]
  set height [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { $width >= $height } {
    lassign {1 2} long short
    set lows $xs
    set pin_long $pin_x
    set pin_short $pin_y
    set shorts $ys
  } else {
    lassign {2 1} long short
    set lows $ys
    set pin_long $pin_y
    set pin_short $pin_x
    set shorts $xs
  }
  set origin [lindex $lows 0]

  if { ![info exists ::env(SCAN_RETURN)] || !$::env(SCAN_RETURN) } {
    return [stitch_walk $records $pitch $long $short $origin 1]
  }

  # Out from the end nearer the pins over the half nearer them, and back
  set ascending [expr { abs($pin_long - [lindex $lows 0]) <= abs($pin_long - [lindex $lows end]) }]
  set middle [lindex $shorts [expr { [llength $shorts] / 2 }]]
  set near {}
  set far {}
  set near_low [expr { abs($pin_short - [lindex $shorts 0]) <= abs($pin_short - [lindex $shorts end]) }]
  foreach record $records {
    if { ([lindex $record $short] < $middle) == $near_low } {
      lappend near $record
    } else {
      lappend far $record
    }
  }
  return [concat [stitch_walk $near $pitch $long $short $origin $ascending] \
    [stitch_walk $far $pitch $long $short $origin [expr { !$ascending }]]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set buffer_master [$stitch_db findMaster BUFx2_ASAP7_75t_R]
set stitch_report {}
set stitch_lists {}

foreach port [lsort [dict keys $stitch_domains]] {
  set flops [dict get $stitch_domains $port]
  set bits  [dict get $stitch_plan $port]
  set chains [llength $bits]

  set records {}
  foreach inst $flops {
    lassign [stitch_center $inst] x y
    lappend records [list $inst $x $y]
  }

  # One strip a chain, cut along the block's long side
  set die [$stitch_block getDieArea]
  if { [$die dx] >= [$die dy] } {
    set records [lsort -integer -index 1 $records]
  } else {
    set records [lsort -integer -index 2 $records]
  }
  set per_chain [expr { ([llength $records] + $chains - 1) / $chains }]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set group [lrange $records [expr { $chain * $per_chain }] [expr { ($chain + 1) * $per_chain - 1 }]]
    if { [llength $group] == 0 } {
      utl::error FLW 913 "scan_stitch: chain $bit on $port has no flops"
    }

    # Bins about three flop pitches apart
    set area 0
    set xs [lsort -integer [lmap record $group { lindex $record 1 }]]
    set ys [lsort -integer [lmap record $group { lindex $record 2 }]]
    set area [expr { double([lindex $xs end] - [lindex $xs 0] + $stitch_dbu) * ([lindex $ys end] - [lindex $ys 0] + $stitch_dbu) }]
    set pitch [expr { max(2 * $stitch_dbu, int(3.0 * sqrt($area / [llength $group]))) }]
    set scan_in  [$stitch_block findBTerm "scan_in\[$bit\]"]
    set scan_out [$stitch_block findBTerm "scan_out\[$bit\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 914 "scan_stitch: no port scan_in\[$bit\] or scan_out\[$bit\]"
    }
    lassign [stitch_bterm_center $scan_in] pin_x pin_y
    set order [stitch_serpentine $group $pitch $pin_x $pin_y]

    # Start at the end nearer the chain's input pin
    set first [lindex $order 0]
    set last  [lindex $order end]
    set to_first [expr { abs([lindex $first 1] - $pin_x) + abs([lindex $first 2] - $pin_y) }]
    set to_last  [expr { abs([lindex $last 1] - $pin_x) + abs([lindex $last 2] - $pin_y) }]
    if { $to_last < $to_first } {
      set order [lreverse $order]
    }

    # A synchronizer's first stage must not drive the chain's output, so
    # the last such flop changes place with the nearest flop before it
    set index [expr { [llength $order] - 1 }]
    if { [string match *meta_q* [[lindex $order end 0] getName]] } {
      set swap [expr { $index - 1 }]
      while { $swap >= 0 && [string match *meta_q* [[lindex $order $swap 0] getName]] } {
        incr swap -1
      }
      if { $swap < 0 } {
        utl::error FLW 915 "scan_stitch: chain $bit holds only synchronizer first stages"
      }
      set moved [lindex $order $swap]
      set order [lreplace $order $swap $swap]
      lappend order $moved
    }

    # Scan inputs in order
    set previous [$scan_in getNet]
    set length 0
    set last_x $pin_x
    set last_y $pin_y
    foreach record $order {
      lassign $record inst x y
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set length [expr { $length + abs($x - $last_x) + abs($y - $last_y) }]
      set last_x $x
      set last_y $y
      lappend stitch_lists "$bit $port [$inst getName]"
    }

    # The output port is driven by a buffer beside the last flop, in place of
    # the tie cell that synthesis gave it
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set used 1
          }
        }
        if { !$used } {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $stitch_block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED

    lappend stitch_report [format "%-9s %-8s %6d flops  %8.1f um  first %s  last %s" \
      "chain $bit" $port [llength $order] [expr { double($length) / $stitch_dbu }] \
      [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
  }
}

# ------------------------------------------------------------------------------
# Clock gates and report
# ------------------------------------------------------------------------------

# Placement may have buffered scan_en, so each test enable is traced back
# through buffers to its port
proc stitch_buffered_port { net } {
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set gates 0
foreach inst [$stitch_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [stitch_buffered_port [[$inst findITerm SE] getNet]] != "scan_en" } {
      utl::error FLW 916 "scan_stitch: clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "scan chains of [$stitch_block getName], stitched after global placement"
puts $report "clock gates with the test enable on scan_en: $gates"
foreach line $stitch_report {
  puts $report $line
  utl::info FLW 917 "scan_stitch: $line"
}
close $report

set lists [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $lists [join $stitch_lists \n]
close $lists
