# Scan chains reordered on the built clock tree
# The chains are stitched by location before the tree exists. Once it is built, each run of top flops is
# reordered so that the flops of one leaf buffer follow each other and the leaves are visited from the
# latest clock arrival at the fast corner to the earliest. A hop then never captures much later than it
# launches. Where a hop still misses hold by more than a few buffers' worth, a lockup latch on the
# launching element's clock is put into it. Chain membership, the chains' ends and the long hops to the
# ports and tiles are kept.
set block [ord::get_db_block]

# Leaves whose fast-corner arrivals lie within one step are ordered by location alone. A larger step keeps
# the chain local and leaves the odd hop to the hold repair.
set level_step_ps 25.0

# A hop gets a buffer at its launching end where it is long, or where the launching output is on a path
# that misses setup, so that the scan wire does not load a functional output. The setup repair before
# this step may have put the old scan input behind a buffer of its own for the same reason.
set hop_buffer_um 30.0
set hop_buffer_slack_ps 0.0
set hop_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set long_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set lockup_slack_ps [expr {[info exists ::env(RCE_SCAN_LOCKUP_SLACK_PS)] ? $::env(RCE_SCAN_LOCKUP_SLACK_PS) : -15.0}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc is_lockup {inst} {
  return [string match scan_lockup_* [$inst getName]]
}

# Scan input, lockup latch or scan_out port that a chain net reaches through buffers
proc chain_sinks {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> k]} {
        lappend found [list tile $inst $k]
      } elseif {[is_lockup $inst] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc element_input {element} {
  lassign $element kind inst k
  switch $kind {
    flop { return [$inst findITerm SI] }
    latch { return [$inst findITerm D] }
    tile { return [$inst findITerm "scan_in\[$k\]"] }
  }
}

proc element_output {element} {
  lassign $element kind inst k
  switch $kind {
    flop { return [$inst findITerm QN] }
    latch { return [$inst findITerm Q] }
    tile { return [$inst findITerm "scan_out\[$k\]"] }
  }
}

proc element_clock {element} {
  lassign $element kind inst k
  return [[$inst findITerm [expr {$kind eq "tile" ? "core_clk" : "CLK"}]] getNet]
}

proc sta_pin {iterm} {
  return [get_pins [$iterm getName]]
}

proc location {iterm} {
  set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Net that an element drives, made if its output has none
proc output_net {block element} {
  set term [element_output $element]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$term getInst] getName]_scan_out"]
    $term connect $net
  }
  return $net
}

# Moves a scan input to a net. Buffers that drove only this input are removed with their nets.
proc reconnect {term net} {
  set old [$term getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $term disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads {}
      set driver "NULL"
      foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        } else {
          lappend loads $other
        }
      }
      if {[llength $loads] > 0 || $driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $next
    }
  }
  $term connect $net
}

# Elements of every chain in order, from its scan_in port
proc trace_chains {block} {
  set chains {}
  set chain 0
  while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set elements {}
    set net [$scan_in getNet]
    while {1} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        utl::error FLW 970 "Scan chain $chain reaches [llength $sinks] scan inputs from net [$net getName]."
      }
      set sink [lindex $sinks 0]
      if {[lindex $sink 0] eq "port"} {
        if {[[lindex $sink 1] getName] ne "scan_out\[$chain\]"} {
          utl::error FLW 971 "Scan chain $chain ends at [[lindex $sink 1] getName]."
        }
        break
      }
      lappend elements $sink
      set net [[element_output $sink] getNet]
    }
    lappend chains $elements
    incr chain
  }
  return $chains
}

# Reorder: each run of top flops keeps its first and last flop, which carry the long hops, and its
# interior is ordered by clock leaf
set chains [trace_chains $block]
set critical [dict create]
foreach elements $chains {
  foreach element $elements {
    set output [element_output $element]
    if {[get_property [sta_pin $output] slack_max] < $hop_buffer_slack_ps} {
      dict set critical [$output getId] 1
    }
  }
}

set chain 0
set hop_buffers 0
set reordered {}
set summary [dict create]
foreach elements $chains {
  set runs {}
  set run {}
  foreach element [concat $elements {{end}}] {
    if {[lindex $element 0] eq "flop"} {
      lappend run $element
    } else {
      if {[llength $run] > 3} {
        lappend runs $run
      }
      set run {}
    }
  }

  set leaves [dict create]
  set levels 0
  foreach run $runs {
    set first [lindex $run 0]
    set last [lindex $run end]
    set groups [dict create]
    foreach element [lrange $run 1 end-1] {
      set flop [lindex $element 1]
      set clock [sta_pin [$flop findITerm CLK]]
      set arrival [get_property $clock arrival_min_rise]
      set leaf [[element_clock $element] getName]
      dict lappend groups $leaf [list $element [location [$flop findITerm CLK]] $arrival]
      dict set leaves $leaf 1
    }

    # Leaves from the latest arrival down, cut into levels of one step
    set keyed {}
    dict for {leaf members} $groups {
      set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
      lappend keyed [list $latest $leaf]
    }
    set level_members {}
    set top ""
    foreach item [lsort -real -decreasing -index 0 $keyed] {
      lassign $item latest leaf
      if {$top eq "" || $top - $latest > $level_step_ps} {
        lappend level_members {}
        set top $latest
        incr levels
      }
      lset level_members end [concat [lindex $level_members end] [dict get $groups $leaf]]
    }

    # Nearest neighbour within each level, finishing a leaf before the next one
    set order [list $first]
    set here [location [element_input $first]]
    set here_leaf ""
    foreach members $level_members {
      while {[llength $members] > 0} {
        set best -1
        set best_cost 0
        set index 0
        foreach member $members {
          lassign $member element position
          set cost [distance $here $position]
          if {[[element_clock $element] getName] ne $here_leaf} {
            set cost [expr {$cost + 1000000000}]
          }
          if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
          }
          incr index
        }
        lassign [lindex $members $best] element here
        set here_leaf [[element_clock $element] getName]
        lappend order $element
        set members [lreplace $members $best $best]
      }
    }
    lappend order $last

    for {set i 1} {$i < [llength $order]} {incr i} {
      set source [lindex $order [expr {$i - 1}]]
      set input [element_input [lindex $order $i]]
      set net [output_net $block $source]
      set start [location [element_output $source]]
      set length [expr {[distance $start [location $input]] / double([$block getDbUnitsPerMicron])}]
      set long [expr {$length > $hop_buffer_um}]
      if {$long || [dict exists $critical [[element_output $source] getId]]} {
        set name "scan_buffer_[incr hop_buffers]"
        set buffer [odb::dbInst_create $block [expr {$long ? $long_buffer_master : $hop_buffer_master}] $name]
        $buffer setLocation {*}$start
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
      }
      reconnect $input $net
    }
    lappend reordered [list $chain $order]
  }
  dict set summary $chain [list [llength $elements] [dict size $leaves] $levels]
  incr chain
}
estimate_parasitics -placement

# Lockup latches where a hop still misses hold
set report [open $::env(REPORTS_DIR)/scan_order.rpt w]
puts $report [format "%-6s %8s %7s %7s %10s %9s %8s %8s" chain elements leaves levels "short hops" "long hops" lockups "hop um"]
set lockups 0
set lockup_names {}
set chain 0
foreach elements [trace_chains $block] {
  set up_hops 0
  set longest 0
  set long_hops 0
  set chain_lockups 0
  set previous ""
  foreach element $elements {
    if {$previous ne ""} {
      set input [element_input $element]
      set slack [get_property [sta_pin $input] slack_min]
      set length [distance [location [element_output $previous]] [location $input]]
      set longest [expr {max($longest, $length)}]
      if {$length > $hop_buffer_um * [$block getDbUnitsPerMicron]} {
        incr long_hops
      }
      if {$slack < 10.0} {
        incr up_hops
      }
      if {$slack < $lockup_slack_ps && [lindex $previous 0] ne "latch"} {
        set name "scan_lockup_${chain}_$chain_lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        lassign [location [element_output $previous]] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_out]
        [$latch findITerm Q] connect $net
        [$latch findITerm CLK] connect [element_clock $previous]
        [$latch findITerm D] connect [$input getNet]
        $input disconnect
        $input connect $net
        puts [format "Scan lockup %s: %s to %s, hold slack %.1f ps" $name [[lindex $previous 1] getName] \
          [[lindex $element 1] getName] $slack]
        incr chain_lockups
        incr lockups
        lappend lockup_names $name
      }
    }
    set previous $element
  }
  lassign [dict get $summary $chain] count leaves levels
  puts $report [format "%-6d %8d %7d %7d %10d %9d %8d %8.1f" $chain $count $leaves $levels $up_hops $long_hops $chain_lockups \
    [expr {$longest / double([$block getDbUnitsPerMicron])}]]
  incr chain
}
close $report
estimate_parasitics -placement

puts "Scan order: [llength $reordered] runs reordered by clock leaf, $hop_buffers hop buffers, $lockups lockup latches"

# Sign-off's structure check allows exactly the latches that this step put in, so the allow row follows
# the layout: the flow compares this file with the committed signoff/rce_engine.lockups.toml.
set stream [open $::env(RESULTS_DIR)/lockups.toml w]
puts $stream "# Scan lockup latches of rce_engine ($lockups), written by flow/scripts/scan_order.tcl after the clock tree"
if {$lockups > 0} {
  puts $stream "\[\[allow\]\]"
  puts $stream "what = \"latch\""
  puts $stream "names = \[[join [lmap name $lockup_names {format {"%s"} $name}] {, }]\]"
  puts $stream "reason = \"lockup latches that the scan reorder after the clock tree puts into a hop that would otherwise\
miss hold in shift; each holds its launching flop's value while that flop's clock is high and adds no shift cycle\""
}
close $stream
puts [exec cat $::env(REPORTS_DIR)/scan_order.rpt]
