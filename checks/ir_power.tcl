# Power of every instance of one level, for each virus run and each scope that the level stands for

source [file join [file dirname [info script]] ir_corner.tcl]
set block [ord::get_db_block]

# Constraints as sign-off reads them
set ::env(SIGNOFF_MODE) func
read_sdc $::env(IR_SDC)

# Clocks are propagated once the tree is built (the tree builder names its nets clknet_*). Before that, a
# propagated clock would see one unbuffered net with thousands of pins and inflate every flop's internal power.
if {[llength [get_nets -quiet clknet_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# Parasitics
# A routed database is extracted with the kit's rules, a placed one estimated from placement.
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Grid resistances for the drop analysis
# The platform leaves M8 and M9 without resistance. They get the value that sign-off takes.
set_layer_rc -layer M8 -resistance $::env(IR_M89_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(IR_M89_RESISTANCE)
set out [open $::env(IR_OUT)/resistance.tsv w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts $out "[$layer getName]\t[$layer getResistance]"
  }
}
close $out

# Scopes: the engine's own cells, or each placement of the tile
if {$::env(IR_LEVEL) eq "engine"} {
  set scopes [list top rce_engine_tb/dut]
} else {
  set scopes {}
  set stream [open $::env(IR_ENGINE_CELLS)]
  foreach line [split [read $stream] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "macro"} {
      lappend scopes [string map {\\ {}} $name] rce_engine_tb/dut/$name
    }
  }
  close $stream
}

set summary [open $::env(IR_OUT)/power.tsv w]
puts $summary "run\tscope\tpower_w\tpins\twaveform\tpropagated\tclock\tconstant\tother"
foreach {run saif} $::env(IR_SAIFS) {
  file mkdir $::env(IR_OUT)/$run
  foreach {scope path} $scopes {
    read_saif -scope $path $saif

    # Instance power at the run's activity
    set total 0.0
    set table [open $::env(IR_OUT)/$run/[regsub -all {[^A-Za-z0-9]+} $scope _].tsv w]
    foreach inst [sta::network_leaf_instances] {
      set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
      if {$power > 0} {
        puts $table "[[sta::sta_to_db_inst $inst] getName]\t$power"
        set total [expr {$total + $power}]
      }
    }
    close $table

    # Where the activity came from
    set origins [dict create saif 0 propagated 0 clock 0 constant 0 other 0]
    set pins 0
    foreach pin [get_pins -hierarchical *] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} {
        continue
      }
      incr pins
      set origin [lindex [get_property $pin activity] 2]
      if {![dict exists $origins $origin]} {
        set origin other
      }
      dict incr origins $origin
    }
    puts $summary [join [list $run $scope $total $pins {*}[dict values $origins]] \t]
    puts [format "%s %s: %.3f mW, %d pins, from the waveform %d" $run $scope [expr {$total * 1e3}] $pins \
      [dict get $origins saif]]
  }
}
close $summary
