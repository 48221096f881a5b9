# ==============================================================================
# clock_skew.tcl : capture clocks delayed at failing setup endpoints
# ==============================================================================

# On tile-24 the remaining setup misses at SS (-68.1 ps) sat on registers
# whose capture leaf came 60 to 110 ps before the launch leaf, while the
# paths they launch had 175 to 700 ps to spare. Each such register gets its
# clock through a short chain of buffers after its leaf. A register gets as
# many stages as its miss needs, no more than the slack of the paths it
# launches allows, and no more than its hold slack allows at the fast
# corner, where a stage is about 0.55 times as long as at SS. Its clock
# arrives no later than the latest core_clk register's already did, so the
# tree's insertion range and skew stay as they were. The hold repair that
# follows takes up the rest. Registers on one leaf share the chain and leave
# it at their own stage.

set skew_master   BUFx4_ASAP7_75t_R
set skew_stage    32.0
set skew_target   20.0
set skew_launch   30.0
set skew_fast     0.55
set skew_block    [ord::get_db_block]
set skew_dbu      [$skew_block getDbUnitsPerMicron]

# A register's pin by its library name
proc skew_pin { instance name } {
  foreach pin [get_pins -of_objects $instance] {
    if { [get_property $pin lib_pin_name] == $name } {
      return $pin
    }
  }
  return ""
}

# Latest late arrival of a core_clk register
set skew_latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival != "" && $arrival > $skew_latest } {
    set skew_latest $arrival
  }
}
utl::info FLW 969 [format "clock_skew: latest core_clk register arrival %.1f ps" $skew_latest]

# The resizer legalizes each new buffer with the detailed placer, which
# stops on a division by zero until a placement check has read the rows
check_placement

# Two passes, since a register that launched a miss in the first may have
# room once its own capture registers are delayed
set skew_index 0
for {set pass 1} {$pass <= 2} {incr pass} {
  # Failing endpoints, read before any pin property, which re-times the design
  set skew_skipped [get_ports $::env(ROUTE_REPAIR_SKIP)]
  set_false_path -setup -to $skew_skipped
  set skew_ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend skew_ends [list [$path pin] [sta::time_sta_ui [$path slack]]]
  }

  # Stages for each register, by leaf net
  set skew_leaves [dict create]
  foreach end $skew_ends {
    lassign $end pin slack
    set instance [$pin instance]
    set clock  [skew_pin $instance CLK]
    set output [skew_pin $instance QN]
    if { $clock == "" || $output == "" } {
      continue
    }
    set launch [get_property $output slack_max]
    set hold   [get_property $pin slack_min]
    set need   [expr { int(ceil(($skew_target - $slack) / $skew_stage)) }]
    set room   [expr { int(floor(($launch - $skew_launch) / $skew_stage)) }]
    set safe   [expr { int(round($hold / $skew_fast / $skew_stage)) }]
    set late   [get_property $clock arrival_max_rise]
    set window [expr { int(floor(($skew_latest - $late) / $skew_stage)) }]
    set stages [expr { min($need, $room, $safe, $window) }]
    utl::info FLW 970 [format "clock_skew: %s setup %.1f, launches %.1f, hold %.1f, clock %.1f ps: %d stages" \
      [get_full_name $instance] $slack $launch $hold $late $stages]
    if { $stages < 1 } {
      continue
    }
    set leaf [get_nets -of_objects $clock]
    set location [[sta::sta_to_db_inst $instance] getLocation]
    dict lappend skew_leaves [get_full_name $leaf] [list $clock $stages $leaf $location]
  }
  unset_path_exceptions -setup -to $skew_skipped

  # One chain a leaf
  dict for {leaf_name loads} $skew_leaves {
    set depth [tcl::mathfunc::max {*}[lmap load $loads { lindex $load 1 }]]
    lassign [lindex $loads 0] - - net location
    lassign $location x y
    for {set stage 1} {$stage <= $depth} {incr stage} {
      set pins {}
      foreach load $loads {
        if { [lindex $load 1] >= $stage } {
          lappend pins [lindex $load 0]
        }
      }
      set name "core_clk_skew_${pass}_${skew_index}_$stage"
      insert_buffer -buffer_cell $skew_master -net $net -load_pins $pins \
        -location [list [expr { double($x) / $skew_dbu }] [expr { double($y) / $skew_dbu }]] \
        -buffer_name $name -net_name "${name}_net"
      set net [get_nets -of_objects [lindex $pins 0]]
      [sta::sta_to_db_net $net] setSigType CLOCK
    }
    utl::info FLW 971 "clock_skew: $leaf_name, [llength $loads] registers, $depth stages"
    incr skew_index
  }
  utl::info FLW 972 "clock_skew: pass $pass, $skew_index chains in all"
}
