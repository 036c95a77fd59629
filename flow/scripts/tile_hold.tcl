# Second hold repair after global routing, then setup again
# The flow's repair stops with a few scan inputs still inside the margin (RSZ-0064), where a chain runs
# from a free register into a gate moved later by the useful skew. Another round finishes them.
global_route -start_incremental
estimate_parasitics -global_routing
# Hold buffers keep the stage's setup margin. At zero, r09's round put 30.6 ps on req_bank_valid[3] ahead
# of the input buffer, which also feeds the bank 3 gate's enable, and that enable missed setup by 10.7 ps
# routed.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# The hold repair evidently checks the setup margin before it inserts a buffer, not after, and the setup
# repair of the flow runs before it. The last buffer on a shared input path can take setup well below the
# margin (48 ps of hold6186 on req_bank_valid[1] left take_count[4] at -4.4 ps), so setup is repaired
# once more without removing buffers, and hold after it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffer_removal \
  -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
