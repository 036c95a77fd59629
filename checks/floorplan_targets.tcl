# Floorplan and scan targets of a placed level
# openroad -no_init -exit checks/floorplan_targets.tcl with RCE_LEVEL (tile or engine), RCE_CONFIG (the
# level's config.mk), RCE_STAGE and RCE_ODB: the floorplan database (stage floorplan, before any buffer
# is added) or the placed one (stage placed). Prints one line a target and ends with
# "targets: N passed, N failed"; exits 1 on any failure.

set level $::env(RCE_LEVEL)
set failures 0
set passes 0

proc target {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

proc config_value {key} {
  set text [read [open $::env(RCE_CONFIG)]]
  if {![regexp -line "^export\\s+$key\\s*\\??=\\s*(.*)$" $text -> value]} {
    error "$key is not set in $::env(RCE_CONFIG)"
  }
  return [string trim $value]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set stage $::env(RCE_STAGE)
read_db $::env(RCE_ODB)
set block [ord::get_db_block]

# Routing layers
set top_layer [config_value MAX_ROUTING_LAYER]
set wanted_top [expr {$level eq "tile" ? "M6" : "M7"}]
target routing_layers [expr {$top_layer eq $wanted_top}] "MAX_ROUTING_LAYER $top_layer, wanted $wanted_top"

# Starting utilization of the cells in the floorplan, scan flops included, and the tile's shape
if {$stage eq "floorplan"} {
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *TAPCELL* [$master getName]] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$level eq "tile"} {
    set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
    target start_utilization [expr {abs($utilization - 52.0) <= 1.5}] [format "%.1f%% of the core, wanted 52%%" $utilization]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    target aspect [expr {$aspect >= 1.4 && $aspect <= 1.6}] [format "core %.2f x %.2f um, ratio %.2f, wanted near 1.5" \
      [um [$core dx]] [um [$core dy]] $aspect]
  }
  puts "targets: $passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

# The placed database
set die [$block getDieArea]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# Bands of M6 obstructions that run the whole width of the die
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}

# Pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc side_of {box die} {
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc wanted_side {level name} {
  if {$level eq "tile"} {
    return north
  }
  if {$name eq "core_clk"} {
    return south
  }
  if {[string match rtr_* $name]} {
    return east
  }
  return west
}

set wrong_side {}
set unplaced {}
set in_band {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend unplaced [$bterm getName]
    continue
  }
  set name [$bterm getName]
  set side [side_of $box $die]
  if {$side ne [wanted_side $level $name]} {
    lappend wrong_side "$name ($side)"
  }
  if {[$box getTechLayer] eq $m6} {
    foreach band $bands {
      if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
        lappend in_band $name
      }
    }
  }
}
target pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal pins without a shape [lrange $unplaced 0 3]"
target pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their side [lrange $wrong_side 0 3]"

# Reserved M6 bands: one third of the tile's height, or one such band over each row of tiles, with no
# supply strap or pin on M6 inside
set straps_in_band 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $m6} {
        continue
      }
      foreach band $bands {
        if {[$sbox yMax] > [lindex $band 0] && [$sbox yMin] < [lindex $band 1]} {
          incr straps_in_band
        }
      }
    }
  }
}
set band_heights [lmap band $bands {format %.2f [um [expr {[lindex $band 1] - [lindex $band 0]}]]}]
if {$level eq "tile"} {
  set third [expr {[$die dy] / 3.0 - [$m6 getPitch]}]
  set ok [expr {[llength $bands] == 1 && [lindex $bands 0 1] - [lindex $bands 0 0] >= $third && [lindex $bands 0 0] <= [$die yMin]}]
  target m6_band $ok "bands $band_heights um high, wanted one of a third of [format %.2f [um [$die dy]]] um at the south edge"
} else {
  target m6_band [expr {[llength $bands] == 2}] "bands $band_heights um high across the whole die, wanted two"
}
target m6_band_clear [expr {$straps_in_band == 0 && [llength $in_band] == 0}] \
  "$straps_in_band supply shapes and [llength $in_band] pins on M6 inside the bands"

# Tile copies
if {$level eq "engine"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles $inst
    }
  }
  target tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tile copies, wanted 8"
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set misoriented {}
  set rows {south {} north {}}
  foreach inst $tiles {
    set box [$inst getBBox]
    set row [expr {[$box yMax] <= $middle ? "south" : "north"}]
    set wanted [expr {$row eq "south" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted || ![$inst isFixed]} {
      lappend misoriented "[$inst getName] [$inst getOrient]"
    }
    dict lappend rows $row [list [$box xMin] [$box xMax]]
  }
  target tile_orientation [expr {[llength $misoriented] == 0}] "south row R0, north row MX, all fixed; off: $misoriented"
  set widest 0
  foreach row {south north} {
    set spans [lsort -integer -index 0 [dict get $rows $row]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  target channel_width [expr {$widest > 0 && $widest <= [ord::microns_to_dbu 12.0]}] \
    [format "widest channel %.2f um, at most 12" [um $widest]]
}

# Scan: every scan flop on a chain, the chains' count, and no plain flop left but the synchronizers'
set chains [expr {$level eq "tile" ? 4 : 17}]
set loose {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend loose [$inst getName]/$pin
      }
    }
  } elseif {[string match DFF* $master] && ![string match *sync_stage* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
set driven 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      incr driven
    }
  }
}
target scan_flops [expr {[llength $plain] == 0}] "[llength $plain] plain flops outside synchronizers [lrange $plain 0 2]"
target scan_stitched [expr {[llength $loose] == 0 && $driven == $chains}] \
  "[llength $loose] open scan pins, $driven of $chains scan outputs driven"

puts "targets: $passes passed, $failures failed"
exit [expr {$failures > 0}]
