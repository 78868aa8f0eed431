#!/bin/bash
# ============================================================================
# stage.sh : run an ORFS stage only when its inputs' content changed
# ============================================================================
#
# A fresh checkout gives every source a new date, so ORFS alone would redo
# every stage. Each finished stage leaves a stamp with the hash of its inputs
# and of the stage before it. Stages whose stamps still match get their
# results touched in order, so that ORFS starts from the first changed stage.
#
# usage: flow/stage.sh LEVEL STAGE [extra ORFS arguments]

set -euo pipefail

level=$1
target=$2
shift 2

root=$(cd "$(dirname "$0")/.." && pwd)
build=${DLFA_BUILD:-$root/build}
results=$build/flow/$level
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stages=(synth floorplan place cts route finish)

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------

# A hook script counts toward the stage that first runs it, found from the
# variable that names it in the level's config.mk, together with the
# scripts that it sources. A script that neither level names reruns nothing,
# and one that both name reruns both, which is intended for the shared
# track and scan scripts.
hook_stage() {
    case $1 in
        POST_GLOBAL_PLACE_SKIP_IO_TCL|POST_GLOBAL_PLACE_TCL) echo place ;;
        PRE_CTS_TCL|POST_CTS_TCL) echo cts ;;
        PRE_GLOBAL_ROUTE_TCL|POST_GLOBAL_ROUTE_TCL|PRE_DETAIL_ROUTE_TCL|POST_DETAIL_ROUTE_TCL|PRE_FILLCELL_TCL) echo route ;;
        *) echo floorplan ;;
    esac
}

sourced_scripts() {
    local pending=("$@")
    local seen=" "
    while [ ${#pending[@]} -gt 0 ]; do
        local script=${pending[0]}
        pending=("${pending[@]:1}")
        case $seen in *" $script "*) continue ;; esac
        seen="$seen$script "
        echo "$root/flow/scripts/$script"
        for name in $(grep -o '[A-Za-z0-9_]*\.tcl' "$root/flow/scripts/$script" | sort -u); do
            if [ -f "$root/flow/scripts/$name" ]; then
                pending+=("$name")
            fi
        done
    done
}

hook_scripts() {
    local wanted=$1
    local names=()
    while read -r variable script; do
        if [ "$(hook_stage "$variable")" = "$wanted" ]; then
            names+=("$script")
        fi
    done < <(sed -n 's|^export *\([A-Z_]*\) *= *$(DLFA_ROOT)/flow/scripts/\([A-Za-z0-9_]*\.tcl\).*|\1 \2|p' \
        "$root/flow/$level/config.mk")
    if [ ${#names[@]} -gt 0 ]; then
        sourced_scripts "${names[@]}"
    fi
}

stage_inputs() {
    case $1 in
        synth)
            ls "$root"/rtl/*.v "$root"/constraints/"$level"_*.sdc "$root"/flow/"$level"/*
            ;;
        floorplan)
            hook_scripts floorplan
            if [ "$level" = dlfa_top ]; then
                ls "$build"/flow/dlfa_carrier/dlfa_carrier.lef "$build"/flow/dlfa_carrier/dlfa_carrier_*.lib
            fi
            ;;
        place|cts|route)
            hook_scripts "$1"
            ;;
        *)
            ;;
    esac
}

stage_hash() {
    local previous=$1
    local stage=$2
    { echo "$previous"; stage_inputs "$stage" | sort | xargs -r sha256sum | sed "s|$root/||; s|$build/||"; } \
        | sha256sum | cut -c1-16
}

stage_number() {
    case $1 in
        synth) echo 1 ;;
        floorplan) echo 2 ;;
        place) echo 3 ;;
        cts) echo 4 ;;
        route) echo 5 ;;
        finish) echo 6 ;;
    esac
}

# ----------------------------------------------------------------------------
# Reuse matching stages
# ----------------------------------------------------------------------------

mkdir -p "$results"
previous=start
first_changed=
declare -A hashes

reused=()
for stage in "${stages[@]}"; do
    hash=$(stage_hash "$previous" "$stage")
    hashes[$stage]=$hash
    previous=$hash
    if [ -z "$first_changed" ] && [ -f "$results/.stamp_$stage" ] && [ "$(cat "$results/.stamp_$stage")" = "$hash" ]; then
        reused+=("$stage")
    elif [ -z "$first_changed" ]; then
        first_changed=$stage
    fi
    if [ "$stage" = "$target" ]; then
        break
    fi
done

# Nothing is touched when the target is up to date, so that files written
# from its results (sign-off's parasitics, the views) stay newer than it.
if [ -z "$first_changed" ]; then
    echo "stage.sh: $level $target is up to date by content"
    exit 0
fi

# ORFS goes by dates, so the reused stages' results are given dates in
# order: every file of a stage the same second, one second after the stage
# before. Synthesis also owns clock_period.txt, which ORFS writes from the
# SDC ahead of it, and mem.json; left at their old dates in a new checkout,
# they made ORFS run every stage again.
now=$(date +%s)
second=$((now - 10))
for stage in "${reused[@]}"; do
    number=$(stage_number "$stage")
    files=()
    while IFS= read -r -d '' file; do
        files+=("$file")
    done < <(find "$results" -maxdepth 1 -name "${number}_*" -print0)
    if [ "$stage" = synth ]; then
        for name in mem.json; do
            if [ -f "$results/$name" ]; then
                files+=("$results/$name")
            fi
        done
        if [ -f "$results/clock_period.txt" ]; then
            touch -d "@$second" "$results/clock_period.txt"
            second=$((second + 1))
        fi
    fi
    if [ ${#files[@]} -gt 0 ]; then
        touch -d "@$second" "${files[@]}"
    fi
    second=$((second + 1))
done

echo "stage.sh: $level runs from $first_changed to $target"

# ORFS would keep the results of a changed stage whose dates are newer than
# those of the stage before: a stage whose hook script or configuration
# changed, or one left by a run that was stopped, since a run removes the
# stamps before it starts. The results of the first changed stage and of
# every stage after it are therefore removed, so that ORFS runs them again.
removing=0
for stage in "${stages[@]}"; do
    if [ "$stage" = "$first_changed" ]; then
        removing=1
    fi
    if [ $removing = 1 ]; then
        number=$(stage_number "$stage")
        find "$results" -maxdepth 1 -type f -name "${number}_*" -delete
        if [ "$stage" = route ]; then
            rm -f "$results/route.guide"
        fi
    fi
done

# ----------------------------------------------------------------------------
# Run and stamp
# ----------------------------------------------------------------------------

for stage in "${stages[@]}"; do
    rm -f "$results/.stamp_$stage"
done

# ORFS's rules are not safe under parallel make, so the run is serial
# whatever -j the calling make has.
make -j1 -C "$flow_home" \
    DESIGN_CONFIG="$root/flow/$level/config.mk" \
    RESULTS_DIR="$results" \
    LOG_DIR="$results/logs" \
    REPORTS_DIR="$results/reports" \
    OBJECTS_DIR="$results/objects" \
    "$@" "$target"

for stage in "${stages[@]}"; do
    echo "${hashes[$stage]}" > "$results/.stamp_$stage"
    if [ "$stage" = "$target" ]; then
        break
    fi
done
