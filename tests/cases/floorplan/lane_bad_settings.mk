# ==============================================================================
# lane_bad_settings.mk : lane settings that break the floorplan targets
# ==============================================================================

# Read by scripts/check_floorplan.tcl in place of flow/npe_lane/config.mk. The
# check must fail the routing layer, utilization, aspect and chain items.

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export LANE_UTILIZATION       = 70
export LANE_ASPECT            = 1.80
export SCAN_CHAINS            = pe_clk:0,1
