# Engine database for the drop analysis: bump feeds, grid resistances, and current taps on the tiles' pins
# The drop tool puts the whole current of a hardened block on one node of its supply pins. So each tile's
# current is drawn instead by small tap cells on its pins, at the vias where the tile's own analysis
# found the current leaving them. The tap cells are new masters, which the timer cannot take in the same
# session, so this database is written out and analysed in another.

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] ir_supply.tcl]

set stream [open $::env(IR_OUT)/resistance.tsv]
foreach line [split [string trim [read $stream]] \n] {
  lassign [split $line \t] layer ohms
  [$tech findLayer $layer] setResistance $ohms
}
close $stream

# Tap masters, one for each kind of supply, with a pin on the tiles' pin layer
set pin_layer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [[[$inst getMaster] findMTerm VDD] getMPins] {
      foreach box [$pin getGeometry] {
        set pin_layer [$box getTechLayer]
      }
    }
    break
  }
}
if {$pin_layer eq ""} {
  utl::error FLW 1220 "No tile with a VDD pin in [file tail $::env(IR_ODB)]."
}
set library [odb::dbLib_create [ord::get_db] ir_taps $tech]
set side [ord::microns_to_dbu 0.054]
foreach {net_name kind} {VDD POWER VSS GROUND} {
  set master [odb::dbMaster_create $library ir_tap_$net_name]
  $master setWidth $side
  $master setHeight $side
  $master setType CORE
  set term [odb::dbMTerm_create $master $net_name INOUT $kind]
  odb::dbBox_create [odb::dbMPin_create $term] $pin_layer 0 0 $side $side
  $master setFrozen
  set tap_master($net_name) $master
}

# Taps at the vias below each tile's pins, placed by the copy's orientation
set positions [dict create]
set stream [open $::env(IR_TILE_TAPS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] run scope net_name x y
  dict set positions $scope $net_name "$x $y" 1
}
close $stream

set index [open $::env(IR_OUT)/taps.tsv w]
puts $index "tap\tscope\tnet\tx\ty"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set scope [regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$inst getName]] _]
  if {![dict exists $positions $scope]} {
    utl::error FLW 1221 "The tile's analysis has no taps for [$inst getName]."
  }
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach pin [[$master findMTerm $net_name] getMPins] {
      lappend pins {*}[$pin getGeometry]
    }
    foreach point [dict keys [dict get $positions $scope $net_name]] {
      lassign $point x y
      set x [ord::microns_to_dbu $x]
      set y [ord::microns_to_dbu $y]

      # The tile's database and the engine's view of it must agree on the pins.
      set on_pin 0
      foreach pin_box $pins {
        if {[$pin_box xMin] <= $x && $x <= [$pin_box xMax] && [$pin_box yMin] <= $y && $y <= [$pin_box yMax]} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        utl::error FLW 1225 "The tap at ($point) lies on no $net_name pin of [$master getName]; the tile's database and its view differ."
      }
      switch [$inst getOrient] {
        R0 { }
        MX { set y [expr {$height - $y}] }
        MY { set x [expr {$width - $x}] }
        R180 { lassign [list [expr {$width - $x}] [expr {$height - $y}]] x y }
        default { utl::error FLW 1222 "[$inst getName] is placed [$inst getOrient]; taps follow R0, MX, MY and R180 only." }
      }
      set tap [odb::dbInst_create $block $tap_master($net_name) ir_tap_[incr count]]
      $tap setLocation [expr {[$box xMin] + $x - $side / 2}] [expr {[$box yMin] + $y - $side / 2}]
      $tap setPlacementStatus FIRM
      [$tap findITerm $net_name] connect $net
      puts $index [join [list ir_tap_$count $scope $net_name {*}$point] \t]
    }
  }
}
close $index

# Bumps
# The supply pins of each net become plain wires, and a pad of IR_BUMP_UM on a side, on the strap under
# each bump, becomes the net's only source.
set stream [open $::env(IR_BUMPS)]
set bump_text [read $stream]
close $stream
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {![regexp "sources\\.$net_name = \\\[(\[^\n\]*)\\\]\n" $bump_text -> bump_list]} {
    utl::error FLW 1223 "No $net_name bumps in $::env(IR_BUMPS)."
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net $net_name]
  }
  set bumps 0
  set half [ord::microns_to_dbu [expr {$::env(IR_BUMP_UM) / 2.0}]]
  foreach {- layer_name x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $bump_list] {
    set layer [$tech findLayer $layer_name]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set strap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      utl::error FLW 1224 "No $layer_name strap of $net_name under the bump at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {max([$strap xMin], $x - $half)}] [expr {max([$strap yMin], $y - $half)}] \
      [expr {min([$strap xMax], $x + $half)}] [expr {min([$strap yMax], $y + $half)}]
    $pin setPlacementStatus FIRM
    incr bumps
  }
  puts "$net_name: $bumps bumps"
}

puts "$count taps on [llength [dict keys $positions]] tiles"
write_db $::env(IR_OUT)/engine_ir.odb
