# Engine outline from the tile abstract
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set tile_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tile_master [$inst getMaster]
    break
  }
}
if {$tile_master == ""} {
  utl::error FLW 980 "No tile copy in the netlist."
}
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

set x_grid [tile_x_grid]
set y_grid [tile_y_grid]

# Spine width from its wires
# The widest cross-section of the spine (RCE_SPINE_WIRES) runs on M4 and on the M6 tracks left between
# the spine's strap pairs (12.5 tracks every 8.64 um), at RCE_SPINE_TRACK_USE of those tracks.
set tech [ord::get_db_tech]
set m4_per_um [expr {1000.0 / [[$tech findLayer M4] getPitch]}]
set m6_per_um [expr {1000.0 / [[$tech findLayer M6] getPitch] - 12.5 / 8.64}]
set spine_um [expr {$::env(RCE_SPINE_WIRES) / ($::env(RCE_SPINE_TRACK_USE) * ($m4_per_um + $m6_per_um))}]

set west [snap_up $::env(RCE_WEST_STRIP_UM) $x_grid]
set east [snap_up $::env(RCE_EAST_STRIP_UM) $x_grid]
set channel [snap_up $::env(RCE_CHANNEL_UM) $x_grid]
set margin [snap_up $::env(RCE_EDGE_MARGIN_UM) $y_grid]
set spine [snap_up $spine_um $y_grid]

set core_width [expr {$west + 4 * $tile_width + 3 * $channel + $east}]
set core_height [expr {2 * $margin + 2 * $tile_height + $spine}]

# One grid step between die and core keeps the outer rails and their vias inside the die.
set ::env(DIE_AREA) [list 0 0 [ord::dbu_to_microns [expr {$core_width + 2 * $x_grid}]] \
  [ord::dbu_to_microns [expr {$core_height + 2 * $y_grid}]]]
set ::env(CORE_AREA) [list [ord::dbu_to_microns $x_grid] [ord::dbu_to_microns $y_grid] \
  [ord::dbu_to_microns [expr {$x_grid + $core_width}]] [ord::dbu_to_microns [expr {$y_grid + $core_height}]]]

puts [format "Engine outline: tile %.3f x %.3f, west %.3f, channel %.3f, east %.3f, margin %.3f, spine %.3f (%.1f from %d wires) um" \
  [ord::dbu_to_microns $tile_width] [ord::dbu_to_microns $tile_height] [ord::dbu_to_microns $west] \
  [ord::dbu_to_microns $channel] [ord::dbu_to_microns $east] [ord::dbu_to_microns $margin] \
  [ord::dbu_to_microns $spine] $spine_um $::env(RCE_SPINE_WIRES)]
puts "Engine die: $::env(DIE_AREA), core: $::env(CORE_AREA)"
