# Port slack of the engine's Liberty model against flat timing, per corner, and the verdict

lassign $argv folder tolerance rows spef
set failures {}
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  puts "FAIL: no tolerance given"
  exit 1
}
if {![string is integer -strict $rows]} {
  set rows 8
}

proc load {path} {
  set result {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      dict set result {*}$line
    }
  }
  close $stream
  return $result
}

# Rows {port check model flat difference} of every figure that both sessions constrain. A figure that
# one session constrains and the other does not is a failure, and so is a flat port missing from the
# model. The supply pins are in the model but not in the netlist, and carry no timing.
proc compare {corner model_figures flat_figures} {
  set rows {}
  set faults {}
  dict for {port values} $model_figures {
    if {![dict exists $flat_figures $port] && $values ne {none none}} {
      lappend faults "$corner: model port $port is no port of the flat engine"
    }
  }
  dict for {port flat_values} $flat_figures {
    if {![dict exists $model_figures $port]} {
      lappend faults "$corner: port $port is missing from the model"
      continue
    }
    foreach check {setup hold} flat_slack $flat_values model_slack [dict get $model_figures $port] {
      if {$flat_slack eq "none" && $model_slack eq "none"} {
        continue
      }
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        lappend faults "$corner $check $port: model $model_slack, flat $flat_slack"
        continue
      }
      lappend rows [list $port $check $model_slack $flat_slack [expr {$model_slack - $flat_slack}]]
    }
  }
  return [list $rows $faults]
}

proc by_difference {a b} {
  set left [expr {abs([lindex $a 4])}]
  set right [expr {abs([lindex $b 4])}]
  return [expr {$left < $right ? -1 : $left > $right}]
}

proc print_rows {rows count} {
  puts [format "  %-30s %-6s %10s %10s %10s" port check model flat difference]
  foreach row [lrange [lsort -decreasing -command by_difference $rows] 0 [expr {$count - 1}]] {
    puts [format "  %-30s %-6s %10.1f %10.1f %+10.1f" {*}$row]
  }
}

# The model's library names its corner, and its voltage must be the corner's.
set voltages {slow 0.63 fast 0.77}

set compared 0
set worst {}
set worst_driven {}
foreach corner {slow fast} {
  set sessions {}
  foreach scope {model flat} {
    set path $folder/$scope-$corner.result
    if {![file exists $path]} {
      lappend failures "$scope $corner: no result"
      continue
    }
    set result [load $path]
    if {[dict exists $result error]} {
      lappend failures "$scope $corner: [dict get $result error]"
      continue
    }
    if {![dict exists $result figures] || ![dict exists $result driven] || [dict get $result constrained] == 0} {
      lappend failures "$scope $corner: no constrained port"
      continue
    }
    dict set sessions $scope $result
  }
  if {[dict size $sessions] != 2} {
    continue
  }
  set model [dict get $sessions model]
  set flat [dict get $sessions flat]
  if {[dict get $model input_slew] != [dict get $flat input_slew]} {
    lappend failures "$corner: input transitions differ between the sessions"
  }
  # Flat results kept from an earlier run must be of the engine's present SPEF.
  if {$spef ne ""} {
    set now [expr {[file readable $spef] ? [list [file normalize $spef] [file mtime $spef]] : "none"}]
    if {![dict exists $flat spef] || [dict get $flat spef] ne $now} {
      lappend failures "flat $corner: not timed on $spef as it is now"
    }
  }
  if {[dict get $flat copies] != 8} {
    lappend failures "flat $corner: [dict get $flat copies] tile copies linked, wanted 8"
  }
  if {[dict get $flat unannotated] > 0} {
    lappend failures "flat $corner: [dict get $flat unannotated] loaded nets without parasitics\
      ([join [dict get $flat unannotated_names] {, }])"
  }
  if {![string match *_$corner [dict get $model library]]} {
    lappend failures "model $corner: library [dict get $model library] is not of the $corner corner"
  }
  if {[dict get $model voltage] ne [dict get $voltages $corner]} {
    lappend failures "model $corner: nominal voltage [dict get $model voltage] V, not the $corner corner's\
      [dict get $voltages $corner] V"
  }

  # Judged figures
  lassign [compare $corner [dict get $model figures] [dict get $flat figures]] judged faults
  lappend failures {*}$faults
  foreach row $judged {
    lassign $row port check model_slack flat_slack difference
    incr compared
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s %s: model %.1f ps, flat %.1f ps, %+.1f ps" $corner $check $port \
        $model_slack $flat_slack $difference]
    }
    if {![llength $worst] || abs($difference) > abs([lindex $worst 4])} {
      set worst [list {*}$row $corner]
    }
  }
  puts [format "%s corner, every data input at %s ps: ports with the largest differences (ps)" $corner \
    [dict get $flat input_slew]]
  print_rows $judged $rows
  foreach check {setup hold} {
    set of_check [lsearch -all -inline -index 1 $judged $check]
    if {[llength $of_check]} {
      set least [lindex [lsort -real -index 3 $of_check] 0]
      puts [format "  least flat %s slack: %s, model %.1f ps, flat %.1f ps" $check [lindex $least 0] \
        [lindex $least 2] [lindex $least 3]]
    }
  }

  # With the SDC's drivers, not judged
  lassign [compare $corner [dict get $model driven] [dict get $flat driven]] driven faults
  lappend failures {*}$faults
  foreach row $driven {
    if {![llength $worst_driven] || abs([lindex $row 4]) > abs([lindex $worst_driven 4])} {
      set worst_driven [list {*}$row $corner]
    }
  }
  puts [format "%s corner, with the SDC's drivers (not judged):" $corner]
  print_rows $driven [expr {min($rows, 4)}]
  puts ""
}

foreach failure [lrange $failures 0 29] {
  puts "FAIL $failure"
}
if {[llength $failures] > 30} {
  puts "FAIL ... and [expr {[llength $failures] - 30}] more"
}
proc at {row} {
  if {![llength $row]} {
    return "none"
  }
  lassign $row port check model_slack flat_slack difference corner
  return [format "%+.1f ps at %s (%s, %s)" $difference $port $check $corner]
}
puts "With the SDC's drivers, largest difference [at $worst_driven]"
puts [format "Engine model against flat timing: %d port figures at SS and FF, largest difference %s,\
  tolerance %s ps, %d failures: %s" $compared [at $worst] $tolerance [llength $failures] \
  [expr {[llength $failures] ? "FAIL" : "PASS"}]]
exit [expr {[llength $failures] > 0}]
