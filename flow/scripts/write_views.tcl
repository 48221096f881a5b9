# ==============================================================================
# write_views.tcl : partition abstract and one timing view
# ==============================================================================

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set libs   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $libs/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*]] {
    if { ![string match *DFFHQN*FAKE* $file] } {
      read_liberty $file
    }
  }
}

read_db $::env(VIEW_DB)

# Functional mode without driving cells, which write_timing_model would
# count into every arc of the view. A routed database has its tree, so the
# port budgets count from its mean arrival.
set routed [expr { [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne "" }]
set ::sdc_without_drivers 1
set ::clock_tree_built $routed
source $::env(PROJECT_DIR)/constraints/${design}.func.sdc

if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_${corner} -cell_name $design \
  $::env(VIEW_DIR)/${design}_${corner}.lib

# The abstract, and the mean register insertion of each clock behind its
# pin, which the top's tree subtracts from its target
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/${design}.lef
  set latency [open $::env(VIEW_DIR)/${design}_latency.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $latency [format "%s %.1f" $name [mean_clock_arrival $name]]
  }
  close $latency
}
