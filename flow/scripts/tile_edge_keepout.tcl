# Placement keep-out along the core's west edge
# The routing keep-outs at the die edge (tile_keepouts.tcl) leave the first column of global-route cells on
# the west almost without capacity, and the core starts inside that column. In full8 the tree put a clock
# buffer at the core's west edge, and global routing ended with an overflow of 11 on M4 at x 0 to 0.57 um.
# Cells therefore start at least 0.27 um east of the core's edge, clear of that column.
set block [ord::get_db_block]
set core [$block getCoreArea]
set keepout_east [expr {[$core xMin] + [ord::microns_to_dbu 0.27]}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] $keepout_east [$core yMax]
puts [format "Placement keep-out: x %.3f to %.3f um" [ord::dbu_to_microns [$core xMin]] \
  [ord::dbu_to_microns $keepout_east]]
