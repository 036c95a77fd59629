# Tile abstract: timing view of one corner and the LEF
source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] view_timing.tcl]

# The view reads the functional SDC itself rather than the stage's written copy, which carries the clock
# port's driving cell into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(RCE_VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(RCE_SCRIPTS)/pre_cts.tcl
  estimate_parasitics -placement
}
set ::writing_views 1
set ::clock_tree_built [expr {[string compare $stage 4_cts] >= 0}]
read_sdc $::env(RCE_FUNC_SDC)

# The model must not carry the port's source latency.
set_clock_latency -source 0 [all_clocks]

# Before the clock tree (the early views of CI), the clock is ideal: the unbuffered clock net would
# otherwise put some 400 ps of wire delay into the model as clock insertion.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
  set_clock_latency 0 [all_clocks]
}
set corner $::env(RCE_ABSTRACT_CORNER)
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Input slew limit, and setup and hold over the input transition
set limit [view_slew_limit $corner]
set text [view_with_slew_tables $view $::env(DESIGN_NAME)_$corner $limit $corner]
set text [view_with_slew_limit $text $view $limit $corner]

set stream [open $view w]
puts -nonewline $stream $text
close $stream

# LEF
# Every occupied layer is bloated to a full obstruction, so that the top's grid and routes stay off the
# tile, except M6 over the band: there the obstruction is cut back to the band's top edge, so that the
# abstract shows the band open to the top.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] == "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

set die [$block getDieArea]
set band_top [ord::dbu_to_microns [expr {[$die yMin] + [m6_band_height [$die dy]]}]]
set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set layer ""
set in_obstruction 0
set cut {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS { set in_obstruction 1 }
    END { set in_obstruction 0 }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$in_obstruction && $layer == "M6" && [lindex $words 2] < $band_top} {
        lassign [lrange $words 1 4] x1 y1 x2 y2
        if {$y2 > $band_top} {
          lappend cut "     RECT  $x1 $band_top $x2 $y2 ;"
        }
        continue
      }
    }
  }
  lappend cut $line
}
set stream [open $lef w]
puts -nonewline $stream [join $cut "\n"]
close $stream

# Band check on the written LEF
set layer ""
set faults 0
foreach line $cut {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$layer == "M6" && [lindex $words 2] < $band_top} {
        incr faults
      }
    }
  }
}
if {$faults > 0} {
  utl::error FLW 970 "$faults M6 shapes of $lef lie in the reserved band below $band_top um."
}
puts "Abstract $corner: $lef, M6 band below $band_top um open"
