# After the tree: port budgets against the built tree's mean arrival, then setup repair of the worst paths
# Hold is repaired after global routing: before it, a full hold repair spent 3,400 buffers on scan paths
# between gated branches and stalled.
set ::clock_tree_built 1
read_sdc $::env(RCE_FUNC_SDC)
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -setup_margin 0
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
