# ==============================================================================
# scan_write_netlist.tcl : netlist of a placed or routed database
# ==============================================================================

read_db $::env(SCAN_DB)

# Deliberate faults for the check's own tests
if { [info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) != "" } {
  source $::env(SCAN_EDIT)
}

# Fillers, taps and decaps carry no signal pin and have no model
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_NETLIST)
