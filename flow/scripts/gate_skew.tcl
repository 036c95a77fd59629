# Useful skew at the clock gates
# A gate's clock pin sits ahead of its registers in the tree, so an enable that comes from logic has less
# than a cycle. Where the enable misses setup, buffers in front of the gate's clock pin move the gate and
# its registers later, as far as the paths that start at those registers allow.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_margin 5.0
set skew_limit 60.0

# Registers on port paths keep their budgets only near the mean arrival, so a gate that clocks one moves
# no further than this past the mean.
set port_window 20.0

# Registers below a gate, through the buffers of its own tree
proc gate_registers {gate} {
  set registers {}
  set nets [list [get_nets -of_objects [get_pins $gate/GCLK]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend registers $cell
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$output ne "" && $output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $registers
}

proc worst_launch_slack {registers} {
  set worst 1e9
  foreach register $registers {
    foreach output [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc clock_arrival {register} {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# Mean arrival over every register
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e9} {
    lappend arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Registers on port paths: the first after an input and the last before an output
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_ports -quiet [get_full_name $pin]] eq ""} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[get_ports -quiet [get_full_name $pin]] eq ""} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# The step of one buffer is measured as it goes in. The first guess is the buffer's delay at the slow corner.
set moved 0
set inserted 0
set port_gates 0
set step 23.0
foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
  set gate_name [get_full_name $gate]
  set enable_pin [get_pins $gate_name/ENA]
  if {[get_property $enable_pin slack_max] >= $skew_margin} {
    continue
  }
  set registers [gate_registers $gate_name]
  set budget [expr {min($skew_limit, [worst_launch_slack $registers] - $skew_margin)}]
  set latest_port ""
  foreach register $registers {
    if {[dict exists $port_registers [get_full_name $register]]} {
      set arrival [clock_arrival $register]
      if {$latest_port eq "" || $arrival > $latest_port} {
        set latest_port $arrival
      }
    }
  }
  if {$latest_port ne ""} {
    set budget [expr {min($budget, $mean_arrival + $port_window - $latest_port)}]
    incr port_gates
  }

  set clock_pin [get_pins $gate_name/CLK]
  set start [get_property $clock_pin arrival_max_rise]
  set added 0.0
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  while {[get_property $enable_pin slack_max] < $skew_margin && $added + $step <= $budget} {
    set net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell $skew_buffer -net [get_full_name $net] -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_skew_$inserted -net_name gate_skew_net_$inserted
    incr inserted
    set now [expr {[get_property $clock_pin arrival_max_rise] - $start}]
    set step [expr {max($now - $added, 1.0)}]
    set added $now
  }
  if {$added > 0} {
    incr moved
    puts [format "Clock gate %s later by %.1f ps, enable slack %.1f ps" $gate_name $added \
      [get_property $enable_pin slack_max]]
  }
}
puts [format "Clock gates moved later: %d, with %d buffers; %d gates clock port registers; mean arrival %.1f ps" \
  $moved $inserted $port_gates $mean_arrival]
