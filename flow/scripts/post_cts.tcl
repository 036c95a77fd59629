# After the tree: port budgets against the built tree's mean arrival, useful skew at the gates, setup repair
# Hold is repaired after global routing.
set ::clock_tree_built 1
read_sdc $::env(RCE_FUNC_SDC)
estimate_parasitics -placement
source $::env(RCE_SCRIPTS)/gate_skew.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
