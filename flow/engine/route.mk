# Routing and finish of rce_engine
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(RCE_SCRIPTS)/engine_final_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RCE_SCRIPTS)/engine_grt.tcl

# Global routing keeps its result when overflow is left after ten extra iterations, so that the repair and
# the detailed router can run; the overflow is reported, and the detailed router's markers judge it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# The tiles' GDS is merged into the engine's
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# No repair after global routing in this pass: with 1,560 overflows left, each of the flow's incremental
# rounds after repair took longer than the first route (over 40 minutes in e07). Hold stands as repaired
# after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# ASAP7 has no antenna rules, and the flow's antenna round after an overflowed global route leaves the
# router with no routes to extract parasitics from (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export TNS_END_PERCENT = 10
export SKIP_LAST_GASP  = 1

# Detailed routing stops after its second pass, as in the tile, for the first pass through the flow.
export DETAILED_ROUTE_END_ITERATION = 1
