# ==============================================================================
# checks_scan.mk : scan shift simulation of the lane and the tile
# ==============================================================================

SCAN_BAD = build/scan_sim/bad

.PHONY: scan-shift-lane scan-shift-tile scan-shift-bad

# Each level runs on its routed netlist, or on its newest stitched database
scan-shift-lane:
	scripts/scan_shift_sim.sh lane

scan-shift-tile:
	scripts/scan_shift_sim.sh tile

# A bypassed flop must fail chain 0 alone in simulation, and a chain list one
# flop short must be refused before it
scan-shift-bad:
	mkdir -p $(SCAN_BAD)
	SCAN_OUT=$(SCAN_BAD)/skip_flop SCAN_EDIT=tests/cases/scan/skip_flop.tcl \
	  scripts/scan_shift_sim.sh lane > $(SCAN_BAD)/skip_flop.log 2>&1; test $$? -eq 1
	grep -qx 'scan_shift: FAIL chain 0' $(SCAN_BAD)/skip_flop.log
	grep -q '^scan_chain  0 .* first mismatch' $(SCAN_BAD)/skip_flop.log
	grep -q '^scan_chain  1 .* mismatches     0$$' $(SCAN_BAD)/skip_flop.log
	sed -f tests/cases/scan/drop_ref_flop.sed $(LANE_RESULTS)/scan_chains.txt \
	  > $(SCAN_BAD)/drop_ref_flop.txt
	SCAN_OUT=$(SCAN_BAD)/drop_ref_flop SCAN_LANE_CHAINS=$(SCAN_BAD)/drop_ref_flop.txt \
	  scripts/scan_shift_sim.sh lane > $(SCAN_BAD)/drop_ref_flop.log 2>&1; test $$? -eq 1
	grep -q '^scan_shift: FAIL 1 scan flop(s) of .* on no chain' $(SCAN_BAD)/drop_ref_flop.log
	@echo "scan-shift-bad: both faults found"
