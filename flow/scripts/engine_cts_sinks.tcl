# Clock sinks that the stock tree builder dropped
# clock_tree_synthesis, given the register slices and gated nets by -clk_nets, can leave a sink of a net it
# rebuilds unconnected: on e26 the clock pins of two clock gate clones (23 registers unclocked, found by
# sign-off's equivalence check); on e24 one gate. engine_cts.tcl records every sink of those nets
# (::cts_sinks, pin name to net name) before the builder runs. Here each sink left without a net joins the
# net of its nearest sink from the same recorded net, which is a leaf of the same branch, and the latency
# balance that follows treats it like the others. The step stops if a recorded sink is still unconnected
# or if a sink has no connected neighbour.
if {![info exists ::cts_sinks]} {
  utl::error FLW 1270 "No record of the clock sinks from before the tree (engine_cts.tcl)."
}
proc cts_sink_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
set by_net [dict create]
dict for {name net} $::cts_sinks {
  dict lappend by_net $net $name
}
set lost 0
set mended {}
dict for {net names} $by_net {
  set connected {}
  set dropped {}
  foreach name $names {
    set iterm [cts_sink_iterm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 1271 "Clock sink $name of $net is gone after the tree."
    }
    if {[$iterm getNet] eq "NULL"} {
      lappend dropped $iterm
    } else {
      lappend connected $iterm
    }
  }
  foreach iterm $dropped {
    incr lost
    if {![llength $connected]} {
      utl::error FLW 1272 "Clock sink [[$iterm getInst] getName] of $net has no connected neighbour."
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach other $connected {
      lassign [[$other getInst] getLocation] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    $iterm connect [$best getNet]
    lappend mended "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> [[$best getNet] getName]"
  }
}
set open 0
dict for {name net} $::cts_sinks {
  if {[[cts_sink_iterm $name] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 1273 "$open clock sinks still unconnected after the tree."
}
utl::info FLW 1274 "Clock sinks dropped by the tree builder and reconnected: $lost of [dict size $::cts_sinks]"
foreach line $mended {
  puts "  $line"
}
