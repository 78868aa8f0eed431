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

OWN_LIMIT_LANE_SKEW_NS=0.001 expect_failure lane_skew "lane edge figures over 0.001" \
    "$here/sessions.sh" lane_skew openroad "$here/lane_skew.tcl" slow

OWN_LIMIT_RX_SPREAD_NS=0.001 OWN_CORNER=slow expect_failure rx_clock "capture spread" \
    openroad_run "$here/rx_clock.tcl"

OWN_LIMIT_CORE_SKEW_NS=0.001 OWN_CORNER=slow expect_failure core_clock "skew, every sink" \
    sta_run "$here/core_clock.tcl"

# ----------------------------------------------------------------------------
# Limits between the nominal and the derated figure
# ----------------------------------------------------------------------------

# A check that judged the nominal figure would pass these. Each takes its
# two figures from a run at slow with the specification's limit.
between() {
    awk -v derated="$1" -v nominal="$2" 'BEGIN {
        derated = derated < 0 ? -derated : derated
        nominal = nominal < 0 ? -nominal : nominal
        if (derated - nominal < 0.002) exit 1
        printf "%.4f\n", (derated + nominal) / 2 }'
}

"$here/sessions.sh" lane_skew openroad "$here/lane_skew.tcl" slow >"$work/lane_skew.figures.log" 2>&1
read -r derated nominal < <(sed -n 's/^Worst \([-+0-9.]*\) ns derated ([^)]*), \([-+0-9.]*\) ns nominal.*/\1 \2/p' \
    "$work/lane_skew.figures.log")
if limit=$(between "${derated:-}" "${nominal:-}"); then
    OWN_LIMIT_LANE_SKEW_NS=$limit expect_failure lane_skew_derated "lane edge figures over" \
        "$here/sessions.sh" lane_skew openroad "$here/lane_skew.tcl" slow
else
    echo "MISSED  lane_skew_derated: no derated and nominal figures apart in $work/lane_skew.figures.log"
    missed=$((missed + 1))
fi

OWN_CORNER=slow openroad_run "$here/rx_clock.tcl" >"$work/rx_clock.figures.log" 2>&1
read -r derated nominal < <(awk '/^spread, lane capture flops, CRPR/ { print $(NF-3), $(NF-2) }' \
    "$work/rx_clock.figures.log")
if limit=$(between "${derated:-}" "${nominal:-}"); then
    OWN_LIMIT_RX_SPREAD_NS=$limit OWN_CORNER=slow expect_failure rx_clock_derated "capture spread" \
        openroad_run "$here/rx_clock.tcl"
else
    echo "MISSED  rx_clock_derated: no derated and nominal figures apart in $work/rx_clock.figures.log"
    missed=$((missed + 1))
fi

OWN_CORNER=slow sta_run "$here/core_clock.tcl" >"$work/core_clock.figures.log" 2>&1
read -r derated nominal < <(awk '/^skew, every sink/ { print $(NF-2), $(NF-1) }' "$work/core_clock.figures.log")
if limit=$(between "${derated:-}" "${nominal:-}"); then
    OWN_LIMIT_CORE_SKEW_NS=$limit OWN_CORNER=slow expect_failure core_clock_derated "skew, every sink" \
        sta_run "$here/core_clock.tcl"
else
    echo "MISSED  core_clock_derated: no derated and nominal figures apart in $work/core_clock.figures.log"
    missed=$((missed + 1))
fi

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

# ----------------------------------------------------------------------------
# Bad layout
# ----------------------------------------------------------------------------

# One NMOS gate (0.13 x 2 um) whose poly reaches a Metal2 plate through Cont,
# Metal1 and Via1, with no diode on the net. The layer numbers are read from
# the kit's antenna deck.
cat >"$work/antenna_gate.py" <<'EOF'
import os
import re
import sys
import klayout.db as db

deck = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
layers = {name: (int(layer), int(datatype)) for name, layer, datatype in
          re.findall(r"^(\w+)_drw = get_polygons\((\d+), (\d+)\)", open(deck).read(), re.MULTILINE)}
path, plate = sys.argv[1], float(sys.argv[2])

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_gate")

def box(name, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layers[name])).insert(db.DBox(x1, y1, x2, y2))

box("activ", 0.0, 0.0, 1.0, 2.0)
box("gatpoly", 0.45, -0.5, 0.58, 2.8)
box("gatpoly", 0.30, 2.4, 0.73, 2.8)
box("cont", 0.435, 2.52, 0.595, 2.68)
box("metal1", 0.30, 2.4, 0.73, 3.3)
box("via1", 0.42, 2.95, 0.61, 3.14)
box("metal2", 0.30, 2.85, 0.30 + plate, 2.85 + plate)
layout.write(path)
EOF

# A 12 um plate gives a ratio near 550. The same gate with a 1 um plate
# (ratio about 5) must pass, so that the failure is the plate's.
for plate in 12 1; do
    "${PYTHON_EXE:-python3}" "$work/antenna_gate.py" "$work/antenna_plate_$plate.gds" "$plate" \
        >"$work/antenna_plate_$plate.log" 2>&1
done
OWN_WORK=$work OWN_TOP_GDS=$work/antenna_plate_12.gds OWN_TOP_CELL=antenna_gate \
    expect_failure antenna "markers break the deck's limit" python3 "$here/antenna.py"

OWN_WORK=$work OWN_TOP_GDS=$work/antenna_plate_1.gds OWN_TOP_CELL=antenna_gate \
    python3 "$here/antenna.py" >"$work/antenna_control.log" 2>&1
status=$?
verdict=$(grep -E '^OWN (PASS|FAIL) ' "$work/antenna_control.log" | tail -n 1)
if [ "$status" -eq 0 ] && [ "$verdict" = "OWN PASS antenna" ]; then
    echo "passed  antenna_control: $verdict"
else
    echo "MISSED  antenna_control: status $status, ${verdict:-no verdict}"
    missed=$((missed + 1))
fi

echo
if [ "$missed" -ne 0 ]; then
    echo "faults: $missed bad inputs passed"
    exit 1
fi
echo "faults: every check failed on its bad input"
