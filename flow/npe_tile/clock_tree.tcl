# ==============================================================================
# clock_tree.tcl : after the tile's tree is built
# ==============================================================================

# The tree as the builder left it, for work on the branches alone
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

source $::env(PROJECT_FLOW)/npe_tile/clock_relocate.tcl
source $::env(PROJECT_FLOW)/npe_tile/cts_branches.tcl

# The line ring feeds about a thousand lane endpoints that miss by nearly the
# same amount after the tree, so repair works on all of them
set ::env(TNS_END_PERCENT) 100
source $::env(PROJECT_FLOW)/scripts/cts_repair.tcl
