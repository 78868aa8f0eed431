# ============================================================================
# own.mk : the project's own sign-off checks
# ============================================================================

OWN_SCRIPTS := signoff/own

# Inputs, each a level's final database or netlist. A missing file fails
# the check that reads it.
OWN_CARRIER_ODB     ?= build/flow/dlfa_carrier/6_final.odb
OWN_TOP_ODB         ?= build/flow/dlfa_top_eco/6_final.odb
OWN_CARRIER_NETLIST ?= build/flow/dlfa_carrier/6_final.v
OWN_TOP_NETLIST     ?= build/flow/dlfa_top_eco/6_final.v
OWN_TOP_GDS         ?= build/flow/dlfa_top_eco/6_final.gds
OWN_TOP_CELL        ?= dlfa_top
OWN_SIGNOFF         ?= build/signoff
OWN_WORK            ?= build/own

export OWN_CARRIER_ODB OWN_TOP_ODB OWN_CARRIER_NETLIST OWN_TOP_NETLIST OWN_TOP_GDS OWN_TOP_CELL OWN_SIGNOFF OWN_WORK

OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 4
OWN_STA      := sta -no_init -no_splash -exit -threads 4

.PHONY: own own-lane-skew own-rx-clock own-core-clock own-flat-timing own-utilization own-scan-shift own-reset-reach own-antenna own-faults

# Each session takes four threads, so the checks run one at a time.
.NOTPARALLEL: own own-core-clock own-flat-timing own-faults

own: own-lane-skew own-rx-clock own-core-clock own-flat-timing own-utilization own-scan-shift own-reset-reach own-antenna

# ----------------------------------------------------------------------------
# Top level, one corner per session
# ----------------------------------------------------------------------------

own-lane-skew:
	$(OWN_SCRIPTS)/sessions.sh lane_skew openroad $(OWN_SCRIPTS)/lane_skew.tcl slow fast

own-rx-clock:
	$(OWN_SCRIPTS)/sessions.sh rx_clock openroad $(OWN_SCRIPTS)/rx_clock.tcl slow fast

own-utilization:
	$(OWN_OPENROAD) $(OWN_SCRIPTS)/utilization.tcl

# ----------------------------------------------------------------------------
# Flat through the hierarchy
# ----------------------------------------------------------------------------

# Netlist and parasitics of both levels at one corner. A level whose views
# fail leaves none, and the flat check that needs them then fails.
own-views-%:
	-OWN_LEVEL=dlfa_carrier OWN_ODB=$(OWN_CARRIER_ODB) OWN_CORNER=$* $(OWN_OPENROAD) $(OWN_SCRIPTS)/views.tcl
	-OWN_LEVEL=dlfa_top OWN_ODB=$(OWN_TOP_ODB) OWN_CORNER=$* $(OWN_OPENROAD) $(OWN_SCRIPTS)/views.tcl

own-core-clock: own-views-slow own-views-fast
	$(OWN_SCRIPTS)/sessions.sh core_clock sta $(OWN_SCRIPTS)/core_clock.tcl slow fast

own-flat-timing: own-views-slow own-views-fast
	$(OWN_SCRIPTS)/sessions.sh flat_timing sta $(OWN_SCRIPTS)/flat_timing.tcl func/slow shift/slow func/fast shift/fast

# ----------------------------------------------------------------------------
# Resets at the link and ring crossings
# ----------------------------------------------------------------------------

# The top's netlist; CI gives it the synthesized one
own-reset-reach:
	$(OWN_STA) $(OWN_SCRIPTS)/reset_reach.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

own-scan-shift:
	python3 $(OWN_SCRIPTS)/scan_shift.py

# ----------------------------------------------------------------------------
# Antennas on the merged GDS
# ----------------------------------------------------------------------------

# The deck runs again only when the GDS, the cell or the kit's deck has
# changed since the report on hand, which the script checks by a stamp, since
# a file date cannot tell which GDS a report came from.
own-antenna:
	python3 $(OWN_SCRIPTS)/antenna.py

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each check on one bad input, which it must fail
own-faults: own-views-slow
	$(OWN_SCRIPTS)/faults.sh
