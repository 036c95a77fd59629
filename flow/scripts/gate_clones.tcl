# Clock gate cloning ahead of the tree
# A word gate of the top clocks 64 to 104 registers. Given one gate, the tree builder hangs it above a
# tree of its own (two levels and about 100 ps at SS on e18c), so that the gate's clock pin arrives some
# 150 ps before the port registers that the input budgets count from, and the enable, which comes from a
# port through four cells, misses the gate's setup check by 8 ps. Each gate is therefore cloned once for
# every group of at most RCE_GATE_CLONE_SINKS registers, the groups cut by location; each clone (of
# RCE_GATE_CLONE_MASTER) sits at its group's centre and drives its registers without a tree, so that its
# clock pin arrives one gate delay ahead of them. Every clone reads the gate's own clock, enable and test
# enable (the last through a buffer of RCE_GATE_CLONE_SE_BUFFER for each gate), so each register's clock is
# the same function as before. The clones' output nets are left out of
# the tree builder's list (::gate_clone_nets), and the latency balance then delays each gate's branch as a
# whole.

# Sink groups of at most `size` pins, by recursive bisection along the wider axis
proc gate_clone_groups {pins size} {
  set count [llength $pins]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed {}
  foreach iterm $pins {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round(double($count) * $first_groups / $groups))}]
  return [concat [gate_clone_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [gate_clone_groups [lrange $sorted $cut end] $size]]
}

# Clone every clock gate whose clock pin is on `clock_net`
proc clone_clock_gates {clock_net size master_name se_master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set se_master [[ord::get_db] findMaster $se_master_name]
  if {$master eq "NULL" || $se_master eq "NULL"} {
    utl::error FLW 960 "Clock gate master $master_name or buffer $se_master_name not found."
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set ::gate_clone_nets {}
  set gates 0
  set clones 0
  foreach iterm [$clock_net getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gclk [$gate findITerm GCLK]
    set gated_net [$gclk getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set sinks {}
    set other 0
    foreach load [$gated_net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {[[$load getMTerm] getSigType] eq "CLOCK" && ![[[$load getInst] getMaster] isBlock]} {
        lappend sinks $load
      } else {
        incr other
      }
    }
    if {$other > 0} {
      utl::error FLW 961 "[$gate getName]: $other loads of its gated clock are no register clock pins."
    }
    set groups [gate_clone_groups $sinks $size]
    set pins {}
    foreach term {CLK ENA SE} {
      set net [[$gate findITerm $term] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 962 "[$gate getName]/$term is not connected."
      }
      dict set pins $term $net
    }
    # Test enable: one buffer a gate drives the gate and its clones, so that the scan enable keeps the load
    # that it had; the flow's repair cannot buffer in front of a clock gate's pins (ODB-1211).
    if {[llength $groups] > 1} {
      set se_net [odb::dbNet_create $block "[$gate getName]_se"]
      set se_buffer [odb::dbInst_create $block $se_master "[$gate getName]_se_buffer"]
      foreach it [$se_buffer getITerms] {
        if {[$it isInputSignal]} {
          $it connect [dict get $pins SE]
        } elseif {[$it isOutputSignal]} {
          $it connect $se_net
        }
      }
      [$gate findITerm SE] disconnect
      [$gate findITerm SE] connect $se_net
      dict set pins SE $se_net
      lassign [$gate getLocation] x y
      $se_buffer setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
      $se_buffer setPlacementStatus PLACED
    }
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set clone $gate
        set net $gated_net
        if {[$gate getMaster] ne $master} {
          $gate swapMaster $master
        }
      } else {
        set clone [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
        set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
        $net setSigType CLOCK
        dict for {term input} $pins {
          [$clone findITerm $term] connect $input
        }
        [$clone findITerm GCLK] connect $net
        foreach load $group {
          $load disconnect
          $load connect $net
        }
        incr clones
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [$load getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {($sum_x / [llength $group] - [$master getWidth] / 2) / $site_width * $site_width}]
      set y [expr {$sum_y / [llength $group] / $row_height * $row_height}]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend ::gate_clone_nets [$net getName]
      incr index
    }
    incr gates
  }
  puts "Clock gates on [$clock_net getName]: $gates gates cloned into [expr {$gates + $clones}], at most $size registers each ($master_name)"
  return $clones
}
