# ==============================================================================
# config.mk : ORFS settings for the npe_tile top level
# ==============================================================================

export PROJECT_DIR    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_FLOW   := $(PROJECT_DIR)/flow
export LANE_VIEWS     ?= $(PROJECT_DIR)/build/flow/npe_lane/views

export PLATFORM        = asap7
export DESIGN_NAME     = npe_tile
export DESIGN_NICKNAME = npe_tile
export NUM_CORES      ?= 8

# ==============================================================================
# Macros and the lane partition
# ==============================================================================

MACRO_LEF = $(PLATFORM_HOME)/asap7/lef
MACRO_LIB = $(PLATFORM_HOME)/asap7/lib/NLDM

# The SRAMs have only a typical view; the lane's view is its slow one.
export ADDITIONAL_LEFS = $(MACRO_LEF)/fakeram_256x64.lef \
                         $(MACRO_LEF)/fakeram_256x128.lef \
                         $(MACRO_LEF)/fakeregfile_128x64.lef \
                         $(LANE_VIEWS)/npe_lane.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)/fakeram_256x64.lib \
                         $(MACRO_LIB)/fakeram_256x128.lib \
                         $(MACRO_LIB)/fakeregfile_128x64.lib \
                         $(LANE_VIEWS)/npe_lane_slow.lib

# ==============================================================================
# Synthesis
# ==============================================================================

# npe_lane is read from its Liberty view as a black box.
export VERILOG_FILES          = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export SDC_FILE               = $(PROJECT_FLOW)/npe_tile/flow.sdc
export FLOW_SDC_FILE          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Timing repair at both corners from placement on. The SRAMs have a typical
# view only, which serves both.
MACRO_VIEWS = $(MACRO_LIB)/fakeram_256x64.lib \
              $(MACRO_LIB)/fakeram_256x128.lib \
              $(MACRO_LIB)/fakeregfile_128x64.lib
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(MACRO_VIEWS) $(LANE_VIEWS)/npe_lane_slow.lib
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(MACRO_VIEWS) $(LANE_VIEWS)/npe_lane_fast.lib
export HOLD_SLACK_MARGIN      = 15

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline, lanes and macros are set by script from the lane's abstract.
export PRE_FLOORPLAN_TCL      = $(PROJECT_FLOW)/npe_tile/floorplan.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_FLOW)/npe_tile/macros.tcl
export IO_CONSTRAINTS         = $(PROJECT_FLOW)/npe_tile/pins.tcl
export PDN_TCL                = $(PROJECT_FLOW)/npe_tile/pdn.tcl

export MACRO_ROWS_HALO_X      = 2
export MACRO_ROWS_HALO_Y      = 2

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export IO_PLACER_H            = M4
export IO_PLACER_V            = M3

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 20

# Four core_clk chains, one rx_clk and one ref_clk chain; the lanes' chains
# go straight to bits 0 to 15
export SCAN_CHAINS            = core_clk:16,17,18,19 rx_clk:20 ref_clk:21

# The top's scan pins stand together on the north edge, so each chain turns
# back to end where it started
export SCAN_RETURN            = 1

export POST_GLOBAL_PLACE_TCL  = $(PROJECT_FLOW)/npe_tile/global_place.tcl
export POST_RESIZE_TCL        = $(PROJECT_FLOW)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_FLOW)/scripts/place_report.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

# The SRAM and lane clock pins are held out of the tree builder and joined
# afterwards: SRAMs on the register tree, each pe_clk by its own padded
# branches. Timing repair then runs on the built tree.
# Smaller leaf clusters and buffers every 60 um along the branches. With the
# stock settings the far leaves of the 860 um core_clk tree hung on long
# wires: 86 ps of skew across its registers after the tree at SS with
# placement parasitics, 124 ps once routed (tile-14); these gave 59 ps on the
# same placement.
export CTS_CLUSTER_DIAMETER   = 30
export CTS_CLUSTER_SIZE       = 12
export CTS_BUF_DISTANCE       = 60

export PRE_CTS_TCL            = $(PROJECT_FLOW)/npe_tile/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_FLOW)/npe_tile/clock_tree.tcl

# The forwarded clock's edge sits 47 ps after the transmit data changes, so
# hold buffers on those outputs would only push the data out of the window
export CTS_HOLD_SKIP_PORTS    = tx_data* tx_valid tx_credit

# With both corners loaded the forwarded clock's latency mixes them, and the
# transmit outputs seemed to miss setup by 288 ps, which held setup repair on
# them alone. Their window is judged one corner at a time, by sign-off and the
# link report.
export CTS_SETUP_SKIP_PORTS   = tx_data* tx_valid tx_credit

# ==============================================================================
# Routing and finish
# ==============================================================================

export MIN_CLK_ROUTING_LAYER  = M4
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_FLOW)/npe_tile/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_FLOW)/npe_tile/global_route_repair.tcl

# The platform's 30 congestion iterations stopped make-signoff-04's global
# route while its overflow was still falling (602, 289, 16, 3 at iterations
# 5, 15, 25, 30), beside u_evf2 where the staging units stand.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# The platform's repair on the global routes also repairs setup, which ran for
# 30 minutes without converging (tile-15). global_route_repair.tcl repairs
# design rules and hold there instead: without them the routed tile kept 31
# slew misses on long nets and 23.7 ps of hold at the FIFO macros' write data
# (tile-14).
export SKIP_INCREMENTAL_REPAIR = 1

# Hold, slew and capacitance repair on the routed database, with parasitics
# extracted from its wires, as the last part of the route stage
# (route_repair.tcl). The transmit outputs stay out of the repair, as after
# the tree. It writes the routed checkpoint 5_2_route_drt.odb first.
export POST_DETAIL_ROUTE_TCL  = $(PROJECT_FLOW)/scripts/route_repair.tcl
export ROUTE_HOLD_MARGIN      = 5
export ROUTE_REPAIR_SKIP      = $(CTS_HOLD_SKIP_PORTS)

# The detailed route after a repair sweeps the whole tile again and takes as
# long as the first (tile-19: 50 minutes for 16 cells; tile-22's first: 56
# minutes on 14 threads), so on the tile the stage only reports. Setup is
# repaired after the stage by threshold-voltage swaps in two sessions (make
# tile-route-swap), since the resizer's swaps inside the stage dropped the
# swapped cells' wires. The design and hold repair and the capture clock
# delays (clock_skew.tcl) then run alone on the swapped database with one more
# detailed route (make tile-route-repair, which sets the switches below on
# its command line), and the swaps are picked once more on its wires.
export ROUTE_REPAIR_SETUP     = 0
export ROUTE_REPAIR_DESIGN    = 0
export ROUTE_REPAIR_CLOCK_TCL = $(PROJECT_FLOW)/npe_tile/clock_skew.tcl

# The lane is merged from its own GDS; the SRAMs have none
export ADDITIONAL_GDS         = $(LANE_VIEWS)/../results/asap7/npe_lane/base/6_final.gds
export GDS_ALLOW_EMPTY        = fake.*
