#!/usr/bin/env bash
# ==============================================================================
# handoff_build.sh : hand-off views of both levels and their manifest
# ==============================================================================

# Inputs come from flow/handoff.mk as environment variables. Every view is
# copied or written from the databases named there; nothing is rebuilt.
set -euo pipefail

fail() {
  echo "handoff_build: FAIL $*"
  exit 1
}

for variable in HANDOFF_DIR PROJECT_DIR FLOW_HOME OPENROAD LANE_DB TILE_DB LANE_NETLIST TILE_NETLIST \
                LANE_SPEF LANE_GDS TILE_GDS LANE_VIEWS LANE_PARASITICS TILE_PARASITICS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
threads=${HANDOFF_THREADS:-3}
lane_run=${LANE_RUN:-run not named}
tile_run=${TILE_RUN:-run not named}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

missing=""
for file in "$LANE_DB" "$TILE_DB" "$LANE_NETLIST" "$TILE_NETLIST" "$LANE_SPEF" "$LANE_GDS" "$TILE_GDS" \
            "$LANE_VIEWS"/npe_lane.lef "$LANE_VIEWS"/npe_lane_{slow,typical,fast}.lib \
            "$LANE_VIEWS"/npe_lane_latency.txt "$LANE_VIEWS"/source.md5; do
  [ -r "$file" ] || missing="$missing $file"
done
[ -z "$missing" ] || fail "missing inputs:$missing"

# The lane views must come from the lane database handed off, by the stamp
# that make lane-abstract leaves beside them (the SPEF without its date
# line, as flow/flow.mk writes it)
stamp=$( { cat "$LANE_DB"; grep -v '^\*DATE' "$LANE_SPEF"; } | md5sum | cut -d' ' -f1)
[ "$stamp" = "$(cat "$LANE_VIEWS"/source.md5)" ] || \
  fail "the lane views in $LANE_VIEWS were not written from $LANE_DB; run make lane-abstract"

lane_dir=$HANDOFF_DIR/npe_lane
tile_dir=$HANDOFF_DIR/npe_tile
logs=$HANDOFF_DIR/logs
rm -rf "$lane_dir" "$tile_dir" "$logs" "$HANDOFF_DIR"/MANIFEST.txt "$HANDOFF_DIR"/check.log
mkdir -p "$lane_dir" "$tile_dir" "$logs"

# Manifest rows: file, run, then where it came from
sources=()

take() {
  cp "$2" "$1"
  sources+=("$1|$3|$2")
}

# ------------------------------------------------------------------------------
# Abstract, timing views, GDS and netlists
# ------------------------------------------------------------------------------

take "$lane_dir"/npe_lane.lef "$LANE_VIEWS"/npe_lane.lef "$lane_run"
for corner in slow typical fast; do
  take "$lane_dir"/npe_lane_$corner.lib "$LANE_VIEWS"/npe_lane_$corner.lib "$lane_run"
done
take "$lane_dir"/npe_lane_latency.txt "$LANE_VIEWS"/npe_lane_latency.txt "$lane_run"
take "$lane_dir"/npe_lane.gds "$LANE_GDS" "$lane_run"
take "$tile_dir"/npe_tile.gds "$TILE_GDS" "$tile_run"
take "$lane_dir"/npe_lane.v "$LANE_NETLIST" "$lane_run"
take "$tile_dir"/npe_tile.v "$TILE_NETLIST" "$tile_run"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The sign-off run's extraction is taken when it was made from the same
# database, which its layout folder holds beside it; otherwise the database
# is extracted here. Either way one extraction serves SS, TT and FF, as the
# platform's rules hold one process corner.
parasitics() {
  local design=$1 database=$2 folder=$3 run=$4 out=$5
  local database_md5 signoff_md5=""
  database_md5=$(md5sum "$database" | cut -d' ' -f1)
  if [ -r "$folder"/../layout/final.odb ]; then
    signoff_md5=$(md5sum "$folder"/../layout/final.odb | cut -d' ' -f1)
  fi
  if [ "$signoff_md5" = "$database_md5" ] && [ -r "$folder"/SS.spef ] && [ -r "$folder"/TT.spef ] && [ -r "$folder"/FF.spef ]; then
    for corner in SS TT FF; do
      take "$out"/${design}_$corner.spef "$folder"/$corner.spef "$run"
    done
    echo "handoff_build: $design SPEF from the sign-off extraction in $folder"
    return
  fi
  HANDOFF_DB=$database HANDOFF_OUT=$out/${design}_SS.spef FLOW_HOME=$FLOW_HOME \
    "$OPENROAD" -exit -no_splash -threads 1 "$PROJECT_DIR"/scripts/handoff_extract.tcl \
    > "$logs"/extract_$design.log 2>&1 || fail "extraction of $database, see $logs/extract_$design.log"
  for corner in SS TT FF; do
    [ $corner = SS ] || cp "$out"/${design}_SS.spef "$out"/${design}_$corner.spef
    sources+=("$out/${design}_$corner.spef|$run|scripts/handoff_extract.tcl on $database")
  done
  echo "handoff_build: $design SPEF extracted from $database (no sign-off extraction of it in $folder)"
}

parasitics npe_lane "$LANE_DB" "$LANE_PARASITICS" "$lane_run" "$lane_dir"
parasitics npe_tile "$TILE_DB" "$TILE_PARASITICS" "$tile_run" "$tile_dir"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

for design in npe_lane npe_tile; do
  if [ $design = npe_lane ]; then
    database=$LANE_DB out=$lane_dir run=$lane_run libs=""
  else
    database=$TILE_DB out=$tile_dir run=$tile_run libs=$lane_dir/npe_lane_slow.lib
  fi
  for mode in func shift; do
    HANDOFF_DESIGN=$design HANDOFF_MODE=$mode HANDOFF_DB=$database HANDOFF_SPEF=$out/${design}_SS.spef \
    HANDOFF_LIBS=$libs HANDOFF_OUT=$out/$design.$mode.sdc HANDOFF_REFERENCE=$logs/$design.$mode.reference \
    FLOW_HOME=$FLOW_HOME \
      "$OPENROAD" -exit -no_splash -threads "$threads" "$PROJECT_DIR"/scripts/handoff_sdc.tcl \
      > "$logs"/sdc_$design.$mode.log 2>&1 || fail "constraints of $design $mode, see $logs/sdc_$design.$mode.log"
    tail -n 2 "$logs"/sdc_$design.$mode.log | head -n 1
    sources+=("$out/$design.$mode.sdc|$run|constraints/$design.$mode.sdc resolved on $database")
  done
done

# ------------------------------------------------------------------------------
# Pin maps and the lane's timing by port group
# ------------------------------------------------------------------------------

for design in npe_lane npe_tile; do
  if [ $design = npe_lane ]; then
    database=$LANE_DB out=$lane_dir run=$lane_run
  else
    database=$TILE_DB out=$tile_dir run=$tile_run
  fi
  HANDOFF_DB=$database HANDOFF_OUT=$out/${design}_pins.txt FLOW_HOME=$FLOW_HOME \
    "$OPENROAD" -exit -no_splash -threads 1 "$PROJECT_DIR"/scripts/handoff_pins.tcl \
    > "$logs"/pins_$design.log 2>&1 || fail "pin map of $design, see $logs/pins_$design.log"
  sources+=("$out/${design}_pins.txt|$run|scripts/handoff_pins.tcl on $database")
done

"${PYTHON_EXE:-python3}" "$PROJECT_DIR"/scripts/handoff_lane_timing.py SS="$lane_dir"/npe_lane_slow.lib \
  TT="$lane_dir"/npe_lane_typical.lib FF="$lane_dir"/npe_lane_fast.lib > "$lane_dir"/npe_lane_timing.txt || \
  fail "summary of the lane's timing views"
sources+=("$lane_dir/npe_lane_timing.txt|$lane_run|scripts/handoff_lane_timing.py on the three Liberty views")

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

commit=$(git -C "$PROJECT_DIR" rev-parse --short HEAD 2>/dev/null || echo unknown)
{
  echo "# MANIFEST.txt : Kakisa-NPE hand-off views"
  echo "# Written $(date -u '+%Y-%m-%d %H:%M UTC') by make handoff, commit $commit"
  echo "# file, size in bytes, md5, run, source"
  for row in "${sources[@]}"; do
    IFS='|' read -r file run source <<< "$row"
    printf "%-30s %10d  %s  %-8s %s\n" "${file#$HANDOFF_DIR/}" "$(stat -c %s "$file")" \
      "$(md5sum "$file" | cut -d' ' -f1)" "$run" "$source"
  done
} > "$HANDOFF_DIR"/MANIFEST.txt

echo "handoff_build: ${#sources[@]} files in $HANDOFF_DIR, listed in MANIFEST.txt"
