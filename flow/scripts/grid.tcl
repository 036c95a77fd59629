# Shared grid rules of the two levels

proc placement_site {} {
  set rows [[ord::get_db_block] getRows]
  if {[llength $rows] > 0} {
    return [[lindex $rows 0] getSite]
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site != "NULL"} {
      return $site
    }
  }
  utl::error FLW 900 "Site $::env(PLACE_SITE) not found."
}

# Tile copies sit on a common multiple of the site width and the M3 and M5 pitches, so that their pins
# land on the top's tracks.
proc tile_x_grid {} {
  set tech [ord::get_db_tech]
  set grid [[placement_site] getWidth]
  foreach layer_name {M3 M5} {
    set pitch [[$tech findLayer $layer_name] getPitch]
    set a $grid
    set b $pitch
    while {$b != 0} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    set grid [expr {$grid / $a * $pitch}]
  }
  return $grid
}

# Two rows, so that the rails keep their order when a copy is mirrored (MX)
proc tile_y_grid {} {
  return [expr {2 * [[placement_site] getHeight]}]
}

# Reserved M6 band, one third of a tile's M6 tracks
proc m6_band_height {tile_height} {
  set pitch [[[ord::get_db_tech] findLayer M6] getPitch]
  return [expr {int(ceil(double($tile_height) / $pitch / 3.0)) * $pitch}]
}

# A length in um, rounded up to a grid in database units
proc snap_up {um grid} {
  return [expr {int(ceil([ord::microns_to_dbu $um] / double($grid))) * $grid}]
}

# Supply bumps on a square pitch, centred on the die, VDD and VSS alternating along rows and columns
proc bump_sites {pitch} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set columns [expr {int(($width - $pitch / 2.0) / $pitch) + 1}]
  set rows [expr {int(($height - $pitch / 2.0) / $pitch) + 1}]
  set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
  set y0 [expr {($height - ($rows - 1) * $pitch) / 2.0}]
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }
  return $sites
}
