# Routing keep-outs between the power grid and the die edge on the west, south and east sides
# The abstract bloats every occupied layer to the box of its shapes, so a route in these margins would
# widen the tile's obstruction. The north margin holds the pins. tile_route.tcl removes the keep-outs
# after detailed routing; the repair on the routed database (route_eco.tcl) puts them back while it routes.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid_box ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$grid_box eq ""} {
        set grid_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $grid_box x0 y0 x1 y1
        set grid_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
  }
}
lassign $grid_box grid_west grid_south grid_east
foreach layer {M2 M3 M4 M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] $grid_west [$die yMax]
  odb::dbObstruction_create $block $tech_layer $grid_west [$die yMin] $grid_east $grid_south
  odb::dbObstruction_create $block $tech_layer $grid_east [$die yMin] [$die xMax] [$die yMax]
}
puts [format "Routing keep-outs west of x %.3f um, east of x %.3f um and south of y %.3f um" \
  [ord::dbu_to_microns $grid_west] [ord::dbu_to_microns $grid_east] [ord::dbu_to_microns $grid_south]]
