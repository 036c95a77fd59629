# Engine pins: core and AHB-Lite ports west, router ports east, core_clk south
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] grid.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Spine and bands, from the tile copies
set spine_low [$die yMax]
set spine_high [$die yMin]
set bottom_band [$die yMin]
set top_band [$die yMax]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set band [m6_band_height [$box getDY]]
    if {[$inst getOrient] == "R0"} {
      set spine_low [expr {min($spine_low, [$box yMax])}]
      set bottom_band [expr {max($bottom_band, [$box yMin] + $band)}]
    } else {
      set spine_high [expr {max($spine_high, [$box yMin])}]
      set top_band [expr {min($top_band, [$box yMax] - $band)}]
    }
    lappend tiles [list [$box xMin] [$box xMax]]
  }
}
set spine_centre [expr {($spine_low + $spine_high) / 2}]

# Core ports centred on the spine, port 0 to the north; AHB-Lite, clock, resets and test pins below them,
# clear of the bottom band. The pins are spread at no more than 8 a micron.
set density 8.0
set core_ports {}
for {set port 3} {$port >= 0} {incr port -1} {
  lappend core_ports core_rsp${port}* core_req${port}*
}
set core_count 0
foreach bterm [$block getBTerms] {
  if {[string match core_r* [$bterm getName]]} {
    incr core_count
  }
}
set core_low [expr {[um $spine_centre] - $core_count / $density / 2}]
set core_high [expr {[um $spine_centre] + $core_count / $density / 2}]
place_pin_groups left $core_low $core_high $core_ports
place_pin_groups left [expr {[um $bottom_band] + 1.0}] [expr {$core_low - 1.0}] \
  {scan_out scan_in test_mode scan_en fab_rst_n core_rst_n fab_clk ahb_*}

# Router ports centred on the spine
set router_count 0
foreach bterm [$block getBTerms] {
  if {[string match rtr_* [$bterm getName]]} {
    incr router_count
  }
}
place_pin_groups right [expr {[um $spine_centre] - $router_count / $density / 2}] \
  [expr {[um $spine_centre] + $router_count / $density / 2}] {rtr_req* rtr_rsp*}

# core_clk at the foot of the middle channel
set tiles [lsort -integer -index 0 $tiles]
set middle [expr {([lindex $tiles 3 1] + [lindex $tiles 4 0]) / 2}]
place_pin_groups bottom [expr {[um $middle] - 0.5}] [expr {[um $middle] + 0.5}] {core_clk}

set missing [unplaced_pin_groups]
if {[llength $missing] > 0} {
  utl::error FLW 961 "Engine ports with no side: $missing"
}
