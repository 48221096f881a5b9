# ==============================================================================
# flow.mk : implementation targets for npe_lane and npe_tile
# ==============================================================================

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
OPENROAD     ?= openroad

# The platform sets DONT_USE_CELLS itself, so only make's command line can add
# to it. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

LANE_WORK    = $(FLOW_BUILD)/npe_lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/npe_lane/base
LANE_VIEWS   = $(LANE_WORK)/views
TILE_WORK    = $(FLOW_BUILD)/npe_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/npe_tile/base

# Slow-corner Liberty for the checks
ASAP7_LIB    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_LIBS    = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*))
TILE_LIBS    = $(LANE_LIBS) $(LANE_VIEWS)/npe_lane_slow.lib \
               $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_LIB)/$(macro).lib)

# ORFS for one level: $(call orfs,level,targets), or $(call orfs,level,targets,variant)
# Before each call, flow_stamp.sh keeps the results whose inputs' content is
# unchanged, whatever their dates (a checkout laid anew is newer than all),
# and removes them all when any input has changed.
orfs = mkdir -p $(FLOW_BUILD)/$(1) && \
  LANE_VIEWS=$(LANE_VIEWS) bash $(FLOW_ROOT)/scripts/flow_stamp.sh $(1) $(FLOW_BUILD)/$(1) \
    $(if $(3),$(3),base) "$(FLOW_DONT_USE)" && \
  cd $(FLOW_BUILD)/$(1) && \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=$(if $(3),$(3),base) \
    NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    LANE_VIEWS=$(LANE_VIEWS) $(2)

.PHONY: lane-synth lane-floorplan lane-gp lane-gpl lane-place lane-cts lane-grt lane-route \
        lane-final lane-abstract \
        lane-check lane-flow-check tile-synth tile-floorplan tile-gp tile-place \
        tile-cts tile-grt tile-route tile-final tile-route-repair tile-eco power-sources \
        tile-check tile-flow-check floorplan-check floorplan-check-bad flow-ci

# ==============================================================================
# npe_lane
# ==============================================================================

# Each target asks ORFS for its last stage only, so that one make run decides
# what is out of date and builds the earlier stages in order.
lane-synth:
	$(call orfs,npe_lane,synth)

lane-floorplan:
	$(call orfs,npe_lane,floorplan)

# Global placement only, for CI
lane-gp:
	$(call orfs,npe_lane,3_3_place_gp)

lane-gpl: lane-gp

# Timing repair and detailed placement
lane-place:
	$(call orfs,npe_lane,place)

lane-cts:
	$(call orfs,npe_lane,cts)

lane-grt:
	$(call orfs,npe_lane,grt)

lane-route:
	$(call orfs,npe_lane,route)

# Routed, filled, reported, and streamed to GDS
# One call a stage, so that the inputs' ledger (flow_stamp.sh) takes in each
# finished stage at the next call, and a run stopped part way keeps them
ORFS_STAGES = synth floorplan place cts grt

lane-final:
	$(foreach stage,$(ORFS_STAGES) route finish,$(call orfs,npe_lane,$(stage)) && ) true

# Abstract and one timing view a corner, each from its own session. They come
# from the routed database unless LANE_VIEW_STAGE names an earlier one (CI
# writes them from the placed database), and are written again only when
# that database has changed. The SPEF's date line stays out of that stamp:
# a final report made again from the same database wrote the same SPEF with
# a new date, and the views were written again (make-signoff-03).
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_DB     = $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb
LANE_VIEW_SPEF   = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_RESULTS)/6_final.spef)
LANE_VIEW_DEPS   = $(if $(filter 6_final,$(LANE_VIEW_STAGE)),lane-final,lane-place)

lane-abstract: $(LANE_VIEW_DEPS)
	mkdir -p $(LANE_VIEWS)
	stamp="$$( { cat $(LANE_VIEW_DB); $(if $(LANE_VIEW_SPEF),grep -v '^\*DATE' $(LANE_VIEW_SPEF);) } | md5sum | cut -d' ' -f1)"; \
	if [ "$$stamp" != "$$(cat $(LANE_VIEWS)/source.md5 2>/dev/null)" ]; then \
	  for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner VIEW_DB=$(LANE_VIEW_DB) VIEW_SPEF=$(LANE_VIEW_SPEF) VIEW_DIR=$(LANE_VIEWS) \
	    PROJECT_DIR=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=npe_lane \
	    $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) \
	      $(FLOW_ROOT)/flow/scripts/write_views.tcl \
	      > $(LANE_VIEWS)/write_views_$$corner.log 2>&1 || exit 1; \
	  done; \
	  echo "$$stamp" > $(LANE_VIEWS)/source.md5; \
	fi

lane-check: lane-gp
	CHECK_LEVEL=lane CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb \
	CHECK_FLOORPLAN=$(LANE_RESULTS)/2_1_floorplan.odb \
	CHECK_CONFIG=$(FLOW_ROOT)/flow/npe_lane/config.mk \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

lane-flow-check: lane-gp
	CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_ROOT)/flow/npe_lane/flow.sdc \
	CHECK_LIBS="$(LANE_LIBS)" PROJECT_DIR=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_flow.tcl

# ==============================================================================
# npe_tile
# ==============================================================================

tile-synth: lane-abstract
	$(call orfs,npe_tile,synth)

tile-floorplan: lane-abstract
	$(call orfs,npe_tile,floorplan)

tile-gp: lane-abstract
	$(call orfs,npe_tile,3_3_place_gp)

tile-place: lane-abstract
	$(call orfs,npe_tile,place)

tile-cts: lane-abstract
	$(call orfs,npe_tile,cts)

tile-grt: lane-abstract
	$(call orfs,npe_tile,grt)

tile-route: lane-abstract
	$(call orfs,npe_tile,route)

# The route stage, then threshold-voltage swaps on its extracted wires, the
# design, hold and clock repair with a detailed route of the nets it changed,
# swaps again on the repaired wires, and fill, final report and GDS. Each
# step outside the stage rules is skipped when its result came from the same
# content (scripts/step_stamp.sh), so that a run stopped part way goes on
# from the last step it finished.
# Their scripts are among their sources, and stay out of the level's own
# hash (scripts/flow_stamp.sh).
STEP_STAMP = bash $(FLOW_ROOT)/scripts/step_stamp.sh

tile-final: lane-abstract
	$(foreach stage,$(ORFS_STAGES),$(call orfs,npe_tile,$(stage)) && ) true
	if ! $(STEP_STAMP) check $(TILE_RESULTS)/5_2_route_drt.odb "route" $(TILE_RESULTS)/5_1_grt.odb \
	     $(FLOW_ROOT)/flow/scripts/route_repair.tcl; then \
	  rm -f $(TILE_RESULTS)/5_2_route_drt.odb.md5 $(TILE_RESULTS)/5_2_route.odb.md5 && \
	  $(call orfs,npe_tile,do-5_2_route) && \
	  $(STEP_STAMP) save $(TILE_RESULTS)/5_2_route_drt.odb "route" $(TILE_RESULTS)/5_1_grt.odb \
	    $(FLOW_ROOT)/flow/scripts/route_repair.tcl; \
	fi
	$(MAKE) --no-print-directory tile-route-swap
	$(MAKE) --no-print-directory tile-route-repair
	$(MAKE) --no-print-directory tile-route-swap ROUTE_SWAP_SOURCE=5_2_route_eco.odb \
	  ROUTE_SWAP_TARGET=5_2_route.odb ROUTE_SWAP_NAME=5_2_route_eco_swaps \
	  ROUTE_SWAP_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_eco_swap.tcl
	if ! $(STEP_STAMP) check $(TILE_RESULTS)/6_final.gds "final" $(TILE_RESULTS)/5_2_route.odb \
	     $(LANE_RESULTS)/6_final.gds; then \
	  $(call orfs,npe_tile,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds) && \
	  $(STEP_STAMP) save $(TILE_RESULTS)/6_final.gds "final" $(TILE_RESULTS)/5_2_route.odb \
	    $(LANE_RESULTS)/6_final.gds; \
	fi

# Setup swaps on a routed checkpoint, picked in one session and made in a
# second (flow/scripts/route_vt_swap.tcl; the ECO stage after the route
# repair uses flow/scripts/route_eco_swap.tcl, which also swaps registers)
ROUTE_SWAP_SOURCE ?= 5_2_route_drt.odb
ROUTE_SWAP_TARGET ?= 5_2_route_vt.odb
ROUTE_SWAP_NAME   ?= 5_2_route_swaps
ROUTE_SWAP_SCRIPT  = $(FLOW_ROOT)/flow/scripts/route_vt_swap.tcl
ROUTE_SWAP_ARGS    = ROUTE_SWAP_SOURCE=$(ROUTE_SWAP_SOURCE) ROUTE_SWAP_TARGET=$(ROUTE_SWAP_TARGET) \
                     ROUTE_SWAP_NAME=$(ROUTE_SWAP_NAME)

tile-route-swap:
	test -s $(TILE_RESULTS)/$(ROUTE_SWAP_SOURCE)
	if ! $(STEP_STAMP) check $(TILE_RESULTS)/$(ROUTE_SWAP_TARGET) "$(ROUTE_SWAP_ARGS)" \
	     $(TILE_RESULTS)/$(ROUTE_SWAP_SOURCE) $(ROUTE_SWAP_SCRIPT); then \
	  rm -f $(TILE_RESULTS)/$(ROUTE_SWAP_TARGET).md5 && \
	  $(call orfs,npe_tile,run RUN_SCRIPT=$(ROUTE_SWAP_SCRIPT) \
	    RUN_LOG_NAME_STEM=$(ROUTE_SWAP_NAME)_pick ROUTE_SWAP_STEP=pick $(ROUTE_SWAP_ARGS)) && \
	  $(call orfs,npe_tile,run RUN_SCRIPT=$(ROUTE_SWAP_SCRIPT) \
	    RUN_LOG_NAME_STEM=$(ROUTE_SWAP_NAME)_apply ROUTE_SWAP_STEP=apply $(ROUTE_SWAP_ARGS)) && \
	  $(STEP_STAMP) save $(TILE_RESULTS)/$(ROUTE_SWAP_TARGET) "$(ROUTE_SWAP_ARGS)" \
	    $(TILE_RESULTS)/$(ROUTE_SWAP_SOURCE) $(ROUTE_SWAP_SCRIPT); \
	fi

# The route stage's repair with design repair, hold repair and the capture
# clock delays, run alone on the swapped database; its detailed route goes
# over the whole tile but re-routes only the changed nets
ROUTE_REPAIR_SCRIPTS = $(FLOW_ROOT)/flow/scripts/route_repair_run.tcl $(FLOW_ROOT)/flow/scripts/route_repair.tcl \
                       $(FLOW_ROOT)/flow/scripts/route_clock_window.tcl
ROUTE_REPAIR_ARGS = ROUTE_REPAIR_SOURCE=5_2_route_vt.odb ROUTE_REPAIR_TARGET=5_2_route_eco.odb \
                    ROUTE_REPAIR_DESIGN=1 ROUTE_REPAIR_SETUP=1 ROUTE_SLEW_MARGIN=10 \
                    ROUTE_REPAIR_SIZE=1 ROUTE_SETUP_MARGIN=15 ROUTE_LATE_SLACK=8 \
                    ROUTE_CLOCK_SLEW=55 ROUTE_SLEW_SPLIT=1 ROUTE_CLOCK_WINDOW=1

tile-route-repair:
	test -s $(TILE_RESULTS)/5_2_route_vt.odb
	if ! $(STEP_STAMP) check $(TILE_RESULTS)/5_2_route_eco.odb "$(ROUTE_REPAIR_ARGS)" \
	     $(TILE_RESULTS)/5_2_route_vt.odb $(ROUTE_REPAIR_SCRIPTS); then \
	  rm -f $(TILE_RESULTS)/5_2_route_eco.odb.md5 && \
	  $(call orfs,npe_tile,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_repair_run.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair $(ROUTE_REPAIR_ARGS)) && \
	  $(STEP_STAMP) save $(TILE_RESULTS)/5_2_route_eco.odb "$(ROUTE_REPAIR_ARGS)" \
	    $(TILE_RESULTS)/5_2_route_vt.odb $(ROUTE_REPAIR_SCRIPTS); \
	fi

# Feed points of signoff's IR check, from the tile's floorplan; the result
# is committed as signoff/npe_tile.sources.toml
power-sources: tile-floorplan
	SOURCES_DB=$(TILE_RESULTS)/2_floorplan.odb SOURCES_OUT=$(FLOW_ROOT)/signoff/npe_tile.sources.toml \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/power_sources.tcl

# Transmit link ECO on the routed tile: the link report of the routed
# database, one sta session a corner, sets the delay cells and the forwarded
# clock's padding; the edited database is routed again and finished as the
# variant eco. Its detailed route still sweeps the whole die (run eco-01),
# so sign-off and the own checks read the tile before it.
TILE_ECO_RESULTS = $(TILE_WORK)/results/asap7/npe_tile/eco
TILE_ECO_LINK    = $(TILE_WORK)/eco_link

tile-eco: tile-final
	mkdir -p $(TILE_ECO_LINK)
	for corner in slow fast; do \
	  LINK_CORNER=$$corner LINK_DIR=$(TILE_ECO_LINK) \
	  TILE_NETLIST=$(TILE_RESULTS)/6_final.v TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
	  LINK_LANE_LIB=$(LANE_VIEWS)/npe_lane_$$corner.lib FLOW_HOME=$(FLOW_HOME) \
	    sta -no_splash -threads 2 -exit $(FLOW_ROOT)/scripts/link_report.tcl \
	    > $(TILE_ECO_LINK)/link_$$corner.log 2>&1 || exit 1; \
	done
	rm -f $(TILE_ECO_RESULTS)/5_route.odb
	export ECO_SOURCE_DB=$(TILE_RESULTS)/5_route.odb ECO_LINK_DIR=$(TILE_ECO_LINK); \
	  $(call orfs,npe_tile,run RUN_SCRIPT=$(FLOW_ROOT)/flow/npe_tile/eco_link.tcl RUN_LOG_NAME_STEM=5_4_eco_link,eco)
	test -s $(TILE_ECO_RESULTS)/5_route.odb
	$(call orfs,npe_tile,do-finish do-gds,eco)

tile-check: tile-gp
	CHECK_LEVEL=tile CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb \
	CHECK_FLOORPLAN=$(TILE_RESULTS)/2_1_floorplan.odb \
	CHECK_CONFIG=$(FLOW_ROOT)/flow/npe_tile/config.mk \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

tile-flow-check: tile-gp
	CHECK_DB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_ROOT)/flow/npe_tile/flow.sdc \
	CHECK_LIBS="$(TILE_LIBS)" PROJECT_DIR=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_flow.tcl

# ==============================================================================
# Checks
# ==============================================================================

floorplan-check: lane-check

# The check must fail on settings that break the targets, and on nothing else
floorplan-check-bad: lane-gp
	CHECK_LEVEL=lane CHECK_DB=$(LANE_RESULTS)/3_3_place_gp.odb \
	CHECK_FLOORPLAN=$(LANE_RESULTS)/2_1_floorplan.odb \
	CHECK_CONFIG=$(FLOW_ROOT)/tests/cases/floorplan/lane_bad_settings.mk \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  > $(LANE_WORK)/floorplan_check_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(LANE_WORK)/floorplan_check_bad.log
	test "$$(grep -c '^FAIL  setting \(MAX_ROUTING_LAYER\|LANE_UTILIZATION\|LANE_ASPECT\|SCAN_CHAINS\)' \
	  $(LANE_WORK)/floorplan_check_bad.log)" -eq 4
	test "$$(grep -c '^FAIL' $(LANE_WORK)/floorplan_check_bad.log)" -eq 4

flow-ci: lane-gp lane-flow-check floorplan-check floorplan-check-bad
