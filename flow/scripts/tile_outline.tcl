# Tile outline from the synthesized cell area
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops are counted at the size of their scan twins, which the floorplan swaps in, so that 52% is the
# utilization at the start of placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])(_ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx$drive$flavour]
    if {$twin != "NULL" && ![string match *sync_stage* [$inst getName]]} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

set x_grid [tile_x_grid]
set y_grid [tile_y_grid]
set core_area [expr {$cell_area / ($::env(RCE_UTILIZATION_PCT) / 100.0)}]
set height [expr {int(ceil(sqrt($core_area / $::env(RCE_ASPECT_RATIO)) / $y_grid)) * $y_grid}]
set width [expr {int(ceil($core_area / $height / $x_grid)) * $x_grid}]

# One grid step of margin keeps the outer rails and their vias inside the die, and the core on the grid.
set die_width [expr {$width + 2 * $x_grid}]
set die_height [expr {$height + 2 * $y_grid}]
set ::env(DIE_AREA) [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set ::env(CORE_AREA) [list [ord::dbu_to_microns $x_grid] [ord::dbu_to_microns $y_grid] \
  [ord::dbu_to_microns [expr {$x_grid + $width}]] [ord::dbu_to_microns [expr {$y_grid + $height}]]]

puts [format "Tile outline: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, grid %.3f x %.3f um, utilization %.1f%%" \
  [expr {$cell_area / $dbu / $dbu}] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
  [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
  [ord::dbu_to_microns $x_grid] [ord::dbu_to_microns $y_grid] \
  [expr {100.0 * $cell_area / (double($width) * $height)}]]
