# ==============================================================================
# Makefile : Kakisa-NPE tile, from RTL to placed databases and checks
# ==============================================================================

SHELL        := /bin/bash
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
PYTHON_EXE   ?= python3

.PHONY: all ci bench lane-bench tile-bench stage-select-proof stage-select-proof-bad lane-early tile-early mutants picture signoff own-checks clean \
        handoff link-sheet

all: tile-final

include flow/flow.mk
include flow/checks_timing.mk
include flow/checks_scan.mk
include flow/checks_fourstate.mk
include flow/handoff.mk

# ==============================================================================
# Function
# ==============================================================================

# The lane is tested where it stands, by the tile's bench
bench: tile-bench

tile-bench:
	$(SIGNOFF) run signoff/npe_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/npe_tile.function

lane-bench:
	$(SIGNOFF) run signoff/npe_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/npe_lane.function

# The staging unit's two-level event read equals the one-level read it
# replaced (k-induction); the bad case must fail
stage-select-proof:
	bash scripts/prove_stage_select.sh build/formal/stage_select

stage-select-proof-bad:
	! bash scripts/prove_stage_select.sh build/formal/stage_select_bad tests/cases/stage_select/bad_stage.sed
	grep -q 'DONE (FAIL, rc=2)' build/formal/stage_select_bad/sby.log

mutants:
	$(SIGNOFF) run signoff/npe_lane.toml --only mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/npe_lane.mutants
	$(SIGNOFF) run signoff/npe_tile.toml --only mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/npe_tile.mutants

# ==============================================================================
# Constraints before routing
# ==============================================================================

lane-early: lane-gp
	$(SIGNOFF) run signoff/npe_lane.toml -j $(SIGNOFF_JOBS) \
	  --early $(LANE_RESULTS)/3_3_place_gp.odb

tile-early: tile-synth
	$(SIGNOFF) run signoff/npe_tile.toml -j $(SIGNOFF_JOBS) \
	  --early $(TILE_RESULTS)/1_2_yosys.v

# ==============================================================================
# Layout picture of the routed tile, committed as doc/layout_tile.png
# ==============================================================================

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_LEF)/asap7sc7p5t_DFFHQNV2X.lef \
               $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM_LEF)/$(macro).lef) \
               $(LANE_VIEWS)/npe_lane.lef

picture: tile-final
	mkdir -p build/picture
	PICTURE_DB=$(TILE_RESULTS)/6_final.odb PICTURE_DEF=build/picture/npe_tile.def \
	  $(OPENROAD) -exit -no_splash -threads 1 scripts/write_def.tcl > build/picture/write_def.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/npe_tile.def doc/layout_tile.png 1200 $(PICTURE_LEFS)

# ==============================================================================
# Sign-off: every level from a clean checkout to GDS, then the whole runs
# ==============================================================================

# A failing run does not stop the next one; the verdicts are summed up last,
# after the hand-off views are written from the final databases. The own
# checks (single sessions of one or two threads) run beside the tile's whole
# run, which reads nothing that they write.
SIGNOFF_RUN ?= make-signoff

# The lane's whole run goes beside the tile's flow, on LANE_SIGNOFF_JOBS of
# its own (the tile's flow takes FLOW_THREADS), and is waited for before the
# tile's run; each step's start and end go to build/signoff/stages.log.
LANE_SIGNOFF_JOBS ?= 3

signoff:
	mkdir -p build/signoff
	echo "$$(date -u +%FT%TZ) start $$(git rev-parse --short HEAD 2>/dev/null)" >> build/signoff/stages.log
	$(MAKE) lane-final lane-abstract
	echo "$$(date -u +%FT%TZ) lane views" >> build/signoff/stages.log
	( $(SIGNOFF) run signoff/npe_lane.toml -j $(LANE_SIGNOFF_JOBS) --record --out build/signoff/npe_lane \
	    > build/signoff/npe_lane.log 2>&1; status=$$?; \
	  echo "$$(date -u +%FT%TZ) lane sign-off exit $$status" >> build/signoff/stages.log ) & \
	$(MAKE) tile-final; status=$$?; \
	echo "$$(date -u +%FT%TZ) tile GDS exit $$status" >> build/signoff/stages.log; \
	wait; test $$status -eq 0
	( $(MAKE) --no-print-directory own-checks > build/signoff/own-checks.log 2>&1; status=$$?; \
	  echo "$$(date -u +%FT%TZ) own checks exit $$status" >> build/signoff/stages.log ) & \
	$(SIGNOFF) run signoff/npe_tile.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/npe_tile; status=$$?; \
	echo "$$(date -u +%FT%TZ) tile sign-off exit $$status" >> build/signoff/stages.log; \
	wait; cat build/signoff/own-checks.log
	-$(MAKE) handoff LANE_RUN=$(SIGNOFF_RUN) TILE_RUN=$(SIGNOFF_RUN)
	bash scripts/signoff_summary.sh

# ==============================================================================
# Own checks, each with its verdict in build/checks/own
# ==============================================================================

OWN_CHECKS = fourstate scan-shift-lane scan-shift-tile slvt-share clock-insertion link-report flat-timing

own-checks:
	mkdir -p build/checks/own
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/checks/own/$$check.log 2>&1; then \
	    echo "pass" > build/checks/own/$$check.status; \
	  else \
	    echo "FAIL $$(tail -n 1 build/checks/own/$$check.log)" > build/checks/own/$$check.status; \
	  fi; \
	  echo "$$check: $$(cat build/checks/own/$$check.status)"; \
	done

# ==============================================================================
# Continuous integration
# ==============================================================================

ci:
	bash tests/ci.sh

clean:
	rm -rf build/flow build/signoff build/ci
