# ==============================================================================
# checks_timing.mk : own timing checks of the routed lane and tile
# ==============================================================================

STA            ?= sta
TIMING_THREADS ?= 2
CHECKS_DIR     ?= $(FLOW_ROOT)/build/checks
CASES          := $(FLOW_ROOT)/tests/cases

# Routed results by default; any of them can be pointed elsewhere, such as
# the tile after its link ECO ($(TILE_ECO_RESULTS))
LANE_DB        ?= $(LANE_RESULTS)/6_final.odb
TILE_DB        ?= $(TILE_RESULTS)/6_final.odb
LANE_NETLIST   ?= $(LANE_RESULTS)/6_final.v
TILE_NETLIST   ?= $(TILE_RESULTS)/6_final.v
LANE_SPEF      ?= $(LANE_RESULTS)/6_final.spef
TILE_SPEF      ?= $(TILE_RESULTS)/6_final.spef

# Netlist and estimated SPEF of a placed or clock-tree database, for use
# before routing: make timing-estimates ESTIMATE_STAGE=4_cts, then point the
# variables above at $(ESTIMATES)/<level>
ESTIMATE_STAGE ?= 4_cts
ESTIMATES      := $(CHECKS_DIR)/estimate/$(ESTIMATE_STAGE)
MACRO_LIBS      = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(ASAP7_LIB)/$(macro).lib)

STA_RUN        = FLOW_HOME=$(FLOW_HOME) $(STA) -no_splash -threads $(TIMING_THREADS) -exit
FLAT_INPUTS    = TILE_NETLIST=$(TILE_NETLIST) LANE_NETLIST=$(LANE_NETLIST) \
                 TILE_SPEF=$(TILE_SPEF) LANE_SPEF=$(LANE_SPEF)


.PHONY: clock-insertion-fast
.PHONY: slvt-share clock-insertion link-report flat-timing timing-checks timing-estimates \
        slvt-share-bad clock-insertion-bad link-report-bad flat-timing-bad

# ==============================================================================
# Checks
# ==============================================================================

# Both levels are run, and either one fails the target
slvt-share:
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for level in lane tile; do \
	  database=$$([ $$level = lane ] && echo $(LANE_DB) || echo $(TILE_DB)); \
	  SLVT_DB=$$database FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/slvt_share.tcl \
	    > $(CHECKS_DIR)/slvt_share_$$level.log 2>&1 || status=1; \
	  grep -v '^\[' $(CHECKS_DIR)/slvt_share_$$level.log; \
	done; \
	exit $$status

clock-insertion:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(FLAT_INPUTS) INSERTION_SINKS=$(CHECKS_DIR)/clock_insertion_sinks.txt \
	  $(STA_RUN) $(FLOW_ROOT)/scripts/clock_insertion.tcl 2>&1 \
	  | grep -v 'Warning 1212' | tee $(CHECKS_DIR)/clock_insertion.log

# The same figures at FF for the integration notes. The specification's
# window and skew are set at SS, so this run reports and judges nothing.
clock-insertion-fast:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(FLAT_INPUTS) INSERTION_CORNER=fast \
	  INSERTION_MIN=0 INSERTION_MAX=1000000 INSERTION_SKEW=1000000 \
	  INSERTION_SINKS=$(CHECKS_DIR)/clock_insertion_fast_sinks.txt \
	  $(STA_RUN) $(FLOW_ROOT)/scripts/clock_insertion.tcl 2>&1 \
	  | grep -v 'Warning 1212' | tee $(CHECKS_DIR)/clock_insertion_fast.log

# One sta session a corner, then the merge; a failed session leaves its
# corner missing, which fails the merge
link-report:
	mkdir -p $(CHECKS_DIR)/link
	rm -f $(CHECKS_DIR)/link/link_slow.tsv $(CHECKS_DIR)/link/link_fast.tsv
	for corner in slow fast; do \
	  LINK_CORNER=$$corner LINK_DIR=$(CHECKS_DIR)/link TILE_NETLIST=$(TILE_NETLIST) TILE_SPEF=$(TILE_SPEF) \
	  LINK_LANE_LIB=$(LANE_VIEWS)/npe_lane_$$corner.lib \
	    $(STA_RUN) $(FLOW_ROOT)/scripts/link_report.tcl > $(CHECKS_DIR)/link/link_$$corner.log 2>&1; \
	  tail -n 1 $(CHECKS_DIR)/link/link_$$corner.log; \
	done
	set -o pipefail; LINK_DIR=$(CHECKS_DIR)/link tclsh $(FLOW_ROOT)/scripts/link_report.tcl \
	  | tee $(CHECKS_DIR)/link_report.log

flat-timing:
	mkdir -p $(CHECKS_DIR)/flat
	rm -f $(CHECKS_DIR)/flat/flat_*.tsv
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(CHECKS_DIR)/flat $(FLAT_INPUTS) \
	      $(STA_RUN) $(FLOW_ROOT)/scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/flat_$${mode}_$$corner.log 2>&1; \
	    tail -n 1 $(CHECKS_DIR)/flat/flat_$${mode}_$$corner.log; \
	  done; \
	done
	set -o pipefail; FLAT_DIR=$(CHECKS_DIR)/flat tclsh $(FLOW_ROOT)/scripts/flat_timing.tcl \
	  | tee $(CHECKS_DIR)/flat_timing.log

# Every check runs, whatever the others give, and its verdict line goes into
# the summary; a check without one counts as failed
timing-checks:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/slvt_share_*.log $(CHECKS_DIR)/clock_insertion.log \
	  $(CHECKS_DIR)/link_report.log $(CHECKS_DIR)/flat_timing.log
	status=0; \
	for check in slvt-share clock-insertion link-report flat-timing; do \
	  $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.make.log 2>&1 || status=1; \
	done; \
	for log in slvt_share_lane slvt_share_tile clock_insertion link_report flat_timing; do \
	  line=$$(tail -n 1 $(CHECKS_DIR)/$$log.log 2>/dev/null); \
	  case "$$line" in *": PASS"|*": FAIL"*) ;; *) line="$$log: FAIL no verdict in $(CHECKS_DIR)/$$log.log"; status=1 ;; esac; \
	  printf '%-16s %s\n' $$log "$$line"; \
	done > $(CHECKS_DIR)/summary.txt; \
	cat $(CHECKS_DIR)/summary.txt; \
	exit $$status

timing-estimates:
	mkdir -p $(ESTIMATES)
	ESTIMATE_DB=$(LANE_RESULTS)/$(ESTIMATE_STAGE).odb ESTIMATE_DIR=$(ESTIMATES)/lane ESTIMATE_DESIGN=npe_lane \
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/write_estimates.tcl \
	  > $(ESTIMATES)/lane.log 2>&1
	ESTIMATE_DB=$(TILE_RESULTS)/$(ESTIMATE_STAGE).odb ESTIMATE_DIR=$(ESTIMATES)/tile ESTIMATE_DESIGN=npe_tile \
	ESTIMATE_LIBS="$(MACRO_LIBS) $(LANE_VIEWS)/npe_lane_slow.lib" \
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/write_estimates.tcl \
	  > $(ESTIMATES)/tile.log 2>&1
	tail -n 1 $(ESTIMATES)/lane.log $(ESTIMATES)/tile.log

# ==============================================================================
# Bad inputs
# ==============================================================================

# Each target passes only when its check fails, and for the reason given
CASE_OUT = $(CHECKS_DIR)/cases

slvt-share-bad:
	mkdir -p $(CASE_OUT)/slvt_share
	CASE_DB=$(CASE_OUT)/slvt_share/slvt_heavy.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads 1 $(CASES)/slvt_share/make_db.tcl \
	  > $(CASE_OUT)/slvt_share/make_db.log 2>&1
	SLVT_DB=$(CASE_OUT)/slvt_share/slvt_heavy.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads 1 $(FLOW_ROOT)/scripts/slvt_share.tcl \
	  > $(CASE_OUT)/slvt_share/check.log 2>&1; test $$? -eq 1
	tail -n 1 $(CASE_OUT)/slvt_share/check.log | grep -E '^slvt_share: FAIL SLVT share 75\.00% above 25%$$'

clock-insertion-bad:
	mkdir -p $(CASE_OUT)/clock_insertion
	tclsh $(CASES)/port_spef.tcl $(CASE_OUT)/clock_insertion/tile.spef npe_tile core_clk
	tclsh $(CASES)/port_spef.tcl $(CASE_OUT)/clock_insertion/lane.spef npe_lane pe_clk
	TILE_NETLIST=$(CASES)/clock_insertion/tile.v LANE_NETLIST=$(CASES)/clock_insertion/lane.v \
	TILE_SPEF=$(CASE_OUT)/clock_insertion/tile.spef LANE_SPEF=$(CASE_OUT)/clock_insertion/lane.spef \
	INSERTION_SDC=$(CASES)/clock_insertion/clocks.sdc \
	  $(STA_RUN) $(FLOW_ROOT)/scripts/clock_insertion.tcl > $(CASE_OUT)/clock_insertion/check.log 2>&1; \
	  test $$? -eq 1
	tail -n 1 $(CASE_OUT)/clock_insertion/check.log > $(CASE_OUT)/clock_insertion/verdict.txt
	grep -E '^clock_insertion: FAIL core_clk insertion [0-9.]+ ps below 550 ' $(CASE_OUT)/clock_insertion/verdict.txt
	test $$(grep -o 'pe_clk[0-7] insertion [0-9.]* ps below 550' $(CASE_OUT)/clock_insertion/verdict.txt | wc -l) -eq 8
	! grep -E 'missing|no arrival|reaches no|above 650' $(CASE_OUT)/clock_insertion/verdict.txt

link-report-bad:
	mkdir -p $(CASE_OUT)/link_report
	rm -f $(CASE_OUT)/link_report/link_*.tsv
	tclsh $(CASES)/port_spef.tcl $(CASE_OUT)/link_report/tile.spef npe_tile core_clk rx_clk
	for corner in slow fast; do \
	  LINK_CORNER=$$corner LINK_DIR=$(CASE_OUT)/link_report TILE_NETLIST=$(CASES)/link_report/tile.v \
	  TILE_SPEF=$(CASE_OUT)/link_report/tile.spef LINK_SDC=$(CASES)/link_report/link.sdc \
	    $(STA_RUN) $(FLOW_ROOT)/scripts/link_report.tcl > $(CASE_OUT)/link_report/link_$$corner.log 2>&1 || exit 1; \
	done
	LINK_DIR=$(CASE_OUT)/link_report tclsh $(FLOW_ROOT)/scripts/link_report.tcl \
	  > $(CASE_OUT)/link_report/check.log 2>&1; test $$? -eq 1
	tail -n 1 $(CASE_OUT)/link_report/check.log | grep -E \
	  '^link_report: FAIL receive spread [0-9.]+ ps above 40 at slow; receive spread [0-9.]+ ps above 40 at fast$$'

flat-timing-bad:
	mkdir -p $(CASE_OUT)/flat_timing
	rm -f $(CASE_OUT)/flat_timing/flat_*.tsv
	tclsh $(CASES)/port_spef.tcl $(CASE_OUT)/flat_timing/tile.spef npe_tile core_clk
	tclsh $(CASES)/port_spef.tcl $(CASE_OUT)/flat_timing/lane.spef npe_lane pe_clk
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_DIR=$(CASE_OUT)/flat_timing FLAT_SDC=$(CASES)/flat_timing/tight.sdc \
	    TILE_NETLIST=$(CASES)/clock_insertion/tile.v LANE_NETLIST=$(CASES)/clock_insertion/lane.v \
	    TILE_SPEF=$(CASE_OUT)/flat_timing/tile.spef LANE_SPEF=$(CASE_OUT)/flat_timing/lane.spef \
	      $(STA_RUN) $(FLOW_ROOT)/scripts/flat_timing.tcl > $(CASE_OUT)/flat_timing/flat_$${mode}_$$corner.log 2>&1; \
	    test $$? -eq 1 || exit 1; \
	  done; \
	done
	FLAT_DIR=$(CASE_OUT)/flat_timing tclsh $(FLOW_ROOT)/scripts/flat_timing.tcl \
	  > $(CASE_OUT)/flat_timing/check.log 2>&1; test $$? -eq 1
	tail -n 1 $(CASE_OUT)/flat_timing/check.log > $(CASE_OUT)/flat_timing/verdict.txt
	test $$(grep -oE '(func|shift) (slow|fast) pe_clk[0-7] setup slack -[0-9.]+ ps' \
	  $(CASE_OUT)/flat_timing/verdict.txt | wc -l) -eq 32
	! grep -E 'hold|missing|unparsed|incomplete' $(CASE_OUT)/flat_timing/verdict.txt
