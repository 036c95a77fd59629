# Clock tree figures of the engine: register arrivals, tile balance, port registers, skew and cells
source [file join [file dirname [info script]] engine_cts_common.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers at the ends of a group of ports, by their clock pins
proc port_register_clock_pins {ports} {
  set instances {}
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set limit [expr {20 * [llength $ports]}]
  if {[llength $inputs]} {
    foreach path [find_timing_paths -from $inputs -group_path_count $limit -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![llength [get_ports -quiet [get_full_name $pin]]]} {
        lappend instances [get_full_name [$pin instance]]
      }
    }
  }
  if {[llength $outputs]} {
    foreach path [find_timing_paths -to $outputs -group_path_count $limit -endpoint_path_count 20] {
      set pin [get_property $path startpoint]
      if {![llength [get_ports -quiet [get_full_name $pin]]]} {
        lappend instances [get_full_name [$pin instance]]
      }
    }
  }
  set pins {}
  foreach name [lsort -unique $instances] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin]} {
      lappend pins $clock_pin
    }
  }
  return $pins
}

# Cells of a clock tree below a net, by master: buffers, inverters and gates down to the sinks
proc clock_tree_cells {net counts_name cells_name} {
  upvar $counts_name counts
  upvar $cells_name cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $name]} {
      continue
    }
    dict incr counts $name
    lappend cells [$iterm getInst]
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        clock_tree_cells [$output getNet] counts cells
      }
    }
  }
}

proc report_engine_clock_tree {clock report_file} {
  set block [ord::get_db_block]
  set out [open $report_file w]
  sta::worst_slack_cmd max
  set registers [register_clock_pins $clock]
  set west [port_register_clock_pins [get_ports {core_req* core_rsp*}]]
  set east [port_register_clock_pins [get_ports rtr_*]]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend tiles [list $inst [[$iterm getMTerm] getName]]
        }
      }
    }
  }

  puts $out "Clock tree of $clock"
  puts $out [format "%d registers of the top, %d port registers west, %d east, %d hardened blocks" \
    [llength $registers] [llength $west] [llength $east] [llength $tiles]]
  foreach corner [session_corners] {
    set arrivals {}
    foreach pin $registers {
      set times [clock_arrival $pin $clock $corner]
      if {[llength $times]} {
        dict set arrivals [get_full_name $pin] [mean $times]
      }
    }
    set values [dict values $arrivals]
    set top_mean [mean $values]
    puts $out ""
    puts $out "Corner $corner (ps, midway between early and late)"
    puts $out [format "  top registers   mean %6.1f  min %6.1f  max %6.1f  range %5.1f" $top_mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    foreach {side pins} [list west $west east $east] {
      set offsets {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} {
          lappend offsets [expr {[dict get $arrivals $name] - $top_mean}]
        }
      }
      if {[llength $offsets]} {
        puts $out [format "  port registers %-4s %4d  from the mean %+6.1f to %+6.1f" $side [llength $offsets] \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      }
    }
    foreach pair [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles] {
      lassign $pair inst pin_name
      set pin [get_pins [$inst getName]/$pin_name]
      set times [clock_arrival $pin $clock $corner]
      lassign [view_clock_insertion [[$inst getMaster] getName] $pin_name $corner] shortest longest
      set inside [expr {($shortest + $longest) / 2.0}]
      set registers_at [expr {[mean $times] + $inside}]
      puts $out [format "  %-18s pin %6.1f  view %5.1f to %5.1f  registers %6.1f  from the top's mean %+6.1f" \
        [$inst getName] [mean $times] $shortest $longest $registers_at [expr {$registers_at - $top_mean}]]
    }
  }

  puts $out ""
  foreach corner [session_corners] {
    puts $out "Skew at $corner, hardened blocks with their internal latency"
    with_output_to_variable skew [list report_clock_skew -setup -corner $corner -include_internal_latency -digits 1]
    puts $out $skew
  }

  puts $out ""
  set worst 0
  set worst_pin ""
  set clock_pins [lmap pair $tiles { get_pins [[lindex $pair 0] getName]/[lindex $pair 1] }]
  foreach other [all_clocks] {
    lappend clock_pins {*}[register_clock_pins [get_name $other]]
  }
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "Worst clock slew at a register or tile clock pin, any clock and corner: %.1f ps at %s" $worst $worst_pin]

  set roots [list $clock]
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock} {
      lappend roots [get_name $other]
    }
  }
  set bands {}
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
      lappend bands [$obstruction getBBox]
    }
  }
  foreach root $roots {
    set counts [dict create]
    set cells {}
    clock_tree_cells [[$block findBTerm $root] getNet] counts cells
    set in_bands 0
    foreach inst $cells {
      set box [$inst getBBox]
      foreach band $bands {
        if {[$box xMax] > [$band xMin] && [$box xMin] < [$band xMax] && [$box yMax] > [$band yMin] && [$box yMin] < [$band yMax]} {
          incr in_bands
          break
        }
      }
    }
    puts $out ""
    puts $out "Clock tree cells below $root, [llength $cells] in all, $in_bands under the reserved M6 bands"
    puts $out "(inverters without a load are the tree builder's dummy loads)"
    dict for {master count} [lsort -stride 2 $counts] {
      puts $out [format "  %-24s %5d" $master $count]
    }
  }
  close $out

  set stream [open $report_file]
  puts [read $stream]
  close $stream
}
