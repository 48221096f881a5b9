# ==============================================================================
# clock_relocate.tcl : the builder's core_clk buffers moved to their loads
# ==============================================================================

# The tree builder lays its branch points out over the bounding box of a
# tap's sinks, and most of that box is lane partitions and FIFO macros, so
# it puts buffers in the channels between the lanes or at the core's edge,
# up to 60 um from what they drive. On tile-19 such a buffer in a channel
# drove 20 write-side registers 35 to 55 um away at 206.8 ps of slew (60
# allowed), and the registers under the busiest tap came 352.1 to 458.7 ps
# after the pin. Each buffer under a tap is moved to the centre of its
# loads, deepest first, so that its parent follows where it now stands;
# the padding of cts_branches.tcl then matches the taps. On tile-19's
# placement with 24 taps, at SS with placement parasitics, this took the
# spread of the registers under each tap from up to 31.3 ps to at most
# 15.1 ps (scratch session of the tree step alone).

proc relocate_tree_buffers { taps } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  # Buffers under each tap with their depth below it
  set found {}
  foreach tap $taps {
    set front [list [list [lindex $tap 0] 0]]
    while { [llength $front] > 0 } {
      lassign [lindex $front 0] net depth
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match clkbuf_* [$inst getName]] } {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if { $output == "NULL" } {
          continue
        }
        lappend found [list $inst [expr { $depth + 1 }]]
        lappend front [list $output [expr { $depth + 1 }]]
      }
    }
  }
  set moved 0
  set longest 0.0
  foreach entry [lsort -integer -decreasing -index 1 $found] {
    set inst [lindex $entry 0]
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    if { [llength $xs] == 0 } {
      continue
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    set box [$inst getBBox]
    set distance [expr { (abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu }]
    set longest [expr { max($longest, $distance) }]
    $inst setLocation [expr { round($x - [[$inst getMaster] getWidth] / 2.0) }] \
      [expr { round($y - [[$inst getMaster] getHeight] / 2.0) }]
    incr moved
  }
  utl::info FLW 957 [format "clock_relocate: %d buffers moved to their loads' centre, the farthest by %.1f um" $moved $longest]
}

relocate_tree_buffers $::core_clk_taps
detailed_placement
