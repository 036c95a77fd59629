# Routing and finish of rce_engine
export HOLD_SLACK_MARGIN   = 10
# Repair after global routing aims 25 ps past the limit: on e13 the response crossbar's paths, met on the
# global route's estimate, came out up to 99 ps short once routed.
export SETUP_SLACK_MARGIN  = 25
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(RCE_SCRIPTS)/engine_final_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RCE_SCRIPTS)/engine_grt.tcl
# A second slew repair after the flow's setup repair (engine_grt_slew.tcl)
export POST_GLOBAL_ROUTE_TCL    = $(RCE_SCRIPTS)/engine_grt_slew.tcl
export RCE_GRT_SLEW_RESERVE_PCT = 20
export RCE_GRT_SLEW_BUFFER      = BUFx12f_ASAP7_75t_L
# Slew at the tiles' inputs after the repair: 80% of the views' 320 ps limit, the reserve above
export RCE_GRT_BLOCK_SLEW_PS    = 256
# Wire capacitance of the global route's estimate, against e14's extraction of its long nets
export RCE_GRT_CAP_SCALE    = 1.2

# Global routing keeps its result when overflow is left after ten extra iterations, so that the repair and
# the detailed router can run; the overflow is reported, and the detailed router's markers judge it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# The tiles' GDS is merged into the engine's
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# Repair after global routing: slew, capacitance and setup on the routed estimate. e07 skipped it with
# 1,560 overflows left, since each incremental round then took longer than the first route, and its
# routed netlist kept 809 slew misses.
export SKIP_INCREMENTAL_REPAIR = 0

# ASAP7 has no antenna rules, and the flow's antenna round after an overflowed global route leaves the
# router with no routes to extract parasitics from (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP  = 1

# Repair on the routed database, ahead of the fill cells (finish_eco.tcl)
# The last setup misses are mended by threshold-voltage swaps alone (vt_eco.tcl), which keep every wire.
# The repair that reroutes (route_eco.tcl) is not used: the detailed router rips up kept wires near a
# changed net and then stops on their pins (DRT-1231), with the neighbours within 12 um routed again it
# had 335,000 markers at 20% of its first pass, and routed again whole from the guides e16 went from
# -21.3 ps at 25 endpoints to -23.4 ps at 47 (e17; runs/e17-r13-eco.rst).
export PRE_FILLCELL_TCL       = $(RCE_SCRIPTS)/finish_eco.tcl
export RCE_VT_ECO             = 1
export RCE_VT_SETUP_MARGIN_PS = 5
export RCE_VT_HOLD_FLOOR_PS   = 3
# The ECO reads the functional SDC again on the routed tree, and mends hold on the data path too, for
# endpoints launched from input ports (vt_eco.tcl).
export RCE_VT_REREAD_SDC      = 1
export RCE_VT_HOLD_PATH       = 1
export RCE_VT_SKEW_LEVELS     = 2
# On e18 a skew swap for the core ports' gates (a west leaf buffer to RVT) delayed the request crossbar's
# lane 0 registers that it also clocks, and their path into tile 3 went from -1.8 to -9.9 ps: the
# launching registers' buffers are tried one flavour faster as well.
export RCE_VT_LAUNCH          = 1
