# Macro placement check
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set x_grid [tile_x_grid]
set y_grid [tile_y_grid]
set max_channel [ord::microns_to_dbu [expr {[info exists ::env(RCE_MAX_CHANNEL_UM)] ? $::env(RCE_MAX_CHANNEL_UM) : 12}]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $x_grid != 0 || ([$box yMin] - [$core yMin]) % $y_grid != 0} {
    lappend faults "$name is off the tile grid at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name has orientation [$inst getOrient]"
  }
}

# Pin edges face the spine: every R0 copy lies below every MX copy.
set r0_top [$core yMin]
set mx_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] == "R0"} {
    set r0_top [expr {max($r0_top, [$box yMax])}]
  } else {
    set mx_bottom [expr {min($mx_bottom, [$box yMin])}]
  }
}
if {$r0_top > $mx_bottom} {
  lappend faults "R0 and MX copies do not face each other across the spine"
}

# Overlaps and channels
foreach a $macros {
  set box_a [$a getBBox]
  set east_gap {}
  foreach b $macros {
    if {$a == $b} {
      continue
    }
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend faults "[$a getName] overlaps [$b getName]"
    }
    if {[$box_b yMin] == [$box_a yMin] && [$box_b xMin] >= [$box_a xMax]} {
      set gap [expr {[$box_b xMin] - [$box_a xMax]}]
      if {$east_gap == {} || $gap < $east_gap} {
        set east_gap $gap
      }
    }
  }
  if {$east_gap != {} && $east_gap > $max_channel} {
    lappend faults "channel east of [$a getName] is [ord::dbu_to_microns $east_gap] um"
  }
}

puts "Macro check: [llength $macros] macros, [llength $faults] faults"
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "  $fault"
  }
  utl::error FLW 920 "Illegal macro placement: [lindex $faults 0]."
}
