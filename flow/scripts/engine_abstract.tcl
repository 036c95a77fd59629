# Engine abstract: LEF of the routed top, with the reserved M6 bands open across the engine
source [file join [file dirname [info script]] grid.tcl]

read_db $::env(RESULTS_DIR)/$::env(RCE_VIEW_STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]
# The LEF's coordinates count from the die's lower-left corner, and the checks below compare them with the
# database's.
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 1258 "The die of [$block getName] does not start at the origin."
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Bands over the tile rows
# A copy's band is the third of the tile away from its pins: the south edge of an R0 copy and the north edge
# of an MX copy.
set bands {}
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  set height [m6_band_height [$box getDY]]
  switch [$inst getOrient] {
    R0 - MY {
      set band [list [$box yMin] [expr {[$box yMin] + $height}]]
    }
    MX - R180 {
      set band [list [expr {[$box yMax] - $height}] [$box yMax]]
    }
    default {
      utl::error FLW 1250 "[$inst getName]: orientation [$inst getOrient] leaves no band along the row."
    }
  }
  if {$band ni $bands} {
    lappend bands $band
  }
}
if {[llength $bands] == 0} {
  utl::error FLW 1251 "No tile copy in [$block getName], so no band to keep open."
}
set bands [lsort -integer -index 0 $bands]

proc in_band {low high} {
  foreach band $::bands {
    if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
      return 1
    }
  }
  return 0
}

# The top's M6 blockages must hold every band from die edge to die edge, since the abstract promises the
# band to whatever routes over the engine.
foreach band $bands {
  lassign $band low high
  set held 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]
        && [$box yMin] <= $low && [$box yMax] >= $high} {
      set held 1
    }
  }
  if {!$held} {
    utl::error FLW 1252 "No M6 blockage of the top holds the band at y [um $low] to [um $high] um across the die."
  }
}

# M6 of the layout in the bands
# The top's wires, grid and vias, and the copies' M6 pins and obstructions as placed
proc touches_m6 {box block_via} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box $block_via]
    }
    return [expr {"M6" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
  }
  return [expr {[[$box getTechLayer] getName] eq "M6"}]
}

set metal {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[touches_m6 $box getBlockVia] && [in_band [$box yMin] [$box yMax]]} {
        lappend metal "[$net getName] (grid)"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[touches_m6 $shape getVia] && [in_band [$shape yMin] [$shape yMax]]} {
        lappend metal [$net getName]
      }
    }
  }
}
foreach inst $tiles {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set base [[$inst getBBox] yMin]
  set height [$master getHeight]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    if {[$inst getOrient] in {R0 MY}} {
      set found [in_band [expr {$base + [$box yMin]}] [expr {$base + [$box yMax]}]]
    } else {
      set found [in_band [expr {$base + $height - [$box yMax]}] [expr {$base + $height - [$box yMin]}]]
    }
    if {$found} {
      lappend metal [$inst getName]
    }
  }
}
if {[llength $metal] > 0} {
  utl::error FLW 1253 "[llength $metal] M6 shapes of the layout lie in the bands: [lrange [lsort -unique $metal] 0 9]"
}

# LEF
# write_abstract_lef bloats every occupied layer to the box of its shapes, which stops short of the die
# edges. Each obstruction is widened to the whole die, and the M6 one is then cut into the strips between
# the bands.
set lef $::env(RCE_ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef

proc die_rect {indent low high} {
  set die [[ord::get_db_block] getDieArea]
  return "${indent}RECT  [um [$die xMin]] [um $low] [um [$die xMax]] [um $high] ;"
}

set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set cut {}
set in_obstruction 0
set layer ""
set covered {}
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    OBS {
      set in_obstruction 1
    }
    END {
      set in_obstruction 0
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {!$in_obstruction} {
        lappend cut $line
        continue
      }
      if {$layer in $covered} {
        continue
      }
      lappend covered $layer
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      set low [$die yMin]
      if {$layer eq "M6"} {
        foreach band $bands {
          lassign $band band_low band_high
          if {$band_low > $low} {
            lappend cut [die_rect $indent $low $band_low]
          }
          set low [expr {max($low, $band_high)}]
        }
      }
      if {[$die yMax] > $low} {
        lappend cut [die_rect $indent $low [$die yMax]]
      }
      continue
    }
  }
  lappend cut $line
}
set stream [open $lef w]
puts -nonewline $stream [join $cut "\n"]
close $stream

# Check of the written LEF
# Every geometry line is read back. A line that the scan does not know, an M6 shape in a band, a routing
# layer up to M9 not obstructed over the die less the bands, a supply pin off M9 or a signal pin off the
# die edge stops the step.
set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set section ""
set pin ""
set layer ""
set faults {}
set pins [dict create]
set obstructions [dict create]
set number {-?[0-9]+(?:\.[0-9]+)?}
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  set keyword [lindex $words 0]
  if {$section in {PORT OBS}} {
    switch -- $keyword {
      LAYER {
        set layer [lindex $words 1]
        continue
      }
      "" {
        continue
      }
      END {
        set section [expr {$section eq "PORT" ? "PIN" : ""}]
        continue
      }
      RECT {
        if {![regexp "^\\s*RECT\\s+(?:MASK\\s+\\d+\\s+)?($number)\\s+($number)\\s+($number)\\s+($number)\\s*;\\s*$" \
               $line -> x1 y1 x2 y2]} {
          utl::error FLW 1254 "$lef: unread line \"$line\"."
        }
      }
      default {
        utl::error FLW 1254 "$lef: unread line \"$line\" in [string tolower $section] geometry."
      }
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}] x1 y1 x2 y2
    if {$layer eq "M6" && [in_band $y1 $y2]} {
      lappend faults "[expr {$section eq "OBS" ? "obstruction" : "pin $pin"}] at y [um $y1] to [um $y2] um on M6"
    }
    if {$section eq "PORT"} {
      dict lappend pins $pin [list $layer $x1 $y1 $x2 $y2]
    } else {
      dict lappend obstructions $layer [list $x1 $y1 $x2 $y2]
    }
    continue
  }
  switch -- $keyword {
    PIN {
      set pin [lindex $words 1]
      set section PIN
      dict set pins $pin {}
    }
    PORT {
      set section PORT
    }
    OBS {
      set section OBS
    }
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 1255 "$lef: [llength $faults] M6 shapes lie in the reserved bands: [lrange $faults 0 9]"
}

set supply 0
set signal 0
dict for {pin shapes} $pins {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    utl::error FLW 1256 "$lef: pin $pin is no port of [$block getName]."
  }
  if {[llength $shapes] == 0} {
    lappend faults "$pin has no shape"
  } elseif {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    incr supply
    if {[lsort -unique [lsearch -all -inline -index 0 -not -exact $shapes M9]] ne ""} {
      lappend faults "supply pin $pin off M9"
    }
  } else {
    incr signal
    set edge 0
    foreach shape $shapes {
      lassign $shape - x1 y1 x2 y2
      if {$x1 <= [$die xMin] || $x2 >= [$die xMax] || $y1 <= [$die yMin] || $y2 >= [$die yMax]} {
        set edge 1
      }
    }
    if {!$edge} {
      lappend faults "$pin off the die edge"
    }
  }
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
  lappend faults "[dict size $pins] pins for [llength [$block getBTerms]] ports"
}
set die_area [expr {[$die dx] * [$die dy]}]
set band_area 0
foreach band $bands {
  incr band_area [expr {[$die dx] * ([lindex $band 1] - [lindex $band 0])}]
}
set top_level [[[ord::get_db_tech] findLayer M9] getRoutingLevel]
foreach tech_layer [[ord::get_db_tech] getLayers] {
  set level [$tech_layer getRoutingLevel]
  if {$level == 0 || $level > $top_level} {
    continue
  }
  set name [$tech_layer getName]
  set area 0
  foreach rect [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
    lassign $rect x1 y1 x2 y2
    incr area [expr {($x2 - $x1) * ($y2 - $y1)}]
  }
  set expected [expr {$die_area - ($name eq "M6" ? $band_area : 0)}]
  if {$area != $expected} {
    set scale [expr {double([ord::microns_to_dbu 1]) ** 2}]
    lappend faults [format "obstructions on %s cover %.1f um2 of %.1f" $name [expr {$area / $scale}] [expr {$expected / $scale}]]
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 1257 "$lef: [join [lrange $faults 0 9] {, }]"
}

set open [lmap band $bands {format "%.3f to %.3f" [um [lindex $band 0]] [um [lindex $band 1]]}]
puts "Abstract of [$block getName]: $lef, $signal signal and $supply supply pins, obstructions on\
  [join [dict keys $obstructions] { }], M6 open at y [join $open { and }] um"
