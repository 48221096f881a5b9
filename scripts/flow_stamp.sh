#!/usr/bin/env bash
# ============================================================================
# flow_stamp.sh : a level's flow results judged by their inputs' content
# ============================================================================
#
# flow_stamp.sh LEVEL WORK VARIANT [SETTINGS]
#
# OpenROAD-flow-scripts decides by file dates, and a checkout laid anew has
# every source newer than the results in build/. Before each call of the
# flow, this script hashes the content of the level's flow inputs (its RTL,
# the constraints, its flow folder, the flow's hook scripts, the settings
# that make's command line gives the flow and, for the tile, the content of
# the lane's views) and keeps a ledger of the hash each result file was made under:
#   1. Files written since the last call (newer than inputs.md5, whose
#      content is that call's hash) enter the ledger with that hash.
#   2. Files made under the current hash are touched, those without a stage
#      number first and then the stages in order, so that the flow finds
#      them up to date whatever their dates.
#   3. Files made under another hash get the date 1970-01-01, so that the
#      flow makes them again. Nothing is removed.
#   4. inputs.md5 is written with the current hash and the current date.
# Files that the ledger does not know keep their dates. The thread count is
# not hashed (CI places the lane on 6 threads); runs pin it themselves.
#
# The scripts of the tile's steps after the route stage's detailed route
# (STEP_SCRIPTS: the route stage's repair hook, the route repair run and its
# clock window step, the threshold-voltage swaps and the ECO stage's swaps) are left out of this
# hash. No stage of the stage rules reads them, and each step that does is
# stamped by step_stamp.sh with its script among its sources, so a change
# to one of them makes that step and the ones after it again, not the whole
# level. A script added to flow/scripts for such a step and left off this
# list makes the whole level again (tile-29's first start).
set -euo pipefail

level=$1
work=$2
variant=$3
settings=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)

inputs=(
    "${root}/rtl/common"
    "${root}/rtl/${level#npe_}"
    "${root}/constraints"
    "${root}/flow/${level}"
    "${root}/flow/scripts"
)
for path in "${inputs[@]}"; do
    [ -d "${path}" ] || { echo "flow_stamp: missing input folder ${path}" >&2; exit 1; }
done

STEP_SCRIPTS=(route_repair.tcl route_repair_run.tcl route_clock_window.tcl route_vt_swap.tcl route_eco_swap.tcl)
for name in "${STEP_SCRIPTS[@]}"; do
    [ -f "${root}/flow/scripts/${name}" ] || { echo "flow_stamp: missing step script flow/scripts/${name}" >&2; exit 1; }
done
step_filter=()
for name in "${STEP_SCRIPTS[@]}"; do
    step_filter+=(! -path "${root}/flow/scripts/${name}")
done

stamp=$(
    {
        echo "settings ${settings}"
        find "${inputs[@]}" -type f "${step_filter[@]}" -print0 | sort -z | xargs -0 md5sum | sed "s#${root}/##"
        if [ "${level}" = npe_tile ]; then
            # the views' own content, which the tile reads
            views=${LANE_VIEWS:-${root}/build/flow/npe_lane/views}
            for view in npe_lane.lef npe_lane_slow.lib npe_lane_typical.lib npe_lane_fast.lib npe_lane_latency.txt; do
                [ -f "${views}/${view}" ] || { echo "flow_stamp: no lane view ${views}/${view}" >&2; exit 1; }
                echo "lane view ${view} $(md5sum < "${views}/${view}" | cut -d' ' -f1)"
            done
        fi
    } | md5sum | cut -d' ' -f1
)

# FLOW_STAMP_PRINT=1 prints the hash alone and changes nothing
if [ "${FLOW_STAMP_PRINT:-0}" = 1 ]; then
    echo "${stamp}"
    exit 0
fi

results=${work}/results/asap7/${level}/${variant}
marker=${results}/inputs.md5
ledger=${results}/inputs.ledger
mkdir -p "${results}"
touch "${ledger}"

folders=()
for folder in objects logs reports results; do
    dir=${work}/${folder}/asap7/${level}/${variant}
    [ -d "${dir}" ] && folders+=("${dir}")
done

# 1. the last call's files into the ledger
if [ -f "${marker}" ] && [ "${#folders[@]}" -gt 0 ]; then
    last=$(cat "${marker}")
    find "${folders[@]}" -type f -newer "${marker}" ! -path "${marker}" ! -path "${ledger}" \
        ! -path "${ledger}.new" ! -path "${ledger}.tmp" -print0 |
        while IFS= read -r -d '' path; do
            printf '%s %s\n' "${path#${work}/}" "${last}"
        done > "${ledger}.new"
    if [ -s "${ledger}.new" ]; then
        # the latest entry of a file wins
        cat "${ledger}" "${ledger}.new" | awk '{ hash[$1] = $2 } END { for (f in hash) print f, hash[f] }' |
            sort > "${ledger}.tmp"
        mv "${ledger}.tmp" "${ledger}"
    fi
    rm -f "${ledger}.new"
fi

# 2. and 3. dates from the ledger. Kept files get new dates in the order of
# their present ones, those without a stage number first and ties broken by
# file name, each date set 1 ms after the one before and all of them just
# before now. Plain touches a file at a time gave several files one date
# (the kernel's clock for file dates is coarse), the order among them was
# lost at the next call, and a resumed run made the lane's synthesis and
# floorplan again (make-signoff-03). Touched folder by folder, as before,
# logs/6_report.log came out older than results/6_1_fill.odb, and the
# lane's final report was made again.
kept=0
stale=0
list=$(
    for dir in ${folders[@]+"${folders[@]}"}; do
        find "${dir}" -type f -printf '%T@ %f %p\n'
    done | awk '{ group = ($2 ~ /^[0-9]_/) ? 1 : 0; print group, $0 }' |
        sort -k1,1n -k2,2n -k3,3 | cut -d' ' -f4-
)
keep=()
while IFS= read -r path; do
    [ -n "${path}" ] || continue
    [ "${path}" = "${marker}" ] || [ "${path}" = "${ledger}" ] && continue
    hash=$(awk -v f="${path#${work}/}" '$1 == f { print $2 }' "${ledger}")
    if [ -z "${hash}" ]; then
        continue
    elif [ "${hash}" = "${stamp}" ]; then
        keep+=("${path}")
    else
        touch -d @1 "${path}"
        stale=$((stale + 1))
    fi
done <<< "${list}"
now=$(date +%s%N)
for index in "${!keep[@]}"; do
    at=$((now - (${#keep[@]} - index) * 1000000))
    touch -d "@${at:0:-9}.${at: -9}" "${keep[${index}]}"
    kept=$((kept + 1))
done

# 4. this call's hash
echo "${stamp}" > "${marker}"
echo "flow_stamp: ${level} ${variant}: inputs ${stamp}; ${kept} files made from them kept, ${stale} made from other inputs set to be made again"
