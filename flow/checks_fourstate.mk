# ==============================================================================
# checks_fourstate.mk : four-state simulation after reset
# ==============================================================================

.PHONY: fourstate fourstate-bad

FOURSTATE_BAD_PATCH = tests/cases/fourstate/no_reset.patch
FOURSTATE_BAD_LOG   = build/fourstate/bad.log

fourstate:
	FLOW_HOME=$(FLOW_HOME) bash scripts/fourstate_sim.sh

# The patch leaves the lane clock enable behind pmc_clk_en without a reset.
# The check must fail and name that output at both the tile and the lane.
fourstate-bad:
	mkdir -p build/fourstate
	if FLOW_HOME=$(FLOW_HOME) bash scripts/fourstate_sim.sh $(FOURSTATE_BAD_PATCH) > $(FOURSTATE_BAD_LOG) 2>&1; then \
	  cat $(FOURSTATE_BAD_LOG); \
	  echo "fourstate-bad: the check passed with $(FOURSTATE_BAD_PATCH)"; \
	  exit 1; \
	fi
	cat $(FOURSTATE_BAD_LOG)
	grep -q '^fourstate: FAIL [0-9]* unknown outputs$$' $(FOURSTATE_BAD_LOG)
	grep -Eq '^fourstate: tile\.pmc_clk_en +control +8-bit  unknown' $(FOURSTATE_BAD_LOG)
	grep -Eq '^fourstate: lane\.pmc_clk_en +control +1-bit  unknown' $(FOURSTATE_BAD_LOG)
	@echo "fourstate-bad: failed as expected on pmc_clk_en"
