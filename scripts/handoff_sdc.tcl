# ==============================================================================
# handoff_sdc.tcl : one level and mode as a standalone SDC
# ==============================================================================

# Run in openroad, one level and mode a session. The project's SDC sources
# the port references from the routed clock tree, so they are resolved here
# on the routed database and written out as plain SDC. The session also
# writes its worst slack at SS, which the read-back check must match.
source [file join [file dirname [info script]] timing_common.tcl]

set project   [file normalize [file join [file dirname [info script]] ..]]
set design    [input handoff_sdc HANDOFF_DESIGN]
set mode      [input handoff_sdc HANDOFF_MODE]
set name      "handoff_sdc $design $mode"
set db        [input_files $name HANDOFF_DB]
set spef      [input_files $name HANDOFF_SPEF]
set sdc       [input_files $name HANDOFF_SDC $project/constraints/$design.$mode.sdc]
set out       [input $name HANDOFF_OUT]
set reference [input $name HANDOFF_REFERENCE]
set libs      [corner_libs slow]
if { [info exists ::env(HANDOFF_LIBS)] && $::env(HANDOFF_LIBS) != "" } {
  lappend libs {*}[input_files $name HANDOFF_LIBS]
}

# Design

read_libs $libs
read_db $db
read_spef $spef

# Constraints as the routed flow reads them: clock tree built, driving
# cells kept, scan_en held by the mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Reference figures

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set clocks [llength [all_clocks]]

# Mean register arrival of each clock, from which the port budgets count
set means {}
foreach clock [lsort -dictionary [lmap clock [all_clocks] { get_name $clock }]] {
  set mean [mean_clock_arrival $clock]
  if { $mean != 0.0 } {
    lappend means [format "%s %.1f" $clock $mean]
  }
}

# Standalone file

set body [file rootname $out].body
write_sdc -no_timestamp -digits 4 $body

set channel [open $body]
set text [read $channel]
close $channel
file delete $body

set rule [string repeat = 78]
set output [open $out w]
puts $output "# $rule"
puts $output "# [file tail $out] : $design constraints, $mode mode, standalone"
puts $output "# $rule"
puts $output ""
puts $output "# Written by make handoff from constraints/[file tail $sdc] on"
puts $output "# [file tail $db] of the routed $design. Port references are the"
puts $output "# registers nearest each clock's mean arrival at SS on this database."
puts $output "# Times in ps, loads in fF. Mean register arrival at SS, in ps:"
foreach mean $means {
  puts $output "#   $mean"
}
puts $output ""
puts -nonewline $output $text
close $output

set figures [open $reference w]
puts $figures [format "clocks %d setup %.2f hold %.2f" $clocks $setup $hold]
close $figures

puts "$name: mean register arrival at SS [join $means {, }] ps"
puts [format "$name: %d clocks, worst setup %.2f ps, hold %.2f ps at SS, written to %s" \
  $clocks $setup $hold $out]
finish $name
