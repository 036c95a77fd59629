# Mean transition at the tile copies' clock pins, for the tile's model inside the engine's, and their
# distance from the transition of the tile's views
# A model's checks and clock-to-output arcs hold for the clock transition at which the model was written,
# and none of their tables runs over it. The tile's model for the engine is therefore written at the
# transition that the engine's tree delivers to the copies.
set corner $::env(RCE_MODEL_CORNER)
define_corners $corner
foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib_file
}
set stage $::env(RCE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string compare $stage 5] < 0} {
  source $::env(RCE_SCRIPTS)/pre_cts.tcl
  estimate_parasitics -placement
} else {
  utl::error FLW 955 "No SPEF of the routed engine: $spef."
}
set ::writing_views 1
read_sdc $::env(RCE_FUNC_SDC)
set_clock_latency -source 0 [all_clocks]
set_propagated_clock [all_clocks]

set slews {}
foreach copy [get_cells -filter "ref_name == rce_tile" *] {
  foreach pin [get_pins -of_objects $copy] {
    if {[get_property $pin lib_pin_name] eq "core_clk"} {
      lappend slews [get_property $pin slew_max_rise]
    }
  }
}
if {[llength $slews] != 8} {
  utl::error FLW 954 "[llength $slews] tile clock pins found, wanted 8."
}
set mean [expr {[tcl::mathop::+ {*}$slews] / 8.0}]
set path $::env(RCE_MODEL_CLOCK_SLEW_DIR)/clock_slew_$corner.txt
file mkdir [file dirname $path]
set stream [open $path w]
puts $stream [format %.2f $mean]
close $stream
puts [format "Tile clock pins $corner: transition %.1f ps on average, %.1f to %.1f ps" $mean \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]

# The tile's views, which the engine's flow and sign-off read, were written at one transition of the clock
# pin (view_clock.mk). Every copy's pin must lie near it.
set view $::env(RCE_VIEW_CLOCK_SLEW_$corner)
set tolerance $::env(RCE_VIEW_CLOCK_SLEW_TOLERANCE)
set off 0.0
foreach slew $slews {
  if {abs($slew - $view) > abs($off)} {
    set off [expr {$slew - $view}]
  }
}
if {abs($off) > $tolerance} {
  utl::error FLW 1284 [format "A tile clock pin's transition at %s is %+.1f ps off the %s ps of the tile's views,\
    beyond the %s ps allowed." $corner $off $view $tolerance]
}
puts [format "Tile clock pins $corner: %+.1f ps off the tile's views (%s ps) at most" $off $view]
