# ==============================================================================
# handoff.mk : hand-off views of both levels, link timing sheet
# ==============================================================================

HANDOFF_DIR     ?= $(FLOW_ROOT)/build/handoff
HANDOFF_THREADS ?= 3

# Final databases and each level's sign-off extraction
LANE_GDS        ?= $(LANE_RESULTS)/6_final.gds
TILE_GDS        ?= $(TILE_RESULTS)/6_final.gds
LANE_PARASITICS ?= $(FLOW_ROOT)/build/signoff/npe_lane/parasitics
TILE_PARASITICS ?= $(FLOW_ROOT)/build/signoff/npe_tile/parasitics

# Run names for the manifest and the sheet, such as LANE_RUN=lane-04
LANE_RUN        ?=
TILE_RUN        ?=
LINK_RUN        ?= $(TILE_RUN)

HANDOFF_INPUTS  = $(FLAT_INPUTS) LANE_DB=$(LANE_DB) TILE_DB=$(TILE_DB) \
                  LANE_GDS=$(LANE_GDS) TILE_GDS=$(TILE_GDS) LANE_VIEWS=$(LANE_VIEWS) \
                  LANE_PARASITICS=$(LANE_PARASITICS) TILE_PARASITICS=$(TILE_PARASITICS) \
                  LANE_RUN="$(LANE_RUN)" TILE_RUN="$(TILE_RUN)"
HANDOFF_TOOLS   = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) PROJECT_DIR=$(FLOW_ROOT) \
                  FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) STA=$(STA) PYTHON_EXE=$(PYTHON_EXE)

.PHONY: handoff handoff-check link-sheet

# ==============================================================================
# Hand-off views
# ==============================================================================

# Reads the routed databases as they stand and rebuilds none of them: run it
# after make signoff, or after lane-final, lane-abstract and tile-final.
handoff:
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_INPUTS) $(HANDOFF_TOOLS) bash $(FLOW_ROOT)/scripts/handoff_build.sh
	$(MAKE) --no-print-directory handoff-check

handoff-check:
	$(HANDOFF_TOOLS) bash $(FLOW_ROOT)/scripts/handoff_check.sh

# ==============================================================================
# Link timing sheet
# ==============================================================================

# The report's own verdict does not stop the sheet, which shows it; the
# sheet's generator fails on missing tables and on any miss it lists.
link-sheet:
	@test -n "$(LINK_RUN)" || { echo "link-sheet: LINK_RUN is not set, e.g. make link-sheet LINK_RUN=tile-15"; exit 1; }
	-$(MAKE) --no-print-directory link-report
	$(PYTHON_EXE) $(FLOW_ROOT)/scripts/link_sheet.py --tables $(CHECKS_DIR)/link --netlist $(TILE_NETLIST) \
	  --run $(LINK_RUN) --out $(FLOW_ROOT)/doc/link_timing.rst
