# Tile copies: two rows of four around the spine
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set x_grid [tile_x_grid]
set y_grid [tile_y_grid]
set west [snap_up $::env(RCE_WEST_STRIP_UM) $x_grid]
set channel [snap_up $::env(RCE_CHANNEL_UM) $x_grid]
set margin [snap_up $::env(RCE_EDGE_MARGIN_UM) $y_grid]

set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> index]} {
    dict set tiles $index $inst
  }
}
if {[dict size $tiles] != 8} {
  utl::error FLW 981 "Expected 8 tile copies named g_tile\[N\].u_tile, found [dict size $tiles]."
}

# Tile N sits in column N % 4 and row N / 4. The bottom row keeps its pin edge north (R0) and the top
# row is mirrored (MX), so both face the spine.
set tile_width [[[dict get $tiles 0] getMaster] getWidth]
set tile_height [[[dict get $tiles 0] getMaster] getHeight]
set bottom_y [expr {[$core yMin] + $margin}]
set top_y [expr {[$core yMax] - $margin - $tile_height}]
dict for {index inst} $tiles {
  set x [expr {[$core xMin] + $west + ($index % 4) * ($tile_width + $channel)}]
  if {$index < 4} {
    set y $bottom_y
    set orientation R0
  } else {
    set y $top_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -orientation $orientation -exact
}

# Channels
# The channels carry no placement blockage. The global placer counts every blockage into the fixed area of
# each placement region, wherever it lies, so the channels' 4,803 um2 of soft blockages left the response
# ingress's region no room and its placement diverged (GPL-0305, e11).

# Reserved M6 bands
# Each row's band is the outer third of its tiles, and it runs the whole width of the engine.
set die [$block getDieArea]
set band [m6_band_height $tile_height]
set m6 [[ord::get_db_tech] findLayer M6]
foreach {low high} [list $bottom_y [expr {$bottom_y + $band}] \
                         [expr {$top_y + $tile_height - $band}] [expr {$top_y + $tile_height}]] {
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  puts [format "M6 band: y %.3f to %.3f um" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}
