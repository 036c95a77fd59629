# Clock trunk of rce_engine and its branches to the tile copies, ahead of the stock tree builder
source [file join [file dirname [info script]] engine_cts_common.tcl]

# Clock wires are estimated on M5, which the trunk and the spine's branches use.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock $::env(RCE_TREE_CLOCK)
set source_net [[$block findBTerm $clock] getNet]
set trunk_cell [[ord::get_db] findMaster $::env(RCE_TRUNK_BUFFER)]
set branch_cell [[ord::get_db] findMaster $::env(RCE_BRANCH_BUFFER)]

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock buffer at a point, snapped to the row grid, driving a new net
proc add_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {($x - [$master getWidth] / 2) / $site_width * $site_width}]
  set y [expr {$y / $row_height * $row_height}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# A cell whose output clocks other cells
proc is_clock_gate {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Clock pin, tiles and spine
lassign [box_centre [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]] pin_x pin_y
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set tile_pins {}
set lower_row {}
set upper_row {}
foreach iterm [$source_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend tile_pins $iterm
  if {[lindex [box_centre [$inst getBBox]] 1] < $die_middle} {
    lappend lower_row [$inst getBBox]
  } else {
    lappend upper_row [$inst getBBox]
  }
}
if {![llength $lower_row] || ![llength $upper_row]} {
  utl::error FLW 992 "Expected tile copies on both sides of the spine."
}
set spine_low [tcl::mathfunc::max {*}[lmap box $lower_row { $box yMax }]]
set spine_high [tcl::mathfunc::min {*}[lmap box $upper_row { $box yMin }]]
set spine_y [expr {($spine_low + $spine_high) / 2}]

# Middle channel: the gap in the lower row above the clock pin
set channel_west [tcl::mathfunc::max {*}[lmap box $lower_row { expr {[$box xMax] <= $pin_x ? [$box xMax] : [$die xMin]} }]]
set channel_east [tcl::mathfunc::min {*}[lmap box $lower_row { expr {[$box xMin] >= $pin_x ? [$box xMin] : [$die xMax]} }]]
if {$channel_west == [$die xMin] || $channel_east == [$die xMax]} {
  utl::error FLW 993 "The clock pin does not lie under a channel of the lower row."
}
set channel_x [expr {($channel_west + $channel_east) / 2}]

# The root buffer sits just north of the reserved M6 band over the channel, so that no buffer or via of
# the trunk lands in the band.
set band_top [$die yMin]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] < $spine_low
      && [$box xMin] <= $channel_x && [$box xMax] >= $channel_x} {
    set band_top [expr {max($band_top, [$box yMax])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {$band_top + $row_height}]

# Trunk
# Root buffer above the band, then the spine buffer at the spine's centre, which feeds the roots of the tile
# branches and of the registers. The two roots keep the long tile branches off the registers' path.
set sinks [$source_net getITerms]
set trunk_net [add_clock_buffer clk_trunk_root $trunk_cell $source_net $channel_x $root_y]
set spine_net [add_clock_buffer clk_trunk_spine $trunk_cell $trunk_net $channel_x $spine_y]
set tile_net [add_clock_buffer clk_tile_root $trunk_cell $spine_net $channel_x $spine_y]
set register_net [add_clock_buffer clk_register_root $trunk_cell $spine_net $channel_x $spine_y]
foreach iterm $sinks {
  move_pin $iterm $register_net
}

# Tile branches
# One buffer a column in the spine drives the clock pins of both rows. The columns of each half hang on
# one branch buffer at their mean position, so every tile pin is the same depth and nearly the same wire
# length from the spine's centre.
set columns [dict create]
foreach iterm $tile_pins {
  lassign [box_centre [$iterm getBBox]] x y
  dict lappend columns $x $iterm
}
foreach side {west east} {
  set side_columns [dict filter $columns script {x pins} {
    expr {$side eq "west" ? $x < $channel_x : $x >= $channel_x}
  }]
  if {![dict size $side_columns]} {
    continue
  }
  set mean_x [expr {[tcl::mathop::+ {*}[dict keys $side_columns]] / [dict size $side_columns]}]
  set side_net [add_clock_buffer clk_tile_$side $branch_cell $tile_net $mean_x $spine_y]
  set index 0
  foreach x [lsort -integer [dict keys $side_columns]] {
    set column_net [add_clock_buffer clk_tile_${side}_$index $branch_cell $side_net $x $spine_y]
    foreach iterm [dict get $side_columns $x] {
      move_pin $iterm $column_net
    }
    incr index
  }
}
global_connect

# Register trees and the other clocks
# The stock builder takes only the nets that it is given: the register root, every net behind a clock gate
# below it, and each other clock from its port.
proc gated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![is_clock_gate $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[gated_nets [$output getNet]]
      }
    }
  }
  return $found
}
set tree_nets [gated_nets $register_net]
foreach other [all_clocks] {
  set name [get_name $other]
  if {$name eq $clock} {
    continue
  }
  foreach source [get_property $other sources] {
    lappend tree_nets {*}[gated_nets [[$block findBTerm [get_full_name $source]] getNet]]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [lmap net $tree_nets { $net getName }]]]
puts [format "Clock trunk: pin at %.1f um, channel at %.1f um, band top %.1f um, spine centre %.1f um, %d tile pins in %d columns, %d nets for the tree builder" \
  [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns $band_top] \
  [ord::dbu_to_microns $spine_y] [llength $tile_pins] [dict size $columns] [llength $tree_nets]]
