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

# Each level hashes its own constraints and hook scripts and the shared
# ones, so that a change of one level's hooks leaves the other's stages be.
# Scripts read only after the flow (the top's ECO, in flow/eco) are kept
# out of flow/scripts, so that adding or changing one reruns no stage.
case $level in
    dlfa_carrier) other=top_ ;;
    *) other=carrier_ ;;
esac

stage_inputs() {
    case $1 in
        synth)
            ls "$root"/rtl/*.v "$root"/constraints/"$level"_*.sdc "$root"/flow/"$level"/*
            ;;
        floorplan)
            ls "$root"/flow/scripts/* | grep -v "/flow/scripts/$other"
            if [ "$level" = dlfa_top ]; then
                ls "$build"/flow/dlfa_carrier/dlfa_carrier.lef "$build"/flow/dlfa_carrier/dlfa_carrier_*.lib
            fi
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

for stage in "${stages[@]}"; do
    hash=$(stage_hash "$previous" "$stage")
    hashes[$stage]=$hash
    previous=$hash
    if [ -z "$first_changed" ] && [ -f "$results/.stamp_$stage" ] && [ "$(cat "$results/.stamp_$stage")" = "$hash" ]; then
        number=$(stage_number "$stage")
        find "$results" -maxdepth 1 -name "${number}_*" -exec touch {} +
        sleep 1
    elif [ -z "$first_changed" ]; then
        first_changed=$stage
    fi
    if [ "$stage" = "$target" ]; then
        break
    fi
done

if [ -z "$first_changed" ]; then
    echo "stage.sh: $level $target is up to date by content"
    exit 0
fi

echo "stage.sh: $level runs from $first_changed to $target"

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
