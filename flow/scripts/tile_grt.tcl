# Global-route capacity of the tile's layers and keep-outs at the die edge
# The cells' pins are reached on M2, so the global router leaves most of M2 and M3 to the detailed router's
# pin access and takes M4 to M6 for the longer wires. The placer keeps the platform's uniform 0.25: with
# these values it would inflate the cells instead.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

# The flow's setup repair after global routing aims 15 ps past zero: on r08b the routed input paths into the
# lane select's bank registers read 13 ps worse than their global-route estimate (+1.0 ps there, -12.6 ps
# extracted). On r09 that gap came mostly from this stage's repair changing the clock tree, which
# post_cts.tcl now prevents, and the margin stays for the rest. Placement keeps the margin of zero.
set ::env(SETUP_SLACK_MARGIN) 15

# Clock nets at default spacing
# The double-spacing rule that the tree builder puts on the root nets of every gated tree is taken off
# before global routing. Those 486 nets hold 1% of the tile's pins, but with the rule the detailed route
# of r10b took 2 h 24 min and nine passes, and without it 26 minutes and seven.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

source [file join [file dirname [info script]] tile_keepouts.tcl]
