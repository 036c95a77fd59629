# Scan chains stitched by location
# RCE_SCAN_CHAINS lists each clock domain with its chain count ("core_clk:16 fab_clk:1"); the chains take
# the scan_in and scan_out bits in that order. At the top, RCE_TILE_SCAN_CHAINS hardened chains of each
# tile copy join the first domain, two of them near the end of each of its chains. With RCE_SCAN_PORT_EDGE
# set, every chain ends on the domain's flop nearest its scan_out pin, so that the port's path is short
# in every mode.
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set band [expr {8 * [[placement_site] getHeight]}]

proc snake_order {insts band} {
  set rows [dict create]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend rows [expr {$y / $band}] [list $x $inst]
  }
  set order {}
  set westward 0
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set cells [lsort -integer -index 0 [dict get $rows $row]]
    if {$westward} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lappend order [lindex $cell 1]
    }
    set westward [expr {!$westward}]
  }
  return $order
}

proc split_by_x {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * [llength $keyed] / $count}]
    set last [expr {($i + 1) * [llength $keyed] / $count - 1}]
    set group {}
    foreach item [lrange $keyed $first $last] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
  }
  return $groups
}

# Net that a chain element drives, made if the output has none
proc driven_net {block term name} {
  set net [$term getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Reconnects a load, removing a tie cell that is left without loads
proc connect_load {block term net} {
  set old [$term getNet]
  if {$old != "NULL" && $old != $net} {
    $term disconnect
    set loads [expr {[llength [$old getITerms]] + [llength [$old getBTerms]]}]
    if {$loads == 1} {
      set driver [lindex [$old getITerms] 0]
      if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    } elseif {$loads == 0} {
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# Chain members by clock domain
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}

set domains {}
set chain_count 0
foreach entry $::env(RCE_SCAN_CHAINS) {
  lassign [split $entry :] clock count
  set members {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend members [$inst getName]
    }
  }
  lappend domains [list $clock $count $members]
  incr chain_count $count
}

set assigned [dict create]
foreach domain $domains {
  foreach name [lindex $domain 2] {
    dict incr assigned $name
  }
}
foreach name $scan_flops {
  if {![dict exists $assigned $name]} {
    utl::error FLW 940 "Scan flop $name is in none of the domains $::env(RCE_SCAN_CHAINS)."
  }
  if {[dict get $assigned $name] > 1} {
    utl::error FLW 941 "Scan flop $name is clocked from more than one domain."
  }
}

# Hardened chains of the tile copies, ordered by location
set tile_segments {}
set tile_chains [expr {[info exists ::env(RCE_TILE_SCAN_CHAINS)] ? $::env(RCE_TILE_SCAN_CHAINS) : 0}]
if {$tile_chains > 0} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend tiles [list $x $y $inst]
    }
  }
  foreach tile [lsort -integer -index 0 [lsort -integer -index 1 $tiles]] {
    for {set k 0} {$k < $tile_chains} {incr k} {
      lappend tile_segments [list [lindex $tile 2] $k]
    }
  }
}

# Flop nearest a scan_out pin
# The flow places the pins after this step. Until then, RCE_SCAN_PORT_EDGE names the die edge that they
# will take (left, right, bottom or top), and the distance to that edge stands in for the pin's.
proc nearest_flop {block insts bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] > 0 && [[lindex $pins 0] getPlacementStatus] ne "NONE"} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set die [$block getDieArea]
    switch $::env(RCE_SCAN_PORT_EDGE) {
      left { set x [$die xMin]; set y "" }
      right { set x [$die xMax]; set y "" }
      bottom { set x ""; set y [$die yMin] }
      top { set x ""; set y [$die yMax] }
    }
  }
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {($x eq "" ? 0 : abs($flop_x - $x)) + ($y eq "" ? 0 : abs($flop_y - $y))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Stitching
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-10s %8s  %s" chain domain flops "first ... last"]
set chain 0
set first_domain 1
foreach domain $domains {
  lassign $domain clock count members
  set insts {}
  foreach name $members {
    lappend insts [$block findInst $name]
  }
  set tails {}
  if {[info exists ::env(RCE_SCAN_PORT_EDGE)]} {
    for {set i 0} {$i < $count} {incr i} {
      set tail [nearest_flop $block $insts [$block findBTerm "scan_out\[[expr {$chain + $i}]\]"]]
      if {$tail eq ""} {
        utl::error FLW 944 "Domain $clock has fewer flops than its $count chains."
      }
      lappend tails $tail
      set insts [lsearch -all -inline -not -exact $insts $tail]
    }
  }
  set groups [split_by_x $insts $count]
  set segments_per_chain 0
  if {$first_domain && [llength $tile_segments] > 0} {
    set segments_per_chain [expr {[llength $tile_segments] / $count}]
    if {$segments_per_chain * $count != [llength $tile_segments]} {
      utl::error FLW 942 "[llength $tile_segments] tile chains do not share evenly over $count chains."
    }
  }

  for {set i 0} {$i < $count} {incr i} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 943 "Chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port."
    }
    set net [driven_net $block $scan_in "scan_chain${chain}_in"]
    set order [snake_order [lindex $groups $i] $band]
    foreach inst $order {
      connect_load $block [$inst findITerm SI] $net
      set net [driven_net $block [$inst findITerm QN] "[$inst getName]_scan_out"]
    }
    foreach segment [lrange $tile_segments [expr {$i * $segments_per_chain}] \
                       [expr {($i + 1) * $segments_per_chain - 1}]] {
      lassign $segment tile k
      connect_load $block [$tile findITerm "scan_in\[$k\]"] $net
      set net [driven_net $block [$tile findITerm "scan_out\[$k\]"] "[$tile getName]_scan_out$k"]
    }
    if {[llength $tails] > 0} {
      set tail [lindex $tails $i]
      connect_load $block [$tail findITerm SI] $net
      set net [driven_net $block [$tail findITerm QN] "[$tail getName]_scan_out"]
      lappend order $tail
    }
    connect_load $block $scan_out $net
    set length [llength $order]
    puts $report [format "%-6d %-10s %8d  %s ... %s  (+%d tile chains)" $chain $clock $length \
      [expr {$length ? [[lindex $order 0] getName] : "-"}] \
      [expr {$length ? [[lindex $order end] getName] : "-"}] $segments_per_chain]
    incr chain
  }
  set first_domain 0
}
close $report

puts "Scan stitch: [llength $scan_flops] flops in $chain_count chains"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
