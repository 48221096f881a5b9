# ==============================================================================
# flat_timing.tcl : flat setup and hold slack of tile and lanes
# ==============================================================================

# Run in sta once for each mode and corner (FLAT_MODE, FLAT_CORNER), then in
# tclsh without them to merge the four sessions.
source [file join [file dirname [info script]] timing_common.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]
set name flat_timing
set flat_dir [input $name FLAT_DIR]
set modes    {func shift}
set corners  {slow fast}

if { [info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) != "" } {

  # ============================================================================
  # One mode and corner
  # ============================================================================

  set mode    $::env(FLAT_MODE)
  set corner  [input $name FLAT_CORNER]
  set session "$name $mode $corner"
  if { $mode ni $modes || $corner ni $corners } {
    fail "FLAT_MODE $mode and FLAT_CORNER $corner, not one of $modes and $corners"
    finish $session
  }
  set tile_netlist [input_files $session TILE_NETLIST]
  set lane_netlist [input_files $session LANE_NETLIST]
  set tile_spef    [input_files $session TILE_SPEF]
  set lane_spef    [input_files $session LANE_SPEF]
  set sdc          [input_files $session FLAT_SDC $project/constraints/npe_tile.$mode.sdc]
  set libs         [input_files $session FLAT_LIBS [corner_libs $corner]]

  read_libs [mend_clock_gates $libs $flat_dir/liberty]
  set parasitics [read_flat_design $tile_netlist $lane_netlist $tile_spef $lane_spef]

  # The top SDC applies flat. With the tree built, its port budgets count
  # from the registers' mean clock arrival, as at sign-off.
  set ::clock_tree_built 1
  source $sdc
  propagate_clocks

  # Worst slack of each path group: one for each capture clock, and the
  # asynchronous, path delay and gated clock groups. One search for each side
  # returns the worst end of every group, which is named here as the timer
  # names it.
  file mkdir $flat_dir
  set out [open $flat_dir/flat_${mode}_$corner.tsv w]
  puts $out "# $parasitics"
  puts "parasitics  $parasitics"
  puts "constraints $sdc"
  set worst [dict create]
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
      if { [$end is_unconstrained] } {
        continue
      }
      if { [$end is_path_delay] } {
        set group "path delay"
      } elseif { [$end is_gated_clock] } {
        set group "gated clock"
      } elseif { [$end check_role] in {recovery removal} } {
        set group asynchronous
      } else {
        set group [get_name [$end target_clk]]
      }
      set slack [sta::time_sta_ui [$end slack]]
      if { ![dict exists $worst $group $side] || $slack < [dict get $worst $group $side] } {
        dict set worst $group $side $slack
      }
    }
  }

  puts [format "%-14s %10s %10s" group setup hold]
  dict for {group sides} $worst {
    set slacks {}
    foreach side {max min} kind {setup hold} {
      if { [dict exists $sides $side] } {
        set slack [format %.1f [dict get $sides $side]]
        if { $slack < 0 } {
          fail "$group $kind slack $slack ps"
        }
      } else {
        set slack -
      }
      lappend slacks $slack
    }
    puts [format "%-14s %10s %10s" $group {*}$slacks]
    puts $out [join [list group $group {*}$slacks] "\t"]
  }
  set groups [dict size $worst]

  # check_setup prints the count only when there are some
  set report_file $flat_dir/check_setup_${mode}_$corner.txt
  check_setup -unconstrained_endpoints > $report_file
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set unconstrained 0
  regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> unconstrained
  puts "unconstrained endpoints $unconstrained"
  puts $out [join [list unconstrained $unconstrained] "\t"]
  close $out

  if { $groups == 0 } {
    fail "no constrained path group"
  }
  finish $session
}

# ==============================================================================
# All sessions
# ==============================================================================

set table [list [format "%-6s %-5s %-14s %10s %10s" mode corner group setup hold]]
set worst_setup ""
set worst_hold  ""
set notes {}
foreach mode $modes {
  foreach corner $corners {
    set file $flat_dir/flat_${mode}_$corner.tsv
    if { ![file readable $file] } {
      fail "missing session $mode $corner ($file)"
      continue
    }
    set groups 0
    set unconstrained ""
    set channel [open $file]
    while { [gets $channel line] >= 0 } {
      set fields [split $line "\t"]
      if { [string match "#*" $line] } {
        lappend notes "$mode $corner: [string trim [string range $line 1 end]]"
      } elseif { [lindex $fields 0] == "group" && [llength $fields] == 4 } {
        lassign $fields kind group setup hold
        lappend table [format "%-6s %-5s %-14s %10s %10s" $mode $corner $group $setup $hold]
        incr groups
        foreach {slack kind} [list $setup setup $hold hold] {
          if { $slack == "-" } {
            continue
          }
          if { ![string is double -strict $slack] } {
            fail "unparsed line in $file: $line"
          } elseif { $slack < 0 } {
            fail "$mode $corner $group $kind slack $slack ps"
          }
        }
        if { [string is double -strict $setup] && ($worst_setup == "" || $setup < $worst_setup) } {
          set worst_setup $setup
        }
        if { [string is double -strict $hold] && ($worst_hold == "" || $hold < $worst_hold) } {
          set worst_hold $hold
        }
      } elseif { [lindex $fields 0] == "unconstrained" && [string is integer -strict [lindex $fields 1]] } {
        set unconstrained [lindex $fields 1]
      } else {
        fail "unparsed line in $file: $line"
      }
    }
    close $channel
    if { $groups == 0 || $unconstrained == "" } {
      fail "incomplete session $mode $corner ($file)"
      continue
    }
    lappend table [format "%-6s %-5s %-14s %10s" $mode $corner "unconstrained" "$unconstrained endpoints"]
  }
}

lappend table "" [format "worst setup slack %s ps, worst hold slack %s ps" \
  [expr { $worst_setup == "" ? "-" : $worst_setup }] [expr { $worst_hold == "" ? "-" : $worst_hold }]]
puts [join [concat $table $notes] "\n"]

finish $name
