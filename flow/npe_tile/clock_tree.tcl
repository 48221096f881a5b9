# ==============================================================================
# clock_tree.tcl : after the tile's tree is built
# ==============================================================================

source $::env(PROJECT_FLOW)/npe_tile/cts_branches.tcl
source $::env(PROJECT_FLOW)/scripts/cts_repair.tcl
