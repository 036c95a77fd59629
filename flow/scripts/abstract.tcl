# Tile abstract: the LEF. The timing views are written by timing_model.tcl, one session a corner.
source [file join [file dirname [info script]] grid.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(RCE_VIEW_STAGE).odb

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
puts "Abstract: $lef, M6 band below $band_top um open"
