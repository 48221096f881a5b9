# ==============================================================================
# slvt_share.tcl : standard cells by threshold flavour, SLVT share
# ==============================================================================

source [file join [file dirname [info script]] timing_common.tcl]

set database [input_files slvt_share SLVT_DB]
set limit    [input slvt_share SLVT_LIMIT 25]

read_db $database
set block [ord::get_db_block]

# ==============================================================================
# Count
# ==============================================================================

# Macros, partitions, taps, fillers and decaps are not logic cells and are
# counted apart
set counts [dict create R 0 L 0 SL 0]
set left_out [dict create macros 0 physical 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if { [$master isBlock] } {
    dict incr left_out macros
  } elseif { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
             [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    dict incr left_out physical
  } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] } {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set cells [expr { [dict get $counts R] + [dict get $counts L] + [dict get $counts SL] }]

# ==============================================================================
# Report
# ==============================================================================

puts "database   $database"
puts "block      [$block getName]"
puts [format "%-10s %8s %8s" flavour cells share]
foreach {flavour label} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavour]
  set share [expr { $cells > 0 ? 100.0 * $count / $cells : 0.0 }]
  puts [format "%-10s %8d %7.2f%%" $label $count $share]
}
puts [format "%-10s %8d" total $cells]
puts "left out   [dict get $left_out macros] macros and partitions,\
  [dict get $left_out physical] taps, fillers and decaps"

if { [llength $unknown] > 0 } {
  fail "[llength $unknown] cells of no known flavour ([lrange [lsort -unique $unknown] 0 4])"
}
if { $cells == 0 } {
  fail "no standard cells found"
} else {
  set share [expr { 100.0 * [dict get $counts SL] / $cells }]
  if { $share > $limit } {
    fail [format "SLVT share %.2f%% above %s%%" $share $limit]
  }
}

finish slvt_share
