# Databases of both levels and their cell counts, shared by the SLVT and utilization reports

# {tile BLOCK 8 top BLOCK 1}, with the tile's copies counted at the top; empty if a database is missing
proc read_levels {} {
  set copies 0
  foreach {level variable} {top RCE_ENGINE_ODB tile RCE_TILE_ODB} {
    set path $::env($variable)
    if {![file readable $path]} {
      puts "missing: $path ($variable)"
      return {}
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$level eq "top"} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          incr copies
        }
      }
      set top $block
    } else {
      set tile $block
    }
    puts "$level: $path"
  }
  return [list tile $tile $copies top $top 1]
}

proc cell_class {master} {
  switch -- [$master getType] {
    BLOCK { return macro }
    CORE_WELLTAP { return tap }
    CORE_SPACER { return fill }
  }
  return cell
}

# Counts by class and by flavour (L, SL, R), with areas in um2
proc flavour_counts {block} {
  set counts [dict create cells 0 tap 0 fill 0 macro 0 L 0 SL 0 R 0 cell_area 0.0 tap_area 0.0 \
    fill_area 0.0 macro_area 0.0]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$class eq "cell"} {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
      if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
      }
    } else {
      dict incr counts $class
      dict set counts ${class}_area [expr {[dict get $counts ${class}_area] + $area}]
    }
  }
  return $counts
}
