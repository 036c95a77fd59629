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

# West: core ports, AHB-Lite registers, counters and the request crossbar with its broadcast registers.
# The global placer spreads a region's cells over the region's bounding box, tile copies included, and the
# detailed placer then packed those that landed on tile 0 into the spine's south edge at over 90% (e10).
# Each region is therefore one rectangle with no tile inside it.
#  - core_ports: the core ports, from the west edge RCE_PORT_REGION_UM into the spine. Their inputs have
#    445 ps from the mean clock arrival, and with the AHB-Lite registers between them and their pins (one
#    region for all, e24/e25) the pins' wires took some 70 ps of it into the hash and the word gates.
#  - fabric_west: the AHB-Lite registers, in the west strip below the spine, beside their pins. Their
#    budgets are in fab_clk's 2.5 ns period, and the configuration they hold is quasi-static.
#  - west_strip: counters and the request crossbar, east of the core ports to RCE_WEST_REGION_SPINE_UM
#    into the spine.
set west_spine [ord::microns_to_dbu $::env(RCE_WEST_REGION_SPINE_UM)]
set port_end [expr {[$core xMin] + [ord::microns_to_dbu $::env(RCE_PORT_REGION_UM)]}]
place_region core_ports [list \
  [list [$core xMin] [expr {$spine_low + $halo}] $port_end [expr {$spine_high - $halo}]]] \
  {g_port*}
place_region fabric_west [list \
  [list [$core xMin] [$core yMin] [expr {$west_edge - $halo}] [expr {$spine_low - $halo}]]] \
  {u_ahb_regs/*}
place_region west_strip [list \
  [list $port_end [expr {$spine_low + $halo}] [expr {$west_edge + $west_spine}] [expr {$spine_high - $halo}]]] \
  {u_counters/* u_req_xbar/*}

# Response ingress in the middle of the spine, halfway between the west-most tile's dispatch pins and the
# router pins on the east edge. From the east strip the dispatch into tile 0 crossed the whole spine in one
# cycle and missed by 127 ps after the tree (e09); from here each of its crossings is about 210 um long.
set dispatch_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [[$inst findITerm dsp_valid] getBBox]
    set dispatch_west [expr {min($dispatch_west, [$pin xMin])}]
  }
}
set ingress_centre [expr {($dispatch_west + [$core xMax]) / 2}]
set ingress_half [expr {[ord::microns_to_dbu $::env(RCE_INGRESS_REGION_UM)] / 2}]
place_region response_ingress [list \
  [list [expr {$ingress_centre - $ingress_half}] [expr {$spine_low + $halo}] \
    [expr {$ingress_centre + $ingress_half}] [expr {$spine_high - $halo}]]] \
  {u_rsp_ingress/*}

# East: the core reset's second synchronizer, whose output gates rtr_req_valid and rtr_rsp_credit, beside
# the router pins. Its flops' only other net is the raw reset from the west pin, which the placer would
# otherwise weigh as much as the two gates: full12's output gate took the first synchronizer's output from
# the west strip to the east edge and missed its output budget by 10.9 ps.
set reset_east [ord::microns_to_dbu 4.0]
set reset_rows [expr {4 * [ord::microns_to_dbu 0.27]}]
place_region east_reset [list \
  [list [expr {[$core xMax] - 2 * $reset_east}] [expr {$spine_centre - $reset_rows}] \
    [expr {[$core xMax] - $reset_east}] [expr {$spine_centre + $reset_rows}]]] \
  {u_core_reset_sync_east.* u_core_reset_sync_east/*}
