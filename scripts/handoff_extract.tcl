# ==============================================================================
# handoff_extract.tcl : extracted SPEF of a routed database
# ==============================================================================

# Run in openroad when no sign-off extraction of the same database exists.
source [file join [file dirname [info script]] timing_common.tcl]

set name  handoff_extract
set db    [input_files $name HANDOFF_DB]
set out   [input $name HANDOFF_OUT]
set rules [input_files $name HANDOFF_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set rc    [input_files $name HANDOFF_RC $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]

read_db $db

# Via resistance

# The tech LEF gives the cut layers no resistance, so the vias would count
# as shorts. Each cut takes the platform's figure from setRC.tcl, given
# there in kohm a cut.
set channel [open $rc]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if { $tech_layer == "NULL" } {
      fail "no cut layer $layer in the tech"
      continue
    }
    $tech_layer setResistance [expr { $kilohms * 1000.0 }]
    incr cuts
  }
}
close $channel
if { $cuts == 0 } {
  fail "no via resistance in $rc"
  finish $name
}

# Extraction

# The platform's rules hold one process corner, so one extraction serves
# every timing corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $out]
write_spef $out

puts "$name: [file tail $db] extracted with $cuts via resistances to $out"
finish $name
