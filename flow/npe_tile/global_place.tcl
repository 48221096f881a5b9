# ==============================================================================
# global_place.tcl : after global placement of the tile
# ==============================================================================

# The link flops move first, so that the chains follow them
source $::env(PROJECT_FLOW)/npe_tile/link_strip.tcl
source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl
source $::env(PROJECT_FLOW)/scripts/supply_connect.tcl
