# ==============================================================================
# global_place.tcl : after global placement of the lane
# ==============================================================================

source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl
source $::env(PROJECT_FLOW)/scripts/supply_connect.tcl
