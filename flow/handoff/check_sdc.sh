#!/bin/bash
# ============================================================================
# check_sdc.sh : written SDC readable without the sign-off installation
# ============================================================================
#
# usage: flow/handoff/check_sdc.sh WRITTEN COMMITTED

set -uo pipefail

written=$1
committed=$2

if [ ! -s "$written" ] || [ ! -s "$committed" ]; then
    echo "check_sdc: FAIL $written: missing or empty (or $committed)"
    exit 1
fi

failures=()

# Sign-off procedures
for word in at_mean_arrival mean_clock_arrival /opt/signoff; do
    if grep -qF -- "$word" "$written"; then
        failures+=("names $word")
    fi
done
# The -source option of a generated clock is allowed, the command is not.
if grep -qE '(^|[^-[:alnum:]_])source([^[:alnum:]_]|$)' "$written"; then
    failures+=("sources a file")
fi

# Clocks
clocks=$(sed -nE 's/^[[:space:]]*create_clock .*-name ([^ ]+).*/\1/p' "$committed")
if [ -z "$clocks" ]; then
    failures+=("no create_clock -name found in $committed")
fi
for clock in $clocks; do
    if ! grep -qE "^create_clock -name $clock " "$written"; then
        failures+=("no clock $clock")
    fi
done

# Port delays
counts=()
for command in set_input_delay set_output_delay; do
    count=$(grep -cE "^$command " "$written")
    counts+=("$count $command")
    if grep -qE "^[[:space:]]*$command " "$committed" && [ "$count" -eq 0 ]; then
        failures+=("no $command")
    fi
done

if [ ${#failures[@]} -gt 0 ]; then
    reasons=$(printf '%s; ' "${failures[@]}")
    echo "check_sdc: FAIL $written: ${reasons%; }"
    exit 1
fi
echo "check_sdc: PASS $written: clocks $(echo $clocks), ${counts[0]}, ${counts[1]}"
