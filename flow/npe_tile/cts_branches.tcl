# ==============================================================================
# cts_branches.tcl : tile clock branches, padding and forwarded clock
# ==============================================================================

# Every core_clk and pe_clk sink is brought to 600 ps from its tile pin at
# the slow corner, the insertion of the neighbouring tiles. Lane registers
# sit the lane's own insertion behind its pe_clk pin, which the lane's views
# record.

# The stage's SDC is the flow's written copy, without the clock arrival
# procedures that the project's constraints take from here
source /opt/signoff/sdc.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set target_ps 600.0

set lane_latency_file $::env(LANE_VIEWS)/npe_lane_latency.txt
if { ![file exists $lane_latency_file] } {
  utl::error FLW 960 "cts_branches: $lane_latency_file is missing"
}
set lane_latency [dict create {*}[read [open $lane_latency_file]]]
set lane_pe_ps [dict get $lane_latency pe_clk]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Slow-corner clock arrival at a pin in ps, midway between early and late
proc branch_arrival { pin {only ""} } {
  set pin_name [get_full_name $pin]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    if { $only != "" && $clock != $only } {
      continue
    }
    if { [dict exists $corners slow] } {
      return [expr { [sta::time_sta_ui [dict get $corners slow]] }]
    }
  }
  utl::error FLW 961 "cts_branches: no slow-corner clock arrival at $pin_name"
}

proc branch_update {} {
  estimate_parasitics -placement
}

# A chain of buffers from the net source to the given sink pins, placed
# evenly from (x0, y0) to (x1, y1) in microns. Returns the chain's cells.
proc branch_chain { name source sinks count x0 y0 x1 y1 {master_name BUFx4_ASAP7_75t_R} } {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set cells {}
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    set cell [odb::dbInst_create $block $master "${name}_$stage"]
    set fraction [expr { ($stage + 0.5) / $count }]
    $cell setLocation [expr { round(($x0 + ($x1 - $x0) * $fraction) * $dbu) }] \
      [expr { round(($y0 + ($y1 - $y0) * $fraction) * $dbu) }]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net$stage"]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $cells
}

# Removes the chain's last cells, joining what they drove to the cell before
proc branch_trim { cells count } {
  for {set stage 0} {$stage < $count} {incr stage} {
    set last [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] != $last } {
        lappend sinks $iterm
      }
    }
    odb::dbInst_destroy $last
    foreach sink $sinks {
      $sink connect $input
    }
    odb::dbNet_destroy $output
  }
  return $cells
}

# Builds a chain of four cells and then four more to measure the delay of a
# stage at the sink, and then builds the chain again, evenly spaced, with the
# number of stages that meets target_ps, correcting it up to twice. Returns
# that number.
proc branch_padded { name source sinks probe target_ps x0 y0 x1 y1 {clock ""} } {
  set cells [branch_chain $name $source $sinks 4 $x0 $y0 $x1 $y1]
  branch_update
  set first [branch_arrival $probe $clock]
  set extra [branch_chain ${name}_x [[[lindex $cells end] findITerm Y] getNet] $sinks 4 $x0 $y0 $x1 $y1]
  branch_update
  set stage_ps [expr { ([branch_arrival $probe $clock] - $first) / 4.0 }]
  branch_trim [concat $cells $extra] 8
  set wanted [expr { max(1, 4 + round(($target_ps - $first) / $stage_ps)) }]

  # A stage of the evenly spaced chain is shorter than one of the doubled
  # chain, so its delay is measured again against the first four stages
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    set cells [branch_chain $name $source $sinks $wanted $x0 $y0 $x1 $y1]
    branch_update
    set reached [branch_arrival $probe $clock]
    if { $wanted != 4 } {
      set stage_ps [expr { max(5.0, ($reached - $first) / ($wanted - 4.0)) }]
    }
    set correction [expr { round(($target_ps - $reached) / $stage_ps) }]
    if { $correction == 0 || $attempt == 2 || $wanted + $correction < 1 } {
      break
    }
    branch_trim $cells $wanted
    set wanted [expr { $wanted + $correction }]
  }
  utl::info FLW 962 [format "cts_branches: %s %d stages of %.1f ps, %s at %.1f ps for %.1f" \
    $name $wanted $stage_ps [get_full_name $probe] $reached $target_ps]
  return $wanted
}

proc branch_center { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc branch_port_center { bterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# A leaf buffer of its own at (x, y) in microns, fed from the parent net
proc branch_leaf { name master parent sinks x y } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $parent
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $net
}

# The flop behind an output port, through buffers and inverters
proc branch_port_flop { bterm } {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [$driver findITerm CLK] != "NULL" } {
      return $driver
    }
    set input [$driver findITerm A]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The net that feeds a leaf's driver
proc branch_parent { leaf } {
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  utl::error FLW 971 "cts_branches: leaf [$leaf getName] has no driver"
}

set_propagated_clock [all_clocks]
branch_update

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# A core_clk SRAM clock pin hangs on the trunk tap of its column by a chain
# of its own, a strong buffer every 60 um from the tap to the pin, so the
# tap's padding later moves the macro and the tap's registers alike. Other
# SRAM clock pins get a leaf buffer of their own beside the driver of the
# nearest parent net of their clock. Hung on leaves of the builder's tree,
# the banks' clocks came 30 to 110 ps after their registers (tile-14 and
# tile-15), at the end of up to 130 um of wire.
proc branch_root_port { net } {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return ""
    }
    set input [[$driver getInst] findITerm CLK]
    if { $input == "NULL" } {
      set input [[$driver getInst] findITerm A]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set register 0
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      set driver $candidate
    } elseif { [string match SDF* [[[$candidate getInst] getMaster] getName]] } {
      set register 1
    }
  }
  if { $driver != "" && $register } {
    lassign [branch_center $driver] x y
    lappend leaves [list $net [branch_root_port $net] $x $y]
  }
}

# The nets that feed leaf drivers, with their own drivers' places
set parents [dict create]
foreach leaf $leaves {
  lassign $leaf net port
  set parent [branch_parent $net]
  foreach iterm [$parent getITerms] {
    if { [$iterm isOutputSignal] } {
      dict set parents [$parent getName] [list $parent $port {*}[branch_center $iterm]]
    }
  }
}

# The parent net of the given clock whose driver stands nearest to (x, y),
# with that driver's place and distance
proc branch_nearest_parent { parents port x y } {
  set best {}
  set best_distance 1e12
  dict for {name parent} $parents {
    lassign $parent net parent_port parent_x parent_y
    if { $parent_port != $port } {
      continue
    }
    set distance [expr { abs($parent_x - $x) + abs($parent_y - $y) }]
    if { $distance < $best_distance } {
      set best [list $net $parent_x $parent_y $distance]
      set best_distance $distance
    }
  }
  return $best
}

# A tap's registers, found by walking its tree down through the clock buffers
proc tap_register_pins { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend nets $output
        }
      } elseif { [[$inst getMaster] isSequential] || [string match fake* $master] } {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc tap_mean { net } {
  set arrivals [lmap pin [tap_register_pins $net] { branch_arrival $pin core_clk }]
  if { [llength $arrivals] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# The nearest tap with registers, and their mean arrival before padding
proc tap_nearest { x means } {
  set best ""
  foreach tap $::core_clk_taps {
    lassign $tap net tap_x
    if { ![dict exists $means [$net getName]] } {
      continue
    }
    if { $best == "" || abs($tap_x - $x) < abs([lindex $best 1] - $x) } {
      set best [list $net $tap_x [dict get $means [$net getName]]]
    }
  }
  return $best
}

branch_update
set tap_means_before [dict create]
foreach tap $::core_clk_taps {
  lassign $tap net x
  set mean [tap_mean $net]
  if { $mean != "" } {
    dict set tap_means_before [$net getName] $mean
  }
}

set pe_sinks [dict create]
set sram_chains {}
foreach held $::tile_held_pins {
  lassign $held iterm net_name
  set port [branch_root_port [$block findNet $net_name]]
  if { [string match pe_clk* $port] } {
    dict lappend pe_sinks $port $iterm
    continue
  }

  lassign [branch_center $iterm] pin_x pin_y
  set sram_name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  if { $port == "core_clk" } {
    lassign [tap_nearest $pin_x $tap_means_before] tap_net tap_x tap_target
    set tap_y [expr { $::core_clk_trunk_y - 4.0 }]
    set count [expr { max(1, round((abs($pin_x - $tap_x) + abs($pin_y - $tap_y)) / 60.0)) }]
    set cells [branch_chain ${sram_name}_clock $tap_net [list $iterm] $count $tap_x $tap_y $pin_x $pin_y \
      BUFx16f_ASAP7_75t_R]
    lappend sram_chains [list $sram_name $iterm $cells $tap_target $pin_x $pin_y]
    continue
  }
  set nearest [branch_nearest_parent $parents $port $pin_x $pin_y]
  if { $nearest == {} } {
    utl::error FLW 963 "cts_branches: no $port parent net for [[$iterm getInst] getName]"
  }
  lassign $nearest parent parent_x parent_y distance
  branch_leaf ${sram_name}_leaf BUFx12f_ASAP7_75t_R $parent [list $iterm] $parent_x $parent_y
  utl::info FLW 964 [format "cts_branches: %s/%s on a leaf of its own beside the driver of %s, %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$parent getName] $distance]
}
branch_update

foreach chain $sram_chains {
  lassign $chain sram_name iterm cells target pin_x pin_y
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  utl::info FLW 959 [format "cts_branches: %s on %d stages from its tap at %.1f ps, its tap's registers at %.1f" \
    $sram_name [llength $cells] [branch_arrival $pin core_clk] $target]
}
if { [llength $sram_chains] == 0 } {
  utl::error FLW 952 "cts_branches: no core_clk SRAM clock pins held out"
}

# ------------------------------------------------------------------------------
# Transmit leaf and forwarded clock
# ------------------------------------------------------------------------------

# The flops behind the transmit ports and the forwarding cell get one leaf
# buffer of their own in the link strip, fed from the parent net whose driver
# stands nearest. The tree builder spread them over six leaves, one driven
# from 125 um away, which gave the transmit wires 62.5 ps of spread and the
# far flop 110 ps of clock slew (tile-14).
set transmit_clocks {}
set leaf_count [dict create]
set sum_x 0.0
set sum_y 0.0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![string match tx_* $port] || $port == "tx_clk" } {
    continue
  }
  set flop [branch_port_flop $bterm]
  if { $flop == "" } {
    continue
  }
  set clock_pin [$flop findITerm CLK]
  dict incr leaf_count [[$clock_pin getNet] getName]
  lappend transmit_clocks $clock_pin
  lassign [branch_center $clock_pin] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
if { [llength $transmit_clocks] == 0 } {
  utl::error FLW 965 "cts_branches: no transmit data flops found"
}
set count [llength $transmit_clocks]
set tx_x [expr { $sum_x / $count }]
set tx_y [expr { $sum_y / $count }]
lassign [branch_nearest_parent $parents core_clk $tx_x $tx_y] tx_parent parent_x parent_y tx_distance

# The inverter is found from the port back through the delay cells, since
# the tree builder's inverter repair may have renamed it
set net [[$block findBTerm tx_clk] getNet]
set forward_input ""
for {set depth 0} {$depth < 16 && $forward_input == ""} {incr depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    break
  }
  if { [string match INV* [[$driver getMaster] getName]] } {
    set forward_input [$driver findITerm A]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if { $forward_input == "" } {
  utl::error FLW 967 "cts_branches: no inverter found behind the tx_clk port"
}

branch_leaf tx_leaf_buffer BUFx24_ASAP7_75t_R $tx_parent [concat $transmit_clocks [list $forward_input]] $tx_x $tx_y
utl::info FLW 966 [format "cts_branches: %d transmit flops and the forwarding cell on their own leaf, fed from %s, whose driver stands %.1f um away" \
  $count [$tx_parent getName] $tx_distance]

# Leaves that held only transmit flops are gone
foreach leaf_name [dict keys $leaf_count] {
  set leaf [$block findNet $leaf_name]
  if { [llength [$leaf getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$leaf getITerms] 0] getInst]
    odb::dbNet_destroy $leaf
  }
}
branch_update

# The forwarded clock is centred on its data after routing, by the link ECO
# (eco_link.tcl), which reads both corners one at a time. Timed here, with
# both corners loaded, the falling edge seemed to cross the tree 292 ps faster
# than the rising one (tile-10), and a padding chain built on that figure put
# tx_clk about 100 ps late at each corner alone (tile-11).

# ------------------------------------------------------------------------------
# core_clk taps padded to one insertion
# ------------------------------------------------------------------------------

# Each tap's tree is as deep as its registers need, so every tap is padded up
# to the latest tap's mean register arrival
branch_update
set tap_means [dict create]
set tap_probes [dict create]
foreach tap $::core_clk_taps {
  lassign $tap net x
  set pins [tap_register_pins $net]
  if { [llength $pins] == 0 } {
    continue
  }
  set arrivals [lmap pin $pins { branch_arrival $pin core_clk }]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set probe [lindex $pins 0]
  foreach pin $pins arrival $arrivals {
    if { abs($arrival - $mean) < abs([branch_arrival $probe core_clk] - $mean) } {
      set probe $pin
    }
  }
  dict set tap_means [$net getName] $mean
  dict set tap_probes [$net getName] [list $net $x $probe]
}
set tap_latest [tcl::mathfunc::max {*}[dict values $tap_means]]

# The delay of one padding stage, from four stages on the earliest tap
set earliest ""
dict for {name mean} $tap_means {
  if { $earliest == "" || $mean < [dict get $tap_means $earliest] } {
    set earliest $name
  }
}
lassign [dict get $tap_probes $earliest] net x probe
set loads {}
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
set trial [branch_chain ${earliest}_trial $net $loads 4 $x [expr { $::core_clk_trunk_y - 3.0 }] $x [expr { $::core_clk_trunk_y - 9.0 }]]
branch_update
set stage_ps [expr { max(5.0, ([tap_mean $net] - [dict get $tap_means $earliest]) / 4.0) }]
branch_trim $trial 4
utl::info FLW 953 [format "cts_branches: %.1f ps a padding stage" $stage_ps]

# An SRAM clock that comes more than half a stage before its tap's registers
# gets stages at its pin: first by the padding stage, then once more by the
# delay that the first ones gave. A bank's single strong stage came up to
# 113 ps early under a tap of 1,500 registers (tile-16).
proc sram_shortfall { chain } {
  lassign $chain sram_name iterm cells target
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr { $target - [branch_arrival $pin core_clk] }]
}

set sram_extra {}
foreach chain $sram_chains {
  lassign $chain sram_name iterm cells target pin_x pin_y
  set shortfall [sram_shortfall $chain]
  set count [expr { round($shortfall / $stage_ps) }]
  if { $count < 1 } {
    continue
  }
  set last [[[lindex $cells end] findITerm Y] getNet]
  branch_chain ${sram_name}_clock_extra $last [list $iterm] $count $pin_x [expr { $pin_y + 2.0 }] $pin_x [expr { $pin_y + 2.0 }]
  lappend sram_extra [list $chain $shortfall $count]
}
branch_update
foreach extra $sram_extra {
  lassign $extra chain before count
  lassign $chain sram_name iterm cells target pin_x pin_y
  set after [sram_shortfall $chain]
  set more [expr { round($after / max(5.0, ($before - $after) / $count)) }]
  if { $more >= 1 } {
    set last [[$iterm getNet] getName]
    branch_chain ${sram_name}_clock_more [$block findNet $last] [list $iterm] $more $pin_x [expr { $pin_y + 3.0 }] $pin_x [expr { $pin_y + 3.0 }]
  }
  utl::info FLW 954 [format "cts_branches: %s %.1f ps before its tap's registers, %d and %d stages added" \
    $sram_name $before $count [expr { max(0, $more) }]]
}

# The taps' means again, with the SRAM chains settled
branch_update
dict for {name mean} $tap_means {
  lassign [dict get $tap_probes $name] net x probe
  dict set tap_means $name [tap_mean $net]
}
set tap_latest [tcl::mathfunc::max {*}[dict values $tap_means]]

set tap_chains {}
dict for {name mean} $tap_means {
  lassign [dict get $tap_probes $name] net x probe
  set shortfall [expr { $tap_latest - $mean }]
  set count [expr { round($shortfall / $stage_ps) }]
  utl::info FLW 957 [format "cts_branches: %s mean register insertion %.1f ps, %.1f short of the latest, %d stages" \
    $name $mean $shortfall $count]
  if { $count < 1 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set y0 [expr { $::core_clk_trunk_y - 3.0 }]
  set y1 [expr { $::core_clk_trunk_y - 9.0 }]
  lappend tap_chains [list $name [branch_chain ${name}_pad $net $loads $count $x $y0 $x $y1] $x $y1]
}

# One correction of each tap by whole stages
branch_update
foreach chain $tap_chains {
  lassign $chain name cells x y
  lassign [dict get $tap_probes $name] net tap_x probe
  set mean [tap_mean $net]
  set correction [expr { round(($tap_latest - $mean) / $stage_ps) }]
  if { $correction > 0 } {
    set last [[[lindex $cells end] findITerm Y] getNet]
    set loads {}
    foreach iterm [$last getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    branch_chain ${name}_pad_extra $last $loads $correction $x $y $x [expr { $y - 3.0 }]
  } elseif { $correction < 0 } {
    branch_trim $cells [expr { min(-$correction, [llength $cells] - 1) }]
  }
}
branch_update
dict for {name mean} $tap_means {
  lassign [dict get $tap_probes $name] net x probe
  set arrivals [lmap pin [tap_register_pins $net] { branch_arrival $pin core_clk }]
  utl::info FLW 958 [format "cts_branches: %s registers %.1f to %.1f ps after padding" $name \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# ------------------------------------------------------------------------------
# core_clk padded at its root
# ------------------------------------------------------------------------------

# Mean register arrival before padding, from the constraints' own measure
lassign [::clock_arrival::measure core_clk] name pins means
set core_mean [sta::time_sta_ui [dict get $means slow]]
set probe ""
set probe_off 1e12
dict for {pin corners} $pins {
  set off [expr { abs([sta::time_sta_ui [dict get $corners slow]] - $core_mean) }]
  if { $off < $probe_off } {
    set probe $pin
    set probe_off $off
  }
}
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set core_sinks {}
foreach iterm [$core_net getITerms] {
  lappend core_sinks $iterm
}
lassign [branch_port_center $core_port] port_x port_y
set probe_target [expr { $target_ps + [branch_arrival $probe] - $core_mean }]

# A tree already at the target or beyond it gets no padding
if { $core_mean < $target_ps } {
  branch_padded core_clk_pad $core_net $core_sinks $probe $probe_target \
    $port_x [expr { $port_y - 8 }] $port_x [expr { $port_y - 20 }]
} else {
  utl::info FLW 970 [format "cts_branches: core_clk mean register insertion %.1f ps, no padding" $core_mean]
}

# ------------------------------------------------------------------------------
# pe_clk branches
# ------------------------------------------------------------------------------

# One branch to the lane's pin, padded to the lane's own insertion short of
# the target, and one along the channel west of the lane to its FIFO macro's
# read clock, padded to the target. The lanes and their macros stand alike,
# so the first lane's chain lengths serve the others, and every branch is
# timed once all are built.
set stages [dict create]
set probes {}
foreach port [lsort -dictionary [dict keys $pe_sinks]] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [branch_port_center $bterm] port_x port_y
  regexp {\[(\d+)\]} $port -> lane
  foreach iterm [dict get $pe_sinks $port] {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [branch_center $iterm] pin_x pin_y
    if { [[$inst getMaster] getName] == "npe_lane" } {
      set kind lane
      set target [expr { $target_ps - $lane_pe_ps }]
      set from [list $port_x [expr { $port_y + 2 }]]
      set to   [list $pin_x [expr { $port_y + 4 }]]
    } else {
      set kind fifo
      set target $target_ps
      set channel_x [expr { [[[$block findInst u_lane$lane] getBBox] xMin] / double($dbu) - 5.0 }]
      set from [list $channel_x [expr { $port_y + 3 }]]
      set to   [list $channel_x [expr { $pin_y - 2 }]]
    }
    if { ![dict exists $stages $kind] } {
      dict set stages $kind [branch_padded pe_clk${lane}_$kind $net [list $iterm] $pin $target {*}$from {*}$to]
    } else {
      branch_chain pe_clk${lane}_$kind $net [list $iterm] [dict get $stages $kind] {*}$from {*}$to
    }
    lappend probes [list $pin $target]
  }
}
branch_update
foreach probe $probes {
  lassign $probe pin target
  utl::info FLW 968 [format "cts_branches: %s at %.1f ps for %.1f" [get_full_name $pin] [branch_arrival $pin] $target]
}

detailed_placement
check_placement -verbose
