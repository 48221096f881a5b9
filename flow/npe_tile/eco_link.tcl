# ==============================================================================
# eco_link.tcl : transmit link centred and aligned on the routed tile
# ==============================================================================

# Reads the link report of the routed tile (one sta session a corner) and
# edits the routed database: delay cells ahead of the early transmit wires'
# port buffers, so that every wire's data sits within the spread limit of
# the latest one, and then a clock shift that centres the window at the
# worse corner. A later clock takes padding stages ahead of the tx_clk port
# buffer. An earlier one takes off padding stages, and where none are left,
# delays every data wire instead.
set source_db $::env(ECO_SOURCE_DB)
set link_dir  $::env(ECO_LINK_DIR)

# Slow-corner delay of one stage as built, in ps: a BUFx2 beside the port
# buffer, and a padding BUFx4 of the forwarded clock (run tile-11's tree
# step). Fast-corner delays are taken as 0.62 of these, the ratio of the
# padding stages between the corners in the same run.
set delay_stage_ps 17.0
set pad_stage_ps   31.5
set fast_ratio     0.62

# Spread left between the latest and the earliest wire, of the 40 allowed
set spread_goal_ps 20.0

# ------------------------------------------------------------------------------
# Link report
# ------------------------------------------------------------------------------

set margins [dict create]
foreach corner {slow fast} {
  set file $link_dir/link_$corner.tsv
  if { ![file readable $file] } {
    utl::error FLW 980 "eco_link: missing $file"
  }
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    lassign [split $line "\t"] direction wire setup hold offset
    if { $direction != "transmit" || $offset == "-" } {
      continue
    }
    dict set margins $wire $corner [list $setup $hold $offset]
  }
  close $channel
}
if { [dict size $margins] == 0 } {
  utl::error FLW 981 "eco_link: no timed transmit wire in $link_dir"
}

# Delay cells for each wire, from its slow-corner offset against the latest
proc corner_value { margins wire corner index } {
  return [lindex [dict get $margins $wire $corner] $index]
}

set latest -1e9
dict for {wire corners} $margins {
  set latest [expr { max($latest, [corner_value $margins $wire slow 2]) }]
}
set stages [dict create]
dict for {wire corners} $margins {
  set behind [expr { $latest - [corner_value $margins $wire slow 2] }]
  dict set stages $wire [expr { max(0, int(floor(($behind - $spread_goal_ps) / $delay_stage_ps + 0.5))) }]
}

# Worst setup and hold left after the delay cells, at either corner, and the
# clock shift that makes them equal
set worst_setup 1e9
set worst_hold  1e9
dict for {wire corners} $margins {
  set count [dict get $stages $wire]
  foreach corner {slow fast} scale [list 1.0 $fast_ratio] {
    set added [expr { $count * $delay_stage_ps * $scale }]
    set worst_setup [expr { min($worst_setup, [corner_value $margins $wire $corner 0] - $added) }]
    set worst_hold  [expr { min($worst_hold,  [corner_value $margins $wire $corner 1] + $added) }]
  }
}
set shift_ps [expr { ($worst_hold - $worst_setup) / 2.0 }]

read_db $source_db
set block  [ord::get_db_block]

set pads {}
for {set stage 0} {[$block findInst tx_clk_pad_$stage] != "NULL"} {incr stage} {
  lappend pads [$block findInst tx_clk_pad_$stage]
}
set pad_change [expr { int(round($shift_ps / $pad_stage_ps)) }]
set data_extra 0
if { $pad_change < -[llength $pads] } {
  set left_ps [expr { -$shift_ps - [llength $pads] * $pad_stage_ps }]
  set data_extra [expr { int(round($left_ps / $delay_stage_ps)) }]
  set pad_change [expr { -[llength $pads] }]
  dict for {wire count} $stages {
    dict set stages $wire [expr { $count + $data_extra }]
  }
}
utl::info FLW 982 [format "eco_link: worst setup %.1f ps and hold %.1f ps after delay cells, clock shift %.1f ps: %+d padding stages, %d more delay cells a wire" \
  $worst_setup $worst_hold $shift_ps $pad_change $data_extra]

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

set dbu    [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pad_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PROJECT_FLOW)/npe_tile/global_route.tcl

remove_fillers
global_route -start_incremental

set touched {}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A chain of count cells of master ahead of the input A of inst, placed on it
proc chain_ahead { inst master count prefix } {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set location [$inst getLocation]
  set previous $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set cell [odb::dbInst_create $block $master "${prefix}_$stage"]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $previous
    set previous [odb::dbNet_create $block "${prefix}_net$stage"]
    [$cell findITerm Y] connect $previous
  }
  $input disconnect
  $input connect $previous
  return $net
}

# Transmit delay cells
set added 0
dict for {wire count} $stages {
  if { $count == 0 } {
    continue
  }
  set port_net [[$block findBTerm $wire] getNet]
  set port_driver [driver_of $port_net]
  if { $port_driver == "" } {
    utl::error FLW 983 "eco_link: no driver on $wire"
  }
  regsub -all {[\[\]]} $wire _ stem
  lappend touched [chain_ahead [$port_driver getInst] $delay_master $count eco_${stem}delay]
  incr added $count
}
utl::info FLW 984 "eco_link: $added delay cells on [llength $touched] transmit wires"

# Forwarded clock padding, tx_clk_pad_0 .. _n-1 after the inverter where the
# tree step built it, and new stages ahead of the tx_clk port buffer
if { $pad_change < 0 } {
  for {set stage 0} {$stage < -$pad_change} {incr stage} {
    set last [lindex $pads end]
    set pads [lrange $pads 0 end-1]
    set input_net [[$last findITerm A] getNet]
    set output_net [[$last findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if { [$iterm getInst] != $last } {
        lappend sinks $iterm
      }
    }
    odb::dbInst_destroy $last
    foreach sink $sinks {
      $sink disconnect
      $sink connect $input_net
    }
    odb::dbNet_destroy $output_net
    lappend touched $input_net
  }
  utl::info FLW 986 "eco_link: [expr { -$pad_change }] tx_clk padding stages removed"
} elseif { $pad_change > 0 } {
  set clock_driver [driver_of [[$block findBTerm tx_clk] getNet]]
  lappend touched [chain_ahead [$clock_driver getInst] $pad_master $pad_change eco_tx_clk_pad]
  utl::info FLW 986 "eco_link: $pad_change tx_clk padding stages added"
}

# ------------------------------------------------------------------------------
# Placement and routing of the edits
# ------------------------------------------------------------------------------

detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file join [file dirname $source_db] 5_route.sdc] $::env(RESULTS_DIR)/5_route.sdc
