#!/usr/bin/env bash
# ============================================================================
# fourstate_sim.sh : Icarus four-state check of outputs after reset
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "fourstate_sim: $*" >&2
    exit 1
}

# ============================================================================
# Tools and sources
# ============================================================================

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELL_MODELS=("$CELLS/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$CELLS/asap7sc7p5t_INVBUF_RVT_TT_201020.v")
for model in "${CELL_MODELS[@]}"; do
    [ -f "$model" ] || fail "cell model $model not found"
done

OUT=build/fourstate
SOURCE=.
WORK=$OUT/plain

# A patch is applied to a copy, so the checkout itself is never changed
if [ $# -gt 1 ]; then
    fail "usage: $0 [patch]"
elif [ $# -eq 1 ]; then
    PATCH=$(realpath "$1")
    [ -f "$PATCH" ] || fail "patch $1 not found"
    SOURCE=$OUT/patched
    WORK=$OUT/patched/run
    rm -rf "$SOURCE"
    mkdir -p "$SOURCE"
    cp -r rtl models "$SOURCE/"
    patch -p1 -d "$SOURCE" --no-backup-if-mismatch < "$PATCH" > "$OUT/patch.log" 2>&1 \
        || fail "patch $1 does not apply, see $OUT/patch.log"
fi

mkdir -p "$WORK"
rm -f "$WORK/npe_fourstate.vvp" "$WORK/version.log" "$WORK/compile.log" "$WORK/sim.log"

# ============================================================================
# Compile
# ============================================================================

iverilog -V 2>&1 | sed -n 1p | tee "$WORK/version.log"

# The testbench goes first, so its timescale also covers the RTL, which has
# none. The kit's cell models set their own.
iverilog -g2012 -s npe_fourstate_tb -o "$WORK/npe_fourstate.vvp" \
    tests/fourstate/npe_fourstate_tb.sv \
    "$SOURCE"/models/npe_model_pkg.sv \
    "$SOURCE"/models/fakeram_256x64.sv \
    "$SOURCE"/models/fakeram_256x128.sv \
    "$SOURCE"/models/fakeregfile_128x64.sv \
    "$SOURCE"/rtl/common/*.sv \
    "$SOURCE"/rtl/lane/*.sv \
    "$SOURCE"/rtl/tile/*.sv \
    "${CELL_MODELS[@]}" > "$WORK/compile.log" 2>&1 \
    || { cat "$WORK/compile.log" >&2; fail "compile failed, see $WORK/compile.log"; }

# ============================================================================
# Simulate
# ============================================================================

status=0
timeout 300 vvp -n "$WORK/npe_fourstate.vvp" > "$WORK/sim.log" 2>&1 || status=$?
grep '^fourstate:' "$WORK/sim.log" || true

# ============================================================================
# Result
# ============================================================================

# Every result line must parse, and the bench's verdict must agree with the
# output lines above it.
OUTPUT_LINE='^fourstate: (tile|lane)\.[a-z_]+ +(control|data) +[0-9]+-bit  (known, now|unknown bits) '
UNKNOWN_LINE='^fourstate: (tile|lane)\.[a-z_]+ +control +[0-9]+-bit  unknown bits '
OTHER_LINE='^fourstate: (resets released at .*|PASS|FAIL [0-9]+ unknown outputs)$'
EXPECTED_OUTPUTS=21

unparsed=$(grep '^fourstate:' "$WORK/sim.log" | grep -Ev "$OUTPUT_LINE" | grep -Ev "$OTHER_LINE" || true)
[ -z "$unparsed" ] || fail "unparsed line in $WORK/sim.log: $unparsed"

outputs=$(grep -Ec "$OUTPUT_LINE" "$WORK/sim.log" || true)
unknown=$(grep -Ec "$UNKNOWN_LINE" "$WORK/sim.log" || true)
verdict=$(grep '^fourstate:' "$WORK/sim.log" | tail -n 1 || true)

case "$verdict" in
    "fourstate: PASS")
        [ "$status" -eq 0 ] || fail "PASS printed but vvp exited with $status"
        [ "$outputs" -eq "$EXPECTED_OUTPUTS" ] || fail "$outputs outputs reported, $EXPECTED_OUTPUTS expected"
        [ "$unknown" -eq 0 ] || fail "PASS printed with $unknown unknown control outputs"
        echo "fourstate_sim: PASS, $outputs outputs ($WORK/sim.log)"
        ;;
    "fourstate: FAIL $unknown unknown outputs")
        fail "FAIL, $unknown unknown control outputs ($WORK/sim.log)"
        ;;
    "fourstate: FAIL"*)
        fail "FAIL, and the verdict disagrees with $unknown unknown control lines ($WORK/sim.log)"
        ;;
    *)
        fail "no verdict in $WORK/sim.log, vvp exited with $status"
        ;;
esac
