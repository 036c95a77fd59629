# Tile floorplan: reserved M6 band and scan flops
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set band_top [expr {[$die yMin] + [m6_band_height [$die dy]]}]

# The band is the south third, the edge away from the pins. Blocking M6 there keeps the tile's own
# routes out of it and leaves it open in the abstract.
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [$die yMin] [$die xMax] $band_top
puts [format "M6 band: y %.3f to %.3f um" [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns $band_top]]

source [file join [file dirname [info script]] scan_swap.tcl]
