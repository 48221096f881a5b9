# ==============================================================================
# skip_flop.tcl : one scan chain with one flop bypassed
# ==============================================================================

# The hundredth flop of chain SCAN_SKIP_CHAIN (0 unless set) is bypassed: the
# flop after it takes its scan input from the flop before it, so the chain is
# one stage short while the chain list still counts every flop.
set skip_bit 0
if { [info exists ::env(SCAN_SKIP_CHAIN)] } {
  set skip_bit $::env(SCAN_SKIP_CHAIN)
}

set skip_block [ord::get_db_block]
set skip_chain {}
set skip_list [open $::env(SCAN_CHAIN_LIST)]
foreach line [split [read $skip_list] \n] {
  set fields [split $line " "]
  if { [lindex $fields 0] == $skip_bit } {
    lappend skip_chain [lindex $fields 2]
  }
}
close $skip_list

set skip_before [$skip_block findInst [lindex $skip_chain 98]]
set skip_after  [$skip_block findInst [lindex $skip_chain 100]]
if { $skip_before == "NULL" || $skip_after == "NULL" } {
  utl::error FLW 931 "skip_flop: chain $skip_bit has no flops 99 and 101 in this database"
}
set skip_input [$skip_after findITerm SI]
$skip_input disconnect
$skip_input connect [[$skip_before findITerm QN] getNet]
puts "skip_flop: chain $skip_bit, [lindex $skip_chain 99] bypassed"
