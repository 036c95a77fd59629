# Obstructions of the hardened blocks' masters, brought up to their current abstracts
# A database keeps each block's master as its LEF was when the floorplan read it. Once the block gains a
# layer (the tile's RVT cells of its threshold-voltage ECO bring obstructions on RVTN and RVTP), sign-off
# finds the master and the current LEF apart. Obstructions on a layer that the master has none on are
# added from the LEF; any other difference is an error, since it would have changed the top's routing.
# A database made after the block's LEF changed needs nothing, and nothing is done.
set rce_added 0
foreach lef $::env(ADDITIONAL_LEFS) {
  set stream [open $lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set macro ""
  set in_obstruction 0
  set layer ""
  set shapes [dict create]
  foreach line $lines {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      OBS { set in_obstruction 1 }
      END { if {$in_obstruction && [llength $words] == 1} { set in_obstruction 0 } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$in_obstruction && $macro ne ""} {
          dict lappend shapes $macro,$layer [lrange $words 1 4]
        }
      }
    }
  }
  dict for {key rects} $shapes {
    lassign [split $key ,] name layer_name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || ![$master isBlock]} {
      continue
    }
    set present 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer_name} {
        incr present
      }
    }
    if {$present} {
      if {$present != [llength $rects]} {
        utl::error FLW 984 "$name: $present obstructions on $layer_name in the database, [llength $rects] in $lef."
      }
      continue
    }
    set tech_layer [[ord::get_db] getTech]
    set tech_layer [$tech_layer findLayer $layer_name]
    foreach rect $rects {
      lassign [lmap value $rect {ord::microns_to_dbu $value}] x1 y1 x2 y2
      odb::dbBox_create $master $tech_layer $x1 $y1 $x2 $y2
      incr rce_added
    }
    utl::info FLW 989 "$name: [llength $rects] obstructions on $layer_name added from $lef"
  }
}
