# Routing, finish and views of rce_tile

# Layer capacities for global routing only, and routing keep-outs at the die edge while routing
export PRE_GLOBAL_ROUTE_TCL  = $(RCE_SCRIPTS)/tile_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(RCE_SCRIPTS)/tile_route.tcl

# Hold is repaired after global routing, in the flow's repair and once more in tile_hold.tcl, with a
# margin for the flat timing at the top, which read hold inside a block 4 to 6 ps worse than the block alone.
export POST_GLOBAL_ROUTE_TCL = $(RCE_SCRIPTS)/tile_hold.tcl
export PRE_FINAL_REPORT_TCL  = $(RCE_SCRIPTS)/release_tree.tcl
export HOLD_SLACK_MARGIN  = 10
# Share of the slew and capacitance limits kept in reserve by tile_hold.tcl's second slew repair
export RCE_GRT_SLEW_RESERVE_PCT = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# Views of the routed tile, each corner in a session of its own from the functional SDC, without the
# clock port's driving cell
export RCE_VIEW_STAGE = 6_final
export RCE_VIEW_CORNERS  = slow fast typical
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

export SKIP_LAST_GASP = 1

# Threshold-voltage ECO on the routed database, ahead of the fill cells (finish_eco.tcl, vt_eco.tcl):
# r10b's routed setup misses (-8.4 ps at sign-off, -7.5 ps in the flow's extraction, the lane select's
# bank 0 address registers from req_bank and req_valid) are mended by flavour swaps alone, which keep every
# wire, with useful skew at bank 0's gated clock buffers. The margin covers the 0.9 ps by which the flow's
# extraction read r10b better than sign-off; hold stays above 3 ps, since the flat timing reads hold
# inside the tile about 1 ps worse than the tile alone.
export PRE_FILLCELL_TCL       = $(RCE_SCRIPTS)/finish_eco.tcl
export RCE_VT_ECO             = 1
export RCE_VT_SETUP_MARGIN_PS = 5
export RCE_VT_HOLD_FLOOR_PS   = 3
export RCE_VT_SKEW_LEVELS     = 2
