#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift simulation of the lane or tile netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $*" >&2
    exit 1
}

[ $# -eq 1 ] || fail "usage: $0 lane|tile"
LEVEL=$1
case $LEVEL in
    lane | tile) ;;
    *) fail "usage: $0 lane|tile" ;;
esac

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
SIMULATOR=${SCAN_SIM:-icarus}
THREADS=${SCAN_THREADS:-4}
TIME_LIMIT=${SCAN_TIME_LIMIT:-7200}
OUT=${SCAN_OUT:-build/scan_sim/$LEVEL}

LANE_RESULTS=build/flow/npe_lane/results/asap7/npe_lane/base
TILE_RESULTS=build/flow/npe_tile/results/asap7/npe_tile/base

for tool in yosys "$OPENROAD" "$PYTHON"; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
case $SIMULATOR in
    verilator) command -v verilator > /dev/null || fail "verilator not found" ;;
    icarus) command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog not found" ;;
    *) fail "SCAN_SIM is verilator or icarus, not $SIMULATOR" ;;
esac

mkdir -p "$OUT"
rm -rf "$OUT/obj" "$OUT/scan_shift.vvp"
rm -f "$OUT"/*.log "$OUT"/*.v "$OUT"/*.source "$OUT/scan_chains.svh" "$OUT/scan_shift.rpt"

# ============================================================================
# Netlists
# ============================================================================

# The routed netlist if it is newer than the flow's chain list, else a
# netlist written from the newest database. SCAN_EDIT, a Tcl script, is
# applied to the database of the level under test before the netlist is
# written.
netlist_of() {
    local name=$1 results=$2 netlist=$3 database=$4 edit=$5
    if [ -n "$netlist" ]; then
        [ -z "$edit" ] || fail "SCAN_EDIT needs a database, not the netlist $netlist"
        [ -f "$netlist" ] || fail "netlist $netlist not found"
        echo "$netlist"
        return
    fi
    if [ -z "$database" ] && [ -z "$edit" ] && [ "$results/6_final.v" -nt "$results/scan_chains.txt" ]; then
        echo "$results/6_final.v"
        return
    fi
    if [ -z "$database" ]; then
        for stage in 6_final 5_route 5_3_fillcell 5_2_route 5_1_grt 4_cts 3_place 3_5_place_dp \
            3_4_place_resized 3_3_place_gp; do
            if [ -f "$results/$stage.odb" ]; then
                database=$results/$stage.odb
                break
            fi
        done
    fi
    [ -n "$database" ] || fail "no netlist and no stitched database of $name in $results"
    [ -f "$database" ] || fail "database $database not found"
    SCAN_DB=$database SCAN_NETLIST=$OUT/$name.v SCAN_EDIT=$edit \
        "$OPENROAD" -exit -no_splash -threads 1 scripts/scan_write_netlist.tcl \
        > "$OUT/write_$name.log" 2>&1 || fail "netlist of $database not written, see $OUT/write_$name.log"
    grep -q "^module $name" "$OUT/$name.v" || fail "$OUT/$name.v holds no module $name"
    echo "$database" > "$OUT/$name.source"
    echo "$OUT/$name.v"
}

LANE_EDIT=""
TILE_EDIT=""
if [ "$LEVEL" = lane ]; then
    LANE_EDIT=${SCAN_EDIT:-}
else
    TILE_EDIT=${SCAN_EDIT:-}
fi
if [ -n "${SCAN_EDIT:-}" ]; then
    [ -f "$SCAN_EDIT" ] || fail "edit script $SCAN_EDIT not found"
fi

LANE_CHAINS=${SCAN_LANE_CHAINS:-$LANE_RESULTS/scan_chains.txt}
[ -f "$LANE_CHAINS" ] || fail "lane chain list $LANE_CHAINS not found"
export SCAN_CHAIN_LIST=$LANE_CHAINS
LANE_NETLIST=$(netlist_of npe_lane "$LANE_RESULTS" "${SCAN_LANE_NETLIST:-}" "${SCAN_LANE_DB:-}" "$LANE_EDIT")
chain_arguments=(--lane-chains "$LANE_CHAINS" --lane-netlist "$LANE_NETLIST")
netlists=("$LANE_NETLIST")

if [ "$LEVEL" = tile ]; then
    TILE_CHAINS=${SCAN_TILE_CHAINS:-$TILE_RESULTS/scan_chains.txt}
    [ -f "$TILE_CHAINS" ] || fail "tile chain list $TILE_CHAINS not found"
    export SCAN_CHAIN_LIST=$TILE_CHAINS
    TILE_NETLIST=$(netlist_of npe_tile "$TILE_RESULTS" "${SCAN_TILE_NETLIST:-}" "${SCAN_TILE_DB:-}" "$TILE_EDIT")
    chain_arguments+=(--tile-chains "$TILE_CHAINS" --tile-netlist "$TILE_NETLIST")
    netlists+=("$TILE_NETLIST")
fi

{
    echo "level          $LEVEL"
    echo "simulator      $SIMULATOR"
    echo "lane chains    $LANE_CHAINS"
    echo "lane netlist   $LANE_NETLIST"
    [ ! -f "$OUT/npe_lane.source" ] || echo "lane database  $(cat "$OUT/npe_lane.source")"
    if [ "$LEVEL" = tile ]; then
        echo "tile chains    $TILE_CHAINS"
        echo "tile netlist   $TILE_NETLIST"
        [ ! -f "$OUT/npe_tile.source" ] || echo "tile database  $(cat "$OUT/npe_tile.source")"
    fi
    [ -z "${SCAN_EDIT:-}" ] || echo "edit           $SCAN_EDIT"
    echo "flop delay     ${SCAN_FLOP_DELAY:-0} ns"
} | tee "$OUT/inputs.log"

# ============================================================================
# Chain table
# ============================================================================

"$PYTHON" scripts/scan_chain_list.py "$LEVEL" "${chain_arguments[@]}" \
    --output "$OUT/scan_chains.svh" > "$OUT/chains.log" 2>&1 || { cat "$OUT/chains.log" >&2; exit 1; }
CHAINS=$(grep -c '^chain' "$OUT/chains.log") || fail "no chains in the chain table"

# ============================================================================
# Cell models
# ============================================================================

# Combinational cells and flops come from the typical Liberty files. The
# clock gates and latches come from the hand-written models instead, because
# Liberty gives the clock gate no function.
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
read_commands=""
for vt in RVT LVT SLVT; do
    for library in "SEQ_${vt}_TT_nldm_220123.lib" "INVBUF_${vt}_TT_nldm_220122.lib.gz" \
        "SIMPLE_${vt}_TT_nldm_211120.lib.gz" "AO_${vt}_TT_nldm_211120.lib.gz" \
        "OA_${vt}_TT_nldm_211120.lib.gz"; do
        [ -f "$LIBERTY/asap7sc7p5t_$library" ] || fail "Liberty file asap7sc7p5t_$library not found"
        read_commands+="read_liberty -ignore_miss_func $LIBERTY/asap7sc7p5t_$library; "
    done
done
yosys -q -l "$OUT/cells.log" -p "$read_commands delete ICG* DHL* DLL*; write_verilog -noattr $OUT/cells_liberty.v" \
    > /dev/null 2>&1 || fail "cell models not written, see $OUT/cells.log"

# The flops switch with zero delay by default. Clock buffers and gates are
# continuous assignments and the flops update in the nonblocking region, so
# every flop samples its scan input before any flop of the same edge has
# changed. A race would make a chain look short and fail it, never pass it.
# SCAN_FLOP_DELAY (ns) puts a delay on every flop output to rule one out.
FLOP_DELAY=${SCAN_FLOP_DELAY:-0}
if [ "$FLOP_DELAY" = 0 ]; then
    { echo '`timescale 1ns / 1ps'; cat "$OUT/cells_liberty.v"; } > "$OUT/cells.v"
else
    [[ $FLOP_DELAY =~ ^0?\.[0-9]+$ ]] || fail "SCAN_FLOP_DELAY $FLOP_DELAY is no delay below 1 ns"
    {
        echo '`timescale 1ns / 1ps'
        sed -e "s/^  assign QN = IQN;\$/  assign #$FLOP_DELAY QN = IQN;/" \
            -e "s/^  assign Q = IQ;\$/  assign #$FLOP_DELAY Q = IQ;/" "$OUT/cells_liberty.v"
    } > "$OUT/cells.v"
    flops=$(grep -c '^module \(SDF\|DFF\)' "$OUT/cells.v") || true
    delayed=$(grep -c "^  assign #$FLOP_DELAY QN\\? = IQN\\?;\$" "$OUT/cells.v") || true
    [ "$flops" -gt 0 ] && [ "$flops" -eq "$delayed" ] \
        || fail "cell models: $delayed of $flops flop outputs delayed"
fi

# ============================================================================
# Compile
# ============================================================================

BENCH=npe_scan_${LEVEL}_tb
sources=("$OUT/cells.v" tests/scan/asap7_gate_latch_models.sv tests/scan/npe_scan_chain.sv
    "tests/scan/$BENCH.sv" "${netlists[@]}")
if [ "$LEVEL" = tile ]; then
    sources+=(tb/npe_pll_model.sv models/npe_model_pkg.sv models/fakeram_256x64.sv
        models/fakeram_256x128.sv models/fakeregfile_128x64.sv)
fi

# The tile's lane PLLs run at 4x their base period while scan_en holds the
# frequency select at 0, so a 2.5 ns base gives the 10 ns shift clock.
run_arguments=()
[ "$LEVEL" = tile ] && run_arguments+=(+period_ns=2.5)

if [ "$SIMULATOR" = verilator ]; then
    verilator --version | tee "$OUT/version.log"
    verilator --binary --timing -O1 --top-module "$BENCH" --Mdir "$OUT/obj" \
        --build-jobs "$THREADS" --timescale 1ns/1ps --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -I"$OUT" \
        -CFLAGS -O1 "${sources[@]}" > "$OUT/compile.log" 2>&1 \
        || { tail -20 "$OUT/compile.log" >&2; fail "compile failed, see $OUT/compile.log"; }
    simulation=("$OUT/obj/V$BENCH" +verilator+rand+reset+2 +verilator+seed+7 "${run_arguments[@]}")
else
    iverilog -V 2>&1 | sed -n 1p | tee "$OUT/version.log"
    iverilog -g2012 -s "$BENCH" -I "$OUT" -o "$OUT/scan_shift.vvp" "${sources[@]}" \
        > "$OUT/compile.log" 2>&1 \
        || { tail -20 "$OUT/compile.log" >&2; fail "compile failed, see $OUT/compile.log"; }
    simulation=(vvp -n "$OUT/scan_shift.vvp" "${run_arguments[@]}")
fi

# ============================================================================
# Simulate
# ============================================================================

status=0
start=$SECONDS
timeout "$TIME_LIMIT" "${simulation[@]}" > "$OUT/sim.log" 2>&1 || status=$?
echo "simulation: exit $status after $((SECONDS - start)) s" | tee -a "$OUT/inputs.log"

# ============================================================================
# Result
# ============================================================================

grep -E '^scan_(chain|shift):? ' "$OUT/sim.log" | tee "$OUT/scan_shift.rpt" || true
lines=$(grep -c '^scan_chain ' "$OUT/sim.log") || true
empty=$(awk '/^scan_chain / && $7 == 0' "$OUT/sim.log" | wc -l)

[ "$status" -eq 0 ] || fail "simulation exit status $status, see $OUT/sim.log"
[ "$lines" -eq "$CHAINS" ] || fail "$lines chain results for $CHAINS chains, see $OUT/sim.log"
[ "$empty" -eq 0 ] || fail "$empty chain(s) with no compared bits"
grep -q '^scan_shift: FAIL' "$OUT/sim.log" && exit 1
grep -q '^scan_shift: PASS$' "$OUT/sim.log" || fail "no result line, see $OUT/sim.log"
exit 0
