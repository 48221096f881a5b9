#!/usr/bin/env bash
# ============================================================================
# step_stamp.sh : skip a flow step whose result came from the same content
# ============================================================================
#
# step_stamp.sh check TARGET SETTINGS SOURCE...
# step_stamp.sh save  TARGET SETTINGS SOURCE...
#
# The steps that the tile's flow runs outside the stage rules (the route
# stage, the swaps, the route repair, fill to GDS) always run when asked.
# Each is skipped when its TARGET exists and TARGET.md5 holds the hash of
# the content of its SOURCE files, of the level's flow inputs (inputs.md5
# beside the results, written by flow_stamp.sh) and of the step's SETTINGS.
# `check` exits 0 when the step can be skipped and 1 when it must run;
# `save` writes the hash once the step has made its target.
set -euo pipefail

mode=$1
target=$2
settings=$3
shift 3

hash_now() {
    {
        echo "settings ${settings}"
        cat "$(dirname "${target}")/inputs.md5"
        for source in "$@"; do
            echo "${source##*/} $(md5sum < "${source}" | cut -d' ' -f1)"
        done
    } | md5sum | cut -d' ' -f1
}

case "${mode}" in
    check)
        for source in "$@"; do
            [ -f "${source}" ] || { echo "step_stamp: ${target##*/}: no ${source##*/}, the step runs"; exit 1; }
        done
        [ -f "$(dirname "${target}")/inputs.md5" ] || { echo "step_stamp: ${target##*/}: no inputs.md5, the step runs"; exit 1; }
        if [ -f "${target}" ] && [ -f "${target}.md5" ] && [ "$(cat "${target}.md5")" = "$(hash_now "$@")" ]; then
            echo "step_stamp: ${target##*/}: made from the same content, kept"
            exit 0
        fi
        echo "step_stamp: ${target##*/}: new or changed sources, the step runs"
        exit 1
        ;;
    save)
        [ -f "${target}" ] || { echo "step_stamp: ${target##*/} was not made" >&2; exit 1; }
        hash_now "$@" > "${target}.md5"
        ;;
    *)
        echo "step_stamp: unknown mode ${mode}" >&2
        exit 2
        ;;
esac
