# ==============================================================================
# clock_trunk.tcl : core_clk trunk with matched taps along the band
# ==============================================================================

# The trunk drops from the north pin to the middle of the FIFO band and runs
# along it both ways, a spine of repeaters. Taps stand on it, one in the
# middle of each column of the tile, and each register hangs on the tap
# of its column. The tree builder then builds one tree under each tap, and
# cts_branches.tcl pads every tap up to the latest one, so that neighbouring
# registers on two taps are clocked alike. The builder's own tree had split
# the tile into two halves that differed by 100 ps once routed (tile-15), and
# an H-tree along the band took 580 ps to its taps (0.75 ps per um of M5 at
# the slow corner), too long for the 600 ps insertion.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Twenty-four taps. The builder's tree under one tap spreads the more, the
# more registers it has: on tile-19's placement, at SS with placement
# parasitics, the tap over the line buffer and staging units held 1,340
# registers that came 352.1 to 458.7 ps after the pin; with 24 taps the
# largest held 566 and spread 30.8 ps, and no tap more than 31 ps (scratch
# sessions of the tree step alone). Padding then matches the taps.
set tap_count 24

# Hook scripts run inside a procedure, so what trunk_run reads is global
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set ::trunk_step   80.0

set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]

# Trunk height: the middle of the FIFO band
set lane_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "npe_lane" } {
    set lane_top [expr { max($lane_top, double([[$inst getBBox] yMax]) / $dbu) }]
  }
}
set trunk_y [expr { ($lane_top + $core_y1) / 2.0 }]
set ::core_clk_trunk_y $trunk_y

# ------------------------------------------------------------------------------
# Buffers along a straight run
# ------------------------------------------------------------------------------

# Buffers from (xa, ya) to (xb, yb) in microns, one every trunk_step or less
# and the last at (xb, yb). Returns the net that the last one drives.
proc trunk_run { name net xa ya xb yb } {
  global trunk_master trunk_step
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set length [expr { abs($xb - $xa) + abs($yb - $ya) }]
  set count  [expr { max(1, int(ceil($length / $trunk_step))) }]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set fraction [expr { double($stage) / $count }]
    set cell [odb::dbInst_create $block $trunk_master "${name}_$stage"]
    $cell setLocation [expr { round(($xa + ($xb - $xa) * $fraction) * $dbu) }] \
      [expr { round(($ya + ($yb - $ya) * $fraction) * $dbu) }]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net$stage"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Drop from the pin, then the spine both ways
# ------------------------------------------------------------------------------

set port     [$block findBTerm core_clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x   [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set port_y   [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]

set sinks [$port_net getITerms]
foreach sink $sinks {
  $sink disconnect
}

set drop_net [trunk_run core_clk_drop $port_net $port_x [expr { $port_y - 4.0 }] $port_x $trunk_y]

# Spine segments as {x0 x1 net}: the net that runs from x0 to x1
set segments {}
foreach {side end_x} [list west [expr { $core_x0 + 4.0 }] east [expr { $core_x1 - 4.0 }]] {
  set net   $drop_net
  set x     $port_x
  set count [expr { max(1, int(ceil(abs($end_x - $port_x) / $::trunk_step))) }]
  set step  [expr { ($end_x - $port_x) / $count }]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set next_x [expr { $port_x + $stage * $step }]
    lappend segments [list [expr { min($x, $next_x) }] [expr { max($x, $next_x) }] $net]
    set net [trunk_run core_clk_${side}_$stage $net $next_x $trunk_y $next_x $trunk_y]
    set x $next_x
  }
  lappend segments [list [expr { min($x, $end_x) }] [expr { max($x, $end_x) }] $net]
}

# One tap in the middle of each column, fed from the spine where it stands
set column [expr { ($core_x1 - $core_x0) / $tap_count }]
set ::core_clk_taps {}
for {set tap_index 0} {$tap_index < $tap_count} {incr tap_index} {
  set x [expr { $core_x0 + ($tap_index + 0.5) * $column }]
  set feed ""
  foreach segment $segments {
    lassign $segment x0 x1 net
    if { $x >= $x0 && $x <= $x1 } {
      set feed $net
    }
  }
  set cell [odb::dbInst_create $block $::trunk_master core_clk_tap_$tap_index]
  $cell setLocation [expr { round($x * $dbu) }] [expr { round(($trunk_y - 2.0) * $dbu) }]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $feed
  # A net named like its driver makes the SPEF's internal nodes read as the
  # driver's pins (tile-19: 320 nodes lost on the 8 tap nets)
  set net [odb::dbNet_create $block core_clk_tap_net$tap_index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  lappend ::core_clk_taps [list $net $x $cell]
}

# ------------------------------------------------------------------------------
# Registers on the tap of their column
# ------------------------------------------------------------------------------

set tap_loads [dict create]
foreach sink $sinks {
  set box [[$sink getInst] getBBox]
  set sink_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set nearest ""
  set nearest_distance 1e12
  foreach tap $::core_clk_taps {
    lassign $tap net x
    if { abs($sink_x - $x) < $nearest_distance } {
      set nearest $net
      set nearest_distance [expr { abs($sink_x - $x) }]
    }
  }
  $sink connect $nearest
  dict incr tap_loads [$nearest getName]
}

# A tap left without sinks is taken out again
set kept {}
foreach tap $::core_clk_taps {
  lassign $tap net x cell
  set loads [expr { [dict exists $tap_loads [$net getName]] ? [dict get $tap_loads [$net getName]] : 0 }]
  utl::info FLW 955 [format "clock_trunk: %s at x = %.1f um, %d sinks" [$cell getName] $x $loads]
  if { $loads == 0 } {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  } else {
    lappend kept $tap
  }
}
set ::core_clk_taps $kept

# Spine repeaters beyond the outermost taps drive nothing, and go too
set trimmed 1
while { $trimmed } {
  set trimmed 0
  foreach cell [$block getInsts] {
    if { ![string match {core_clk_[we][ea]st_*} [$cell getName]] } {
      continue
    }
    set output [[$cell findITerm Y] getNet]
    if { [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      set trimmed 1
    }
  }
}

# ------------------------------------------------------------------------------
# Tree builder on the taps and the other clocks only
# ------------------------------------------------------------------------------

# Without the list the builder buffers the trunk again. Every other clock
# whose port net still drives sinks is listed with the taps.
set clock_nets {}
foreach tap $::core_clk_taps {
  lassign $tap net x
  if { [llength [$net getITerms]] > 1 } {
    lappend clock_nets [$net getName]
  }
}
foreach name {rx_clk ref_clk} {
  set net [[$block findBTerm $name] getNet]
  if { [llength [$net getITerms]] > 0 } {
    lappend clock_nets [$net getName]
  }
}
foreach bterm [$block getBTerms] {
  if { [string match {pe_clk*} [$bterm getName]] && [llength [[$bterm getNet] getITerms]] > 0 } {
    lappend clock_nets [[$bterm getNet] getName]
  }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets $clock_nets]
utl::info FLW 956 "clock_trunk: tree builder on [llength $clock_nets] nets: $clock_nets"
