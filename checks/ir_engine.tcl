# Static drop of the engine's grid from the bumps, with the top's own cells and every tile's current at its pins
# No Liberty is read, so that every instance draws exactly the power given here.

read_db $::env(IR_OUT)/engine_ir.odb
set block [ord::get_db_block]
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set taps [dict create]
set stream [open $::env(IR_OUT)/taps.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] tap scope net_name x y
  dict set taps $tap [list $scope $net_name "$x $y"]
}
close $stream

set drops [open $::env(IR_OUT)/drop.tsv w]
puts $drops "run\twhere\tnet\tpower_w\tdrop_v\tx\ty\tinstance"

foreach run $::env(IR_RUNS) {
  # Top's own cells, times the margin
  set power [dict create]
  set top_power 0.0
  set stream [open $::env(IR_OUT)/$run/top.tsv]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name watts
    dict set power $name [expr {$scale * $watts}]
    set top_power [expr {$top_power + $scale * $watts}]
  }
  close $stream

  # Tiles' currents at their pins, from the tiles' analysis at the same margin
  set amps [dict create]
  set stream [open $::env(IR_TILE_TAPS)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] tap_run scope net_name x y current
    if {$tap_run eq $run} {
      dict set amps [list $scope $net_name "$x $y"] $current
    }
  }
  close $stream
  set tile_power [dict create]
  dict for {tap where} $taps {
    if {![dict exists $amps $where]} {
      utl::error FLW 1230 "$run: no current for the tap at [join $where { }]."
    }
    set watts [expr {[dict get $amps $where] * $supply}]
    dict set power $tap $watts
    set key [lrange $where 0 1]
    dict set tile_power $key [expr {([dict exists $tile_power $key] ? [dict get $tile_power $key] : 0.0) + $watts}]
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set_pdnsim_inst_power -inst $name -power [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
  }

  foreach net_name {VDD VSS} {
    set voltages $::env(IR_OUT)/$run/top.$net_name.voltage.csv
    analyze_power_grid -net $net_name -voltage_file $voltages

    # Worst of the top's cells, and worst tap of each tile
    set level [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set worst [dict create top {0.0 0 0 none}]
    set seen 0
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] name - - x y volts
      if {![dict exists $power $name]} {
        continue
      }
      incr seen
      set where [expr {[dict exists $taps $name] ? [lindex [dict get $taps $name] 0] : "top"}]
      if {[dict exists $taps $name] && [lindex [dict get $taps $name] 1] ne $net_name} {
        continue
      }
      set drop [format %.6f [expr {abs($level - $volts)}]]
      if {![dict exists $worst $where] || $drop > [lindex [dict get $worst $where] 0]} {
        dict set worst $where [list $drop $x $y $name]
      }
    }
    close $stream

    set expected 0
    dict for {name watts} $power {
      if {![dict exists $taps $name] || [lindex [dict get $taps $name] 1] eq $net_name} {
        incr expected
      }
    }
    if {$seen < $expected} {
      utl::error FLW 1231 "$run $net_name: [expr {$expected - $seen}] instances that draw current are not on the grid."
    }
    dict for {where entry} $worst {
      set watts [expr {$where eq "top" ? $top_power : [dict get $tile_power [list $where $net_name]]}]
      puts $drops [join [list $run $where $net_name $watts {*}$entry] \t]
    }
  }
}
close $drops
