# Second slew repair after global routing, with a wider reserve (POST_GLOBAL_ROUTE_TCL)
# e16's routed slew misses at sign-off all lay on one net of the west reset copy's tree, a BUFx24 that
# drives 70 loads (the request crossbar's reset gating and cloned gates): 368 ps at SS against the 320 ps
# limit. The flow's slew repair comes before its setup repair, whose gate cloning hung the clones' inputs
# on that net afterwards: e16's final global route already read 327 ps there, and 571 ps at tile 0's
# dsp_tag[1], whose limit the tile views did not carry then. This pass repairs slew and capacitance once
# more on the estimate after the setup repair, with RCE_GRT_SLEW_RESERVE_PCT of the limits in reserve,
# places the new buffers and routes the changed nets globally; the guides of the other nets stay.
set reserve $::env(RCE_GRT_SLEW_RESERVE_PCT)
estimate_parasitics -global_routing
set before [sta::max_slew_violation_count]
global_route -start_incremental
repair_design -slew_margin $reserve -cap_margin $reserve -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
utl::info FLW 982 "Slew repair with $reserve% in reserve: slew misses at the limit $before before, [sta::max_slew_violation_count] after"
