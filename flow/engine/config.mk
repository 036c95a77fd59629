# rce_engine, eight copies of the hardened rce_tile under the shared top
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RCE_ROOT := $(abspath $(FLOW_DIR)/..)
TILE_VIEWS = $(RCE_ROOT)/build/flow/tile/results/asap7/rce_tile/base

export PLATFORM    = asap7
export DESIGN_NAME = rce_engine
export RCE_SCRIPTS = $(FLOW_DIR)/scripts

# Sources and constraints
# The tile's RTL stays out: synthesis takes rce_tile as a black box from its abstract's Liberty.
export VERILOG_FILES ?= $(sort $(wildcard $(RCE_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(RCE_ROOT)/rtl/top/*.sv))
export SDC_FILE ?= $(WORK_HOME)/flow.sdc
export RCE_MODE_SDC_FILES ?= $(RCE_ROOT)/constraints/rce_engine.sdc $(RCE_ROOT)/constraints/rce_engine_shift.sdc
export RCE_SETUP_CHECK_SDC_FILES ?= $(RCE_ROOT)/constraints/rce_engine.sdc
export RCE_ASYNC_INPUTS = core_rst_n fab_rst_n

# Tile views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rce_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rce_tile_slow.lib

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_CANONICALIZE_TCL = $(RCE_SCRIPTS)/synth_keep.tcl
export POST_SYNTH_TCL         = $(RCE_SCRIPTS)/synth_counts.tcl
# RVT comes last, and the flow's dont-use list bars it: only the threshold-voltage ECO on the routed
# database takes it, for useful skew at clock buffers (vt_eco.tcl).
export ASAP7_USE_VT           = LVT SLVT RVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 888
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA              ?= 0

# Floorplan
export RCE_WEST_STRIP_UM   = 24
export RCE_EAST_STRIP_UM   = 24
export RCE_CHANNEL_UM      = 10
export RCE_EDGE_MARGIN_UM  = 2
export RCE_SPINE_WIRES     = 1225
export RCE_SPINE_TRACK_USE = 0.70
export RCE_MAX_CHANNEL_UM  = 12
export PRE_FLOORPLAN_TCL   = $(RCE_SCRIPTS)/engine_outline.tcl
export POST_FLOORPLAN_TCL  = $(RCE_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RCE_SCRIPTS)/engine_macros.tcl
export POST_MACRO_PLACE_TCL = $(RCE_SCRIPTS)/check_macros.tcl
export MACRO_ROWS_HALO_X   = 0.432
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(RCE_SCRIPTS)/engine_pdn.tcl
export POST_PDN_TCL        = $(RCE_SCRIPTS)/engine_bumps.tcl
export RCE_BUMP_PITCH_UM   = 50
export RCE_BUMP_PAD_UM     = 10
export RCE_TOP_M6_PITCH_UM = 8.64

# Placement
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PRE_IO_PLACEMENT_TCL          = $(RCE_SCRIPTS)/engine_pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(RCE_SCRIPTS)/engine_regions.tcl
export RCE_WEST_REGION_SPINE_UM      = 170
# The core ports, from the west edge into the spine (engine_regions.tcl)
export RCE_PORT_REGION_UM            = 72
# The response ingress, in a strip this wide halfway between tile 0's dispatch pins and the router pins
export RCE_INGRESS_REGION_UM         = 60
export GPL_KEEP_OVERFLOW             = 0
export DONT_BUFFER_PORTS             = 1
export PRE_RESIZE_TCL                = $(RCE_SCRIPTS)/engine_release_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RCE_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(RCE_SCRIPTS)/placed_checks.tcl
export POST_RESIZE_TCL               = $(RCE_SCRIPTS)/engine_place_repair.tcl
export RCE_MAX_WIRE_UM               = 100
export POST_DETAIL_PLACE_TCL         = $(RCE_SCRIPTS)/detail_checks.tcl
export RCE_SCAN_CHAINS               = core_clk:16 fab_clk:1
export RCE_TILE_SCAN_CHAINS          = 4
# Each chain ends on the flop nearest this edge, where the scan_out pins are
export RCE_SCAN_PORT_EDGE            = left
export PLACE_DENSITY_LB_ADDON        = 0.20
# Routability mode inflated the top's cells by 88% against the tiles' pin edges and diverged (GPL-0305).
export GPL_ROUTABILITY_DRIVEN        = 0

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rce_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rce_tile_fast.lib

include $(FLOW_DIR)/engine/cts.mk
include $(FLOW_DIR)/orfs_steps.mk
include $(FLOW_DIR)/engine/route.mk
