# ==============================================================================
# write_estimates.tcl : netlist and estimated SPEF of an unrouted database
# ==============================================================================

# Stands in for 6_final.v and 6_final.spef until a level is routed. The SPEF
# name carries "estimate", which the timing checks print with their results.
set database $::env(ESTIMATE_DB)
set out_dir  $::env(ESTIMATE_DIR)
set design   $::env(ESTIMATE_DESIGN)

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
    read_liberty $file
  }
}

# Macros and the lane view, at the top
if { [info exists ::env(ESTIMATE_LIBS)] } {
  foreach file $::env(ESTIMATE_LIBS) {
    read_liberty $file
  }
}
read_db $database

# Taps and fillers have no timing view
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} } {
    lappend physical [$master getName]
  }
}

file mkdir $out_dir
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/$design.estimate.spef
write_verilog -remove_cells $physical $out_dir/$design.v
puts "wrote $out_dir/$design.v and $out_dir/$design.estimate.spef from $database"
