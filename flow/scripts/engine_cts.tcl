# Clock trunk of rce_engine and its branches to the tile copies and register slices, ahead of the stock tree builder
source [file join [file dirname [info script]] engine_cts_common.tcl]

# Clock wires are estimated on M5. The platform routes clock nets on M4 to M7, whose resistance is close
# to M5's or lower, but the detailed router still puts leaf wires on M2 and M3 near the register pins at
# twice that resistance. The leaf split of the balance leaves room for it.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock $::env(RCE_TREE_CLOCK)
set source_net [[$block findBTerm $clock] getNet]
set trunk_cell [[ord::get_db] findMaster $::env(RCE_TRUNK_BUFFER)]
set branch_cell [[ord::get_db] findMaster $::env(RCE_BRANCH_BUFFER)]

# Trunk and branch rule
# The trunk and the branches that this script builds carry the tree's long runs, 100 to 250 um each, and
# are routed at double spacing and the layers' own width. The global route must keep this rule
# (RCE_CLOCK_RULE) while it takes the others off. A double width is an even multiple of the minimum, which
# the kit's deck forbids on M4 to M7 (W.3) and the detailed router cannot legalise (e13: 18 Rect Only and
# 74 deck markers, all on these wires).
create_ndr -name $::env(RCE_CLOCK_RULE) -spacing *2
assign_ndr -ndr $::env(RCE_CLOCK_RULE) -net [$source_net getName]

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
  assign_ndr -ndr $::env(RCE_CLOCK_RULE) -net ${name}_out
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
# Clock gates on the core clock, cloned by location (gate_clones.tcl)
source [file join [file dirname [info script]] gate_clones.tcl]
set ::gate_clone_nets {}
if {$::env(RCE_GATE_CLONE_SINKS) > 0} {
  clone_clock_gates $source_net $::env(RCE_GATE_CLONE_SINKS) $::env(RCE_GATE_CLONE_MASTER) \
    $::env(RCE_GATE_CLONE_SE_BUFFER)
}

set sinks [$source_net getITerms]
set trunk_net [add_clock_buffer clk_trunk_root $trunk_cell $source_net $channel_x $root_y]
set spine_net [add_clock_buffer clk_trunk_spine $trunk_cell $trunk_net $channel_x $spine_y]
set tile_net [add_clock_buffer clk_tile_root $trunk_cell $spine_net $channel_x $spine_y]
set register_net [add_clock_buffer clk_register_root $trunk_cell $spine_net $channel_x $spine_y]
foreach iterm $sinks {
  move_pin $iterm $register_net
}

# Register branches
# The top's registers lie along the whole spine, 500 um from end to end. Given all of them from one root,
# the stock builder drew nets of 150 to 270 um with BUFx8 drivers, whose slew reached 180 ps before
# routing and 630 ps where the congested west strip made them detour. The registers are therefore cut
# into slices of RCE_REGISTER_ZONE_UM along x, each slice gets a branch buffer at the centre of its
# registers, and the stock builder only builds local trees below those. The slices of each half hang on
# one buffer at their mean position.
set zone_width [ord::microns_to_dbu $::env(RCE_REGISTER_ZONE_UM)]
set zones [dict create]
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  dict lappend zones [expr {($x - [$die xMin]) / $zone_width}] $iterm
}
set zone_centres [dict create]
dict for {zone pins} $zones {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  foreach box [concat $lower_row $upper_row] {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set y $spine_y
    }
  }
  dict set zone_centres $zone [list $x $y]
}
set register_nets {}
foreach side {west east} {
  set side_zones [dict filter $zone_centres script {zone centre} {
    expr {$side eq "west" ? [lindex $centre 0] < $channel_x : [lindex $centre 0] >= $channel_x}
  }]
  if {![dict size $side_zones]} {
    continue
  }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap centre [dict values $side_zones] { lindex $centre 0 }]] / [dict size $side_zones]}]
  set side_net [add_clock_buffer clk_register_$side $branch_cell $register_net $mean_x $spine_y]
  dict for {zone centre} $side_zones {
    lassign $centre x y
    set zone_net [add_clock_buffer clk_register_${side}_$zone $branch_cell $side_net $x $y]
    foreach iterm [dict get $zones $zone] {
      move_pin $iterm $zone_net
    }
    lappend register_nets $zone_net
  }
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
    set pin_index 0
    foreach iterm [dict get $side_columns $x] {
      if {[info exists ::env(RCE_TILE_PIN_BUFFER)] && $::env(RCE_TILE_PIN_BUFFER) ne ""} {
        # A buffer of its own beside each tile's clock pin, in the spine's first row off the tile
        lassign [box_centre [$iterm getBBox]] pin_x pin_y
        set tile_box [[$iterm getInst] getBBox]
        set buffer_y [expr {[$tile_box yMax] <= $spine_y ? [$tile_box yMax] : [$tile_box yMin] - $row_height}]
        set pin_net [add_clock_buffer clk_tile_${side}_${index}_$pin_index \
          [[ord::get_db] findMaster $::env(RCE_TILE_PIN_BUFFER)] $column_net $pin_x $buffer_y]
        move_pin $iterm $pin_net
        incr pin_index
      } else {
        move_pin $iterm $column_net
      }
    }
    incr index
  }
}
global_connect

# Register trees and the other clocks
# The stock builder takes only the nets that it is given: the register root, every net behind a clock gate
# below it but the cloned gates' own nets, which keep their direct drive, and each other clock from its
# port.
proc gated_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![is_clock_gate $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"
          && [lsearch -exact $::gate_clone_nets [[$output getNet] getName]] < 0} {
        lappend found {*}[gated_nets [$output getNet]]
      }
    }
  }
  return $found
}
set tree_nets {}
foreach net $register_nets {
  lappend tree_nets {*}[gated_nets $net]
}
foreach other [all_clocks] {
  set name [get_name $other]
  if {$name eq $clock} {
    continue
  }
  foreach source [get_property $other sources] {
    lappend tree_nets {*}[gated_nets [[$block findBTerm [get_full_name $source]] getNet]]
  }
}
# Every sink of the nets given to the builder, for engine_cts_sinks.tcl after the tree
set ::cts_sinks [dict create]
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set ::cts_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size $::env(RCE_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(RCE_CLUSTER_DIAMETER_UM) \
  -distance_between_buffers $::env(RCE_BUFFER_DISTANCE_UM) -apply_ndr none \
  -clk_nets [join [lmap net $tree_nets { $net getName }]]]
puts [format "Clock trunk: pin at %.1f um, channel at %.1f um, band top %.1f um, spine centre %.1f um, %d tile pins in %d columns, %d nets for the tree builder" \
  [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $channel_x] [ord::dbu_to_microns $band_top] \
  [ord::dbu_to_microns $spine_y] [llength $tile_pins] [dict size $columns] [llength $tree_nets]]
