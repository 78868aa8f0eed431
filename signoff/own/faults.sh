#!/bin/bash
# ============================================================================
# faults.sh : every own check fails on one bad input
# ============================================================================

set -uo pipefail

here=$(dirname "$0")
work=${OWN_WORK:-build/own}/faults
mkdir -p "$work"
missed=0

# A case passes when its check exits non-zero with an OWN FAIL line that
# names the expected cause.
expect_failure() {
    local name=$1
    local cause=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^OWN (PASS|FAIL) ' "$work/$name.log" | tail -n 1)
    if [ "$status" -ne 0 ] && [[ $verdict == "OWN FAIL "*"$cause"* ]]; then
        echo "caught  $name: $verdict"
    else
        echo "MISSED  $name: status $status, ${verdict:-no verdict}"
        missed=$((missed + 1))
    fi
}

openroad_run() {
    openroad -no_init -no_splash -exit -threads 4 "$@"
}

sta_run() {
    sta -no_init -no_splash -exit -threads 4 "$@"
}

# ----------------------------------------------------------------------------
# Limits tightened for this run only
# ----------------------------------------------------------------------------

OWN_LIMIT_LANE_SKEW_NS=0.001 expect_failure lane_skew "lane edges over 0.001" \
    "$here/sessions.sh" lane_skew openroad "$here/lane_skew.tcl" slow

OWN_LIMIT_RX_SPREAD_NS=0.001 OWN_CORNER=slow expect_failure rx_clock "capture spread" \
    openroad_run "$here/rx_clock.tcl"

OWN_LIMIT_CORE_SKEW_NS=0.001 OWN_CORNER=slow expect_failure core_clock "skew, every sink" \
    sta_run "$here/core_clock.tcl"

OWN_LIMIT_FLAT_SLACK_NS=50 expect_failure flat_timing "setup WNS" \
    "$here/sessions.sh" flat_timing sta "$here/flat_timing.tcl" func/slow

# ----------------------------------------------------------------------------
# Bad databases and netlists
# ----------------------------------------------------------------------------

# Partition u_carrier0 moved 10 um north, which widens its channel
cat >"$work/move.tcl" <<EOF
read_db $OWN_TOP_ODB
set inst [[ord::get_db_block] findInst u_carrier0]
lassign [\$inst getLocation] x y
\$inst setPlacementStatus PLACED
\$inst setLocation \$x [expr {\$y + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
write_db $work/moved.odb
EOF
openroad_run "$work/move.tcl" >"$work/move.log" 2>&1
OWN_TOP_ODB=$work/moved.odb expect_failure utilization "channel u_carrier1 to u_carrier0" \
    openroad_run "$here/utilization.tcl"

# The first scan input of the partition tied low, which cuts one chain
sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" "$OWN_CARRIER_NETLIST" >"$work/cut.v"
OWN_CARRIER_NETLIST=$work/cut.v expect_failure scan_shift "chain" \
    python3 "$here/scan_shift.py"

# The link-side write enable of payload buffer 0 reset straight from the
# rx_rst_n port, as an asynchronous reset would be
perl -0pe 's/(\.Q\(\\u_paybuf0\/write_enable \),[^;]*?\.RESET_B\()[^)]*\)/${1}rx_rst_n)/s' \
    "$OWN_TOP_NETLIST" >"$work/async_reset.v"
OWN_TOP_NETLIST=$work/async_reset.v expect_failure reset_reach "asynchronous reset or set pins" \
    sta_run "$here/reset_reach.tcl"

# Bit 0 of the ring node's read data cleared by the core reset port
perl -0pe 's/(\\u_ring\/cross_rdata\[0\]\S*  \([^;]*?\.RESET_B\()[^)]*\)/${1}core_rst_n)/s' \
    "$OWN_TOP_NETLIST" >"$work/reset_rdata.v"
OWN_TOP_NETLIST=$work/reset_rdata.v expect_failure reset_reach "not held by a tie cell" \
    sta_run "$here/reset_reach.tcl"

echo
if [ "$missed" -ne 0 ]; then
    echo "faults: $missed bad inputs passed"
    exit 1
fi
echo "faults: every check failed on its bad input"
