# ============================================================================
# config.mk : ORFS settings for the dlfa_carrier partition
# ============================================================================

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dlfa_carrier
export DESIGN_NICKNAME = dlfa_carrier

export DLFA_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export NUM_CORES  = 8

SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK      = RM_IHPSG13_1P_1024x32_c2_bm_bist
STD_LIB   = $(PLATFORM_DIR)/lib/sg13g2_stdcell

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(BANK).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STD_LIB)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(STD_LIB)_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(BANK)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(STD_LIB)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(BANK)_typ_1p20V_25C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

export SDC_FILE      = $(DLFA_ROOT)/flow/dlfa_carrier/flow.sdc
export DLFA_FUNC_SDC = $(DLFA_ROOT)/constraints/dlfa_carrier_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES          ?= $(sort $(wildcard $(DLFA_ROOT)/rtl/*.v))
export SYNTH_HIERARCHICAL      = 1
export SYNTH_KEEP_MODULES      = dlfa_clock_gate dlfa_sram_1p1024x32
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 9434
export REMOVE_ABC_BUFFERS      = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core from the routed cell area at 16 descriptors. The first synthesis
# gave this estimate:
#   logic at synthesis                      0.368 mm2
#   scan flops, 4,697 at 14.5 um2 more      0.436 mm2
#   placement repair, 1.5% as at 24         0.443 mm2 (24 gave 0.490 placed)
#   clock tree, hold buffers and repair     0.531 mm2 (20% more)
# With the banks' 0.561 mm2 at 53%, that is 2.060 mm2 (1757.76 x 1171.80 um).
# A first pass on that core placed 0.449 mm2 and had 0.510 mm2 at global
# routing (52.0%), 14% more than placed. The core is trimmed to 2.033 mm2,
# 1746.24 x 1164.24 um (3,638 sites by 308 rows) at 1.5:1, which leaves 0.3
# points below 53% for repair. The center band is then 491.32 um. The die
# is exactly 1.5:1, 1761.48 x 1174.32 um. Its height is a whole number of
# 0.42 um tracks, so that the top can stack partitions on its track grid,
# and the core's corner lies on the 0.48 x 0.42 um grid, 7.68 um from the
# west edge and 5.04 um from the south edge. The floorplan moves the lower
# edge up to the 3.78 um row grid at 7.56 um (IFP-0028), so the core has
# 307 rows.
export DIE_AREA  = 0 0 1761.48 1174.32
export CORE_AREA = 7.68 5.04 1753.92 1169.28

export MAKE_TRACKS         = $(DLFA_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(DLFA_ROOT)/flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(DLFA_ROOT)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS      = $(DLFA_ROOT)/flow/scripts/carrier_pins.tcl

# The x halo is also the gap between the two bank columns, which it closes
# to cells. The y halo on the pin rows is short, so the read data flops can
# sit beside the bank pins.
export MACRO_PLACEMENT_TCL = $(DLFA_ROOT)/flow/scripts/carrier_macros.tcl
export MACRO_PLACE_HALO    = 20.16 10.08
export TAPCELL_TCL         = $(DLFA_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL             = $(DLFA_ROOT)/flow/scripts/carrier_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.05

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DLFA_ROOT)/flow/scripts/carrier_scan.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock buffers too, so leaves hold
# eight sinks. Left to choose, the tree builder takes sg13g2_buf_16 for
# every buffer (1,081 of them in release 1.1, 14.7 mW). Leaves are driven by
# sg13g2_buf_4 and the branches by sg13g2_buf_4 or sg13g2_buf_8, with 200 um
# legs, which gave the lowest insertion of the trials. CTS_ARGS replaces the
# separate CTS variables, so every setting is given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4

# Port budgets follow the built tree, so timing is repaired only after the
# SDC has been read again in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DLFA_ROOT)/flow/scripts/carrier_post_cts.tcl
export DLFA_FLOW_SDC          = $(DLFA_ROOT)/flow/dlfa_carrier/flow.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Antenna diodes at the bank pins, which the banks' LEF gives no gate area
export PRE_GLOBAL_ROUTE_TCL = $(DLFA_ROOT)/flow/scripts/carrier_route.tcl

# Slew is repaired once more after the stage's hold and antenna repairs,
# with a margin for the detailed router's detours past the Metal4 spans
export POST_GLOBAL_ROUTE_TCL = $(DLFA_ROOT)/flow/scripts/carrier_grt_slew.tcl

# Late clock branches and hold at the fast corner are checked once more on
# extracted parasitics
export POST_DETAIL_ROUTE_TCL = $(DLFA_ROOT)/flow/scripts/carrier_post_route.tcl
export DLFA_CLOCK_LATE       = 0.08
export DLFA_HOLD_MARGIN      = 0.05

# The clock buffers that the post-route hook took out are destroyed before
# the fill cells are placed.
export PRE_FILLCELL_TCL = $(DLFA_ROOT)/flow/scripts/carrier_fill_prep.tcl

# Fill only: decap cells placed after routing break Metal1 spacing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
