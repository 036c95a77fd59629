# Threshold-voltage ECO on the routed database, ahead of the fill cells
# The kit's three flavours of a cell share one layout, so a swap between them keeps every placement and
# every wire, and needs only a new GDS. Once routed and extracted, the last setup misses are mended here by
# such swaps alone, each kept only if it helps (the last hold misses too, see Hold below):
#  1. the capturing register or clock gate, and the cells of the worst path into it, from LVT to SLVT;
#  2. useful skew: the clock buffers between the capturing register and its clock gate (or up to
#     RCE_VT_SKEW_LEVELS buffers above it) from LVT to RVT, which delays its clock;
#  3. with RCE_VT_LAUNCH = 1, the buffers above the launching register, through its clock gate and one
#     level further, one flavour faster (RVT to LVT, LVT to SLVT).
# A swap stays only if the setup slack short of the margin, summed over the endpoints, shrinks, the worst
# setup slack does not fall, the worst hold slack stays above RCE_VT_HOLD_FLOOR_PS (or its own start, if
# lower), and no slew or capacitance miss is added. RVT cells are in the flow's dont-use list, so the flow's own repairs never
# take them; only this stage does.
#
# RCE_VT_SETUP_MARGIN_PS: endpoints below this slack are worked on (slow corner, extracted)
# Report: REPORTS_DIR/5_3_vt_eco.rpt
source $::env(SCRIPTS_DIR)/util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# A database made before RVT was in the flow's lists lacks its masters: their LEF is added here.
set libraries {}
foreach library [[ord::get_db] getLibs] {
  lappend libraries [$library getName]
}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[file rootname [file tail $lef]] ni $libraries} {
    read_lef -library $lef
  }
}

# Parasitics: the repair on the routed database, when it ran just before, leaves its extraction loaded.
source [file join [file dirname [info script]] extract_outside.tcl]
if {![info exists ::eco_extracted]} {
  rce_extract_outside 5_2_vt_eco
}

# With RCE_VT_REREAD_SDC = 1, the port budgets count from the routed tree's mean clock arrival, as
# sign-off reads them. The stage's SDC keeps the reference register that the tree step picked: on b01 the
# ECO then worked toward a figure 7 ps better than sign-off's, and on e26 it saw -2.1 ps of hold where
# sign-off read -4.8 ps.
if {[info exists ::env(RCE_VT_REREAD_SDC)] && $::env(RCE_VT_REREAD_SDC)} {
  set ::clock_tree_built 1
  read_sdc $::env(RCE_FUNC_SDC)
  set_propagated_clock [all_clocks]
}

# Hook scripts run inside a procedure: the state that the procedures below share is in ::vt.
namespace eval ::vt {}
set margin $::env(RCE_VT_SETUP_MARGIN_PS)
set ::vt::margin $margin
set ::vt::hold_floor $::env(RCE_VT_HOLD_FLOOR_PS)
set levels $::env(RCE_VT_SKEW_LEVELS)
set launch [expr {[info exists ::env(RCE_VT_LAUNCH)] && $::env(RCE_VT_LAUNCH)}]
set ::vt::report [open $::env(REPORTS_DIR)/5_3_vt_eco.rpt w]
set report $::vt::report

# The score is the total setup slack short of the margin, over the endpoints below it: swaps still count
# once every endpoint meets zero.
proc vt_state {} {
  set short 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::vt::margin] {
    set short [expr {$short + [get_property $path slack] - $::vt::margin}]
  }
  list [sta::worst_slack -max] $short [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}
proc vt_line {label state} {
  lassign $state setup tns hold slew cap
  format "%-8s setup worst %7.1f ps, tns %9.1f ps, %4d endpoints, %9.1f ps short of the margin; hold worst %6.1f ps; slew %3d pins, cap %3d pins" \
    $label $setup [sta::total_negative_slack -max] [sta::endpoint_violation_count max] $tns $hold $slew $cap
}

# The same cell in another flavour, if the libraries have it
proc vt_master {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL" || [get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $master
}

# One trial swap: kept if it helps, undone otherwise
set ::vt::kept 0
set ::vt::tried 0
proc vt_try {inst flavour why} {
  upvar #0 ::vt::report report ::vt::kept kept ::vt::tried tried ::vt::hold_floor hold_floor \
    ::vt::start_hold start_hold
  set master [vt_master $inst $flavour]
  if {$master eq ""} {
    return 0
  }
  set before [vt_state]
  set old [$inst getMaster]
  # Clock gates and tree buffers are dont-touch for the flow's repairs; a swap keeps their place and nets.
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells -quiet [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  incr tried
  set after [vt_state]
  lassign $before setup0 tns0 hold0 slew0 cap0
  lassign $after setup1 tns1 hold1 slew1 cap1
  set floor [expr {min($hold_floor, $start_hold)}]
  if {$tns1 > $tns0 + 0.05 && $setup1 >= $setup0 - 0.05 && $hold1 >= $floor && $slew1 <= $slew0 && $cap1 <= $cap0} {
    incr kept
    puts $report [format "  %-4s %-60s %-24s -> %-24s short %9.1f -> %9.1f, hold %6.1f" $why [$inst getName] \
      [$old getName] [$master getName] $tns0 $tns1 $hold1]
    $inst setDoNotTouch $touch
    return 1
  }
  puts $report [format "  (%s %s to %s undone: setup %.1f -> %.1f, short %.1f -> %.1f, hold %.1f -> %.1f, slew %d -> %d, cap %d -> %d)" \
    $why [$inst getName] [$master getName] $setup0 $setup1 $tns0 $tns1 $hold0 $hold1 $slew0 $slew1 $cap0 $cap1]
  replace_cell [get_cells -quiet [$inst getName]] [lindex [get_lib_cells */[$old getName]] 0]
  $inst setDoNotTouch $touch
  return 0
}

set start [vt_state]
set ::vt::start_hold [lindex $start 2]
puts $report [vt_line before $start]
utl::info FLW 978 [vt_line before $start]

# Clock buffers above a register's clock pin, nearest first, up to its clock gate or the given number
# With through_gates, a clock gate on the way is passed, not an end.
proc vt_clock_buffers {inst levels {through_gates 0}} {
  set buffers {}
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
        set clock_pin $iterm
      }
    }
  }
  set iterm $clock_pin
  while {$iterm ne "" && [llength $buffers] < $levels} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {$through_gates && [string match ICG* $driver_master]} {
      set iterm [$driver findITerm CLK]
      continue
    }
    if {![string match BUF* $driver_master]} {
      break
    }
    lappend buffers $driver
    set iterm ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set iterm $other
      }
    }
  }
  return $buffers
}

for {set pass 1} {$pass <= 4} {incr pass} {
  set kept_before $::vt::kept
  # Endpoints by name: a swap frees the path objects, so each path is found again before it is read.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  puts $report "Pass $pass: [llength $ends] endpoints below $margin ps"
  foreach end $ends {
    # An exact lookup: a pattern misses a hardened block's bus pins (g_tile[3].u_tile/req_addr[36]).
    set pin [sta::find_pin $end]
    if {$pin eq "NULL"} {
      set pin ""
    }
    if {$pin eq ""} {
      continue
    }
    set end_inst [sta::sta_to_db_inst [$pin instance]]
    if {$end_inst eq "NULL"} {
      continue
    }
    # 1. The capturing cell and the path's cells, to SLVT
    set path_insts {}
    set worst [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set start_pin [get_property $worst startpoint]
    set start_inst ""
    if {![$start_pin is_top_level_port]} {
      set start_inst [sta::sta_to_db_inst [$start_pin instance]]
    }
    foreach point [get_property $worst points] {
      set point_pin [get_property $point pin]
      if {[$point_pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$point_pin instance]]
      if {$inst ne "NULL" && $inst ne $end_inst && [[$inst getMaster] getType] eq "CORE"
          && [lsearch -exact $path_insts $inst] < 0} {
        lappend path_insts $inst
      }
    }
    vt_try $end_inst SL end
    foreach inst $path_insts {
      vt_try $inst SL path
    }
    # 2. Useful skew: the capture clock's buffers, to RVT
    foreach buffer [vt_clock_buffers $end_inst $levels] {
      vt_try $buffer R skew
    }
    # 3. The launching register's clock buffers one flavour faster, which also undoes a skew swap that
    #    an earlier endpoint took at the expense of this one
    if {$launch && $start_inst ni {"" NULL} && [[$start_inst getMaster] getType] eq "CORE"} {
      foreach buffer [vt_clock_buffers $start_inst [expr {$levels + 1}] 1] {
        set faster [dict get {L SL R L SL ""} [regsub {^.*_ASAP7_75t_} [[$buffer getMaster] getName] ""]]
        if {$faster ne ""} {
          vt_try $buffer $faster launch
        }
      }
    }
  }
  if {$::vt::kept == $kept_before || [sta::worst_slack -max] >= $margin} {
    break
  }
}

# Hold
# An endpoint below the hold floor gets its launching register one flavour slower (SLVT to LVT, LVT to
# RVT), which delays the data by a few ps and leaves the wires alone. The swap stays only if that
# endpoint's hold slack rises, the worst hold slack does not fall, the setup slack short of the margin
# does not grow, and no slew or capacitance miss is added.
proc vt_hold_slack {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# One cell one flavour slower for the hold endpoint `pin`, kept under the conditions above; `label` and
# `width` set the report line.
proc vt_hold_slower {inst pin label width} {
  set flavour [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
  set slower [dict get {SL L L R R ""} $flavour]
  set master [expr {$slower eq "" ? "" : [vt_master $inst $slower]}]
  if {$master eq ""} {
    return
  }
  set before [vt_state]
  set slack0 [vt_hold_slack $pin]
  set old [$inst getMaster]
  replace_cell [get_cells -quiet [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
  incr ::vt::tried
  set after [vt_state]
  set slack1 [vt_hold_slack $pin]
  lassign $before setup0 tns0 hold0 slew0 cap0
  lassign $after setup1 tns1 hold1 slew1 cap1
  if {$slack1 > $slack0 + 0.05 && $hold1 >= $hold0 - 0.05 && $tns1 >= $tns0 - 0.05 && $slew1 <= $slew0
      && $cap1 <= $cap0} {
    incr ::vt::kept
    puts $::vt::report [format "  %s %-*s %-24s -> %-24s slack %6.1f -> %6.1f, worst hold %6.1f" $label $width \
      [$inst getName] [$old getName] [$master getName] $slack0 $slack1 $hold1]
  } else {
    puts $::vt::report [format "  (%s %s to %s undone: slack %.1f -> %.1f, worst hold %.1f -> %.1f, short %.1f -> %.1f)" \
      $label [$inst getName] [$master getName] $slack0 $slack1 $hold0 $hold1 $tns0 $tns1]
    replace_cell [get_cells -quiet [$inst getName]] [lindex [get_lib_cells */[$old getName]] 0]
  }
}
# The endpoints below the hold floor, by name: a swap frees the path objects, so each endpoint's pin is
# found again before it is read.
proc vt_hold_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $::vt::hold_floor -sort_by_slack] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}
set hold_ends [vt_hold_ends]
puts $report "Hold: [llength $hold_ends] endpoints below $::vt::hold_floor ps"
foreach end $hold_ends {
  set pin [sta::find_pin $end]
  if {$pin eq "NULL"} {
    continue
  }
  set start_pin [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] startpoint]
  if {[$start_pin is_top_level_port]} {
    continue
  }
  set start_inst [sta::sta_to_db_inst [$start_pin instance]]
  if {$start_inst eq "NULL" || [[$start_inst getMaster] getType] ne "CORE"} {
    continue
  }
  vt_hold_slower $start_inst $pin hold 60
}

# Hold on the data path
# With RCE_VT_HOLD_PATH = 1, an endpoint still below the hold floor, such as one launched from an input
# port, which has no register to slow (e26: rtr_rsp_data[23] into the response ingress, -4.8 ps at SS in
# sign-off), gets the cells of its worst hold path one flavour slower, nearest the endpoint first, until it
# reaches the floor. Each swap is kept under the same conditions as above.
proc vt_hold_path_cells {pin} {
  set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
  if {$path eq ""} {
    return {}
  }
  set end_inst [sta::sta_to_db_inst [$pin instance]]
  set start_pin [get_property $path startpoint]
  set start_inst [expr {[$start_pin is_top_level_port] ? "" : [sta::sta_to_db_inst [$start_pin instance]]}]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$point_pin instance]]
    if {$inst eq "NULL" || $inst eq $end_inst || $inst eq $start_inst
        || [[$inst getMaster] getType] ne "CORE" || [lsearch -exact $cells $inst] >= 0} {
      continue
    }
    set cells [linsert $cells 0 $inst]
  }
  return $cells
}
if {[info exists ::env(RCE_VT_HOLD_PATH)] && $::env(RCE_VT_HOLD_PATH)} {
  set hold_ends [vt_hold_ends]
  puts $report "Hold on the data path: [llength $hold_ends] endpoints below $::vt::hold_floor ps"
  foreach end $hold_ends {
    set pin [sta::find_pin $end]
    if {$pin eq "NULL"} {
      continue
    }
    foreach inst [vt_hold_path_cells $pin] {
      set slack0 [vt_hold_slack $pin]
      if {$slack0 eq "" || $slack0 >= $::vt::hold_floor} {
        break
      }
      vt_hold_slower $inst $pin "hold path" 55
    }
  }
}

set end [vt_state]
puts $report "Swaps kept: $::vt::kept of $::vt::tried tried"
puts $report [vt_line after $end]
utl::info FLW 979 "Threshold-voltage ECO: $::vt::kept of $::vt::tried swaps kept; [vt_line after $end]"
puts $report ""
puts $report "Worst setup path after the swaps:"
close $report
report_checks -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $::env(REPORTS_DIR)/5_3_vt_eco.rpt
