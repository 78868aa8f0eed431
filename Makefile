# ============================================================================
# Makefile : build, test and sign-off targets of Ebetsu-DLFA
# ============================================================================

SHELL      := /bin/bash
ROOT       := $(abspath .)
BUILD      := build
FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 4
SIGNOFF    := signoff run

export DLFA_BUILD := $(ROOT)/$(BUILD)
export FLOW_HOME

CARRIER_DIR := $(BUILD)/flow/dlfa_carrier
TOP_DIR     := $(BUILD)/flow/dlfa_top

.PHONY: all model cases bench mutants early ci carrier-gate \
        carrier-synth carrier-place carrier-cts carrier-route carrier-final carrier-views carrier-check \
        top-synth top-synth-early reset-reach-early top-eco top-place top-cts top-route top-final top-check \
        signoff signoff-carrier signoff-top top-views handoff clean

all: ci

include tests/xcheck/xcheck.mk
include signoff/own/own.mk

# ----------------------------------------------------------------------------
# Model, cases and bench
# ----------------------------------------------------------------------------

model:
	python3 model/allocation_tables.py
	python3 model/test_model.py

# Regenerates the committed cases and fails if they differ from the generator
cases:
	python3 tests/cases/gen_cases.py
	git diff --exit-code -- tests/cases

bench:
	$(SIGNOFF) signoff/dlfa_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) signoff/dlfa_carrier.toml --only lock,design,bench --out $(BUILD)/signoff/bench_carrier

mutants:
	$(SIGNOFF) signoff/dlfa_top.toml --only coverage,mutants --out $(BUILD)/signoff/mutants_top

# ----------------------------------------------------------------------------
# Partition flow
# ----------------------------------------------------------------------------

carrier-synth:
	flow/stage.sh dlfa_carrier synth

carrier-place:
	flow/stage.sh dlfa_carrier place

carrier-cts:
	flow/stage.sh dlfa_carrier cts

carrier-route:
	flow/stage.sh dlfa_carrier route

carrier-final:
	flow/stage.sh dlfa_carrier finish

carrier-views: carrier-final
	$(MAKE) -f flow/Makefile.inc carrier-abstract

carrier-check: carrier-place
	$(MAKE) -f flow/Makefile.inc carrier-check

# Unconstrained endpoints, unmatched SDC names, illegal macros, open supplies
carrier-gate: carrier-place
	flow/check_place_gate.sh $(CARRIER_DIR)/3_3_place_gp.odb constraints/dlfa_carrier_func.sdc

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------

top-synth:
	flow/stage.sh dlfa_top synth

top-place: carrier-views
	flow/stage.sh dlfa_top place

top-cts: carrier-views
	flow/stage.sh dlfa_top cts

top-route: carrier-views
	flow/stage.sh dlfa_top route

top-final: carrier-views
	flow/stage.sh dlfa_top finish

top-check: top-place
	$(MAKE) -f flow/Makefile.inc top-check

# Hold delay cells on the strobe outputs of the routed top (flow/eco.sh),
# written to build/flow/dlfa_top_eco, which sign-off and hand-off read
top-eco: top-final
	flow/eco.sh

# ----------------------------------------------------------------------------
# Early constraint checks and CI
# ----------------------------------------------------------------------------

# The top's netlist for the early check comes from a synthesis-only run in a
# folder of its own, with the partition a black box, so that CI needs no
# partition views and the staged top flow is left alone. The run stops at
# the netlist, since the database after it needs the partition's LEF.
TOP_EARLY_DIR := $(BUILD)/flow/dlfa_top_early

top-synth-early:
	DLFA_BUILD=$(ROOT)/$(BUILD) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/dlfa_top/config.mk \
	    DLFA_SYNTH_ONLY=1 RESULTS_DIR=$(ROOT)/$(TOP_EARLY_DIR) LOG_DIR=$(ROOT)/$(TOP_EARLY_DIR)/logs \
	    REPORTS_DIR=$(ROOT)/$(TOP_EARLY_DIR)/reports OBJECTS_DIR=$(ROOT)/$(TOP_EARLY_DIR)/objects \
	    $(ROOT)/$(TOP_EARLY_DIR)/1_2_yosys.v

early: carrier-place top-synth-early
	$(SIGNOFF) signoff/dlfa_carrier.toml --early $(CARRIER_DIR)/3_place.odb --out $(BUILD)/signoff/early_carrier
	$(SIGNOFF) signoff/dlfa_top.toml --early $(TOP_EARLY_DIR)/1_2_yosys.v --out $(BUILD)/signoff/early_top

# Reach of the link reset and of resets at the ring crossing, on the
# synthesized top
reset-reach-early: top-synth-early
	OWN_TOP_NETLIST=$(TOP_EARLY_DIR)/1_2_yosys.v $(MAKE) own-reset-reach

ci: model cases xcheck xcheck-fault bench mutants carrier-place carrier-gate carrier-check early reset-reach-early

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-carrier: carrier-final
	$(SIGNOFF) signoff/dlfa_carrier.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlfa_carrier

signoff-top: top-eco signoff-carrier
	$(SIGNOFF) signoff/dlfa_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/dlfa_top

signoff: signoff-carrier signoff-top
	$(MAKE) -k own

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------

top-views: top-eco
	$(MAKE) -f flow/Makefile.inc top-abstract

handoff: carrier-views top-views
	$(MAKE) -f flow/Makefile.inc handoff-dlfa_carrier handoff-dlfa_top

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/handoff
