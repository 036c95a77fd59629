# After the tree: latency balance, port budgets against the built tree, setup and hold repair
set scripts [file dirname [info script]]

# Sinks that the tree builder dropped
source $scripts/engine_cts_sinks.tcl

# Latency balance
set_propagated_clock [all_clocks]
source $scripts/engine_cts_balance.tcl
detailed_placement

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(RCE_FUNC_SDC)
estimate_parasitics -placement

# Setup repair, scan chains in clock order, then hold repair with a margin
# The first hold pass stops with a few scan paths still short (RSZ-0064), and a second pass after
# legalization clears them.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT)
source $scripts/scan_order.tcl
repair_timing -hold -hold_margin $::env(RCE_HOLD_MARGIN_PS) -setup_margin 0
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(RCE_HOLD_MARGIN_PS) -setup_margin 0
detailed_placement
estimate_parasitics -placement

# Reports
foreach corner [session_corners] {
  puts [format "Corner %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
source $scripts/engine_cts_report.tcl
report_engine_clock_tree $::env(RCE_TREE_CLOCK) $::env(REPORTS_DIR)/4_clock_tree.rpt
