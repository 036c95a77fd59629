# rce_tile, hardened once and placed eight times in rce_engine
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RCE_ROOT := $(abspath $(FLOW_DIR)/..)

export PLATFORM    = asap7
export DESIGN_NAME = rce_tile
export RCE_SCRIPTS = $(FLOW_DIR)/scripts

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(RCE_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(RCE_ROOT)/rtl/tile/*.sv))
export SDC_FILE ?= $(WORK_HOME)/flow.sdc
export RCE_MODE_SDC_FILES ?= $(RCE_ROOT)/constraints/rce_tile.sdc $(RCE_ROOT)/constraints/rce_tile_shift.sdc
export RCE_SETUP_CHECK_SDC_FILES ?= $(RCE_ROOT)/constraints/rce_tile.sdc

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_CANONICALIZE_TCL = $(RCE_SCRIPTS)/synth_keep.tcl
# RVT comes last, and the flow's dont-use list bars it: only the threshold-voltage ECO on the routed
# database takes it, for useful skew at clock buffers (vt_eco.tcl).
export ASAP7_USE_VT           = LVT SLVT RVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 888
# On the first RTL an empty adder map with -noabc gave -170 ps at global placement, against -243 ps with
# the stock adder map and ABC, and -256 ps (and 48,000 instances) with ABC_AREA = 1.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA              ?= 0
export POST_SYNTH_TCL         = $(RCE_SCRIPTS)/synth_counts.tcl

# Floorplan
export RCE_UTILIZATION_PCT = 52
export RCE_ASPECT_RATIO    = 1.5
export PRE_FLOORPLAN_TCL   = $(RCE_SCRIPTS)/tile_outline.tcl
export POST_FLOORPLAN_TCL  = $(RCE_SCRIPTS)/tile_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(RCE_SCRIPTS)/check_macros.tcl
export PDN_TCL             = $(RCE_SCRIPTS)/tile_pdn.tcl
export POST_PDN_TCL        = $(RCE_SCRIPTS)/check_supply.tcl

# Placement
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M3 M5
export PRE_IO_PLACEMENT_TCL          = $(RCE_SCRIPTS)/tile_pins.tcl
# The one-bit controls with the widest fan-out, req_valid into the lane select's bank address muxes and
# dsp_valid into the drain's gate enables, sit next to the clock pin at the middle of the edge, where that
# logic is placed. At the west end of the edge the clean build of 0e17357 missed setup by 25 ps at 49 bank
# address registers, 46 um of wire and four buffers from req_valid's pin.
export RCE_PIN_ORDER = room_entry room_slot wq_push wq_grant ev_alloc ev_merge ev_drop \
                       req_addr req_id req_tag req_bank req_bank_valid req_valid \
                       core_clk \
                       dsp_valid wtr_valid wtr_id wtr_tag wtr_data rst_n tile_id scan_en scan_in scan_out \
                       dsp_tag dsp_echo dsp_data dsp_credit arv_valid arv_tag rd_grant rd_valid rd_addr rd_tag
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(RCE_SCRIPTS)/tile_edge_keepout.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RCE_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(RCE_SCRIPTS)/placed_checks.tcl
export POST_RESIZE_TCL               = $(RCE_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(RCE_SCRIPTS)/detail_checks.tcl
export RCE_SCAN_CHAINS               = core_clk:4
export PLACE_DENSITY_LB_ADDON        = 0.20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

include $(FLOW_DIR)/tile/cts.mk
include $(FLOW_DIR)/tile/route.mk
include $(FLOW_DIR)/orfs_steps.mk
