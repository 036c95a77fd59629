# Tile pins, all on the north edge that faces the spine
source [file join [file dirname [info script]] pins.tcl]

set die [[ord::get_db_block] getDieArea]
set margin 1.0
set west [expr {[ord::dbu_to_microns [$die xMin]] + $margin}]
set east [expr {[ord::dbu_to_microns [$die xMax]] - $margin}]
set centre [expr {($west + $east) / 2}]

# The groups run west to east in the order of RCE_PIN_ORDER: buses that run west in the spine first,
# buses that run east last. The clock pin sits at the middle of the edge, where the order names it.
set order $::env(RCE_PIN_ORDER)
set clock_index [lsearch -exact $order core_clk]
place_pin_groups top [expr {$centre - 0.5}] [expr {$centre + 0.5}] {core_clk}
place_pin_groups top $west [expr {$centre - 0.5}] [lrange $order 0 [expr {$clock_index - 1}]]
place_pin_groups top [expr {$centre + 0.5}] $east [lrange $order [expr {$clock_index + 1}] end]

set missing [unplaced_pin_groups]
if {[llength $missing] > 0} {
  utl::error FLW 960 "Ports with no place in RCE_PIN_ORDER: $missing"
}
