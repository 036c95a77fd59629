# Removal of the die-edge routing keep-outs of tile_grt.tcl
# They lie wholly outside the power grid's box, unlike the M6 band, which stays.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMax] <= [$core yMin]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Routing keep-outs removed: $removed"
