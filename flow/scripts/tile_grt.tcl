# Global-route capacity of the tile's layers and keep-outs at the die edge
# The cells' pins are reached on M2, so the global router leaves most of M2 and M3 to the detailed router's
# pin access and takes M4 to M6 for the longer wires. The placer keeps the platform's uniform 0.25: with
# these values it would inflate the cells instead.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

# The flow's setup repair after global routing aims 15 ps past zero: on r08b the routed input paths into the
# lane select's bank registers read 13 ps worse than their global-route estimate (+1.0 ps there, -12.6 ps
# extracted). On r09 that gap came mostly from this stage's repair changing the clock tree, which
# post_cts.tcl now prevents, and the margin stays for the rest. Placement keeps the margin of zero.
set ::env(SETUP_SLACK_MARGIN) 15

# Routing keep-outs between the power grid and the die edge on the west, south and east sides
# The abstract bloats every occupied layer to the box of its shapes, so a route in these margins would
# widen the tile's obstruction. The north margin holds the pins. tile_route.tcl removes the keep-outs
# after detailed routing.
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
