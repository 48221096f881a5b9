# ==============================================================================
# config.mk : ORFS settings for the npe_lane partition
# ==============================================================================

export PROJECT_DIR    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_FLOW   := $(PROJECT_DIR)/flow

export PLATFORM        = asap7
export DESIGN_NAME     = npe_lane
export DESIGN_NICKNAME = npe_lane
export NUM_CORES      ?= 8

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export SDC_FILE               = $(PROJECT_FLOW)/npe_lane/flow.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Slow corner, RVT first: the first Vt named gives the flops and clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT

# No adder map and no ABC pass inside synth: the stock FAx1 and HAxp5 mapping
# is too slow for 1 ns at the slow corner.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Timing repair at both corners from placement on
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN      = 15

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline is set by floorplan.tcl from the scan netlist's cell area.
export LANE_UTILIZATION       = 54
export LANE_ASPECT            = 1.40
export LANE_MARGIN            = 1.08

export PRE_FLOORPLAN_TCL      = $(PROJECT_FLOW)/npe_lane/floorplan.tcl
export IO_CONSTRAINTS         = $(PROJECT_FLOW)/npe_lane/pins.tcl
export PDN_TCL                = $(PROJECT_FLOW)/npe_lane/pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M5
export IO_PLACER_H            = M4
export IO_PLACER_V            = M3

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 20

# One pe_clk chain and one ref_clk chain
export SCAN_CHAINS            = pe_clk:0 ref_clk:1

# The lane's scan pins stand together on its south edge, so each chain turns
# back to end near its output pin, and the port buffer beside the last flop
# drives a short wire
export SCAN_RETURN            = 1

export POST_GLOBAL_PLACE_TCL  = $(PROJECT_FLOW)/npe_lane/global_place.tcl
export POST_RESIZE_TCL        = $(PROJECT_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_FLOW)/scripts/place_report.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# Timing repair after the tree runs in the hook, with the clocks propagated,
# so that the port budgets count from the built tree
export PRE_CTS_TCL            = $(PROJECT_FLOW)/scripts/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_FLOW)/scripts/cts_repair.tcl

# ==============================================================================
# Routing and finish
# ==============================================================================

export MIN_CLK_ROUTING_LAYER  = M4
export SKIP_REPORT_METRICS    = 0
