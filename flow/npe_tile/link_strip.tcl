# ==============================================================================
# link_strip.tcl : link flops moved beside their west pins
# ==============================================================================

# Global placement keeps the capture and launch flops near the logic that they
# serve, which leaves hundreds of ps of wire between them and the link pins.
# After it, each flop, the gate and buffers between it and its pin, and the
# tx_clk wrapper are moved beside the pin, and detailed placement legalizes
# them. An inclusive region for them made the placer diverge (GPL-0307).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc link_is_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc link_is_buffer { inst } {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Cells from a port's net toward its flop: forward for an input, backward for
# an output, through buffers and at most one other gate
proc link_trace { net direction gates } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set type [[$iterm getMTerm] getIoType]
    if { ($direction == "forward" && $type != "INPUT") || ($direction == "backward" && $type != "OUTPUT") } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [link_is_flop $inst] } {
      lappend found $inst
      continue
    }
    if { ![link_is_buffer $inst] } {
      if { $gates == 0 } {
        continue
      }
      set gates [expr { $gates - 1 }]
    }
    lappend found $inst
    set toward [expr { $direction == "forward" ? "OUTPUT" : "INPUT" }]
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if { $next != "NULL" && [[$other getMTerm] getIoType] == $toward && [$next getSigType] == "SIGNAL" } {
        lappend found {*}[link_trace $next $direction $gates]
      }
    }
  }
  return $found
}

set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(rx|tx)_(data|valid|credit)} [$bterm getName]] } {
    continue
  }
  set direction [expr { [$bterm getIoType] == "INPUT" ? "forward" : "backward" }]
  set pin_box [$bterm getBBox]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { [$core xMin] + round(1.0 * $dbu) }]
  # Trace order from the pin, first sighting only. Sorting the handles, as
  # before, ordered the cells by their memory addresses, which change from
  # run to run (make-signoff-04).
  set cells [dict create]
  foreach inst [link_trace [$bterm getNet] $direction 1] {
    if { ![dict exists $cells [$inst getName]] } {
      dict set cells [$inst getName] $inst
    }
  }
  foreach inst [dict values $cells] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr { $x + round(1.5 * $dbu) }]
    incr moved
  }
}

# The forwarded clock's wrapper sits between the two halves of the link pins
set clock_pin [[$block findBTerm tx_clk] getBBox]
set x [expr { [$core xMin] + round(1.0 * $dbu) }]
foreach inst [$block getInsts] {
  if { [string match u_tx_clk.* [$inst getName]] } {
    $inst setLocation $x [expr { ([$clock_pin yMin] + [$clock_pin yMax]) / 2 }]
    $inst setPlacementStatus PLACED
    set x [expr { $x + round(1.5 * $dbu) }]
    incr moved
  }
}

utl::info FLW 961 "link strip: $moved cells moved beside the west pins"

