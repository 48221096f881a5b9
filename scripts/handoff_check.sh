#!/usr/bin/env bash
# ==============================================================================
# handoff_check.sh : read-back of every hand-off view
# ==============================================================================

# Every session runs whatever the others give; its lines go into check.log,
# and a session that fails or gives no verdict fails the check.
set -uo pipefail

for variable in HANDOFF_DIR PROJECT_DIR FLOW_HOME OPENROAD STA PYTHON_EXE; do
  [ -n "${!variable:-}" ] || { echo "handoff_check: FAIL $variable is not set"; exit 1; }
done
threads=${HANDOFF_THREADS:-3}
lane_dir=$HANDOFF_DIR/npe_lane
tile_dir=$HANDOFF_DIR/npe_tile
logs=$HANDOFF_DIR/logs
scripts=$PROJECT_DIR/scripts
mkdir -p "$logs"
: > "$HANDOFF_DIR"/check.log
status=0

# One session: its log, then its lines and verdict into check.log
session() {
  local label=$1
  shift
  local log=$logs/check_$label.log
  local code=0
  "$@" > "$log" 2>&1 || code=$?
  grep '^handoff_check' "$log" >> "$HANDOFF_DIR"/check.log
  if [ $code -ne 0 ] || ! tail -n 1 "$log" | grep -q ': PASS$'; then
    echo "handoff_check $label: FAIL exit $code, see $log" >> "$HANDOFF_DIR"/check.log
    status=1
  fi
}

# Abstract and timing views
session abstract env HANDOFF_PART=abstract HANDOFF_LEF="$lane_dir"/npe_lane.lef \
  HANDOFF_LANE_LIBS="$lane_dir/npe_lane_slow.lib $lane_dir/npe_lane_typical.lib $lane_dir/npe_lane_fast.lib" \
  FLOW_HOME="$FLOW_HOME" "$OPENROAD" -exit -no_splash -threads 1 "$scripts"/handoff_check.tcl

# Layouts
session gds_lane "$PYTHON_EXE" "$scripts"/handoff_gds.py "$lane_dir"/npe_lane.gds --top npe_lane \
  --lef "$lane_dir"/npe_lane.lef
session gds_tile "$PYTHON_EXE" "$scripts"/handoff_gds.py "$tile_dir"/npe_tile.gds --top npe_tile \
  --child npe_lane:8

# Netlists, parasitics and constraints, one level and mode a session; the
# func session reads back the TT and FF extractions too
for design in npe_lane npe_tile; do
  out=$HANDOFF_DIR/$design
  libs=""
  [ $design = npe_tile ] && libs=$lane_dir/npe_lane_slow.lib
  for mode in func shift; do
    spefs=$out/${design}_SS.spef
    [ $mode = func ] && spefs="$spefs $out/${design}_TT.spef $out/${design}_FF.spef"
    session ${design}_$mode env HANDOFF_PART=level HANDOFF_DESIGN=$design HANDOFF_MODE=$mode \
      HANDOFF_NETLIST="$out"/$design.v HANDOFF_SPEFS="$spefs" HANDOFF_SDC="$out"/$design.$mode.sdc \
      HANDOFF_REFERENCE="$logs"/$design.$mode.reference HANDOFF_LIBS="$libs" FLOW_HOME="$FLOW_HOME" \
      "$STA" -no_splash -threads "$threads" -exit "$scripts"/handoff_check.tcl
  done
done

# Both netlists linked flat
session flat env HANDOFF_PART=flat TILE_NETLIST="$tile_dir"/npe_tile.v LANE_NETLIST="$lane_dir"/npe_lane.v \
  FLOW_HOME="$FLOW_HOME" "$STA" -no_splash -threads 1 -exit "$scripts"/handoff_check.tcl

if [ $status -eq 0 ]; then
  echo "handoff_check: PASS" >> "$HANDOFF_DIR"/check.log
else
  echo "handoff_check: FAIL" >> "$HANDOFF_DIR"/check.log
fi
cat "$HANDOFF_DIR"/check.log
exit $status
