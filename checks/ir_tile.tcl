# Static drop inside the tile, with its supply pins held ideal, for each placement's power in each run
# No Liberty is read, so that every instance draws exactly the power of the table (the drop tool would
# otherwise take the power tool's own figure).

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] ir_supply.tcl]
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY_V)

set stream [open $::env(IR_OUT)/resistance.tsv]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] layer ohms
  [$tech findLayer $layer] setResistance $ohms
}
close $stream

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Supply pins and the layer below them, where the current leaves the pins
set pin_level 0
foreach port [[$block findNet VDD] getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set pin_level [expr {max($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$pin_level == 0} {
  utl::error FLW 1200 "The tile has no VDD pins to feed it."
}
set pin_layer [[$tech findRoutingLayer $pin_level] getName]
set below_layer [[$tech findRoutingLayer [expr {$pin_level - 1}]] getName]
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMin]]
set die_y [ord::dbu_to_microns [$die yMin]]

set drops [open $::env(IR_OUT)/drop.tsv w]
puts $drops "run\tscope\tnet\tpower_w\tdrop_v\tx\ty\tinstance"
set taps [open $::env(IR_OUT)/taps.tsv w]
puts $taps "run\tscope\tnet\tx\ty\tcurrent_a"

foreach table [lsort [glob $::env(IR_OUT)/*/*.tsv]] {
  set run [file tail [file dirname $table]]
  set scope [file rootname [file tail $table]]

  # Power of the placement, times the margin
  set power [dict create]
  set total 0.0
  set stream [open $table]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] name watts
    dict set power $name [expr {$scale * $watts}]
    set total [expr {$total + $scale * $watts}]
  }
  close $stream
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set_pdnsim_inst_power -inst $name -power [expr {[dict exists $power $name] ? [dict get $power $name] : 0.0}]
  }

  foreach net {VDD VSS} {
    set voltages $::env(IR_OUT)/$run/$scope.$net.voltage.csv
    set currents $::env(IR_OUT)/$run/$scope.$net.current.csv
    analyze_power_grid -net $net -voltage_file $voltages -enable_em -em_outfile $currents

    # Worst instance that draws current
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    set worst {0.0 0 0 none}
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] name - - x y volts
      if {[dict exists $power $name] && abs($level - $volts) > [lindex $worst 0]} {
        set worst [list [format %.6f [expr {abs($level - $volts)}]] $x $y $name]
      }
    }
    close $stream
    puts $drops [join [list $run $scope $net $total {*}$worst] \t]

    # Current through each via from the pins down, in the tile's own coordinates
    set drawn 0.0
    set stream [open $currents]
    gets $stream
    while {[gets $stream line] >= 0} {
      lassign [split $line ,] layer_a x_a y_a layer_b x_b y_b amps
      if {$layer_a eq $pin_layer && $layer_b eq $below_layer} {
        lassign [list $x_a $y_a] x y
      } elseif {$layer_b eq $pin_layer && $layer_a eq $below_layer} {
        lassign [list $x_b $y_b] x y
      } else {
        continue
      }
      puts $taps [join [list $run $scope $net [format %.4f [expr {$x - $die_x}]] [format %.4f [expr {$y - $die_y}]] $amps] \t]
      set drawn [expr {$drawn + $amps}]
    }
    close $stream
    if {abs($drawn * $supply - $total) > 0.01 * $total} {
      utl::error FLW 1201 [format "%s %s %s: the pins deliver %.3f mW of the %.3f mW drawn." $run $scope $net \
        [expr {$drawn * $supply * 1e3}] [expr {$total * 1e3}]]
    }
    file delete $currents
  }
}

close $drops
close $taps
