# After the tree: port budgets against the built tree's mean arrival, useful skew at the gates, setup repair
# Hold is repaired after global routing.
set ::clock_tree_built 1
read_sdc $::env(RCE_FUNC_SDC)
estimate_parasitics -placement
source $::env(RCE_SCRIPTS)/gate_skew.tcl
detailed_placement

# The tree stays as built from here on. Every input and output budget counts from the clock of one
# register (the reference pin that the SDC picked above), and sign-off picks that register again on the
# routed tile. Left free, r09's setup repair after global routing swapped the four buffers from the root to
# clkbuf_leaf_32, which lie on that register's clock path, to SLVT. Every input path then looked about 12 ps
# better than sign-off saw it, and the read select's offer gate and the lane select's bank 3 gate, whose
# clocks come through the same buffers, had 17 ps less for their enables.
set tree_cells [get_cells -hierarchical * -filter "ref_name=~ICG*"]
foreach pin [get_pins -hierarchical */Y] {
  if {[sta::is_clock $pin] && [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]} {
    lappend tree_cells [get_cells -of_objects $pin]
  }
}
set_dont_touch $tree_cells
puts "Clock tree cells kept as built: [llength $tree_cells]"
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
