# Global-route capacity of the engine's layers
# The spine's wires are long straight runs on M4 and M6, where the platform's uniform 0.25 holds back a
# quarter of the tracks that the detailed router can use. M2 and M3 keep more in reserve for the pin
# access of the spine's cells.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.1
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# Wire capacitance and margins for the repair after global routing
# On e14 the repair left weak drivers on long nets, such as the response crossbar's OR3x1 gates at 280 ps
# of slew, and setup read -6.8 ps after the repair but -52 ps once routed; the flow's TNS_END_PERCENT of 10
# left e15's OR3x1 gates at 254 ps of slew on 27 fF, on paths outside the worst tenth.
source [file join [file dirname [info script]] grt_cap_scale.tcl]

# Clock nets without the tree builder's double spacing
# With it, the trunk in the middle channel and the west strip's clock nets stay congested, and the router
# drops the rule net by net and starts its extra iterations again each time. The trunk and branches that
# engine_cts.tcl builds keep their own rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"
      && [[$net getNonDefaultRule] getName] ne $::env(RCE_CLOCK_RULE)} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 995 "Clock nets without a non-default rule: $cleared"

# The flow's incremental rounds route without -allow_congestion and stop on the overflow that the first
# route kept; after an incremental round with overflow the router also reports no routes to extract. With
# no repair after global routing they have nothing to reroute, so they are skipped.
if {[info commands ::rce_global_route] eq ""} {
  rename ::global_route ::rce_global_route
  proc ::global_route {args} {
    if {("-start_incremental" in $args || "-end_incremental" in $args)
        && [info exists ::env(SKIP_INCREMENTAL_REPAIR)] && $::env(SKIP_INCREMENTAL_REPAIR)} {
      return
    }
    uplevel 1 [list ::rce_global_route {*}$args]
  }
}

# Clock gates' data pins open to the repair
# The tree builder marks every clock gate dont_touch, and the repair then cannot buffer in front of a
# gate's enable or test enable (ODB-1211, RSZ-3006). The cloned gates of gate_clones.tcl share one enable
# net each, which the repair may need to buffer. The clock side stays out of the repair's reach as a clock
# net, and the dont-use list keeps the gates' masters.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 959 "Clock gates released from dont_touch: $released"
