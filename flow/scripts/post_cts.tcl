# After the tree: port budgets against the built tree's mean arrival, then setup and hold repair
set ::clock_tree_built 1
read_sdc $::env(RCE_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
