# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for cce
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
DESIGN_JSON  ?= $(PROJECT_ROOT)/design.json

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = cce
export DESIGN_NICKNAME = cce
export PROJECT_ROOT
export FLOW_DIR

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; \
  root = os.path.dirname(os.path.abspath(sys.argv[1])); \
  print(" ".join(os.path.join(root, name) for name in json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/flow.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

# The platform adds its pad views whenever FOOTPRINT_TCL is set, and the
# block has no pads.
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS        = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS       = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The margin holds the TopMetal core ring and the supply taps outside it.
export CORE_UTILIZATION      = 52
export UTILIZATION_TOLERANCE = 1.0
export CORE_ASPECT_RATIO     = 0.625
export CORE_MARGIN           = 40.32
export REMOVE_ABC_BUFFERS    = 1
export MACRO_HALO            = 10

# Macros are placed through FOOTPRINT_TCL, which also keeps the flow's own pin
# placer away from the pins that pins.tcl places.
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS           = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS        = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/rows.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/taps.tcl
export TAP_WIDTH             = 8
export TAPS_NORTH            = 0.16667 0.5 0.83333
export TAPS_SOUTH            = 0.25 0.75

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
# Timing-driven placement keeps the buffers of its own repair, several
# thousand of them. The repair after placement then leaves about half the
# setup miss that it leaves after wirelength-driven placement.
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export SCAN_CHAINS           = 8
export LOCKUP_LATCH          = sg13g2_dllrq_1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/release_regions.tcl
export PLACE_TIMING_THREADS  = 8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5

# A few overflows left after the congestion iterations go on to detailed
# routing, whose own checker and the sign-off routing check judge the result.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. cts.tcl takes the SRAM clock
# pins off the tree and feeds them from a branch of their own, MACRO_CLOCK_LEAD
# ns ahead of the mean register leaf at the slow corner.
export CTS_CLUSTER_SIZE      = 8
export CTS_CLUSTER_DIAMETER  = 60
export CTS_BUF_DISTANCE      = 150
export CTS_THREADS           = 8

# Drive 16 buffers carry the trunks, and drive 4 buffers drive every leaf
# net. Each clock gate is copied for each group of its registers, and the
# ungated registers sit behind a delay cell in the gate's place. The trim then
# raises only the branches more than CTS_TRIM_SPREAD ns ahead of the latest
# register at the slow corner.
export CTS_TRUNK_BUF         = sg13g2_buf_16
export CTS_LEAF_BUF          = sg13g2_buf_4
export CTS_BUF_LIST          = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_GATE_GROUP        = 8
export CTS_GATE_DIAMETER     = 80
export CTS_GATE_DELAY_CELL   = sg13g2_dlygate4sd1_1
export CTS_TRIM_SPREAD       = 0.35
# Tree nets over CTS_TREE_SLEW ns at the slow corner estimate get repeaters,
# under the constraints' clock-path limit of 0.23 ns by the routed tree's
# margin.
export CTS_TREE_SLEW         = 0.19
# The lead is set at the placement estimate, aimed at the plan's 0.7 ns. With
# the fitted wire values the routed lead came out 0.05 ns under the estimate
# (run 025), and an estimate of 0.52 ns at the foot of a 0.6 +/- 0.1 ns window
# would leave it under the routed bound of 0.5 ns.
export MACRO_CLOCK_LEAD      = 0.7
export SKIP_CTS_REPAIR_TIMING = 1
# Routed nets come out longer than the global route estimate, so repair keeps
# margins on slack, slew and capacitance.
export HOLD_SLACK_MARGIN     = 0.1
export SETUP_SLACK_MARGIN    = 0.1
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20

# Repair at the global route estimate stays in. Without it, nets that the
# router takes round the lattice banks kept up to 0.74 pF on a drive 2 buffer
# and slews of 3.9 ns, and the routed setup slack was -2.65 ns.
export SKIP_INCREMENTAL_REPAIR = 0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break its rule M1.b.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
