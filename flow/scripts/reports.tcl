# Shared checks and counts

# check_setup, kept to its findings
# Each finding starts with "Warning:" and is followed by its pins or ports, one a line.
proc setup_check_findings {report_file} {
  check_setup -verbose > $report_file
  # Asynchronous inputs (RCE_ASYNC_INPUTS) carry a set_max_delay bound and no input delay.
  set asynchronous {}
  if {[info exists ::env(RCE_ASYNC_INPUTS)]} {
    set asynchronous $::env(RCE_ASYNC_INPUTS)
  }
  set findings {}
  set missing_input_delay 0
  set stream [open $report_file]
  foreach line [split [read $stream] "\n"] {
    if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
      set missing_input_delay [string match "*missing set_input_delay*" $line]
      if {!$missing_input_delay} {
        lappend findings [string trim $line]
      }
    } elseif {$missing_input_delay && [string trim $line] ne ""} {
      set port [string trim $line]
      if {$port ni $asynchronous} {
        lappend findings "input port $port has no input delay"
      }
    }
  }
  close $stream
  return $findings
}

# Cell counts by class, written to a report and returned as a dict
proc report_cell_counts {stage report_file} {
  set counts [dict create all 0 logic 0 buffers 0 inverters 0 flops 0 scan_flops 0 clock_gates 0 \
    physical 0 macros 0 slvt 0]
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts all
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    switch -glob $name {
      BUF* - HB* { dict incr counts buffers }
      INV* { dict incr counts inverters; dict incr counts logic }
      SDF* { dict incr counts scan_flops; dict incr counts flops; dict incr counts logic }
      DFF* - DHL* - DLL* { dict incr counts flops; dict incr counts logic }
      ICG* { dict incr counts clock_gates; dict incr counts logic }
      default { dict incr counts logic }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  dict set counts area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]
  set standard [expr {[dict get $counts all] - [dict get $counts macros] - [dict get $counts physical]}]
  dict set counts slvt_pct [format %.1f [expr {$standard ? 100.0 * [dict get $counts slvt] / $standard : 0}]]

  set stream [open $report_file w]
  puts $stream "stage $stage"
  dict for {key value} $counts {
    puts $stream [format "%-12s %s" $key $value]
  }
  close $stream
  puts "Cell counts at $stage: [string map {\n " "} [exec cat $report_file]]"
  return $counts
}
