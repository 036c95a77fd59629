# Latency balance of the built core clock tree, tiles included
# Every group of sinks on one net is brought up to the latest group's arrival by delay buffers, placed as
# high in the tree as the groups below allow. A tile pin counts with its internal latency, midway between
# the shortest and longest clock tree path of its timing view, so the tiles' registers meet the top's.
# Arrivals are averaged over the corners of RCE_BALANCE_CORNERS. The tile's internal latency scales less
# from slow to fast than the top's buffers, so a balance at one corner leaves the tiles off at the other.
source [file join [file dirname [info script]] engine_cts_common.tcl]

set ::balance_clock $::env(RCE_TREE_CLOCK)
set ::balance_corners $::env(RCE_BALANCE_CORNERS)
set ::delay_cell [[ord::get_db] findMaster $::env(RCE_DELAY_BUFFER)]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tree below a net: {instance input child_net} for each buffer or gate, and the sink pins
proc clock_tree_of {net} {
  set nodes {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set child ""
    if {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [sta_pin $output]]} {
          set child [$output getNet]
        }
      }
    }
    if {$child ne ""} {
      lappend nodes [list $inst $iterm $child]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sinks $iterm
    }
  }
  return [list $nodes $sinks]
}

# Arrival of a sink group: registers by their clock pins, tiles with the view's internal latency
proc group_arrival {sinks} {
  global balance_clock balance_corners
  set times {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set pin [sta_pin $iterm]
    foreach corner $balance_corners {
      set arrival [clock_arrival $pin $balance_clock $corner]
      if {![llength $arrival]} {
        continue
      }
      set time [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      if {[[$inst getMaster] isBlock]} {
        lassign [view_clock_insertion [[$inst getMaster] getName] [[$iterm getMTerm] getName] $corner] \
          shortest longest
        set time [expr {$time + ($shortest + $longest) / 2.0}]
      }
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Latest sink group below a net, for that net and every net below it
proc latest_below {net} {
  global latest direct
  lassign [clock_tree_of $net] nodes sinks
  set found {}
  if {[llength $sinks]} {
    set found [group_arrival $sinks]
    dict set direct [$net getName] $found
  }
  foreach node $nodes {
    set below [latest_below [lindex $node 2]]
    if {$below ne "" && ($found eq "" || $below > $found)} {
      set found $below
    }
  }
  dict set latest [$net getName] $found
  return $found
}

proc update_latest {net} {
  global latest direct
  set latest [dict create]
  set direct [dict create]
  sta::worst_slack_cmd max
  return [latest_below $net]
}

# A chain of buffers from a net to some of its pins, placed at the pins' centre. The last stage may be a
# stronger cell where it drives a group of sinks.
proc insert_chain {net pins count {last_cell ""}} {
  global delay_cell delay_chains
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    $iterm disconnect
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set input_net $net
  for {set index 1} {$index <= $count} {incr index} {
    incr delay_chains
    set cell [expr {$index == $count && $last_cell ne "" ? $last_cell : $delay_cell}]
    set buffer [odb::dbInst_create $block $cell clk_delay_$delay_chains]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block clk_delay_${delay_chains}_out]
    $output_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $input_net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $output_net
      }
    }
    set input_net $output_net
  }
  foreach iterm $pins {
    $iterm connect $input_net
  }
}

proc tree_nets {net} {
  set nets [list $net]
  foreach node [lindex [clock_tree_of $net] 0] {
    lappend nets {*}[tree_nets [lindex $node 2]]
  }
  return $nets
}

set ::delay_chains 0
set source_net [[[ord::get_db_block] findBTerm $::balance_clock] getNet]
set branch_cell [[ord::get_db] findMaster $::env(RCE_BRANCH_BUFFER)]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Long clock wires
# The tree builder leaves a few nets with a load 70 um or more from its driver. Their slew is set by the
# wire, so it is nearly as large at the typical corner as at the slow one, and routing on M2 and M3 raises
# it further. On a net of any clock's tree with a load over RCE_CLOCK_SLEW_PS, the loads beyond
# RCE_CLOCK_WIRE_UM from the driver get a buffer of their own. Leaves and inner nets alike: on full7 an
# inner net of the west register tree (clknet_2_3__leaf_clk_register_west_0_out_regs) fed leaf and delay
# buffers at 62 to 72 ps here and 80 to 102 ps once routed, at SS; the delay buffers on it took 46 to 49 ps
# against the 25 ps a buffer that the balance plans with, and nine port registers below them arrived up to
# 40.6 ps after the mean at FF. The trunk's nets, which carry the clock rule, are left alone.
set limit [ord::microns_to_dbu $::env(RCE_CLOCK_WIRE_UM)]
set split 0
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets {*}[tree_nets [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]]
  }
}
foreach net $clock_nets {
  lassign [clock_tree_of $net] nodes sinks
  set loads [concat $sinks [lmap node $nodes {lindex $node 1}]]
  if {![llength $loads] || [$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set worst 0
  foreach iterm $loads {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  if {$worst <= $::env(RCE_CLOCK_SLEW_PS)} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    insert_chain $net $far 1 $branch_cell
    incr split
  }
}
if {$split} {
  global_connect
  estimate_parasitics -placement
}
puts "Clock leaves split for slew: $split"

# Level by level from the clock port, every subtree whose latest group lies more than half a delay step
# before the target gets a chain, then timing is updated and its children are judged again.
set target [update_latest $source_net]
set step $::env(RCE_DELAY_STEP_PS)
set level [lindex [clock_tree_of $source_net] 0]
set depth 0
set inserted 0
while {[llength $level]} {
  incr depth
  set next {}
  set chains {}
  foreach node $level {
    set net [lindex $node 2]
    set before [dict get $::latest [$net getName]]
    if {$before ne ""} {
      set count [expr {int(($target - $before) / $step + 0.5)}]
      if {$count > 0} {
        insert_chain [[lindex $node 1] getNet] [list [lindex $node 1]] $count
        incr inserted $count
        lappend chains [list $net $count $before]
      }
    }
    lappend next {*}[lindex [clock_tree_of $net] 0]
  }
  if {[llength $chains]} {
    global_connect
    estimate_parasitics -placement
    update_latest $source_net
    # The step is measured again on the chains just inserted, for the levels below.
    set added 0
    set buffers 0
    foreach chain $chains {
      lassign $chain net count before
      set added [expr {$added + [dict get $::latest [$net getName]] - $before}]
      incr buffers $count
    }
    set step [expr {$added / $buffers}]
    puts [format "Clock balance level %d: %d chains, %d delay buffers, %.1f ps a buffer" $depth [llength $chains] \
      $buffers $step]
  }
  set level $next
}

# Sinks beside subtrees
# Where a net drives sinks and tree cells together, the sinks alone can be early. They get a chain of their
# own, whose last stage drives them.
set mixed 0
foreach net [tree_nets $source_net] {
  lassign [clock_tree_of $net] nodes sinks
  if {![llength $nodes] || ![llength $sinks] || ![dict exists $::direct [$net getName]]} {
    continue
  }
  set count [expr {int(($target - [dict get $::direct [$net getName]]) / $step + 0.5)}]
  if {$count > 0} {
    insert_chain $net $sinks $count $branch_cell
    incr inserted $count
    incr mixed
  }
}
if {$mixed} {
  global_connect
  estimate_parasitics -placement
  update_latest $source_net
}
puts "Clock balance: $mixed sink groups beside subtrees delayed"

# Fine trim of the tile branches
# One delay buffer is a coarse step for the tiles, which hold most of the engine's registers. Each driver
# of tile pins is therefore sized within RCE_TRIM_BUFFERS to bring its tiles nearest the target.
proc block_drivers {net} {
  lassign [clock_tree_of $net] nodes sinks
  set found {}
  foreach node $nodes {
    set child [lindex $node 2]
    set blocks 0
    foreach iterm [lindex [clock_tree_of $child] 1] {
      incr blocks [[[$iterm getInst] getMaster] isBlock]
    }
    if {$blocks} {
      lappend found [list [lindex $node 0] $child]
    }
    lappend found {*}[block_drivers $child]
  }
  return $found
}

foreach driver [block_drivers $source_net] {
  lassign $driver inst net
  set sinks [lindex [clock_tree_of $net] 1]
  set best [$inst getMaster]
  set best_error ""
  foreach name $::env(RCE_TRIM_BUFFERS) {
    $inst swapMaster [[ord::get_db] findMaster $name]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set error [expr {abs([group_arrival $sinks] - $target)}]
    if {$best_error eq "" || $error < $best_error} {
      set best [$inst getMaster]
      set best_error $error
    }
  }
  $inst swapMaster $best
  puts [format "Clock trim: %s sized to %s, %.1f ps from the target" [$inst getName] [$best getName] $best_error]
}
estimate_parasitics -placement
puts [format "Clock balance: target %.1f ps over %s, %d delay buffers" $target $::balance_corners $inserted]

# Hold the balance
# Timing repair would otherwise swap the trunk's buffers to faster ones when they lie on a launch path.
proc hold_tree {net} {
  foreach node [lindex [clock_tree_of $net] 0] {
    [lindex $node 0] setDoNotTouch 1
    hold_tree [lindex $node 2]
  }
}
hold_tree $source_net
