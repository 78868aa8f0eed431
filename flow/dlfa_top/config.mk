# ============================================================================
# config.mk : ORFS settings for the dlfa_top level
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dlfa_top
export DESIGN_NICKNAME = dlfa_top

export DLFA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export NUM_CORES  = 8

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PAYLOAD     = RM_IHPSG13_2P_512x32_c2_bm_bist
STD_LIB     = $(PLATFORM_DIR)/lib/sg13g2_stdcell
DLFA_BUILD ?= $(DLFA_ROOT)/build
CARRIER_DIR  = $(DLFA_BUILD)/flow/dlfa_carrier

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------

# The partition enters as its abstract: LEF and one timing model per
# corner, each written in a session of its own. Synthesis keeps the
# partition a black box (SYNTH_BLACKBOXES below), so a synthesis-only run
# (DLFA_SYNTH_ONLY = 1, the CI's early constraint check) starts before the
# partition has views: it reads the partition's bank macro in their place,
# which the partition's RTL names. Every later stage needs the views.
ifeq ($(DLFA_SYNTH_ONLY),1)
BANK         = RM_IHPSG13_1P_1024x32_c2_bm_bist
CARRIER_LEF  =
CARRIER_GDS  =
CARRIER_SLOW = $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
CARRIER_FAST = $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
CARRIER_TYP  = $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
else
CARRIER_LEF  = $(CARRIER_DIR)/dlfa_carrier.lef
CARRIER_GDS  = $(CARRIER_DIR)/6_final.gds
CARRIER_SLOW = $(CARRIER_DIR)/dlfa_carrier_slow.lib
CARRIER_FAST = $(CARRIER_DIR)/dlfa_carrier_fast.lib
CARRIER_TYP  = $(CARRIER_DIR)/dlfa_carrier_typ.lib
endif
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(PAYLOAD).lef $(CARRIER_LEF)
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(PAYLOAD).gds $(CARRIER_GDS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STD_LIB)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(PAYLOAD)_slow_1p08V_125C.lib $(CARRIER_SLOW)
export FAST_LIB_FILES = $(STD_LIB)_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(PAYLOAD)_fast_1p32V_m55C.lib $(CARRIER_FAST)
# The typical corner serves the hand-off views only (CORNERS=typ).
export TYP_LIB_FILES  = $(STD_LIB)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(PAYLOAD)_typ_1p20V_25C.lib $(CARRIER_TYP)
export LIB_FILES      = $(SLOW_LIB_FILES)

export SDC_FILE      = $(DLFA_ROOT)/flow/dlfa_top/flow.sdc
export DLFA_FLOW_SDC = $(SDC_FILE)
export DLFA_FUNC_SDC = $(DLFA_ROOT)/constraints/dlfa_top_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          ?= $(sort $(wildcard $(DLFA_ROOT)/rtl/*.v))
export SYNTH_BLACKBOXES        = dlfa_carrier
export SYNTH_HIERARCHICAL      = 1
export SYNTH_KEEP_MODULES      = dlfa_clock_mux dlfa_clock_inverter dlfa_sync2 dlfa_sram_2p512x32
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 9434
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die size, from the partition outline (1761.48 x 1174.32 um):
#   west strip  10.08 pin margin + 20.16 halo + 685.49 payload macro
#               + 20.16 halo + 40.32 routing channel = 776.21. Metal2 to
#               Metal4 are closed over a payload macro, and the wires to
#               carriers 0 and 3 that pass the macros of carriers 1 and 2
#               need the channel beside them as well as TopMetal1.
#   width       776.21 + 1761.48 + 30.00 east gap = 2567.69, kept at
#               2571.84 from the first pass, so the partitions start at
#               780.48 on the 0.48 um column grid and end 29.88 inside
#               the east edge
#   height      2:1 portrait, 2 x 2571.84 = 5143.68
#   stack       4 x 1174.32 + 3 x 29.82 channels = 4786.74, which leaves
#               178.47 above and below for the north and south pins
# Core 10.08 um inside the die, 1354 rows of 3.78 um, but 2.88 um on the
# east edge, so that the rows between the partitions' halos and the IFFT
# pins are 16.8 um wide for the port buffers and their antenna diodes.
export DIE_AREA  = 0 0 2571.84 5143.68
export CORE_AREA = 10.08 11.34 2568.96 5129.46

export MAKE_TRACKS          = $(DLFA_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL        = $(DLFA_ROOT)/flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(DLFA_ROOT)/flow/scripts/scan_replace.tcl

export MACRO_PLACEMENT_TCL  = $(DLFA_ROOT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO     = 10.08 11.34
export POST_MACRO_PLACE_TCL = $(DLFA_ROOT)/flow/scripts/top_pins.tcl
export TAPCELL_TCL          = $(DLFA_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL              = $(DLFA_ROOT)/flow/scripts/top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's own cells fill a few percent of the core, where the placer's
# routability mode only spreads them away from their pins without ever
# converging. Congestion is judged at global route instead.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(DLFA_ROOT)/flow/scripts/top_place.tcl
export HOLD_SLACK_MARGIN      = 0.10

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The spine, the capture branch and the tree builder's nets are set up in
# PRE_CTS_TCL. Repair waits for the register trees' balance and for the
# constraints read again with the built tree.
export PRE_CTS_TCL            = $(DLFA_ROOT)/flow/scripts/top_clocks.tcl
export POST_CTS_TCL           = $(DLFA_ROOT)/flow/scripts/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(DLFA_ROOT)/flow/scripts/top_route.tcl

# Decap cells break Metal1 spacing here, so fill is plain filler only.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
