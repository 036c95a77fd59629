# After the tree: port budgets against the built tree's mean arrival, then setup repair of the worst tenth
# Hold is repaired after global routing. Clock-gate enables that still miss after the gates' useful skew
# stall a full repair, so it stops at the worst tenth.
set ::clock_tree_built 1
read_sdc $::env(RCE_FUNC_SDC)
estimate_parasitics -placement
source $::env(RCE_SCRIPTS)/gate_skew.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -setup_margin 0 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
