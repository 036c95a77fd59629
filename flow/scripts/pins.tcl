# Pin groups along one edge
# Ports are taken by query and grouped by bus (the name without its bit index). Groups follow the order
# of the patterns, from lo to hi along the edge, each over a length that follows its pin count.
proc place_pin_groups {edge lo hi patterns} {
  set groups [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    dict lappend groups [regsub {\[[0-9]+\]$} $name ""] $name
  }

  set ordered {}
  set total 0
  foreach pattern $patterns {
    foreach bus [lsort -dictionary [dict keys $groups]] {
      if {[string match $pattern $bus] && [lsearch -exact -index 0 $ordered $bus] < 0 &&
          ![info exists ::placed_pin_groups($bus)]} {
        set pins [lsort -dictionary [dict get $groups $bus]]
        lappend ordered [list $bus $pins]
        incr total [llength $pins]
        set ::placed_pin_groups($bus) $edge
      }
    }
  }

  set position $lo
  foreach group $ordered {
    lassign $group bus pins
    set length [expr {($hi - $lo) * [llength $pins] / double($total)}]
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $position [expr {$position + $length}]] \
      -pin_names $pins
    puts [format "Pins %-28s %4d on %s %.2f-%.2f um" $bus [llength $pins] $edge $position \
      [expr {$position + $length}]]
    set position [expr {$position + $length}]
  }
  return $total
}

proc unplaced_pin_groups {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set bus [regsub {\[[0-9]+\]$} [$bterm getName] ""]
    if {![info exists ::placed_pin_groups($bus)] && $bus ni $missing} {
      lappend missing $bus
    }
  }
  return $missing
}
