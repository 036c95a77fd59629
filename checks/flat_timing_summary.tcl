# Table of the flat and block-level timing sessions, and the verdict

set folder [lindex $argv 0]
set failures {}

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

proc field {result key} {
  return [expr {[dict exists $result $key] ? [dict get $result $key] : "-"}]
}

set sessions {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach scope {flat tile top} {
      set path $folder/$scope-$mode-$corner.result
      if {![file exists $path]} {
        lappend failures "$scope $mode $corner: no result"
        continue
      }
      set result [load $path]
      dict set sessions $scope $mode $corner $result
      if {[dict exists $result missing]} {
        lappend failures "$scope $mode $corner: missing [join [dict get $result missing] {, }]"
      } elseif {[dict get $result unannotated] > 0} {
        lappend failures "$scope $mode $corner: [dict get $result unannotated] loaded nets without parasitics\
          ([join [dict get $result unannotated_names] {, }])"
      }
      if {[dict exists $result unclocked] && [dict get $result unclocked] > 0} {
        lappend failures "$scope $mode $corner: [dict get $result unclocked] registers without a rising clock edge"
      }
    }
  }
}

proc session {scope mode corner} {
  global sessions
  if {[dict exists $sessions $scope $mode $corner]} {
    return [dict get $sessions $scope $mode $corner]
  }
  return {}
}

# Flat slack
puts "Flat timing of rce_engine with its tile copies (ps; endpoints that fail in parentheses)"
puts [format "%-6s %-6s %10s %24s %10s %24s %6s %7s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" \
  copies time]
set total_seconds 0
foreach mode {func shift} {
  foreach corner {slow fast} {
    set flat [session flat $mode $corner]
    if {![dict exists $flat setup_wns]} {
      puts [format "%-6s %-6s %s" $mode $corner "not timed"]
      continue
    }
    puts [format "%-6s %-6s %10s %24s %10s %24s %6s %6ss" $mode $corner [dict get $flat setup_wns] \
      "[dict get $flat setup_tns] ([dict get $flat setup_failing])" [dict get $flat hold_wns] \
      "[dict get $flat hold_tns] ([dict get $flat hold_failing])" [dict get $flat copies] [dict get $flat seconds]]
    if {[dict get $flat copies] != 8} {
      lappend failures "flat $mode $corner: [dict get $flat copies] tile copies linked, wanted 8"
    }
    foreach check {setup hold} {
      if {[dict get $flat ${check}_wns] < 0} {
        lappend failures "flat $mode $corner: $check WNS [dict get $flat ${check}_wns] ps"
      }
    }
  }
}
foreach scope {flat tile top} {
  dict for {mode corners} [expr {[dict exists $sessions $scope] ? [dict get $sessions $scope] : {}}] {
    dict for {corner result} $corners {
      if {[dict exists $result seconds]} {
        incr total_seconds [dict get $result seconds]
      }
    }
  }
}

# Block-level figures against the same paths in the flat run
proc worst_of {result key} {
  if {![dict exists $result $key]} {
    return "-"
  }
  set slacks {}
  foreach {copy path} [dict get $result $key] {
    if {$path ne ""} {
      lappend slacks [lindex $path 0]
    }
  }
  return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}]
}

proc first_slack {result key} {
  if {![dict exists $result $key] || [dict get $result $key] eq ""} {
    return "-"
  }
  return [lindex [dict get $result $key] 0]
}

puts ""
puts "Worst slack alone and flat (ps). Flat, the paths inside the tile copies (worst copy) and inside the top are"
puts "set beside each level alone, the top with its tile views, and the paths across the boundary beside them."
puts [format "%-6s %-6s %-6s %10s %10s %10s %10s %10s %10s" mode corner check "tile alone" "tile flat" \
  "top alone" "top flat" "into tiles" "out of"]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set flat [session flat $mode $corner]
    foreach check {setup hold} {
      puts [format "%-6s %-6s %-6s %10s %10s %10s %10s %10s %10s" $mode $corner $check \
        [field [session tile $mode $corner] ${check}_wns] [worst_of $flat ${check}_in_copy] \
        [field [session top $mode $corner] ${check}_wns] [first_slack $flat ${check}_at_top] \
        [worst_of $flat ${check}_into_copy] [first_slack $flat ${check}_out_of_copies]]
    }
  }
}

# Worst paths across the tile boundary
puts ""
puts "Worst paths across the tile boundary (ps)"
foreach mode {func shift} {
  foreach corner {slow fast} {
    set flat [session flat $mode $corner]
    foreach check {setup hold} {
      foreach path [lrange [field $flat ${check}_crossing] 0 2] {
        if {$path eq "-"} {
          continue
        }
        lassign $path slack start end
        puts [format "%-6s %-6s %-6s %9s  %s -> %s" $mode $corner $check $slack $start $end]
      }
    }
  }
}

# Reach of the raw resets, from the engine alone in the functional mode at SS
puts ""
puts "Endpoints in the fan-out of each raw reset (engine alone, func, SS)"
set top_func [session top func slow]
if {![dict exists $top_func raw_resets]} {
  lappend failures "top func slow: the raw resets' reach was not traced"
} else {
  dict for {name endpoints} [dict get $top_func raw_resets] {
    set clears [llength [lsearch -all -index 1 $endpoints clear]]
    puts [format "%-12s %d endpoints, %d of them a synchronizer flop's clear or set pin" $name [llength $endpoints] $clears]
    if {$clears == 0 || $clears != [llength $endpoints]} {
      lappend failures "raw reset $name reaches [join [lmap endpoint $endpoints {lindex $endpoint 0}] {, }]"
    }
  }
}

# Scan enable at the shift clock, freed after the shift sessions' other figures
puts ""
puts "Paths from scan_en at the shift clock, scan_en free (ps)"
foreach scope {flat tile top} {
  foreach corner {slow fast} {
    set result [session $scope shift $corner]
    if {![dict exists $result seconds]} {
      continue
    }
    if {![dict exists $result test_pins_setup] || ![dict exists $result test_pins_hold]} {
      lappend failures "$scope shift $corner: scan_en was not timed"
      continue
    }
    puts [format "%-6s %-6s %-22s setup %8s (%s), hold %8s (%s)" $scope $corner [join [field $result test_pins] ,] \
      [dict get $result test_pins_setup] [field $result test_pins_setup_endpoint] \
      [dict get $result test_pins_hold] [field $result test_pins_hold_endpoint]]
    foreach check {setup hold} {
      set slack [dict get $result test_pins_$check]
      if {![string is double -strict $slack] || $slack < 0} {
        lappend failures "$scope shift $corner: $check from scan_en $slack"
      }
    }
  }
}

# Clock balance in the flat run
puts ""
puts "Mean clock latency of the registers in the flat run (ps)"
foreach mode {func shift} {
  foreach corner {slow fast} {
    set flat [session flat $mode $corner]
    if {![dict exists $flat latency]} {
      continue
    }
    set latency [dict get $flat latency]
    set copies [lmap copy [lsort -dictionary [dict keys $latency g_tile*]] {dict get $latency $copy}]
    puts [format "%-6s %-6s top %s, copies 0 to 7: %s" $mode $corner [field $latency top] [join $copies " "]]
  }
}

puts ""
puts "sessions: [expr {$total_seconds / 60}] min [expr {$total_seconds % 60}] s in all"
if {[llength $failures]} {
  foreach failure $failures {
    puts "  $failure"
  }
  puts "FAIL flat-timing: [llength $failures] findings"
  exit 1
}
puts "PASS flat-timing: setup and hold met flat in both modes at both corners, and from scan_en at the shift clock"
