# Placement region of the west strip, for global placement only
# The placer otherwise pulls the core ports, counters and the request crossbar towards the middle of the
# spine, where they crowd the spine's wires, and the broadcast registers towards the tiles, which leaves
# their input cones a long unbuffered wire. engine_release_regions.tcl removes the region before repair,
# since the detailed placer keeps every cell outside a group out of its region, buffers and clock cells
# included. For the same reason the ports are buffered only after global placement, and the timing-driven
# placer keeps none of its trial buffers.
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu 1.0]

# Spine and strips, from the tile copies
set spine_low [$core yMin]
set spine_high [$core yMax]
set west_edge [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] == "R0"} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
    set west_edge [expr {min($west_edge, [$box xMin])}]
  }
}
set spine_centre [expr {($spine_low + $spine_high) / 2}]

proc place_region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        break
      }
    }
  }
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0) / 1e6}]
  }
  if {$count == 0} {
    utl::error FLW 990 "Region $name: no instance matches $patterns."
  }
  utl::info FLW 991 [format "Region %s: %d instances, %.0f um2 in %.0f um2 (%.0f%%)" $name $count $area $room \
    [expr {100.0 * $area / $room}]]
}

# The global placer counts the channels' soft blockages into the region's fixed area, so the region is
# sized with room to spare.

# West: core ports, AHB-Lite registers, counters and the request crossbar with its broadcast registers,
# in the strip beside the core pins and the spine's west end
set west_height [ord::microns_to_dbu $::env(RCE_WEST_REGION_HEIGHT_UM)]
set west_spine [ord::microns_to_dbu $::env(RCE_WEST_REGION_SPINE_UM)]
place_region west_strip [list \
  [list [$core xMin] [expr {$spine_centre - $west_height / 2}] [expr {$west_edge - $halo}] \
    [expr {$spine_centre + $west_height / 2}]] \
  [list [expr {$west_edge - $halo}] [expr {$spine_low + $halo}] [expr {$west_edge + $west_spine}] \
    [expr {$spine_high - $halo}]]] \
  {g_port* u_ahb_regs/* u_counters/* u_req_xbar/*}
