# Second hold repair after global routing
# The flow's repair stops with a few scan inputs still inside the margin (RSZ-0064), where a chain runs
# from a free register into a gate moved later by the useful skew. Another round finishes them.
global_route -start_incremental
estimate_parasitics -global_routing
# Hold buffers may use the setup margin, down to zero.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
