# ==============================================================================
# handoff_pins.tcl : signal pins of a routed block by edge and layer
# ==============================================================================

# Run in openroad. Writes every signal pin with its edge, layer and centre,
# then one line a bus: edge, layer, pin count and span along the edge.
source [file join [file dirname [info script]] timing_common.tcl]

set name handoff_pins
set db   [input_files $name HANDOFF_DB]
set out  [input $name HANDOFF_OUT]

read_db $db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set height [expr { double([$die yMax] - [$die yMin]) / $dbu }]

# Pins

set rows {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set layer [[$box getTechLayer] getName]
      set gaps [dict create west $x east [expr { $width - $x }] south $y north [expr { $height - $y }]]
      set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      set along [expr { $edge in {west east} ? $y : $x }]
      set port [$bterm getName]
      lappend rows [format "%-20s %-6s %-5s %-4s %10.3f %10.3f" $port [$bterm getIoType] $edge $layer $x $y]
      set bus [regsub {\[\d+\]$} $port ""]
      dict lappend buses [list $bus $edge $layer] $along
    }
  }
}

# Output

set channel [open $out w]
puts $channel [format "# %s : signal pins of %s, die %.3f x %.3f um" [file tail $out] [$block getName] $width $height]
puts $channel "# bus, edge, layer, pins, span along the edge in um"
foreach key [lsort -dictionary -index 0 [dict keys $buses]] {
  set positions [lsort -real [dict get $buses $key]]
  lassign $key bus edge layer
  puts $channel [format "bus  %-14s %-5s %-4s %4d %10.3f %10.3f" $bus $edge $layer [llength $positions] \
    [lindex $positions 0] [lindex $positions end]]
}
puts $channel "# port, direction, edge, layer, x and y of the pin's centre in um"
foreach row [lsort -dictionary $rows] {
  puts $channel "pin  $row"
}
close $channel

puts "$name: [llength $rows] pins of [$block getName] in [dict size $buses] groups written to $out"
finish $name
