# Useful skew at the clock gates
# A gate's clock pin sits ahead of its registers in the tree, so an enable that comes from logic has less
# than a cycle. Where the enable misses setup, buffers in front of the gate's clock pin move the gate and
# its registers later, as far as the paths that start at those registers allow.
set skew_buffer BUFx4_ASAP7_75t_L
set skew_step 14.0
set skew_margin 10.0
set skew_limit 60.0

proc worst_launch_slack {gate} {
  set worst 1e9
  set gated_net [get_nets -of_objects [get_pins $gate/GCLK]]
  foreach clock_pin [get_pins -of_objects $gated_net -filter "direction==input"] {
    set register [get_cells -of_objects $clock_pin]
    foreach output [get_pins -of_objects $register -filter "direction==output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set moved 0
set inserted 0
foreach gate [get_cells -hierarchical * -filter "ref_name=~ICG*"] {
  set gate_name [get_full_name $gate]
  set enable_slack [get_property [get_pins $gate_name/ENA] slack_max]
  if {$enable_slack eq "" || $enable_slack >= 0} {
    continue
  }
  set room [expr {[worst_launch_slack $gate_name] - $skew_margin}]
  set wanted [expr {min(-$enable_slack + $skew_margin, $skew_limit, $room)}]
  set count [expr {int($wanted / $skew_step)}]
  if {$count < 1} {
    continue
  }
  set clock_pin [get_pins $gate_name/CLK]
  lassign [[sta::sta_to_db_inst $gate] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell $skew_buffer -net [get_full_name $net] -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_skew_$inserted -net_name gate_skew_net_$inserted
    incr inserted
  }
  incr moved
}
puts "Clock gates moved later: $moved, with $inserted buffers"
