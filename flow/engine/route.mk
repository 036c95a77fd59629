# Routing and finish of rce_engine
export HOLD_SLACK_MARGIN   = 10
# Repair after global routing aims 25 ps past the limit: on e13 the response crossbar's paths, met on the
# global route's estimate, came out up to 99 ps short once routed.
export SETUP_SLACK_MARGIN  = 25
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(RCE_SCRIPTS)/engine_final_rc.tcl
export PRE_GLOBAL_ROUTE_TCL = $(RCE_SCRIPTS)/engine_grt.tcl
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

# The repair on the routed database (route_eco.tcl) is not in the engine's flow: this OpenROAD's detailed
# router routes every net again after it, which on e14 undid its setup repair (-52.1 ps before, -71.6 ps
# after; runs/e14-e15-engine-route-eco.rst).
