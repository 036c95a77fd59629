# Placement keep-out along the core's west edge
# The routing keep-outs at the die edge (tile_keepouts.tcl) leave the first column of global-route cells on
# the west almost without capacity, and the core starts inside that column. In full8 the tree put a clock
# buffer at the core's west edge, and global routing ended with an overflow of 11 on M4 at x 0 to 0.57 um.
# Cells therefore start at least 0.27 um east of the core's edge, clear of that column.
# The row-end cells at the core's edge are fixed, so the keep-out starts east of them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout_west [$core xMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box xMin] == [$core xMin]} {
    set keepout_west [expr {max($keepout_west, [$box xMax])}]
  }
}
set keepout_east [expr {[$core xMin] + [ord::microns_to_dbu 0.27]}]
if {$keepout_west < $keepout_east} {
  odb::dbBlockage_create $block $keepout_west [$core yMin] $keepout_east [$core yMax]
}
puts [format "Placement keep-out: x %.3f to %.3f um" [ord::dbu_to_microns $keepout_west] \
  [ord::dbu_to_microns $keepout_east]]
