# ==============================================================================
# clock_insertion.tcl : core_clk and pe_clk insertion across the hierarchy
# ==============================================================================

source [file join [file dirname [info script]] timing_common.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]
set name clock_insertion

set tile_netlist [input_files $name TILE_NETLIST]
set lane_netlist [input_files $name LANE_NETLIST]
set tile_spef    [input_files $name TILE_SPEF]
set lane_spef    [input_files $name LANE_SPEF]
set sdc          [input_files $name INSERTION_SDC $project/constraints/npe_tile.func.sdc]
set corner       [input $name INSERTION_CORNER slow]
set libs         [input_files $name INSERTION_LIBS [corner_libs $corner]]
set earliest     [input $name INSERTION_MIN 550]
set latest       [input $name INSERTION_MAX 650]
set skew_limit   [input $name INSERTION_SKEW 100]

# ==============================================================================
# Design
# ==============================================================================

read_libs $libs
set parasitics [read_flat_design $tile_netlist $lane_netlist $tile_spef $lane_spef]

# The SDC is read before the clocks are propagated, so that its port budgets
# stay plain and quick. They have no part in the insertion.
source $sdc
propagate_clocks

set clocks {core_clk}
for { set lane 0 } { $lane < 8 } { incr lane } {
  lappend clocks pe_clk$lane
}

# ==============================================================================
# Sinks
# ==============================================================================

# Register clock pins and every macro pin that a clock reaches, which takes
# in the FIFO macros' write clocks. Clock gates drive the tree and are not
# sinks. A negative-edge register is timed on the falling edge.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if { ![string match ICG* [get_name [[$pin instance] cell]]] } {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_cells [get_cells -quiet -filter "ref_name=~fake*" *]
foreach pin [get_pins -quiet -of_objects $macro_cells -filter "direction==input"] {
  if { [llength [get_property $pin clocks]] > 0 } {
    dict set sinks [get_full_name $pin] $pin
  }
}

# Insertion of a sink: midway between its early and late arrival, which
# takes the 5% derates out
set found [dict create]
foreach clock $clocks {
  dict set found $clock {}
}
foreach pin [dict values $sinks] {
  set cell [get_name [[$pin instance] cell]]
  set transition [expr { [regexp {^(DFFL|SDFL|DLL)} $cell] ? "fall" : "rise" }]
  foreach clock [get_property $pin clocks] {
    set clock [get_name $clock]
    if { $clock ni $clocks } {
      continue
    }
    set early [clock_latency $pin $clock $transition min]
    set late  [clock_latency $pin $clock $transition max]
    if { $early == "" || $late == "" } {
      fail "no arrival of $clock at [get_full_name $pin]"
      continue
    }
    dict lappend found $clock [list [expr { ($early + $late) / 2.0 }] [get_full_name $pin]]
  }
}

# ==============================================================================
# Report
# ==============================================================================

puts "netlists    $tile_netlist, $lane_netlist"
puts "parasitics  $parasitics"
puts "corner      $corner ([llength $libs] Liberty files), constraints $sdc"
puts "insertion   midway between early and late arrival, from the tile pin,\
  port driving cell of the SDC included"
puts ""
puts [format "%-9s %7s %7s %8s %8s %8s %8s  %s" clock sinks macros min mean max skew result]

set all {}
foreach clock $clocks {
  set times [lsort -real -index 0 [dict get $found $clock]]
  set count [llength $times]
  set macros [llength [lsearch -all -regexp $times {u_(evf|pop|bank)\d*\.u_ram/}]]
  if { $count == 0 } {
    puts [format "%-9s %7d %7s %8s %8s %8s %8s  %s" $clock 0 - - - - - FAIL]
    fail "$clock reaches no sink"
    continue
  }
  set all [concat $all $times]
  lassign [lindex $times 0]   low  low_pin
  lassign [lindex $times end] high high_pin
  set sum 0.0
  foreach time $times {
    set sum [expr { $sum + [lindex $time 0] }]
  }
  set mean [expr { $sum / $count }]
  set skew [expr { $high - $low }]

  set misses {}
  if { $low < $earliest } {
    lappend misses [format "%s insertion %.1f ps below %s at %s" $clock $low $earliest $low_pin]
  }
  if { $high > $latest } {
    lappend misses [format "%s insertion %.1f ps above %s at %s" $clock $high $latest $high_pin]
  }
  if { $skew > $skew_limit } {
    lappend misses [format "%s skew %.1f ps above %s" $clock $skew $skew_limit]
  }
  if { [string match pe_clk* $clock] && $macros == 0 } {
    lappend misses "$clock reaches no FIFO read clock"
  }
  puts [format "%-9s %7d %7d %8.1f %8.1f %8.1f %8.1f  %s" $clock $count $macros $low $mean $high $skew \
    [expr { [llength $misses] ? "FAIL" : "PASS" }]]
  foreach miss $misses {
    fail $miss
  }
}

if { [llength $all] > 0 } {
  set all [lsort -real -index 0 $all]
  set spread [expr { [lindex $all end 0] - [lindex $all 0 0] }]
  puts [format "%-9s %7d %7s %8.1f %8s %8.1f %8.1f  %s" all [llength $all] - [lindex $all 0 0] - \
    [lindex $all end 0] $spread [expr { $spread <= $skew_limit ? "PASS" : "FAIL" }]]
  if { $spread > $skew_limit } {
    fail [format "skew across core_clk and pe_clk %.1f ps above %s" $spread $skew_limit]
  }
  puts [format "earliest %s, latest %s" [lindex $all 0 1] [lindex $all end 1]]
}

# Every sink, for the record
if { [info exists ::env(INSERTION_SINKS)] && $::env(INSERTION_SINKS) != "" } {
  set out [open $::env(INSERTION_SINKS) w]
  foreach clock $clocks {
    foreach time [dict get $found $clock] {
      puts $out [format "%-9s %8.1f %s" $clock {*}$time]
    }
  }
  close $out
}

finish $name
