# ==============================================================================
# link_report.tcl : receive and transmit link windows, wire by wire
# ==============================================================================

# Run once in sta with LINK_CORNER set (slow or fast), one corner a session,
# then in tclsh without it to merge the two corners into the table.
source [file join [file dirname [info script]] timing_common.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]
set name link_report
set link_dir [input $name LINK_DIR]

set receive_wires  {rx_valid rx_credit}
set transmit_wires {tx_valid tx_credit}
for { set bit 39 } { $bit >= 0 } { incr bit -1 } {
  set receive_wires  [linsert $receive_wires 0 "rx_data\[$bit\]"]
  set transmit_wires [linsert $transmit_wires 0 "tx_data\[$bit\]"]
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# Slack, data arrival and capture clock arrival (receive only) of the worst
# path end through a port, in ps, or empty. They are read at once, because
# the next search frees the path ends.
proc worst_end { direction port side } {
  if { $direction == "receive" } {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    if { $worst == "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  if { $worst == "" } {
    return {}
  }
  set clock ""
  if { $direction == "receive" } {
    set clock [ps [[$worst target_clk_path] arrival]]
  }
  return [list [ps [$worst slack]] [ps [$worst data_arrival_time]] $clock]
}

proc port_arrival { port side } {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  return [ps [[sta::vertex_worst_arrival_path $vertex $side] arrival]]
}

if { [info exists ::env(LINK_CORNER)] && $::env(LINK_CORNER) != "" } {

  # ============================================================================
  # One corner
  # ============================================================================

  set corner  $::env(LINK_CORNER)
  set session "$name $corner"
  if { $corner ni {slow fast} } {
    fail "LINK_CORNER is $corner, not slow or fast"
    finish $session
  }
  set netlist [input_files $session TILE_NETLIST]
  set spef    [input_files $session TILE_SPEF]
  set sdc     [input_files $session LINK_SDC $project/constraints/npe_tile.func.sdc]
  set libs    [input_files $session LINK_LIBS [corner_libs $corner]]
  if { [info exists ::env(LINK_LANE_LIB)] && $::env(LINK_LANE_LIB) != "" } {
    lappend libs [input_files $session LINK_LANE_LIB]
  }

  read_libs $libs
  read_verilog $netlist
  link_design npe_tile
  read_spef $spef
  source $sdc
  propagate_clocks

  set tx_clock_pin [sta::get_port_pin [get_ports tx_clk]]
  set tx_early [clock_latency $tx_clock_pin tx_clk rise min]
  set tx_late  [clock_latency $tx_clock_pin tx_clk rise max]
  if { $tx_early == "" || $tx_late == "" } {
    fail "tx_clk does not reach its pin"
    finish $session
  }

  # Setup and hold slack against the SDC's window, and the data delay less
  # the clock delay from the pins, taken midway between the setup path (late
  # data, early clock) and the hold path (early data, late clock)
  file mkdir $link_dir
  set out [open $link_dir/link_$corner.tsv w]
  puts $out "# [parasitics_note $spef]"
  set rows 0
  foreach direction {receive transmit} wires [list $receive_wires $transmit_wires] {
    foreach wire $wires {
      set port [get_ports -quiet $wire]
      if { $port == "" } {
        fail "no port $wire"
        continue
      }
      set setup [worst_end $direction $port max]
      set hold  [worst_end $direction $port min]
      # A tied or unloaded wire has no path to time and is listed as untimed
      if { $setup == "" || $hold == "" } {
        puts $out [join [list $direction $wire - - -] "\t"]
        incr rows
        continue
      }
      lassign $setup setup_slack setup_arrival clock_early
      lassign $hold  hold_slack  hold_arrival  clock_late
      if { $direction == "receive" } {
        set data_late  [expr { $setup_arrival - [port_arrival $port max] }]
        set data_early [expr { $hold_arrival - [port_arrival $port min] }]
      } else {
        set data_late   [port_arrival $port max]
        set data_early  [port_arrival $port min]
        set clock_early $tx_early
        set clock_late  $tx_late
      }
      set offset [expr { (($data_late - $clock_early) + ($data_early - $clock_late)) / 2.0 }]
      puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f" $direction $wire $setup_slack $hold_slack $offset]
      incr rows
    }
  }
  close $out

  puts "$session: $rows wires written to $link_dir/link_$corner.tsv"
  if { $rows != [llength $receive_wires] + [llength $transmit_wires] } {
    fail "$rows of [expr { [llength $receive_wires] + [llength $transmit_wires] }] link wires measured"
  }
  finish $session
}

# ==============================================================================
# Both corners
# ==============================================================================

set spread_limit [input $name LINK_SPREAD 40]
set results [dict create]
set notes {}
foreach corner {slow fast} {
  set file $link_dir/link_$corner.tsv
  if { ![file readable $file] } {
    fail "missing corner $corner ($file)"
    continue
  }
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [string match "#*" $line] } {
      lappend notes "$corner: [string trim [string range $line 1 end]]"
      continue
    }
    set fields [split $line "\t"]
    if { [llength $fields] != 5 || ([lindex $fields 4] != "-" && ![string is double -strict [lindex $fields 4]]) } {
      fail "unparsed line in $file: $line"
      continue
    }
    lassign $fields direction wire setup hold offset
    dict set results $corner $wire [list $setup $hold $offset]
  }
  close $channel
}

# The header's reserved bits are ignored on receive, so synthesis leaves
# them without capture flops, and sent as zero from tie cells. Those wires
# have no path to time; any other untimed wire fails.
set reserved_wires {}
foreach bit {32 33 34 35 36 37} {
  lappend reserved_wires "rx_data\[$bit\]"
}
foreach bit {32 33 34 35 36 37 38 39} {
  lappend reserved_wires "tx_data\[$bit\]"
}

set table [list [format "%-14s %9s %9s %9s %9s %9s %9s" wire "SS setup" "SS hold" "FF setup" "FF hold" "SS d-c" "FF d-c"]]
set spreads {}
foreach direction {receive transmit} wires [list $receive_wires $transmit_wires] {
  lappend table "" "$direction"
  foreach corner {slow fast} {
    set offsets($corner) {}
    set untimed($corner) {}
    set negative($corner,setup) {}
    set negative($corner,hold) {}
  }
  foreach wire $wires {
    set row [format "%-14s" $wire]
    set offset_columns ""
    foreach corner {slow fast} {
      if { ![dict exists $results $corner $wire] } {
        append row [format " %9s %9s" - -]
        append offset_columns [format " %9s" -]
        if { [dict exists $results $corner] } {
          fail "$wire missing at $corner"
        }
        continue
      }
      lassign [dict get $results $corner $wire] setup hold offset
      if { $offset == "-" } {
        if { [lsearch -exact $reserved_wires $wire] >= 0 } {
          append row [format " %9s %9s" reserved -]
        } else {
          append row [format " %9s %9s" untimed -]
          lappend untimed($corner) $wire
        }
        append offset_columns [format " %9s" -]
        continue
      }
      append row [format " %9.1f %9.1f" $setup $hold]
      append offset_columns [format " %9.1f" $offset]
      lappend offsets($corner) $offset
      foreach kind {setup hold} margin [list $setup $hold] {
        if { $margin < 0 } {
          lappend negative($corner,$kind) [list $margin $wire]
        }
      }
    }
    lappend table "$row$offset_columns"
  }
  foreach corner {slow fast} {
    foreach kind {setup hold} {
      set misses [lsort -real -index 0 $negative($corner,$kind)]
      if { [llength $misses] > 0 } {
        fail [format "%d %s wires with negative %s margin at %s, worst %.1f ps (%s)" [llength $misses] \
          $direction $kind $corner {*}[lindex $misses 0]]
      }
    }
    if { [llength $untimed($corner)] > 0 } {
      fail "[llength $untimed($corner)] $direction wires untimed at $corner ([join $untimed($corner) { }])"
    }
    set values [lsort -real $offsets($corner)]
    if { [llength $values] == 0 } {
      lappend spreads [format "%-8s %-5s %s" $direction $corner "no wires"]
      if { [dict exists $results $corner] } {
        fail "no $direction wires at $corner"
      }
      continue
    }
    set spread [expr { [lindex $values end] - [lindex $values 0] }]
    lappend spreads [format "%-8s %-5s spread %6.1f ps (d-c %.1f to %.1f), at most %s  %s" $direction $corner \
      $spread [lindex $values 0] [lindex $values end] $spread_limit [expr { $spread <= $spread_limit ? "PASS" : "FAIL" }]]
    if { $spread > $spread_limit } {
      fail [format "%s spread %.1f ps above %s at %s" $direction $spread $spread_limit $corner]
    }
  }
}

lappend table "" "margins in ps from the SDC's window (uncertainty, derates and flop checks included)"
lappend table "d-c: data delay less clock delay from the pins, midway between the setup and hold paths"
lappend table "reserved: a header bit that the tile ignores on receive or sends as zero, with no path to time"
set table [concat $table $notes [list ""] $spreads]

file mkdir $link_dir
set out [open $link_dir/link_report.txt w]
puts $out [join $table "\n"]
close $out
puts [join $table "\n"]
puts "written to $link_dir/link_report.txt"

finish $name
