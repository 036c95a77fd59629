# Repair on the routed database (ECO), ahead of the fill cells
# The repair after global routing works on estimated wires. Once routed, some nets come out longer or on
# thinner layers than the estimate, which leaves setup and slew misses that only the extracted wires show.
# This stage extracts the routed database, repairs slew, capacitance, setup and hold on it, places only the
# new and resized cells, routes the changed nets globally, and routes in detail either only the changed
# nets and the nets next to them, while every other net keeps its wires, or (RCE_ECO_ROUTE_ALL = 1) every
# signal net from its guides. It runs in the fill stage (finish_eco.tcl with RCE_ROUTE_ECO = 1), so that it
# can be repeated without the first detailed route. Neither level's flow uses it: on e16 the first way left
# the router with 335,000 markers at 20% of its first pass (12 um of neighbours), and the second routed
# other paths slow (-21.3 ps at 25 endpoints before, -23.4 ps at 47 after; e17, runs/e17-r13-eco.rst).
#
# RCE_ECO_SETUP_MARGIN_PS and RCE_ECO_HOLD_MARGIN_PS: margins of the repair
# Figures before and after, with the worst path of each: REPORTS_DIR/5_3_eco.rpt
# RCE_ECO_PRE_ROUTE_TCL, RCE_ECO_POST_ROUTE_TCL (optional): sourced ahead of the incremental global route
# (the tile's layer capacities and its keep-outs at the die edge) and after the detailed route
source $::env(SCRIPTS_DIR)/util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The fill stage does not set them: without, the repair took HB1xp67 delay cells as wire buffers on e14.
set_dont_use $::env(DONT_USE_CELLS)
set report [open $::env(REPORTS_DIR)/5_3_eco.rpt w]

source [file join [file dirname [info script]] extract_outside.tcl]
proc eco_extract {name} {
  rce_extract_outside $name
}

proc eco_figures {stream label} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set endpoints [sta::endpoint_violation_count max]
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set line [format "%-7s setup worst %8.1f ps at %5d endpoints, tns %10.1f ps; hold worst %7.1f ps; slew %4d pins, cap %4d pins" \
    $label $setup $endpoints $tns $hold $slew $cap]
  puts $stream $line
  utl::info FLW 996 $line
}

remove_fillers
if {[env_var_exists_and_non_empty RCE_ECO_PRE_ROUTE_TCL]} {
  source $::env(RCE_ECO_PRE_ROUTE_TCL)
}

# Extraction of the routed database
eco_extract 5_2_eco_before
eco_figures $report before
puts $report ""
puts $report "Worst setup path before the repair:"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/5_3_eco.rpt
set report [open $::env(REPORTS_DIR)/5_3_eco.rpt a]

# Each instance's master and location, and each net's pins, before the repair, to find what it changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# From here on the incremental global route follows every net that the repair changes.
global_route -start_incremental
repair_design -verbose

# A pin swap keeps the cell and its place, and a buffer removal merges two nets: the search below for
# changed cells would miss both, so neither is used. Rebuffering builds its trees from global routes, which
# on a routed database do not reach every pin, kept or rerouted (RSZ-0074 on the tile), so the setup repair
# sizes, swaps threshold voltage and clones gates only.
repair_timing -setup -setup_margin $::env(RCE_ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_pin_swap \
  -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(RCE_ECO_HOLD_MARGIN_PS) -setup_margin $::env(RCE_ECO_SETUP_MARGIN_PS) \
  -verbose

# Only new and resized cells move
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
      && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
    incr moved
  }
}
check_placement -verbose

# The nets on a changed cell and those whose pins changed (a cloned gate's first net loses loads to the
# clone), for the count
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $nets $name]
      && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set nets $name $net
  }
}
# Wires
# The detailed router routes every net that has a guide, and takes the wires that it finds as obstacles.
# So only the changed nets lose their wires and keep their guides (the incremental global route writes
# theirs); the others keep their wires, and their guides are set aside, so that the router leaves them
# alone. With every guide left in place, e14's first pass had 1.8 million markers at 60%; with every wire
# destroyed, the second route made other paths slow (e14: -52.1 ps before, -71.6 ps after).
# RCE_ECO_ROUTE_ALL = 1 routes every signal net again from its guide, as before.
# The router also rips up the kept nets next to a changed one where they collide, and then needs access
# points for their pins, which it does not find for every kept net (DRT-1231, 'Pin ... does not have access
# point', on the tile 8 um from a changed net). So the nets with a pin within RCE_ECO_NEIGHBOUR_UM of a
# changed cell are routed again as well.
set route_all [expr {[env_var_exists_and_non_empty RCE_ECO_ROUTE_ALL] && $::env(RCE_ECO_ROUTE_ALL)}]
set reach [ord::microns_to_dbu [expr {[env_var_exists_and_non_empty RCE_ECO_NEIGHBOUR_UM] ? $::env(RCE_ECO_NEIGHBOUR_UM) : 0}]]
set reroute $nets
if {$reach > 0} {
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  # Cells near a changed one, by a grid of buckets the size of the reach
  set buckets [dict create]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $reach}]} {$bx <= $x2 / $reach} {incr bx} {
      for {set by [expr {$y1 / $reach}]} {$by <= $y2 / $reach} {incr by} {
        dict lappend buckets $bx,$by $box
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [expr {$x / $reach}],[expr {$y / $reach}]
    if {![dict exists $buckets $key]} {
      continue
    }
    set near 0
    foreach box [dict get $buckets $key] {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"
      && ($route_all || [dict exists $reroute [$net getName]])} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
set line "Cells new or resized: [llength $changed] (moved otherwise: $moved), nets changed: [dict size $nets], nets routed again: $unrouted (within [ord::dbu_to_microns $reach] um of a changed cell)"
puts $report $line
utl::info FLW 997 $line
flush $report

global_route -end_incremental

# Guides of the nets that keep their wires, set aside
proc eco_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}
proc eco_restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $new setIsJumper $jumper
    $new setIsConnectedToTerm $to_term
  }
}
set set_aside [dict create]
if {!$route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set set_aside [$net getName] [eco_guides $net]
      $net clearGuides
    }
  }
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
# A pin that a kept wire now blocks stops the router with DRT-1231 ('No access point for INST/PIN'): that
# pin's net loses its wire, gets its guides back, and the router starts again.
# The error itself reads only 'DRT-1231': the pin's name comes from the router's log, copied to a file.
set route_log $::env(REPORTS_DIR)/5_3_eco_route.log
for {set round 1} {1} {incr round} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route {*}$route_args} message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  set pin_line ""
  regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_line
  if {$round >= 10 || $pin_line eq "" || ![regexp {^(.+)/([^/]+)$} $pin_line -> inst_name pin_name]} {
    utl::error FLW 987 "ECO detailed route, round $round: $message"
  }
  set inst [$block findInst $inst_name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL" || ![dict exists $set_aside [$net getName]]} {
    utl::error FLW 988 "ECO detailed route, round $round: no kept net on $inst_name/$pin_name ($message)"
  }
  set line "Round $round: $inst_name/$pin_name has no access point; [$net getName] is routed again"
  puts $report $line
  utl::info FLW 986 $line
  flush $report
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  eco_restore_guides $net [dict get $set_aside [$net getName]]
  dict unset set_aside [$net getName]
}
# The kept nets get their guides back.
dict for {name guides} $set_aside {
  eco_restore_guides [$block findNet $name] $guides
}
if {[env_var_exists_and_non_empty RCE_ECO_POST_ROUTE_TCL]} {
  source $::env(RCE_ECO_POST_ROUTE_TCL)
}

# Extraction after the repair, which a later stage in this session (vt_eco.tcl) reads too
eco_extract 5_2_eco_after
set ::eco_extracted 1
puts $report ""
eco_figures $report after
puts $report ""
puts $report "Worst setup path after the repair:"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/5_3_eco.rpt
