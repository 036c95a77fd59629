# Clock latency, skew, port-register skew and clock-tree slew of one level in one mode and corner

source [file join [file dirname [info script]] timing_common.tcl]

set started [clock seconds]
set level $::env(RCE_LEVEL)
set mode $::env(RCE_MODE)
set corner $::env(RCE_CORNER)
set result [dict create level $level mode $mode corner $corner]

# Inputs
set netlist $::env(RCE_NETLIST)
set views [expr {$level eq "engine" ? [list $::env(RCE_TILE_VIEW)] : {}}]
set missing [need_files $netlist $::env(RCE_SPEF) $::env(RCE_SDC) {*}$views]
if {[llength $missing]} {
  dict set result missing $missing
  write_result $::env(RCE_RESULT) $result
  puts "FAIL $level $mode $corner: missing [join $missing {, }]"
  exit 1
}
read_corner_liberty $corner $mode [list $netlist]
foreach view $views {
  read_liberty $view
}
read_verilog $netlist
link_design [expr {$level eq "engine" ? "rce_engine" : "rce_tile"}]
read_spef $::env(RCE_SPEF)

# Clock slew limits that the SDC sets
# set_max_transition applies to clock paths when it names clocks with -clock_path, or with neither path flag.
set clock_slew_limits {}
proc record_slew_limit {command operation} {
  global clock_slew_limits
  set words [lrange $command 1 end]
  set flags [lsearch -all -inline -glob $words -*]
  set values [lsearch -all -inline -not -glob $words -*]
  if {"-data_path" in $flags && "-clock_path" ni $flags} {
    return
  }
  lassign $values limit objects
  foreach object $objects {
    if {![catch {get_property $object period}]} {
      lappend clock_slew_limits [get_name $object] $limit
    }
  }
}
trace add execution set_max_transition enter record_slew_limit
read_mode_sdc $mode $::env(RCE_SDC)
trace remove execution set_max_transition enter record_slew_limit
dict set result clock_slew_limits $clock_slew_limits
dict set result unannotated [llength [unannotated_drivers]]

# Latency at every register clock pin, midway between early and late
# Every register of the design is clocked on the rising edge. The tile copies at the top are left out here
# and reported by their clock pins below.
set latency {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "rce_tile"} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || ![finite $early] || ![finite $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set latency [get_full_name $cell] [list [get_name $clocks] [expr {($early + $late) / 2.0}] $early $late]
}

dict set result unclocked [llength $unclocked]
dict set result unclocked_names [lrange $unclocked 0 2]

set mean {}
set by_clock {}
set earliest {}
set latest {}
dict for {register entry} $latency {
  lassign $entry clock middle early late
  dict lappend by_clock $clock $middle
  dict lappend earliest $clock $early
  dict lappend latest $clock $late
}
foreach clock [lsort [dict keys $by_clock]] {
  set values [dict get $by_clock $clock]
  dict set mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set result latency $clock [list registers [llength $values] \
    min [format %.1f [tcl::mathfunc::min {*}$values]] mean [format %.1f [dict get $mean $clock]] \
    max [format %.1f [tcl::mathfunc::max {*}$values]] \
    spread [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] \
    early [format %.1f [tcl::mathfunc::min {*}[dict get $earliest $clock]]] \
    late [format %.1f [tcl::mathfunc::max {*}[dict get $latest $clock]]]]
}

# Skew on timed paths, as the timer reports it for each clock
foreach check {setup hold} {
  with_output_to_variable report "report_clock_skew -$check -digits 1"
  puts $report
  set clock ""
  foreach line [split $report "\n"] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> skew]} {
      dict set result skew $clock $check $skew
    }
  }
}

# Clock pins of the tile copies
foreach copy [get_cells -quiet -filter "ref_name == rce_tile" *] {
  foreach pin [get_pins -of_objects $copy] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[sta::is_clock $pin] && [finite $early] && [finite $late]} {
      dict set result copy_clock_pins [get_full_name $pin] [format %.1f [expr {($early + $late) / 2.0}]]
    }
  }
}

# Registers on port paths: first registers after an input, last registers before an output
# Paths from unclocked inputs (the raw resets, bounded by set_max_delay) and from ports held by case analysis
# have no budget against the mean, so they are left out.
set port_registers {}
proc cell_of {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1] {
  set register [cell_of [get_property $path endpoint]]
  if {[get_property $path startpoint_clock] ne "NULL" && $register ne ""} {
    dict set port_registers $register input
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set register [cell_of [get_property $path startpoint]]
  if {[get_property $path startpoint_clock] ne "NULL" && $register ne ""} {
    dict set port_registers $register output
  }
}

set skew_pct $::env(RCE_PORT_SKEW_PCT)
set skew_ps $::env(RCE_PORT_SKEW_PS)
set port_failures 0
foreach clock [dict keys $mean] {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {min($skew_pct / 100.0 * $period, $skew_ps)}]
  set count 0
  set worst 0.0
  set worst_register ""
  set over 0
  dict for {register side} $port_registers {
    if {![dict exists $latency $register]} {
      continue
    }
    lassign [dict get $latency $register] register_clock middle
    if {$register_clock ne $clock} {
      continue
    }
    incr count
    set offset [expr {$middle - [dict get $mean $clock]}]
    if {abs($offset) > $limit} {
      incr over
    }
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_register "$register ($side)"
    }
  }
  if {$over} {
    incr port_failures
  }
  dict set result port_skew $clock [list registers $count limit [format %.1f $limit] worst [format %.1f $worst] \
    over $over register $worst_register]
}
if {[dict size $port_registers] == 0} {
  incr port_failures
}
dict set result port_failures $port_failures

# Slew at every pin of the clock tree: buffers, gates, clock pins of registers and tile copies
set slew_failures 0
set slew_count {}
set slew_worst {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    continue
  }
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {$reference eq "rce_tile"} {
    set class tile_pin
  } elseif {[get_property $pin is_register_clock]} {
    set class register
  } elseif {[string match ICG* $reference]} {
    set class gate
  } else {
    set class tree
  }
  dict incr slew_count $class
  if {![dict exists $slew_worst $class] || $slew > [lindex [dict get $slew_worst $class] 0]} {
    dict set slew_worst $class [list $slew [get_full_name $pin]]
  }

  set limit ""
  foreach clock [get_property $pin clocks] {
    foreach {limited value} $clock_slew_limits {
      if {$limited eq [get_name $clock] && ($limit eq "" || $value < $limit)} {
        set limit $value
      }
    }
  }
  if {$limit ne "" && $slew > $limit} {
    incr slew_failures
    dict lappend result slew_over [list [get_full_name $pin] [format %.1f $slew] $limit]
  }
}
dict for {class count} $slew_count {
  lassign [dict get $slew_worst $class] slew pin
  dict set result slew $class [list $count [format %.1f $slew] $pin]
}
dict set result slew_failures $slew_failures

dict set result seconds [expr {[clock seconds] - $started}]
write_result $::env(RCE_RESULT) $result
puts "$level $mode $corner: [dict size $latency] registers, $port_failures port-skew and $slew_failures slew failures,\
  [dict get $result seconds] s"
